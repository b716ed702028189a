Sign-off run S9: the 1.25 GHz grade
===================================

Run S9 is ``make signoff-g1250 SIGNOFF_FLAGS=--record`` in a clean clone of
commit de7458d, with an empty build folder and eight threads for the grade.
It builds the grade from the RTL of record (``make GRADE=g1250 handoff``),
with release 1.3's chain beside it (``make scan-gates`` and release 1.3's
abstract), writes and checks the grade's views, runs ``signoff run
signoff/coosa_brc_g1250.toml --record``, the own checks on the grade's
database with the abstract comparison and its failure case, and draws the
DRC deck with 19 seeds. The grade's flow took 19 minutes, 12 of them in
leakage recovery, the sign-off command 19 minutes, and the 19 draws, five
at a time, 72 minutes. The whole run took 111 minutes and ended with exit
status 0. ``signoff run signoff/coosa_brc_g1250.toml --release`` ran on
S9's build beside the draws.

Result
------

::

   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc_g1250: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains
   RESET XCHECK PASS
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %
   check_floorplan: passed
   check_spares: passed
   scan_out arc: PASS
   compare_abstracts: PASS, the abstracts are equal in size, pins and obstructions
   drc windows: union 171 of 187 = 91.4% of the die

``--release`` on S9's build printed
``SIGNOFF PASS coosa_brc_g1250: 29 passed; not applicable: lock, antenna,
rebuilt, levels, faults``, the record check passing on the rows that
``--record`` wrote. ``lock`` is not applicable in a clone that has no lock folder beside it;
``signoff lock`` in the working checkout gave LOCK PASS. ``record`` is not
applicable under ``--record``, which wrote the grade's rows into
runs/signoff.csv.

The grade's database is the one that the working build made from the same
files, and release 1.3's is run S8's:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - same as
   * - build/g1250/synth/coosa_brc.v (grade)
     - d52cf5f16515b2bb
     - the working build
   * - build/g1250/finish/coosa_brc.odb (grade)
     - 1c5ac466a1a8b1aa
     - the working build (closure run 4)
   * - build/g1250/finish/coosa_brc.def (grade)
     - 0fdca7ad24b90aa9
     - the working build
   * - build/scan_gates/coosa_brc.odb (release 1.3)
     - 50acd433f57cb6a6
     - S8
   * - build/scan_gates/coosa_brc.def (release 1.3)
     - 19bcc341f02aa5b2
     - S8

The worst setup path at SS is in the correlator's window multiply, from
``u_correlator.s4_sample[0][3]`` to ``u_correlator.s5_window_high[0][12]``,
through a chain of full adders in RVT, LVT and one SLVT cell::

        0.6270 v _068547_/SN (FAx1_ASAP7_75t_R)
        0.7010 ^ _068548_/CON (FAx1_ASAP7_75t_L)
        0.7374 v _068548_/SN (FAx1_ASAP7_75t_L)
        0.7869 ^ _068549_/CON (FAx1_ASAP7_75t_L)
        0.8103 ^ _068571_/Y (AO21x1_ASAP7_75t_SL)
        0.8397 v _068572_/CON (FAx1_ASAP7_75t_L)
        0.8810 ^ _068576_/CON (FAx1_ASAP7_75t_L)
        0.9137 ^ _068580_/Y (XOR2x1_ASAP7_75t_L)
        0.9137 ^ u_correlator.s5_window_high[0][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        0.9279   data required time
        0.0142   slack (MET)

The worst hold at FF is the band input ``band2_data[20]`` into its port
register, +14.1 ps, and the worst output is ``out_data[13]`` at +105.0 ps of
setup at SS.

Against run S8
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - S8, release 1.3 at 0.889 ns
     - S9, 1.25 GHz grade at 0.800 ns
   * - setup slack at SS (ns)
     - 0.0141
     - 0.0142
   * - hold slack at FF (ns)
     - 0.0115
     - 0.0141
   * - ``reg_clk`` setup at SS, hold at FF (ns)
     - 2.311, 0.0169
     - 2.331, 0.0159
   * - port skew (ns)
     - 0.0057
     - 0.0050
   * - IR drop, VDD and VSS (%)
     - 0.99, 1.17
     - 1.05, 1.41
   * - power at the workload (mW)
     - 48.40
     - 52.71
   * - cell area, sign-off's figure (um2)
     - 8,078
     - 8,015
   * - utilization (own check, %)
     - 56.46
     - 56.08
   * - RVT / LVT / SLVT (%)
     - 93.82 / 3.42 / 2.76
     - 89.85 / 7.39 / 2.75
   * - cell leakage at TT after recovery (uW)
     - 17.53
     - 19.16
   * - latency, update (cycles)
     - 8, 5,581
     - 8, 5,572
   * - coverage, lines and branches (%)
     - 98.9, 98.2
     - 98.9, 98.2
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - frozen check
     - metal-only against release 1.2
     - outline, pins, pin order against release 1.3: 0 changes
   * - scan_out arc, setup SS / hold FF (ps)
     - +244.7 / +141.2
     - +403.1 / +83.2

The bench's update count differs because the register bridge runs at the new
clock ratio, so the host's writes land on other core cycles. The same two
control mutants survive, as in S8.

DRC draws
---------

Each draw is ``signoff run signoff/coosa_brc_g1250.toml --only drc --seed N``
in its own folder, with three cores, five at a time. Every draw passed: no
marker of a rule that stock blocks do not break. Each found 20,753 to
22,742 markers in 12 to 14 rules that stock blocks break too, which sign-off
counts and does not judge (21,764 in the default draw). The seeds are those
that flow/g1250.mk lists, chosen on the working build as the closure record
says, and ``scripts/drc_window_union.py --goal 90`` over the default draw
and the 19 draws printed::

   drc windows: build/signoff/coosa_brc_g1250: 38 windows, union 38 of 187
   drc windows: build/g1250/signoff/drc_seed1: 38 windows, union 66 of 187
   drc windows: build/g1250/signoff/drc_seed39: 38 windows, union 91 of 187
   ...
   drc windows: build/g1250/signoff/drc_seed83: 38 windows, union 171 of 187
   drc windows: union 171 of 187 = 91.4% of the die
   drc windows: not drawn (column, line): 0,8 0,10 4,9 5,8 5,9 5,10 7,10 8,10 9,10 14,0 16,1 16,6 16,7 16,8 16,9 16,10

The 19 seeded draws alone also judge 171 windows, the same number as the
planning draws of those seeds. Release 1.0's 56 draws judged 171 windows of
its own layout.

Not checked
-----------

Sign-off's check of the netlist against the RTL settles 523 of 28,337 compare
points in the band sum by 20,000 random cycles, not by a proof. Power, IR drop
and every figure that involves the memories rest on their typical-only
Liberty and the specification's memory power, and are estimates. The 16
windows listed above were not judged by any draw.
