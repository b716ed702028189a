Release 1.2
===========

Release 1.2 is the database that sign-off run S7 built and signed off from a
clean clone of commit 1572cc2: release 1.1's final database with 32 clusters
of spare cells (record "Release 1.2: spare cells"). Its function is release
1.1's, and rtl/, tb/ and model/ now hold that function's sources. The release
run is ``signoff run signoff/coosa_brc.toml --release --out OUT`` on S7's
build, in a folder of its own, after S7 had written runs/signoff.csv.

Sign-off
--------

::

   make signoff SIGNOFF_FLAGS=--record   (run S7)
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   signoff run signoff/coosa_brc.toml --release --out build/signoff/release
   PASS  frozen       6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS coosa_brc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run took 19 minutes. Its record check compared the run's figures
with those that S7 wrote to runs/signoff.csv and passed. signoff/pending
holds no row, so nothing is open in the release. As in S7, the lock check is
N/A in the clone, and ``signoff lock`` in the working checkout passed.

Hand-off view check
-------------------

``make handoff`` ran inside S7 and ended in ``VIEW CHECK PASS``, with 47 PASS
lines and no FAIL. Against release 1.1's views (run S5):

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 against 1.1
   * - ``coosa_brc.lef``, ``coosa_brc.func.sdc``, ``coosa_brc.shift.sdc``
     - byte for byte the same
   * - ``coosa_brc_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - the same 1,604 tables with the same arcs and axes. Values differ in
       1,183 (SS), 1,012 (FF) and 1,107 (TT) of them, by at most 1.15 ps,
       0.46 ps and 0.67 ps, the most in the constraint of
       ``band2_data[24]``. The cell area rises from 9,160.9 to 9,241.2 um2.
   * - ``coosa_brc.gds``, ``coosa_brc.v``, ``coosa_brc.spef``
     - new, with the spares, their tie cells and the tie nets, and the 47
       nets that the router moved beside the clusters
   * - ``leakage.txt``
     - new, below
   * - ``coosa_brc.spares.csv``
     - new: 928 rows, one for each spare and tie cell

The Liberty values were compared table by table with a short script that is
not part of the project; the view check's own agreement with the routed
database passed at every corner.

Leakage at TT
-------------

From build/spares_leakage/leakage.txt of S7, which is also the hand-off's
leakage.txt::

                                  1.0 before    1.0 after          1.2
   cell leakage at TT, uW              40.12        17.42       17.530
     of which 928 spare and tie cells, uW: 0.084
   memory leakage at TT, uW *         773.00       773.00       773.00
   before and after: release 1.0's leakage recovery; 1.2: the final database of stage spares
   cells in 1.2: cells 50559 area 8137.7 um2 RVT 47435 (93.8%) LVT 1731 (3.4%) SLVT 1393 (2.8%)
   * estimate from the memories' typical-only Liberty

Release 1.1's final database gives 17.420 uW with the same step. Every spare
and tie cell is RVT, so the Vt mix on the routed netlist moves to 93.8% RVT,
3.4% LVT and 2.8% SLVT.

What changed and what stays open
--------------------------------

No function, pin, outline, timing target or mode changes. The spares and
their tie cells are new, and with them the GDS, netlist, parasitics, timing
models and leakage record, and the spare-cell map joins the views. The pins,
their order, the outline, the placement of every release cell and the clock
tree are release 1.1's. The README's Known gaps list what stays open, among
them the two control mutants that survive in every release and the three
changed DRC windows that no draw took.
