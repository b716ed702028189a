Sign-off runs S13 and S14: release 1.6 from clean clones
========================================================

Run S13 is ``make signoff SIGNOFF_FLAGS=--record`` of level ``coosa_brc``
and run S14 is ``make signoff-g1250 SIGNOFF_FLAGS=--record`` of level
``coosa_brc_g1250``, both for release 1.6, each in a clean clone of commit
123a490 with an empty build folder. They repeat runs S11 and S12 with every
committed DRC seed drawn and with every level rebuilt from the checkout.

Run S14 built release 1.3's chain from release 1.0's RTL, the compact
derivative's flow and the grade's flow side by side, checked the three
released databases against the SHA-256 of runs S8, S9 and S10, wrote and
checked release 1.4's kept views and the grade's 1.6 views, and then ran the
sign-off command with the 18 seeded DRC draws beside it and the own checks
on the grade's database. It took 93 minutes. Run S13 started 56 minutes
after S14, in a clone of its own, and overlapped S14's last draws. It
rebuilt release 1.3's chain, wrote release 1.3's kept views and release
1.6's views, ran the sign-off command with the 17 seeded draws beside it,
and then the own checks and their failure cases. It took 106 minutes.
Both make runs ended with exit status 0.

Results
-------

::

   S13: SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S14: SIGNOFF PASS coosa_brc_g1250: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock item is not applicable in a clone outside the working tree, since
it finds no lock folder to compare with, as in runs S8 to S10. ``signoff
lock`` in the working tree gave LOCK PASS on the same day, with the locked
files copied in unchanged. Each level's final DEF has the SHA-256 of the
database that S11 or S12 signed off (828eb11d... and 7d1eb3ae...), and
every timing report of both modes at SS, TT and FF (setup, hold, slew and
skew) is equal byte for byte to S11's or S12's. Every figure of those
records stands for S13 and S14, and the rows that ``--record`` wrote to
runs/signoff.csv are the same.

::

   S14: build/scan_gates/coosa_brc.odb: OK, build/scan_gates/coosa_brc.def: OK
   S14: build/g1250/finish/coosa_brc.odb: OK, build/g1250/finish/coosa_brc.def: OK
   S14: build/compact/finish/coosa_brc.odb: OK, build/compact/finish/coosa_brc.def: OK
   S14: VIEW CHECK PASS (release 1.4's kept views and release 1.6's views)
   S14: SCAN SHIFT PASS: 16 chains; RESET XCHECK PASS; VT MIX PASS
   S14: check_floorplan: passed; check_spares: passed (delay chains PASS)
   S14: compare_masks: PASS, changed layers: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3,
        40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
   S14: compare_abstracts: PASS against release 1.3's kept abstract and against release 1.4's
   S14: drc windows: union 170 of 187 = 90.9% of the die
   S14: drc windows: 10 of the 10 windows in build/g1250/enable_hold/windows.txt judged
   S13: VIEW CHECK PASS (release 1.3's kept views and release 1.6's views)
   S13: build/scan_gates/coosa_brc.odb: OK, build/scan_gates/coosa_brc.def: OK
   S13: SCAN SHIFT PASS: 16 chains; RESET XCHECK PASS (RTL and final netlist); VT MIX PASS
   S13: check_floorplan: passed; check_spares: passed (23 delay chains, delay chains PASS)
   S13: compare_masks: PASS, the same 12 layers changed
   S13: compare_abstracts: PASS against release 1.3's kept abstract
   S13: drc windows: union 170 of 187 = 90.9% of the die
   S13: drc windows: 56 of the 56 windows in build/enable_hold/windows.txt judged

In S13 every failure case ran and failed as it must: the released databases'
swapped case, the ECO window cases, the spare check's eleven cases with the
four chain cases, the netlist reset check's, the cells-kept stop on a spare
moved by one site, the masks' cases (the M1 case now with release 1.3's
1,255,868 polygons) and the moved-pin case of release 1.6's abstract against
release 1.3's kept abstract. In S14 the released databases' swapped case and
the abstract cases (a wider die and a moved pin against release 1.3's kept
abstract, a moved pin against release 1.4's) failed as they must.

Against runs S8 and S9
----------------------

The figures are those of the S11 and S12 record, whose reports S13 and S14
repeat byte for byte. The worst SE-pin hold per clock in shift is read from
sign-off's timing tables of S13 and S14 (timing/shift/CORNER/sta.tsv, each
SE endpoint's minimum slack, grouped by the clock of its register).

.. list-table::
   :header-rows: 1

   * - figure
     - S8 (1.3)
     - S13 (1.6 of 1.3)
     - S9 (1.4)
     - S14 (1.6 of 1.4)
   * - setup, func SS (ps)
     - +14.1
     - +14.1
     - +14.2
     - +14.2
   * - hold, func SS / FF (ps)
     - +34.6 / +11.5
     - +34.9 / +11.8
     - +43.2 / +14.1
     - +43.2 / +13.7
   * - ``scan_en`` to a ``core_clk`` SE pin, hold SS / TT / FF (ps)
     - not timed
     - +48.0 / +26.7 / +10.9
     - not timed
     - +67.1 / +34.0 / +12.4
   * - ``scan_en`` to a ``reg_clk`` SE pin, hold SS / TT / FF (ps)
     - not timed
     - +109.4 / +77.3 / +55.1
     - not timed
     - +271.1 / +180.9 / +126.1
   * - ``scan_en`` to a clock gate's SE pin, hold SS / TT / FF (ps)
     - not timed
     - +164.4 / +111.9 / +80.4
     - not timed
     - +413.1 / +277.3 / +200.5
   * - ``scan_en`` to ``scan_out``, setup SS / hold FF (ps)
     - own arc check only
     - +325.1 / +73.5
     - own arc check only
     - +445.6 / +48.9
   * - Vt mix SLVT / LVT / RVT
     - 2.8% / 3.4% / 93.8%
     - 2.8% / 3.4% / 93.8%
     - 2.75% / 7.39% / 89.85%
     - 2.8% / 7.4% / 89.9%
   * - DRC windows judged
     - 153 of 187
     - 170 of 187
     - 171 of 187
     - 170 of 187
   * - DRC markers beyond the stock ones
     - 0
     - 0
     - 0
     - 0

The worst ``core_clk`` SE pins are ``u_fir0.history[67]`` (FF) and
``u_fir0.folded[3][1][7]`` (SS, TT) on ``coosa_brc`` and
``u_band2.delayed[3][34]`` on the grade; the worst ``reg_clk`` SE pins are
``u_bridge.held_wdata[29]`` and ``u_bridge.held_addr[1]``.

DRC window union
----------------

Every seeded draw of both runs passed sign-off's DRC item, with no marker
beyond the stock block's. Each union reached the 170 windows that the
planning draws of the same seeds had given on the same layouts. On the grade
the union grew 38, 64, 91, 105, 122, 134, 143, 149, 153, 156, 159, 161, 163,
165, 166, 167, 168, 169 and 170 over the default draw and the seeds 22, 27,
83, 12, 15, 2, 34, 30, 36, 37, 38, 4, 84, 19, 24, 31, 49 and 70. On
``coosa_brc`` it grew 38, 68, 91, 110, 124, 132, 140, 149, 155, 159, 162,
164, 165, 166, 167, 168, 169 and 170 over the default draw and the seeds 26,
27, 57, 34, 47, 70, 12, 6, 32, 45, 53, 10, 2, 28, 36, 38 and 4. Both unions
reach 170 of 187 windows (90.9%), over the 90% bar, and judge every window
that the chains' wires touch (56 and 10), so signoff/pending no longer lists
them.

Windows judged by no draw (column, line):

::

   S13: 0,0 0,8 0,9 0,10 2,10 4,9 5,8 5,9 5,10 7,10 8,10 16,1 16,6 16,7 16,8 16,9 16,10
   S14: 0,8 0,10 4,9 5,8 5,9 5,10 7,10 8,10 9,10 14,0 15,0 16,1 16,6 16,7 16,8 16,9 16,10

Release runs
------------

Once each level's recorded sign-off command had ended, ``signoff run
signoff/coosa_brc.toml --release -j 4 --out build/signoff/release16`` in
S13's clone, beside S13's last draws, and the same for the grade in S14's
clone (``--out build/signoff/release16_g1250``) gave:

::

   SIGNOFF PASS coosa_brc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS coosa_brc_g1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed on both, against the rows that ``--record`` wrote.

Not checked
-----------

- The lock comparison of the sign-off command did not run in the clones
  (see above).
- The 17 windows of each die in the lists above were judged by no draw.
- Sign-off's check of the netlist against the RTL settles 519 of 28,337
  compare points (523 of 28,337 on the grade) by random cycles. Power, IR
  drop and every figure that involves the memories are estimates from their
  typical-only Liberty.
- The crossings check takes ``scan_en`` as 0 in both modes; the enable's
  paths are timed by the slack check in shift.
