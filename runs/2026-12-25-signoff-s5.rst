Sign-off run S5
===============

Run S5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
3302ae7, with an empty build folder. It rebuilds release 1.0's database from
the frozen sources and flow, applies release 1.1's functional ECO to it (record
"Release 1.1: functional ECO of the update cancel"), writes and checks the
hand-off views, runs the sign-off command on the ECO's database with the
configuration's ``[frozen]`` table, runs the own checks, and draws the DRC
deck with the ECO's four seeds. The run took 59 minutes.

Result
------

::

   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains
   RESET XCHECK PASS
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %
   check_floorplan: passed

Release 1.0's final DEF in this run is byte for byte that of run S4, and the
ECO's final database and DEF are byte for byte those of the build on which
the ECO's DRC draws were first made. The clone has no lock folder beside it,
so the lock check reads N/A there, and ``signoff lock`` in the working
checkout printed ``LOCK PASS``. ``--record`` wrote 17 figures to
runs/signoff.csv.

The frozen check against release 1.0's routed database::

   PASS  frozen       6 of 6 items passed
     note: placement: frozen.except allows 73 changes
     pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes; clock_tree 0 changes
     listed: 0 frozen.except names that match no change
   figures: cells_added 101, cells_removed 73, cells_resized 0, cells_moved 0, nets_rerouted 316

The 101 cells are the 99 of the netlist difference and the repair's two
buffers. The two new cells that the repair resized were not in the start
database, so they count as added, not resized. The router also rerouted
neighbours of the changed nets: sign-off counts 316 nets with new wires, where
the ECO took the wires off or added branches to 232.

Some other lines of the report::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
     all: 100 % (at least 85), 30 of 30 caught
     control: 90 % (at least 70), 18 of 20 caught
     note: survivor 94 (control): build/eco_source/rtl/brc_reg_bank.sv:280: u_reg_bank.host_ana_hold stuck at 1
     note: survivor 96 (control): build/eco_source/rtl/brc_correlator.sv:283: 'post_state == POST_IDLE' inverted, in the logic of u_correlator.sum_pending
   drop/VDD 0.99229 % (at most 3); drop/VSS 1.1673 % (at most 3)
   port_skew/func/SS/core_clk 0.005748 ns (at most 0.04445); 0 of 210 port registers over
   slew/func/TT 23.845 ps (at most 60); 0 of 9230 pins over

The mutants are drawn from release 1.1's RTL and give the same two survivors
as release 1.0.

Before and after
----------------

=============================================  ===================  ===================
figure                                         S4, release 1.0      S5, release 1.1
=============================================  ===================  ===================
verdict                                        PASS, 27 passed      PASS, 28 passed
frozen check                                   N/A                  PASS
setup slack, func SS (ps)                      +14.1                +14.1
hold slack, worst (ps)                         +11.8 (shift, FF)    +11.8 (FF)
hold slack, func FF (ps)                       +12.0                +11.8
port-register skew, worst corner (ps)          5.7                  5.7
clock slew at TT, worst (ps)                   23.8                 23.8
IR drop, VDD and VSS (%)                       0.99, 1.17           0.99, 1.17
power (mW)                                     48.42                48.42
utilization, routed (%)                        55.95                55.97
cell area without memories (um2)               7,994.1              7,997.3
synthesized cells, files.synth                 45,783               45,599
wire length (um)                               273,054              273,977
Vt mix, routed: RVT, LVT, SLVT (%)             93.7, 3.5, 2.8       93.71, 3.49, 2.81
cell leakage at TT (uW)                        17.42                17.42
DRC markers of judged rules                    0                    0
coverage, lines and branches (%)               98.9, 98.2           98.9, 98.2
mutants, all and control                       30/30, 18/20         30/30, 18/20
bench runs                                     11                   12
=============================================  ===================  ===================

The synthesized cell count is that of files.synth, which for S5 is the
synthesis of the changed RTL. The layout's figures come from release 1.0's
database with the ECO's 101 cells added and 73 removed.

DRC of the ECO
--------------

Each draw judged 38 windows and passed, with no marker of a judged rule. The
union check at the end of ``make signoff`` (``make eco-drc``)::

   drc windows: build/signoff/coosa_brc: 38 windows, union 38 of 187
   drc windows: build/signoff/drc_seed37: 38 windows, union 69 of 187
   drc windows: build/signoff/drc_seed18: 38 windows, union 90 of 187
   drc windows: build/signoff/drc_seed13: 38 windows, union 105 of 187
   drc windows: build/signoff/drc_seed42: 38 windows, union 114 of 187
   drc windows: 17 of the 17 windows in build/eco_finish/windows.txt judged

``make eco-fails`` then showed the ECO's own checks failing on their bad
inputs: the union without the seeded draws (4 of 17 windows judged), a
register that synthesis left gate for gate as it was named as changed, and
two databases with no change between them.

What was not run or not checked
-------------------------------

- The lock check is N/A in the clone, as in S3 and S4.
- The ECO's netlist was simulated by sign-off's gatesim check and by the own
  scan shift and four-state reset checks. No other netlist simulation was
  run.
- Windows that the ECO did not touch keep release 1.0's DRC coverage and
  were not drawn again beyond the five draws of this run.
