Sign-off runs S11 and S12: release 1.6
======================================

Run S11 is ``make signoff`` of level ``coosa_brc`` and run S12 the sign-off
of level ``coosa_brc_g1250`` (``make GRADE=g1250 signoff-grade``, the second
half of ``make signoff-g1250``), both for release 1.6, run side by side in
the working build at commit ce80c5b (the commits after it change only
documents, records and signoff/pending), each with
``SIGNOFF_FLAGS="--record -j 4"``. Neither is a clean-clone run. Clean
clones of ce80c5b were started for both and stopped after a few minutes,
because with the full seeded DRC draws they would not have ended within the
time left. In the working build release 1.3's chain had been rebuilt from
synthesis earlier the same day by make, with run S8's SHA-256, and releases
1.4 and 1.5 were the databases of runs S9 and S10, not rebuilt.

Each run drew the DRC deck with only the first 6 of its level's committed
seeds (``ENABLE_HOLD_DRC_SEEDS`` given on make's command line), for the same
reason. Run S11 took 69 minutes to the mask comparison, run S12 70 minutes.

Results
-------

::

   S11: SIGNOFF PASS coosa_brc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   S12: SIGNOFF PASS coosa_brc_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed on both levels against the released final database
with ``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order``
and ``outline`` and the layers V7, M8, V8 and M9: 0 cells added, removed,
resized or moved, 66 nets routed again in S11 and 24 in S12. The port-buffer
item passed on the grade. Every own check passed on both levels except the
DRC window union and, in S11, one failure case's expected line (below):

::

   S11: VIEW CHECK PASS (release 1.6 and release 1.3's kept views)
   S11: SCAN SHIFT PASS: 16 chains; RESET XCHECK PASS (RTL and final netlist); VT MIX PASS
   S11: check_floorplan: passed; check_spares: passed (33 spares used by 23 delay chains)
   S11: compare_masks: PASS, changed layers: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3,
        40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7
   S11: build/scan_gates/coosa_brc.odb: OK, build/scan_gates/coosa_brc.def: OK
   S11: drc windows: union 140 of 187 = 74.9% of the die; under 90% FAIL
   S11: drc windows: 56 of the 56 windows in build/enable_hold/windows.txt judged
   S12: VIEW CHECK PASS (release 1.6 and release 1.4's kept views)
   S12: SCAN SHIFT PASS: 16 chains; RESET XCHECK PASS; VT MIX PASS
   S12: check_floorplan: passed; check_spares: passed (20 spares used by 2 delay chains)
   S12: compare_masks: PASS, the same 12 layers changed
   S12: compare_abstracts: PASS against release 1.3's kept abstract and against release 1.4's
   S12: drc windows: union 143 of 187 = 76.5% of the die; under 90% FAIL
   S12: drc windows: 10 of the 10 windows in build/g1250/enable_hold/windows.txt judged

Every failure case ran and failed as it must, the spare check's eleven
cases with the four chain cases, the netlist reset check's, the cells-kept
stop on a spare moved by one site, the released databases' swapped case and
the moved-pin case of each 1.6 abstract against its kept abstract, with one
exception in S11. The masks' case with a widened M1 rail did fail, but
``check-masks-fails`` did not find its expected line, which still gave
release 1.2's M1 polygon count (1,255,840) from the time when release 1.2's
GDS was the base; release 1.3's GDS, the base from release 1.6, has
1,255,868:

::

   compare_masks: 19/0 M1: 1255868 and 1255868 polygons, 2 differing (2.8353 um2, ...)
   compare_masks: FAIL 1 layer outside the allowed set differs: 19/0 M1
   check-masks: missed '19/0 M1: 1255840 and 1255840 polygons, 2 differing'

The expected line now gives release 1.3's count, and ``make
check-masks-fails`` passed on the same build after the change (README,
Status). ``make check-released-databases`` with all three releases then
gave OK for release 1.3's, release 1.4's and release 1.5's databases against
runs S8, S9 and S10.

Against runs S8 and S9
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - S8 (1.3)
     - S11 (1.6 of 1.3)
     - S9 (1.4)
     - S12 (1.6 of 1.4)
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
   * - ``scan_en`` to SE hold, shift SS / TT / FF (ps)
     - not timed
     - +48.0 / +26.7 / +10.9
     - not timed
     - +67.1 / +34.0 / +12.4
   * - ``scan_en`` to SE setup, shift SS (ns)
     - not timed
     - +2.223
     - not timed
     - +1.356
   * - ``scan_en`` to ``scan_out``, setup SS / hold FF (ps)
     - own arc check only
     - +325.1 / +73.5
     - own arc check only
     - +445.6 / +48.9
   * - ``reg_clk`` setup SS / FF (ns), both modes
     - +2.033 / +2.176
     - +2.033 / +2.176
     - +1.998 / +2.476
     - +1.614 / +2.170
   * - ``reg_clk`` hold SS / FF (ps)
     - +48.2 / +16.9
     - +48.2 / +16.9
     - +49.0 / +15.9
     - +49.0 / +15.9
   * - port-register skew, func / shift (ps)
     - 5.7
     - 4.5 / 12.6
     - 5.0
     - 5.0 / 11.7
   * - IR drop VDD / VSS
     - 0.99% / 1.17%
     - 0.99% / 1.17%
     - 1.05% / 1.41%
     - 1.05% / 1.41%
   * - Vt mix SLVT / LVT / RVT
     - 2.8% / 3.4% / 93.8%
     - 2.8% / 3.4% / 93.8%
     - 2.75% / 7.39% / 89.85%
     - 2.8% / 7.4% / 89.9%
   * - utilization
     - 56.5%
     - 56.46%
     - 56.1%
     - 56.08%
   * - power, workload
     - 48.40 mW
     - 48.40 mW
     - 52.71 mW
     - 52.71 mW
   * - coverage, mutants
     - 98.9%, 98.2%; 30 of 30, 18 of 20
     - the same
     - the same
     - the same
   * - equivalence
     - 105 of 105 outputs
     - 105 of 105
     - 105 of 105
     - 105 of 105
   * - DRC markers beyond the stock ones
     - 0
     - 0
     - 0
     - 0

After the runs, ``signoff run signoff/coosa_brc.toml --release -j 4 --out
build/signoff/release16`` and the same for the grade (``--out
build/signoff/release16_g1250``) gave:

::

   SIGNOFF PASS coosa_brc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS coosa_brc_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hold in functional mode moved by at most 0.4 ps, the routing's noise. The
worst ``scan_en`` setup to a ``reg_clk`` SE pin of the grade, now timed in
shift, is the grade's worst ``reg_clk`` setup (+1.614 ns). In shift every
scan flop is a register of the ``scan_en`` port, so sign-off's port skew in
shift covers 9,143 registers and reads 12.6 and 11.7 ps against a bound of
250 ps; in functional mode it is 4.5 and 5.0 ps. runs/signoff.csv carries
both runs' rows, written by ``--record``.

The DRC window union
--------------------

The default draw and the six seeded draws of each run cut the same windows
as the planning draws of those seeds on the same layouts (S11: 38, 68, 91,
110, 124, 132 and 140; S12: 38, 64, 91, 105, 122, 134 and 143 after each
draw). Every window that the chains' wires touch was judged, and no draw
found a marker beyond the stock ones. The union stays under the 90% bar
on both levels, and signoff/pending lists both as open, with the seeds not
drawn. With all committed seeds, ``make signoff`` and ``make
signoff-g1250`` draw 17 and 18 seeds, which cut 170 windows on each level in
the planning draws.

Not checked
-----------

- 47 windows of release 1.6 of ``coosa_brc`` and 44 of the grade were judged
  by no draw, against the 90% bar; the windows that the chains touch are
  all judged.
- The runs were made in the working build, not in clean clones; releases
  1.4 and 1.5 were not rebuilt in them, and their databases are those of
  runs S9 and S10 by SHA-256.
- Sign-off's check of the netlist against the RTL settles 519 of 28,337
  compare points by random cycles, as before. Power, IR drop and every
  figure that involves the memories are estimates from their typical-only
  Liberty.
- The crossings check takes ``scan_en`` as 0 in both modes, as its note
  says; the enable's paths are timed by the slack check in shift.
