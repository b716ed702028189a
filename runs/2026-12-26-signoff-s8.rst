Sign-off run S8
===============

Run S8 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
88a4879, with an empty build folder. It builds release 1.0's database from
release 1.0's RTL, applies release 1.1's functional ECO, release 1.2's spare
stage and release 1.3's scan_out gates (record "Release 1.3: scan_out gates
from spare cells"), writes and checks the hand-off views, runs the sign-off
command on the final database with the configuration's ``[frozen]`` table
against release 1.2's database, runs the own checks and their failure cases,
and draws the DRC deck with eleven seeds. The run took 89 minutes, about 55
of them in the seeded DRC draws, with a CI dry run beside it for its first
12 minutes.

Result
------

::

   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains
   RESET XCHECK PASS
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %
   check_floorplan: passed
   check_spares: passed
   scan_out arc: PASS
   compare_masks: PASS, changed layers: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

The make run ended with exit status 0. The rebuilt databases are byte for
byte those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - same as
   * - build/finish/coosa_brc.def (release 1.0)
     - c1d2f7b47ad0bb77
     - S4 to S7
   * - build/eco_finish/coosa_brc.def (release 1.1)
     - d39ec1702be54ccc
     - S5 to S7
   * - build/eco_finish/coosa_brc.odb (release 1.1)
     - 5932180db755d70e
     - S5 to S7
   * - build/spares/coosa_brc.def (release 1.2)
     - 0ec2cfe3f79da9c0
     - S6, S7
   * - build/spares/coosa_brc.odb (release 1.2)
     - 54a20f666ba83f76
     - S6, S7
   * - build/scan_gates/coosa_brc.def (release 1.3)
     - 19bcc341f02aa5b2
     - the working build of the ECO stage
   * - build/scan_gates/coosa_brc.odb (release 1.3)
     - 50acd433f57cb6a6
     - the same build

The clone has no lock folder beside it, so the lock check reads N/A there;
``signoff lock`` in the working checkout printed ``LOCK PASS``. ``--record``
wrote runs/signoff.csv anew: four of its 17 figures changed (hold slack,
power, timed endpoints and wire length).

The frozen check against release 1.2's final database::

   PASS  frozen       10 of 10 items passed
     base_layers 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
     placement 0 changes; clock_tree 0 changes; layer/V7 0 changes; layer/M8 0 changes;
     layer/V8 0 changes; layer/M9 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 69

Equivalence now compares ``scan_out``, which ``[[inserted]]`` no longer
lists, in functional mode with ``scan_en`` at 0::

   PASS  equiv        6 of 6 items passed
     outputs: 105 of 105 outputs proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
     outputs: 105 of 105 outputs proved equal to the RTL

In run S7 both read 89 of 89 outputs. Some other lines of the report::

   PASS  gatesim      24 of 24 items passed
   PASS  bench        16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  mutants      2 of 2 items passed
     all: 100 % (at least 85), 30 of 30 caught
     control: 90 % (at least 70), 18 of 20 caught
   drop/VDD 0.99229 % (at most 3); drop/VSS 1.1673 % (at most 3)

Sign-off times 16 endpoints fewer than in S7 (37,602 against 37,618): the
``scan_out`` ports, which the functional mode's case analysis on ``scan_en``
now holds at 0. The worst hold, in both modes at FF, is on the same path
as in S7 (``scan_in[7]`` to a scan input of ``u_fir0``) and 0.24 ps smaller;
the cause of that difference was not traced. The own arc check timed the path from
``scan_en`` to ``scan_out`` that both modes leave untimed::

   scan_out arc: max at shift_ss, 16 bits timed, worst slack 244.7 ps at scan_out[6]
   scan_out arc: min at shift_ff, 16 bits timed, worst slack 141.2 ps at scan_out[0]

Before and after
----------------

=============================================  ===================  ===================
figure                                         S7, release 1.2      S8, release 1.3
=============================================  ===================  ===================
verdict                                        PASS, 28 passed      PASS, 28 passed
frozen check                                   PASS, against 1.1    PASS, against 1.2
cells added, removed, resized, moved           928, 0, 0, 0         0, 0, 0, 0
rerouted nets                                  111                  69
outputs compared by equiv and rtl              89                   105
setup slack, func SS (ps)                      +14.1                +14.1
hold slack, worst (ps)                         +11.8 (FF)           +11.5 (FF)
port-register skew, worst corner (ps)          5.7                  5.7
clock slew at TT, worst (ps)                   23.8                 23.8
IR drop, VDD and VSS (%)                       0.99, 1.17           0.99, 1.17
power (mW)                                     48.42                48.40
utilization, routed (%)                        56.46                56.46
cell area without memories (um2)               8,077.6              8,077.6
timed endpoints                                37,618               37,602
wire length (um)                               274,749              275,019
Vt mix, routed: RVT, LVT, SLVT (%)             93.82, 3.42, 2.76    93.82, 3.42, 2.76
cell leakage at TT (uW)                        17.53                17.53
spares used                                    0                    32
DRC markers of judged rules                    0                    0
coverage, lines and branches (%)               98.9, 98.2           98.9, 98.2
mutants, all and control                       30/30, 18/20         30/30, 18/20
=============================================  ===================  ===================

DRC
---

Every draw judged 38 windows and passed, with no marker of a judged rule.
The union checks at the end of ``make signoff`` (``make eco-drc``)::

   drc windows: build/signoff/drc_seed45: 38 windows, union 153 of 187
   drc windows: union 153 of 187 = 81.8% of the die
   drc windows: 17 of the 17 windows in build/eco_finish/windows.txt judged
   drc windows: 46 of the 49 windows in build/spares/windows.txt judged
   drc windows: 3 not judged, never drawn (column, line): 4,9 5,9 7,10
   drc windows: 26 of the 26 windows in build/scan_gates/windows.txt judged

The union reached the same count, draw by draw, as in run S7, and every
window that release 1.3's new wires touch was judged. The three spare
windows not judged are those of run S7.

Own checks on bad inputs
------------------------

After the checks on the final database, the failure cases ran::

   check-spares: bad case fails with 'FAIL spare_13_01 Y feeds the scan chain at port scan_out.15.'
   check-spares: bad case fails with 'FAIL spare_01_16 B is on net net1743 of the scan_en tree, which is inverted'
   check-reset-netlist: bad case fails with 'scan_out not zero after the reset: 16 of 16 bits'
   check-scan-out-arc: bad case fails with 'scan_out arc: FAIL, 32 faults'
   check-masks: bad case fails with 'FAIL 1 instance differs'
   check-masks: bad case fails with 'FAIL 1 layer outside the allowed set differs: 19/0 M1'
   check-masks: M2 case passes with 'PASS, changed layers: 20/0 M2'

with the ECO's and the spare check's earlier cases, each with every reason
that it expects. The reset check's bad input is release 1.2's netlist, the
arc check's release 1.2's database, and the mask check's copies of release
1.2's GDS with a spare moved by one site, an M1 rail widened and an M2 wire
moved by one track.

What was not run or not checked
-------------------------------

- The lock check is N/A in the clone, as in S3 to S7.
- Three windows that the spares touched were not judged by any draw, as in
  run S7. The windows that none of the three changes touched keep release
  1.0's coverage.
- The frozen check holds V7, M8, V8 and M9 but not M1 (record "Release 1.3:
  scan_out gates from spare cells"); the mask comparison holds the M1 mask.
