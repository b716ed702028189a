Coosa-BRC release notes
=======================

Coosa-BRC has had eight releases. Releases 1.0 to 1.3 are the level
``coosa_brc`` at 1.125 GHz. Release 1.0 is the first layout, and each of
releases 1.1 to 1.3 was made on the final routed database of the release
before it. Release 1.1 fixed one fault by a functional ECO, release 1.2
added spare cells, and release 1.3 gated the scan outputs by a metal-only
change on those spares.
Release 1.4 is the level ``coosa_brc_g1250``, a second layout of release
1.3's function closed at 1.25 GHz on the same outline and pins. Release 1.5
is the level ``coosa_brc_compact``, release 1.3's function laid out anew for
a slot 12% smaller. Release 1.6 is a metal-only change of release 1.3 on
level ``coosa_brc`` and of release 1.4 on level ``coosa_brc_g1250``, which
mends the hold of the scan enable in shift. Release 1.7 lays all three
levels out anew from an RTL whose snapshot capture is right across a
``DESKEW`` change, with shift constraints that time ``scan_out[15]`` on
``reg_clk``. The Makefile builds release 1.7. Releases 1.0 to 1.6 are built
by the Makefile of commit 996bfef (see `Building the releases`_).

.. list-table:: Releases
   :header-rows: 1

   * - release
     - level
     - change
     - sign-off run
     - commit
   * - 1.7
     - all three
     - every snapshot word holds its own run cycle's port word across a
       ``DESKEW`` change; ``scan_out[15]`` timed on ``reg_clk`` in shift;
       each level laid out anew
     - S15, S16 and S17; S19, S20 and S21
     - 2f3228a; e81bcea
   * - 1.6
     - ``coosa_brc`` and ``coosa_brc_g1250``
     - ``scan_en`` may move anywhere in its shift budget: chains of spare
       cells in the enable tree, in metal and vias
     - S13 and S14
     - 123a490
   * - 1.5
     - ``coosa_brc_compact``
     - release 1.3's function in a slot of 153.0 x 102.1 um
     - S10
     - 891bd01
   * - 1.4
     - ``coosa_brc_g1250``
     - a second layout of release 1.3's function at 0.800 ns
     - S9
     - de7458d
   * - 1.3
     - ``coosa_brc``
     - ``scan_out`` held at 0 while ``scan_en`` is low, in metal and vias
     - S8
     - 88a4879
   * - 1.2
     - ``coosa_brc``
     - 32 clusters of spare cells, no change of function
     - S7
     - 1572cc2
   * - 1.1
     - ``coosa_brc``
     - the update completes when ``UPDATE_EN`` is cleared at the swap edge
       or later
     - S5
     - 3302ae7
   * - 1.0
     - ``coosa_brc``
     - first layout
     - S3 and S4
     - e498908 and 53266a3

Every figure below names the run that made it, and the table of runs
("Runs") lists each run's record. The Coosa-BRC integration guide gives the
hand-off views, and in a section for each of releases 1.1 to 1.4 how they
compare with those of the release before.

RTL and outline
---------------

The RTL was frozen at commit a2d0a16 with release 1.0's RTL. It changed after
the freeze twice: for release 1.1, to fix review finding F1 (a clear of
``UPDATE_EN`` at the swap edge ended a completed update as cancelled), and
for release 1.7, to fix finding K1 (a ``DESKEW`` write during a capture run
left snapshot words wrong). rtl/, tb/ and model/ hold release 1.7's
sources, the RTL of record. Releases 1.2 to 1.6 ship release 1.1's RTL. The
RTL ties ``scan_out`` to 0, and the scan stitch of every layout built from
it gates each bit with ``scan_en`` (flow setting ``SCAN_OUT_GATING=1``), as
release 1.3's spares did by metal.

Release 1.0's RTL is a copy of rtl/ with eco/release_1_0_rtl.patch applied
(``make release-1.0-source``), which takes back both changes. The bench's
failure case of release 1.0's fault runs on it. The outline of releases
1.0 to 1.4 and 1.6 and of release 1.7's two full-size levels is a core of
157.52 x 105.03 um (3:2) and a die of 161.84 x 109.35 um, 17,697 um2.

Release 1.7
-----------

Release 1.7 lays out all three levels anew from the RTL of record:
``coosa_brc`` at 1.125 GHz on release 1.3's outline, the 1.25 GHz grade on
the same outline and the compact derivative in its slot. Two faults of the
releases up to 1.6 are mended.

- The snapshot capture takes each band's port word one cycle after the port
  register, as at zero deskew, with the address of that cycle, so a
  ``DESKEW`` write during a capture run or after its end leaves every word
  with its own run cycle's port word (finding K1). Up to release 1.6 such a
  write left up to eight words of each changed band wrong. Latency, the
  engine's edges and the update's cycle count do not change.
- Every level's shift constraints time ``scan_out[15]`` on ``reg_clk``, where
  chain 15 ends, and the other outputs on ``core_clk`` (finding K2), with
  ``scan_en`` free at the scan ports' budget, as release 1.6 had it. The
  shift constraints check holds each scan output to its flop's clock.

Each level's flow builds the scan_out gates in the scan stitch and places
the spare clusters before detailed placement, as releases 1.4 and 1.5 did,
and times ``scan_en`` in shift from the clock tree on, so release 1.6's
chains of spare cells are not needed and no spare is used. ``coosa_brc``
keeps synthesis at medium effort: at high effort for area its first layout
ended at 55.3% utilization, under the target's tolerance. The record
"Release 1.7: new layouts of the three levels" gives the runs.

Sign-off runs S15, S16 and S17 (``make signoff``, ``make signoff-g1250`` and
``make signoff-compact``, each with ``--record`` in a clean clone of commit
2f3228a) built every level from the checkout. The sign-off command gave
SIGNOFF PASS on ``coosa_brc`` (27 checks) and the grade (28), and every own
check and failure case passed on all three. Two DRC window unions came out
one window short of 90% on the new layouts, and the derivative's sign-off
command ran out of time in two checks on a loaded machine. One more seed for
``coosa_brc`` (commit e44f73e) and two for the grade (commit 29f4015), drawn
in the same builds, took the unions to 169 and 170 of 187 windows, and the
derivative's sign-off command, run again on its build (S17b), gave SIGNOFF
PASS with 28 checks. ``signoff run --release`` on the three builds gave
SIGNOFF PASS with 28, 29 and 29 checks. Runs S19, S20 and S21 repeated the
three targets in clean clones of commit e81bcea, which holds the new seeds,
and each exited 0 with SIGNOFF PASS and nothing added, and ``signoff run
--release`` on their builds passed again with 28, 29 and 29 checks. Their
final DEFs equal those of S15 to S17 byte for byte (record "Sign-off runs
S19 to S21").
Setup at SS is +14.4, +14.7 and +15.0 ps and hold at FF +7.1, +10.3 and +7.4
ps on the three levels, and the enable's hold at the SE pins is at least
+50.9 ps at FF. The README's table gives every figure.

What was checked less than fully in release 1.7:

- ``coosa_brc``'s pins were compared with release 1.0's, which releases 1.1
  to 1.3 and 1.6 kept, by a one-off reading outside the build; all 298 are
  equal.
- Sign-off's mutant run leaves the capture gate's stage 2 term as a third
  control survivor. ``make formal`` proves that it changes no snapshot read
  within the limits that formal/README.rst gives.
- The rows of the README's table for SE pins, scan outputs and ``reg_clk``
  are read from sign-off's timing tables by a one-off reading.

Release 1.6
-----------

.. image:: images/coosa_brc_enable_hold.png
   :width: 430
   :alt: release 1.3's routed layout with release 1.6's chain nets selected

Release 1.6 is a metal-only change on two levels: release 1.3's final
database on level ``coosa_brc`` and release 1.4's on level
``coosa_brc_g1250``. Both releases missed hold at scan-flop SE pins once
``scan_en`` was timed free in shift (record "Scan enable timing in shift on
releases 1.3 and 1.4"): the enable's budget against ``reg_clk`` starts at
that clock's mean arrival, earlier than the late ``core_clk`` leaves. The
stage flow/enable_hold.tcl (``make enable-hold`` at commit 996bfef, with ``GRADE=g1250`` for
the grade) cuts the enable tree where selected SE pins hang and feeds each
cut through a chain of spare inverter pairs and buffers, lengthened after
routing until every SE pin holds 10 ps at SS, TT and FF. It took 23 chains
of 33 spares on ``coosa_brc`` and 2 chains of 20 spares on the grade, where
the chain on the port net also puts a buffer between the port and the two
SE pins that it drove. No cell moved, and functional timing is unchanged
within 0.4 ps. The picture shows ``coosa_brc``'s chains
(``make picture-enable-hold``).

From release 1.6 the shift mode of both levels leaves ``scan_en`` free at
the scan ports' budget (constraints/enable/), the reset crossings name both
modes, and the own scan_out arc check is retired, because sign-off times the
arc. The constraint files that the release 1.3 and 1.4 builds read do not
change. The released views are kept in build/released_views and
build/g1250/released_views, and each 1.6 abstract equals its release's.

Sign-off runs S13 (``make signoff``) and S14 (``make signoff-g1250``),
each with ``--record`` in a clean clone of commit 123a490, rebuilt every
level from the checkout and gave SIGNOFF PASS on both levels with 28 checks
passed, the frozen check metal-only against the released databases among
them, and hold from ``scan_en`` of at least +10.9 ps (``coosa_brc``) and
+12.4 ps (grade) at FF. Every own check and failure case passed. The DRC
draws of each run, with every committed seed, judged 170 of the die's 187
windows (90.9%) and every window that the chains touch. Releases 1.3, 1.4
and 1.5 rebuilt with the SHA-256 of runs S8, S9 and S10. ``signoff run
--release`` on both builds gave SIGNOFF PASS with 29 checks passed. Runs
S11 and S12, made before them in the working build at commit ce80c5b with
6 seeds drawn, gave the same databases and timing reports but left the
window union under the bar, and found the masks' M1 failure case expecting
release 1.2's polygon count, which was then corrected. The records "Release
1.6: scan enable hold from spare cells", "Sign-off runs S11 and S12:
release 1.6" and "Sign-off runs S13 and S14: release 1.6 from clean clones"
give the stage and the runs.

What was checked less than fully in release 1.6:

- 17 windows of each die were judged by no DRC draw.
- The lock item of the sign-off command does not apply in a clone outside
  the working tree; ``signoff lock`` passes in the working tree.
- The chain on the grade's port net leaves spare cluster 00 with no
  inverter or buffer.
- The functional SDC views of releases 1.3 and 1.4 lacked the memories'
  derates, which release 1.6's views carry.

Release 1.5
-----------

.. image:: images/coosa_brc_compact_routed.png
   :width: 430
   :alt: the compact derivative's routed layout in the 153.0 x 102.1 um slot

Release 1.5 is the compact outline derivative, level ``coosa_brc_compact``:
release 1.3's function at 1.125 GHz, laid out anew for a slot of
153.0 x 102.1 um, in a die of 152.982 x 102.06 um, 12% smaller than release
1.3's. The ports keep their edges, order and layers at new positions, and
the integration guide's section The compact derivative says what the chip
team changes. ``make GRADE=compact`` builds it from the RTL of record, with
the settings in flow/compact.mk, into build/compact, and its views go to
build/compact/handoff. The picture is its final routed database, drawn by
``make GRADE=compact picture-grade``.

The floorplan was set from the unit areas measured on release 1.3's
placement: release 1.3's macro row and 48 um engine band, with 2 um halos
in place of 5 um, and the core that the slot gives (2,753 sites by 362
rows, an aspect of 1.521) inside a 3:2 die. Its shift constraints leave
``scan_en`` free against the scan ports' budget on both clocks, so that
sign-off times the enable tree and the own scan_out arc check is not run on
this level. Leakage recovery counts shift setup and keeps every slew and
load within its limit. Releases 1.3 and 1.4 got one run each of sign-off's
timing and crossing checks with the enable free; both miss hold at SE pins
(-25.1 ps at FF and -114.1 ps at SS), which stand as findings for a
metal-only release of each.

Sign-off run S10, ``make signoff-compact SIGNOFF_FLAGS=--record`` in a clean
clone of commit 891bd01, built the derivative from the RTL of record beside
release 1.3's chain and release 1.4's flow. Both released databases came
out with the SHA-256 of runs S8 and S9. It gave SIGNOFF PASS with 28 checks
passed and the rest not applicable, the frozen check of ports and pin order
against release 1.3 among them, and every own check passed on the
derivative's database. The DRC deck's default draw and 19 seeded draws
found no marker of a rule that stock blocks do not break, and together
judged 161 of the die's 176 windows (91.5%). signoff/pending holds no row. ``signoff run
signoff/coosa_brc_compact.toml --release`` on S10's build gave
SIGNOFF PASS with 29 checks passed, the record check among them. The README's table gives the figures, and the record
"Sign-off run S10" compares them with run S8.

What was checked less than fully in release 1.5:

- The DRC draws judged 161 of the die's 176 windows in run S10, and 15
  were judged by no draw. The seeds were chosen from planning draws on
  trial C1's layout that were stopped once their windows were cut, where
  they cut 163 windows; on the final layout two of them cut fewer.
- Hold at FF is +7.3 ps, less than release 1.3's +11.5 ps, because the
  routed ECO stage repairs only below 5 ps.
- Before the clock tree the placement stages time ``scan_en`` against the
  functional budget, not the shift one; only slew, load and fanout repair
  act on it there.
- The snapshot buffers stand in the north-west while the correlator that
  reads them lands in the east third, as in release 1.3; moving them was
  judged from the trial's slack and not run.

Release 1.4
-----------

.. image:: images/coosa_brc_g1250_routed.png
   :width: 430
   :alt: the 1.25 GHz grade's routed layout, on the same floorplan

Release 1.4 is the 1.25 GHz grade, level ``coosa_brc_g1250``: a second
layout of release 1.3's function for a 5.0 GS/s channel, closed at 0.800 ns
and recovered to the same Vt caps. It has the same outline, pins, supply and
behaviour, cycle for cycle, so the chip takes it in place of the 1.125 GHz
block with no other change, and the integration guide's section The 1.25 GHz
grade says what the chip team changes: the views alone. ``make GRADE=g1250``
builds it from the RTL of record, with the settings in flow/g1250.mk, into
build/g1250, and its views go to build/g1250/handoff. The picture is its
final routed database from run S9, drawn by ``make GRADE=g1250
picture-grade``.

Sign-off run S9, ``make signoff-g1250 SIGNOFF_FLAGS=--record`` in a clean
clone of commit de7458d, built the grade from the RTL of record and release
1.3's chain beside it. It gave SIGNOFF PASS with 28 checks passed and the
rest not applicable, the frozen check of outline, pins and pin order against
release 1.3's database among them. Every own check passed on the grade's
database. Release 1.3's database came out with the same SHA-256 as in run
S8. The DRC deck's default draw and 19 seeded draws found no marker of a rule
that stock blocks do not break, and together judged 171 of the die's 187
windows (91.4%). signoff/pending holds no row. ``signoff run
signoff/coosa_brc_g1250.toml --release`` on S9's build gave SIGNOFF PASS with
29 checks passed, the record check among them. The figures below come from
run S9 unless the row says otherwise. The records "1.25 GHz grade: trial at
placement", "1.25 GHz grade: closure" and "Sign-off run S9: the 1.25 GHz
grade" give the trial, the closure and the release run.

.. list-table:: Targets of release 1.4 against measured results
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock, setup at SS after leakage recovery
     - 800 ps, slack >= 0
     - +14.2 ps (func, SS, extracted), in the correlator's window multiply
     - S9
   * - hold at SS and FF, both modes
     - slack >= 0
     - +14.1 ps (FF, both modes), +43.2 ps (SS)
     - S9
   * - register clock ``reg_clk``, 5 ns
     - setup and hold slack >= 0
     - setup +2.331 ns (SS), +2.476 ns (FF) in func, +1.998 ns (SS) in
       shift; hold +49.0 ps (SS), +15.9 ps (FF) in both modes
     - S9, sign-off timing reports
   * - output samples per cycle
     - 4
     - 4.0
     - S9, bench at 0.800 ns
   * - latency at zero deskew
     - exactly 8 cycles
     - 8 (smallest and largest)
     - S9, bench
   * - update, snapshot end to swap
     - at most 20,000 cycles
     - 5,572
     - S9, bench
   * - outline
     - die 161.84 x 109.35 um, pins and order as release 1.3
     - 161.838 x 109.35 um; frozen check: 0 changes to pins, pin order and
       outline; abstract equal to release 1.3's in size, pins and
       obstructions
     - S9, frozen check, own abstract comparison
   * - utilization, routed
     - 56%, within 0.5 points
     - 56.1% (56.08%; 55.60% without the spares)
     - S9
   * - Vt mix, routed netlist
     - SLVT <= 35%, RVT >= 30%
     - SLVT 2.75%, LVT 7.39%, RVT 89.85% (spares counted)
     - S9, own Vt check
   * - static IR drop, memory power 1.34 and 2.78 mW
     - at most 3% per rail
     - VDD 1.05%, VSS 1.41% (estimate: memory power as stated)
     - S9
   * - scan chains
     - 16, within 5% of the mean
     - 16 of 576 or 577 flops, all shift
     - S9, own scan shift check
   * - port-register skew
     - 5% of the period or 30 ps
     - 5.0 ps (worst corner)
     - S9
   * - ``scan_out`` in functional mode
     - 0 while ``scan_en`` is low
     - all 16 bits 0 in every core cycle after a minimum-length reset;
       compared as outputs by equiv (105 of 105)
     - S9, own four-state check
   * - ``scan_en`` to ``scan_out`` in shift
     - 2.0 ns in, 2.0 ns out at 5 ns
     - setup +403.1 ps (SS), hold +83.2 ps (FF)
     - S9, own arc check
   * - spare cells
     - as release 1.2
     - the same 32 clusters, 864 spares, placed by the grade's flow, all
       free
     - S9, own spare check
   * - DRC
     - no marker of a non-stock rule, 90% of the die's windows judged
     - 0 in the default draw and 19 seeded draws, which judged 171 of 187
       windows (91.4%)
     - S9
   * - coverage
     - 90% lines and branches
     - 98.9% lines, 98.2% branches
     - S9
   * - mutants
     - 85% of all, 70% in control
     - 30 of 30, 18 of 20
     - S9
   * - leakage at TT, cells (for the record)
     - none
     - 29.2 uW before recovery, 19.2 uW after, against 17.5 uW for the
       1.125 GHz grade (release 1.3)
     - S9, leakage stage
   * - power at the sustained workload
     - none
     - 52.71 mW, against 48.40 mW for release 1.3 (estimate: memory power
       as stated)
     - S9

The grade's views, their comparison with release 1.3's and what speed costs
in power are given in the integration guide, section The 1.25 GHz grade.

What was checked less than fully in release 1.4:

- The repair and hold cells after the tree take 130 um2, 40 um2 over their
  budget of 90 um2. The smaller netlist and the area recovery pay for it.
  The area recovery saves only 30 um2, because about 2,000 of 37,000 logic
  cells have a smaller size that the layout may use (the kit's sizes under
  x1 are barred).
- 13 SLVT cells outside the named critical classes stay SLVT, because their
  slack is under the 40 ps at which the area recovery stops. The classes of
  logic cells are assigned by the first register that each cell reaches, so
  a cell shared by two units counts for one of them.
- The stages before leakage recovery leave the path from ``scan_en`` to
  ``scan_out`` untimed, as release 1.3's do. The repair stage after recovery
  times it and gives the gates a buffered net of their own from the port,
  and the arc check then judges it.
- The 19 DRC seeds were chosen by the windows that their draws cut on the
  working build, whose database has the same SHA-256 as run S9's. Those
  planning draws were stopped once their windows were cut, and only run
  S9's complete draws count. The 16 windows that no draw judged (0,8 0,10
  4,9 5,8 5,9 5,10 7,10 8,10 9,10 14,0 16,1 16,6 16,7 16,8 16,9 16,10, on
  the sampler's grid of 17 by 11) lie at the die's edges, where the
  sampler, which weights a window by its signal wires, seldom draws.
- The bench's count of core edges assumes that no core edge meets a
  register clock edge. At 0.800 ns and the bench's six register clock
  offsets the closest pair is 6 ps apart, by arithmetic on the offsets, and
  no run checks the spacing itself.
- Sign-off's own check of the netlist against the RTL settles 523 of its
  28,337 compare points (in the band sum) by 20,000 random cycles, not by a
  proof (run S9).

Release 1.3
-----------

.. image:: images/scan_gates.png
   :width: 430
   :alt: the new wires of release 1.3's scan_out gates

Release 1.3 holds every ``scan_out`` bit at 0 while ``scan_en`` is low. Each
bit is the AND of ``scan_en`` and its chain's last flop, made of a spare
NAND2 and a spare inverter and wired by metal and vias alone on release
1.2's routed database. Shift is unchanged, and no cell, fill cell or tap was
added, moved or resized. The picture shows the gates' new wires.

Release 1.3 is the database that sign-off run S8 built from commit 88a4879:
release 1.2's final database with 16 scan_out gates wired from spare cells.
Run S8, ``make signoff`` in a clean clone of commit 88a4879, rebuilt release
1.0's routed database from release 1.0's RTL, applied release 1.1's
functional ECO, release 1.2's spare cells and release 1.3's scan_out gates,
and gave SIGNOFF PASS with 28 checks passed and the rest not applicable. The
frozen check against release 1.2's database was among them, with
cells_added, cells_removed, cells_resized and cells_moved at 0. Every own
check passed on the final database, the mask comparison against release
1.2's GDS and the hand-off view check among them. Run S8 rebuilt release
1.2's database with the same SHA-256 as run S7. The DRC draws judged all 26
windows that the gates' wires touch and every window of the earlier changes
but three, which no draw takes. ``signoff run signoff/coosa_brc.toml
--release`` on S8's build gave SIGNOFF PASS with 29 checks passed, the record
check among them, and nothing stands in signoff/pending. The commits after
88a4879 change only documents, records, pictures, the pictures target and
the document "Tools", none of which the build's stages read.

What changed for the chip team: ``scan_out`` is 0 while ``scan_en`` is low,
and with it the GDS (masks of M2 to M7 and V1 to V6 only), netlist,
parasitics and timing models, which gain the arc from ``scan_en`` to
``scan_out``, and the spare map marks the spares used. The abstract and both
constraint files are byte for byte release 1.2's (the integration guide,
section Release 1.3). The records "Release 1.3: scan_out gates from spare
cells", "Sign-off run S8" and "Release 1.3" give the ECO stage, run S8 and
the release run.

.. list-table:: Targets of release 1.3 against measured results
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock, setup at SS after leakage recovery
     - 889 ps, slack >= 0
     - +14.1 ps (func, SS, extracted)
     - S8
   * - hold at SS and FF, both modes
     - slack >= 0
     - +11.5 ps (FF, both modes), +34.6 ps (SS)
     - S8
   * - register clock ``reg_clk``, 5 ns
     - setup and hold slack >= 0
     - setup +2.311 ns (SS), +2.466 ns (FF) in func, +2.033 ns (SS) in
       shift; hold +48.2 ps (SS), +16.9 ps (FF) in both modes
     - S8, sign-off timing reports
   * - output samples per cycle
     - 4
     - 4.0
     - S8, bench workload
   * - latency at zero deskew
     - at most 10 cycles
     - 8
     - S8, bench workload
   * - update, snapshot end to swap
     - at most 20,000 cycles
     - 5,581 (largest in the bench); the specification gives 5,327 to 5,582
       at eight taps
     - S8, bench
   * - outline
     - die at most 17,700 um2
     - 17,697 um2 (161.84 x 109.35 um); pins, pin order and outline as in
       release 1.2 (frozen check)
     - S8
   * - utilization, routed
     - 56%
     - 56.5% (56.46%; 55.97% without the spares)
     - S8
   * - Vt mix, routed netlist
     - SLVT <= 35%, RVT >= 30%
     - SLVT 2.8%, LVT 3.4%, RVT 93.8% (spares counted)
     - S8, own Vt check
   * - static IR drop
     - at most 3% per rail
     - VDD 0.99%, VSS 1.17% (estimate: memory power as stated)
     - S8
   * - scan chains
     - 16, within 5% of the mean
     - 16 of 576 or 577 flops, all shift
     - S8, own scan shift check
   * - port-register skew
     - 5% of the period or 30 ps
     - 5.7 ps (sign-off's ``port_skew_ns``, worst corner)
     - S8
   * - leakage at TT, cells (for the record)
     - none
     - 40.1 uW before recovery, 17.4 uW after (release 1.0); 17.5 uW in
       releases 1.2 and 1.3, of which 0.08 uW the spares and ties
     - S8, leakage stage and spares
   * - power at the sustained workload
     - none
     - 48.40 mW (estimate: memory power as stated)
     - S8
   * - DRC
     - no marker of a non-stock rule
     - 0 in the default draw and in seeds 37, 18, 13, 42, 1, 2, 3, 4, 5, 8
       and 45, which judged every window that release 1.1's ECO or release
       1.3's gates touched and 46 of the 49 that the spares touched (3
       never drawn); release 1.0: 0 in 56 draws covering 171 of 187 windows
       (91.4%, target 90%)
     - S8; DRC window coverage: seeds 24 to 55 (release 1.0)
   * - spare cells (release 1.2)
     - about 2% of logic cells, every row near a cluster
     - 864 spares in 32 clusters (1.9% of the synthesized cells); 832 free,
       with inputs tied, outputs open, on no chain or clock tree; 32 used by
       the scan_out gates, wired as the map lists; every row location
       within 26.4 um of a cluster (plan 28 um)
     - S8, own spare check
   * - ``scan_out`` in functional mode
     - 0 while ``scan_en`` is low (interface guide)
     - all 16 bits 0 in every core cycle after a minimum-length reset
       (release 1.2: 7 unknown, 9 high); compared as outputs by equiv and
       rtl (105 of 105); shift through the gates on all 16 chains
     - S8, own four-state and scan shift checks
   * - ``scan_en`` to ``scan_out`` in shift
     - 2.0 ns in, 2.0 ns out at 5 ns
     - setup +244.7 ps (SS), hold +141.2 ps (FF)
     - S8, own arc check
   * - metal-only change
     - cells, fill, taps, pins and supply unchanged
     - cells added, removed, resized and moved 0; 69 nets rerouted; masks
       of M2 to M7 and V1 to V6 changed, all others the same
     - S8, frozen check and own mask comparison
   * - coverage
     - 90% lines and branches
     - 98.9% lines, 98.2% branches
     - S8
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20
     - S8

The memories' leakage at TT, 773 uW, and their share of power and drop are
estimates from their typical-only Liberty and the stated memory power.

What was checked less than fully in release 1.3:

- The DRC windows that release 1.1's ECO, release 1.2's spares and release
  1.3's gates touched are judged by the default draw and eleven seeded
  draws on the final GDS, chosen from draws that took them (on release
  1.0's layout for release 1.1's windows, on release 1.2's for the spares'
  and the gates'). Three of the spares' windows (4,9, 5,9 and 7,10, on the
  sampler's grid of 17 by 11) hold only wires of nets that the router moved
  beside clusters 26 and 27. No draw on release 1.0's database ever took
  them, and none of the draws tried on release 1.2's did, so they are
  listed as not judged. The other windows hold release 1.0's geometry and
  keep its coverage from draws on release 1.0's database (171 of 187).
- Sign-off's frozen check cannot hold M1 in a metal-only change, because it
  counts each new or moved V1 via's landing pad as an M1 change (64 in
  release 1.3). Its layers are V7, M8, V8 and M9, and the M1 mask rests on
  the project's own mask comparison of the GDS (merged M1 shapes
  unchanged).

Release 1.2
-----------

.. image:: images/spares.png
   :width: 430
   :alt: where the 32 spare cell clusters stand

Release 1.2 is release 1.1's final database with 32 clusters of 27 spare
cells, 864 in all, with 64 tie cells, placed in place of fill. It changes no
function. The picture shows where the clusters stand.

Release 1.2 stays buildable from its commit, 1572cc2, where ``make signoff``
builds and signs it off as run S7 did. At commit 996bfef ``make spares``
builds the same database, byte for byte as run S8 showed, which release
1.3's stage starts from. Release 1.2's spares and leakage are among release
1.3's figures above.

Notes on release 1.2 and what was checked less than fully:

- The spare plan's reach, 28 um from any row location to a cluster's
  centroid, was set after the first figure of 25 um proved too short once
  each centre moved to its DRC window's middle. The worst location is
  26.4 um away.
- The leakage step sums the spares' own leakage at 0.084 uW, while the cell
  totals of releases 1.1 and 1.2 differ by 0.110 uW. The difference was not
  traced.

Release 1.1
-----------

.. image:: images/eco.png
   :width: 430
   :alt: the cells that release 1.1's ECO added beside the update sequencer

Release 1.1 fixed one fault of release 1.0, review finding F1. A write that
clears ``UPDATE_EN`` at the swap edge or later now lets the update complete,
where release 1.0 took the swap and still ended the update as cancelled.
Release 1.1 is the database of run S5: release 1.0's routed database with
the functional ECO of the update cancel. The picture shows the cells that the
ECO added beside the update sequencer.

Release 1.1 stays buildable from its commit, 3302ae7, where ``make signoff``
builds and signs it off as run S5 did. At commit 996bfef ``make
eco-finish`` builds the same database, which the spare stage starts from.

What was checked less than fully in release 1.1: on release 1.0's RTL the
bench run ``clear_at_swap`` stops at its first failure, the clear at ``S``,
so the clear at ``S + 1`` is not shown failing there on its own.

Release 1.0
-----------

Release 1.0 is the database of sign-off runs S3 and S4, which built it byte
for byte alike from the files of commits e498908 and 53266a3. ``make
signoff`` gave SIGNOFF PASS in both, and ``signoff run signoff/coosa_brc.toml
--release`` on S4's build gave SIGNOFF PASS with 28 checks passed and nothing
in signoff/pending. Every own check and the hand-off view check passed. The
DRC deck's 56 draws judged 171 of the die's 187 windows (91.4%, against a
target of 90%) and found no marker of a non-stock rule (record "DRC window
coverage: seeds 24 to 55"). Leakage recovery took the cells' leakage at TT
from 40.1 uW to 17.4 uW. The record "Release 1.0" holds the sign-off lines,
the view check's output and the leakage before and after recovery.

Release 1.0 stays buildable from its commit, 53266a3, where ``make signoff``
builds it and signs it off as run S4 did, and the Makefile of commit
996bfef builds the same database as the start of the release chain.

Checked less than fully in every release
----------------------------------------

- Three control mutants survive in sign-off, which judges the whole design.
  ``make formal`` proves each of them harmless within the limits that the
  document "Formal proofs" lists. The analyzer gate's host hold stuck at 1
  (``brc_reg_bank.sv``) holds the gate open on every edge, and the proof
  shows that no read of a snapshot buffer or the noise memory changes, with
  the sequencer and register bank cut away and a few facts about them argued
  from the RTL. No bench can catch that mutant, because the bench drives only
  the ports and sign-off simulates mutants on a flattened netlist without
  assertions. The inverted idle test in the correlator's ``sum_pending``
  changes no output, but sign-off's own proof of it did not finish. The
  capture gate enable without its stage 2 term changes no snapshot read.
- Bench run ``deskew`` changes the deskew in run cycle 24 of a broken run
  and after the snapshot end, but its case "deskew changed in the first
  BUSY cycle, capture writes still in flight" acts at edge ``P + 3``, after
  the last capture write, so no case changes it while that write is in
  flight (finding K4). The bench is locked.
- The bench knows the core cycle at which a write acts only in the ordering
  cases of runs ``cancel``, ``load``, ``deskew`` and ``quiet``, where it
  times the request. Elsewhere it still applies a write to the model at the
  acknowledge.
- The engine's exact edges hold only while the host accesses no memory
  during an update, so the bench checks a swap's frame against them only for
  such updates and loads. ``BUSY`` is read through the register port, so the
  bench sees it low at the next read after a clear, not at the exact edge
  (``E + 2`` or ``S + 1``). After a cancel during the correlator, the bench
  still accepts the old or the new average in each noise word. Its edge
  bookkeeping assumes that core and register clock edges never coincide,
  which holds at the 0.889 ns period (release 1.4's case is given above).
- The check that some output word is not zero covers the whole run, not only
  the measured window. Band inputs held at zero do not lower
  ``out_samples_per_cycle``, because zero output words match the model, so
  the figure's failure case in ``make bench-fails`` uses a ``DESKEW`` write
  inside the window instead.
- Two guards of the register bridge, the done synchronizer's reset value and
  no new request while the core is in reset, cover each other and cannot be
  shown at the ports at the specified reset length with both clocks running,
  so no test catches their removal. The Coosa-BRC specification, section
  Register bridge, gives the reason.
- Sign-off's own check of the netlist against the RTL settles 518 of its
  28,321 compare points (in the band sum) by 20,000 random cycles, not by a
  proof (release 1.0, runs S3 and S4). The equivalence step of CI proves the
  stitched netlists of both grades equal to the RTL.
- The hand-off abstract carries no antenna data, the memories are empty
  cells in the GDS, and no chip router has been tried on the abstract's
  pins. The view check's tolerance allows for the input wires by an assumed
  bound.
- Memory power, leakage and their share of the IR drop rest on typical-only
  Liberty and the stated memory power, so they are estimates.
- The spare check traces scan and clock nets through buffers, inverters,
  delay cells, clock gates and the scan_out gates only. Its rules that a
  gate's NAND2 output net holds only its inverter and that a chain tail
  keeps its functional loads have no failure case of their own. The bad
  cases of the reset, spare and mask checks name nets and cells of this
  layout, so another layout needs new expected strings.
- The correlator's multiply stages close at SS only with LVT and SLVT cells
  before leakage recovery, where the plan had them close in RVT.
- ``make project-checks`` at its default stage (``scan_stitch``) fails the
  netlist reset check, because the release chain's stitched netlist has no
  gates. ``make signoff`` runs it on the final stage.

Building the releases
---------------------

The Makefile builds release 1.7. ``make signoff``, ``make signoff-g1250``
and ``make signoff-compact`` each build their level from the RTL of record
to GDS and its views, the last two beside the 1.125 GHz level, whose final
database and abstract hold their outline, pins and pin order, and then run
the sign-off command, the seeded DRC draws and the own checks. The README
lists the other targets.

Releases 1.0 to 1.6 are built by the Makefile of commit 996bfef: ``make
signoff`` there builds the chain of releases 1.0 to 1.3 and release 1.6 of
``coosa_brc``, ``make signoff-g1250`` releases 1.4 and 1.6 of the grade, and
``make signoff-compact`` release 1.5, each checked against the SHA-256 of
runs S8, S9 and S10 in runs/released_databases.sha256. The ECO stages that
those releases need stay in the tree but outside the build: the rules of
releases 1.1 to 1.3 in flow/release_chain.mk, release 1.6's in
flow/enable_hold.mk and the mask comparison in flow/masks.mk, with their
scripts (flow/eco_*.tcl, flow/spares.tcl, flow/spare_trial.tcl,
flow/scan_gates.tcl, flow/enable_hold.tcl, flow/cells_kept.tcl and the
scripts that they call). The shift constraints of releases 1.0 to 1.6,
and so their shift SDC views, time ``scan_out[15]`` on ``core_clk``
(finding K2); they stay in constraints/ at that commit.
