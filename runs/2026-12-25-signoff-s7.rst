Sign-off run S7
===============

Run S7 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
1572cc2, with an empty build folder. It builds release 1.0's database from
release 1.0's RTL (rtl/ with eco/release_1_0_rtl.patch), applies release
1.1's functional ECO and release 1.2's spare stage (record "Release 1.2:
spare cells"), writes and checks the hand-off views, runs the sign-off
command on the final database with the configuration's ``[frozen]`` table
against release 1.1's database, runs the own checks and their failure cases,
and draws the DRC deck with eleven seeds. It repeats run S6 with the scan
shift check's fix. The run took 91 minutes, 52 of them in the seeded DRC
draws, with a CI dry run beside it for its first quarter hour.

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

The rebuilt databases are byte for byte those of the earlier runs:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - same as
   * - build/finish/coosa_brc.def (release 1.0)
     - c1d2f7b47ad0bb77
     - S4, S5, S6
   * - build/eco_finish/coosa_brc.def (release 1.1)
     - d39ec1702be54ccc
     - S5, S6
   * - build/eco_finish/coosa_brc.odb (release 1.1)
     - 5932180db755d70e
     - S5, S6
   * - build/spares/coosa_brc.def (release 1.2)
     - 0ec2cfe3f79da9c0
     - S6, and the build of the spare stage's DRC draws
   * - build/spares/coosa_brc.odb (release 1.2)
     - 54a20f666ba83f76
     - S6, and the same build

The clone has no lock folder beside it, so the lock check reads N/A there;
``signoff lock`` in the working checkout printed ``LOCK PASS``. ``--record``
wrote runs/signoff.csv anew: five of its 17 figures changed (cell area,
hold and setup slack in the fifth digit, power, wire length).

The frozen check against release 1.1's final database::

   PASS  frozen       6 of 6 items passed
     note: clock_tree: frozen.except allows 32 changes
     pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes; clock_tree 0 changes
     listed: 0 frozen.except names that match no change
   figures: cells_added 928, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 111

The 928 cells are the 864 spares and 64 tie cells. The clock tree item counts
the 32 spare flops as registers added, and ``except = ["spare_*"]`` allows
them. The 111 nets are the 64 tie nets and 47 nets that the router moved
beside the clusters. The fill under the spares is not counted.

Some other lines of the report::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  mutants      2 of 2 items passed
     all: 100 % (at least 85), 30 of 30 caught
     control: 90 % (at least 70), 18 of 20 caught
     note: survivor 94 (control): rtl/brc_reg_bank.sv:280: u_reg_bank.host_ana_hold stuck at 1
     note: survivor 96 (control): rtl/brc_correlator.sv:283: 'post_state == POST_IDLE' inverted, in the logic of u_correlator.sum_pending
   drop/VDD 0.99229 % (at most 3); drop/VSS 1.1673 % (at most 3)

The mutants are now drawn from rtl/ itself and give the same two survivors as
releases 1.0 and 1.1. The spare flops, whose clock pins are tied, did not
fail the constrained check.

Before and after
----------------

=============================================  ===================  ===================
figure                                         S5, release 1.1      S7, release 1.2
=============================================  ===================  ===================
verdict                                        PASS, 28 passed      PASS, 28 passed
frozen check                                   PASS, against 1.0    PASS, against 1.1
cells added, removed, rerouted nets            101, 73, 316         928, 0, 111
setup slack, func SS (ps)                      +14.1                +14.1
hold slack, worst (ps)                         +11.8 (FF)           +11.8 (FF)
port-register skew, worst corner (ps)          5.7                  5.7
clock slew at TT, worst (ps)                   23.8                 23.8
IR drop, VDD and VSS (%)                       0.99, 1.17           0.99, 1.17
power (mW)                                     48.42                48.42
utilization, routed (%)                        55.97                56.46
cell area without memories (um2)               7,997.3              8,077.6
synthesized cells, files.synth                 45,599               45,599
placed cells, fill and taps left out           49,631               50,559
wire length (um)                               273,977              274,749
Vt mix, routed: RVT, LVT, SLVT (%)             93.71, 3.49, 2.81    93.82, 3.42, 2.76
cell leakage at TT (uW)                        17.42                17.53
DRC markers of judged rules                    0                    0
coverage, lines and branches (%)               98.9, 98.2           98.9, 98.2
mutants, all and control                       30/30, 18/20         30/30, 18/20
bench runs                                     12                   12
=============================================  ===================  ===================

DRC
---

Every draw judged 38 windows and passed, with no marker of a judged rule
(21,116 markers of the stock rules in the default draw, not judged). The
union checks at the end of ``make signoff`` (``make eco-drc``)::

   drc windows: build/signoff/coosa_brc: 38 windows, union 38 of 187
   drc windows: build/signoff/drc_seed37: 38 windows, union 69 of 187
   ...
   drc windows: build/signoff/drc_seed45: 38 windows, union 153 of 187
   drc windows: union 153 of 187 = 81.8% of the die
   drc windows: 17 of the 17 windows in build/eco_finish/windows.txt judged
   drc windows: 46 of the 49 windows in build/spares/windows.txt judged
   drc windows: 3 not judged, never drawn (column, line): 4,9 5,9 7,10

The union reached the same count, draw by draw, as the same draws had on
release 1.1's layout (run S5, the first five) and on the working build of
release 1.2 (seeds 1 to 4). The three windows not judged hold only wires of two nets that
the router moved beside clusters 26 and 27, and are among the 16 that no
draw on release 1.0's database ever took (flow/drc_undrawn.txt).

Own checks on bad inputs
------------------------

``make eco-fails`` and ``make check-spares-fails`` then showed the checks
failing on their bad inputs::

   eco-fails: bad case fails with 'windows in'
   eco-fails: bad case fails with 'not judged, never drawn (column, line): '
   eco-fails: bad case fails with 'not judged (column, line):'
   eco-fails: bad case fails with 'has the same gates in both netlists'
   eco-fails: bad case fails with 'the two DEFs have the same cells and wires'
   check-spares: bad case fails with 'FAIL spare_00_00 A is on net _010002_, not on a tie net of cluster 00'
   check-spares: bad case fails with 'FAIL spare_01_01 Y is not open: net _020000_ has 2 other pins'
   check-spares: bad case fails with 'FAIL clock net clknet_leaf_100_core_clk touches spare_02_26 CLK'
   check-spares: bad case fails with 'FAIL cluster 03 lacks spare_03_13 (NAND2x1_ASAP7_75t_R)'
   check-spares: bad case fails with 'FAIL spare_04_05 is PLACED, not FIXED'

The union check's bad cases are the default draw alone, against release
1.1's windows and against the spares' (which also lists the three windows
never drawn). The spare check's are copies of the final DEF with one fault
each.

What was not run or not checked
-------------------------------

- The lock check is N/A in the clone, as in S3 to S6.
- Three windows that the spares touched were not judged by any draw (see
  DRC above). The windows that neither release 1.1's ECO nor the spares
  touched keep release 1.0's coverage and were not drawn again beyond the
  twelve draws of this run.
- The trial metal-only change is not part of ``make signoff``; it ran on the
  working build, whose release 1.2 database is byte for byte S7's.
