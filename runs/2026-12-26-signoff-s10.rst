Sign-off run S10: the compact outline derivative
================================================

Run S10 is ``make signoff-compact SIGNOFF_FLAGS=--record`` in a clean clone
of commit 891bd01, with an empty build folder and eight threads for the
derivative. It builds the derivative from the RTL of record (``make
GRADE=compact handoff``), with release 1.3's chain (``make scan-gates`` and
release 1.3's abstract) and release 1.4's flow (``make GRADE=g1250
finish``) beside it, checks both released databases against the SHA-256 of
runs S8 and S9, writes and checks the derivative's views, then runs
``signoff run signoff/coosa_brc_compact.toml --record`` with the 19 seeded
DRC draws beside it, the own checks on the derivative's database and the
abstract comparison with its failure case. The whole
run took 115 minutes with the three flows side by side and a CI dry run
beside it, and no step failed. ``signoff run
signoff/coosa_brc_compact.toml --release --out build/signoff/release_compact``
ran on S10's build once the recorded run had ended, beside the last draws.

Result
------

::

   build/scan_gates/coosa_brc.odb: OK
   build/scan_gates/coosa_brc.def: OK
   build/g1250/finish/coosa_brc.odb: OK
   build/g1250/finish/coosa_brc.def: OK
   VIEW CHECK PASS
   SIGNOFF PASS coosa_brc_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   drc windows: union 161 of 176 = 91.5% of the die
   SCAN SHIFT PASS: 16 chains
   RESET XCHECK PASS
   VT MIX PASS: SLVT at most 35 %, RVT at least 30 %
   check_floorplan: passed
   check-floorplan: bad case fails with 'FAIL core aspect 1.521 is not 3:2'
   check_spares: passed
   compare_abstracts: PASS, only the size, the pin positions and the supply straps differ

``--release`` on S10's build printed ``SIGNOFF PASS coosa_brc_compact: 29
passed; not applicable: lock, antenna, rebuilt, levels, faults``, the record
check passing on the rows that ``--record`` wrote. ``lock`` is not
applicable in a clone that has no lock folder beside it; ``signoff lock`` in
the working checkout gave LOCK PASS. The failure cases of the released
databases' check, the floorplan check and the abstract comparison each
failed as they must. The own scan_out arc check did not run: sign-off
times the same arc in shift on this level.

The derivative's database is the one that closure run C2 made in the
working build:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - same as
   * - build/compact/synth/coosa_brc.v
     - 111dd17d1543273b
     - the working build
   * - build/compact/finish/coosa_brc.odb
     - bd49e998fdfb6b77
     - the working build (closure run C2)
   * - build/compact/finish/coosa_brc.def
     - cd6f4d0ebb72a374
     - the working build
   * - build/scan_gates/coosa_brc.odb, .def (release 1.3)
     - 50acd433f57cb6a6, 19bcc341f02aa5b2
     - S8
   * - build/g1250/finish/coosa_brc.odb, .def (release 1.4)
     - 1c5ac466a1a8b1aa, 0fdca7ad24b90aa9
     - S9

The worst setup path at SS ends in the band sum, from the band 0 filter's
phase sum to the total of the three bands::

        0.3440 ^ u_fir0.phase_sum[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        0.4125 v _068789_/CON (FAx1_ASAP7_75t_R)
        0.4516 ^ _068791_/Y (NAND2x1_ASAP7_75t_L)
        ...
        0.8262 v _068873_/Y (AO21x1_ASAP7_75t_L)
        0.8529 ^ _068916_/Y (AOI22x1_ASAP7_75t_L)
        0.8819 ^ _068927_/Y (OR3x1_ASAP7_75t_L)
        0.9102 v _068937_/CON (FAx1_ASAP7_75t_R)
        0.9294 ^ _068938_/Y (INVx1_ASAP7_75t_SL)
        0.9604 v _068939_/CON (FAx1_ASAP7_75t_R)
        1.0054 ^ _068941_/Y (XOR2x2_ASAP7_75t_L)
        1.0054 ^ u_band_sum.total[1][25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        1.0211   data required time
        0.0157   slack (MET)

The worst hold at FF is ``scan_in[12]`` into the scan input of
``u_correlator.s5_window_high[3][9]``, +7.3 ps in both modes, and the worst
output is ``out_data[32]`` at +194.0 ps of setup at SS.

The scan enable, timed in shift by sign-off at SS, TT and FF: its setup to
``scan_out[15]`` through the gate is +308.1 ps at SS, its hold to
``scan_out[0]`` +51.5 ps at FF, and its SE pins of the ``reg_clk`` flops
have +2,056.0 ps of setup at SS. No shift path from it is among the worst
hold paths, which are the scan inputs' at +7.3 ps.

Against run S8
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - S8, release 1.3
     - S10, compact derivative
   * - die (um)
     - 161.84 x 109.35
     - 152.982 x 102.06
   * - setup slack at SS (ns)
     - 0.0141
     - 0.0157
   * - hold slack at FF (ns)
     - 0.0115
     - 0.0073
   * - ``reg_clk`` setup at SS, hold at FF (ns)
     - 2.311, 0.0169
     - 2.056 (shift, from ``scan_en``), 0.0141
   * - scan enable in shift, setup SS / hold FF (ps)
     - not timed (held at 1); arc +244.7 / +141.2 by the own check
     - +308.1 / +51.5 to ``scan_out``, by sign-off
   * - port skew (ns)
     - 0.0057
     - 0.0066
   * - IR drop, VDD and VSS (%)
     - 0.99, 1.17
     - 1.12, 0.97
   * - power at the workload (mW)
     - 48.40
     - 48.05
   * - cell area, sign-off's figure (um2)
     - 8,078
     - 7,884
   * - wire length (um)
     - 275,019
     - 255,022
   * - utilization (own check, %)
     - 56.46
     - 62.90
   * - RVT / LVT / SLVT (%)
     - 93.82 / 3.42 / 2.76
     - 92.67 / 5.20 / 2.13
   * - cell leakage at TT after recovery (uW)
     - 17.53
     - 15.06
   * - latency, update (cycles)
     - 8, 5,581
     - 8, 5,581
   * - coverage, lines and branches (%)
     - 98.9, 98.2
     - 98.9, 98.2
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - frozen check
     - metal-only against release 1.2
     - ports and pin order against release 1.3: 0 changes
   * - spares, worst reach
     - 864 in 32 clusters, 32 used
     - 864 in 32 clusters, all free, 25.8 um

The same two control mutants survive, as in S8.

DRC draws
---------

Each draw is ``signoff run signoff/coosa_brc_compact.toml --only drc --seed
N`` in its own folder, with three cores, five at a time, beside the recorded
sign-off run. Every draw passed: no marker of a rule that stock blocks do not
break. Each found 19,494 to 21,599 markers in 12 to 14 rules that stock
blocks break too, which sign-off counts and does not judge (21,056 in the
default draw). ``scripts/drc_window_union.py --goal 90`` over the default
draw and the 19 draws printed::

   drc windows: build/signoff/coosa_brc_compact: 36 windows, union 36 of 176
   drc windows: build/compact/signoff/drc_seed105: 36 windows, union 67 of 176
   drc windows: build/compact/signoff/drc_seed52: 36 windows, union 91 of 176
   ...
   drc windows: build/compact/signoff/drc_seed84: 36 windows, union 161 of 176
   drc windows: union 161 of 176 = 91.5% of the die
   drc windows: not drawn (column, line): 0,8 0,10 1,0 3,8 3,9 3,10 4,8 4,9 7,10 8,10 14,0 15,6 15,8 15,9 15,10

The planning draws of the same seeds on trial C1's layout had cut 163
windows; on the final layout seeds 12 and 34 added none, so the union is two
windows smaller than planned and still over 90%.

Not checked
-----------

Sign-off's check of the netlist against the RTL settles part of the
compare points by random cycles, not by a proof, as in S8. Power, IR drop
and every figure that involves the memories rest on their typical-only
Liberty and the specification's memory power, and are estimates. The 15
windows listed above were not judged by any draw. The own scan_out arc
check was not run on this level, because sign-off times the same arc in
shift against the same budgets.
