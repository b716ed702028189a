Release 1.1
===========

Release 1.1 is the database that sign-off run S5 built and signed off from a
clean clone of commit 3302ae7: release 1.0's routed database with the
functional ECO of the update cancel (record "Release 1.1: functional ECO of
the update cancel"). The release run is ``signoff run signoff/coosa_brc.toml
--release --out OUT`` on that build, in a folder of its own, after S5 had
written runs/signoff.csv.

Sign-off
--------

::

   make signoff SIGNOFF_FLAGS=--record   (run S5)
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   signoff run signoff/coosa_brc.toml --release --out build/signoff/release
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS coosa_brc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run took 17 minutes. Its record check compared the run's figures
with those that S5 wrote to runs/signoff.csv and passed. signoff/pending
holds no row, so nothing is open in the release. As in S5, the lock check is
N/A in the clone, and ``signoff lock`` in the working checkout passed.

Hand-off view check
-------------------

``make handoff`` ran inside S5 and ended in ``VIEW CHECK PASS``, with 47 PASS
lines and no FAIL. Against release 1.0's views (run S4), the abstract and
both constraint files are byte for byte the same. The timing models differ
in 20 (SS), 15 (FF) and 18 (TT) table values, by at most 0.08 ps, and in the
cell area, 9,160.9 um2 against 9,157.8 um2. Some lines::

   views: PASS SS setup, band* inputs at input delay 355 ps: slack +280.1 ps (band0_data[16] to u_block)
   views: PASS SS setup, out_data outputs at output delay 445 ps: slack +190.6 ps (u_block to out_data[1])
   views: PASS FF hold, band* inputs at input delay 0 ps: slack +13.4 ps (band2_data[23] to u_block)

Leakage at TT
-------------

From build/eco_leakage/leakage.txt of S5, which is also the hand-off's
leakage.txt::

                                  1.0 before    1.0 after          1.1
   cell leakage at TT, uW              40.12        17.42        17.42
   memory leakage at TT, uW *         773.00       773.00       773.00
   before and after: release 1.0's leakage recovery; 1.1: the ECO's final database
   cells in 1.1: cells 49631 area 8057.5 um2 RVT 46507 (93.7%) LVT 1731 (3.5%) SLVT 1393 (2.8%)
   * estimate from the memories' typical-only Liberty

Leakage recovery ran once, in release 1.0's flow. Of the ECO's 101 new
cells 86 are RVT, 14 LVT (as synthesis mapped the changed logic) and one, a
buffer of the repair, SLVT. Of the 73 deleted cells 72 were RVT and one LVT.
The cell leakage at TT stays at 17.42 uW to two decimals, and the Vt mix on
the routed netlist at 93.7% RVT, 3.5% LVT and 2.8% SLVT.

What changed and what stays open
--------------------------------

The function changes in one case, a clear of ``UPDATE_EN`` at the swap edge
or later (the Coosa-BRC interface guide, section Access ordering). The GDS,
netlist, parasitics and timing models are new. The pins, their order, the
outline, the placement of every release cell and the clock tree are release
1.0's. The README's Known gaps list what stays open, among them the two
control mutants that survive in both releases.
