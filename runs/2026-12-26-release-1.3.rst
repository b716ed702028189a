Release 1.3
===========

Release 1.3 is the database that sign-off run S8 built and signed off from a
clean clone of commit 88a4879: release 1.2's final database with a spare
NAND2 and a spare inverter wired in for each ``scan_out`` bit, by metal and
vias alone (record "Release 1.3: scan_out gates from spare cells"). In
functional mode every ``scan_out`` bit is now 0, as the RTL has always said.
rtl/, tb/ and model/ do not change. The release run is ``signoff run
signoff/coosa_brc.toml --release --out OUT`` on S8's build, in a folder of
its own, after S8 had written runs/signoff.csv.

Sign-off
--------

::

   make signoff SIGNOFF_FLAGS=--record   (run S8)
   SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   signoff run signoff/coosa_brc.toml --release --out build/signoff/release
   PASS  frozen       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS coosa_brc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release run took 18 minutes. Its record check compared the run's figures
with those that S8 wrote to runs/signoff.csv and passed. signoff/pending
holds no row, so nothing is open in the release. As in S8, the lock check is
N/A in the clone, and ``signoff lock`` in the working checkout passed.

Hand-off view check
-------------------

``make handoff`` ran inside S8 and ended in ``VIEW CHECK PASS``, with 47 PASS
lines and no FAIL. The models now carry ``scan_en``'s arcs, and the view
check's agreement timed 259 ports in the models and in the routed database,
within 5 ps at every corner. Against release 1.2's views (run S7):

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against 1.2
   * - ``coosa_brc.lef``, ``coosa_brc.func.sdc``, ``coosa_brc.shift.sdc``
     - byte for byte the same
   * - ``coosa_brc_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - 72 new tables at each corner: the combinational arc from ``scan_en``
       to each ``scan_out`` bit, and setup and hold of ``scan_en`` against
       both clocks. Of the 1,176 tables of release 1.2, the clock-to-output
       tables of ``scan_out`` take the gates' delay (up to 88 ps more at
       SS), and a few of them have new axes. Every other table moves by at
       most 0.81 ps (SS), 0.33 ps (FF) and 0.50 ps (TT), the most in the
       clock-to-output of ``host_rdata[31]``. The cell area stays 9,241.2
       um2.
   * - ``coosa_brc.gds``
     - new: the masks of M2 to M7 and V1 to V6 change, every other layer
       and every cell instance is the same (``make check-masks``)
   * - ``coosa_brc.v``, ``coosa_brc.spef``
     - new, with the 32 spares wired in and the 69 rerouted nets
   * - ``leakage.txt``
     - new, below
   * - ``coosa_brc.spares.csv``
     - 928 rows as before, with the columns ``use`` and ``connections``; 32
       spares are marked as used by a ``scan_out`` gate

The Liberty values were compared table by table with a short script that is
not part of the project.

Leakage at TT
-------------

From build/scan_gates_leakage/leakage.txt of S8, which is also the
hand-off's leakage.txt::

                                  1.0 before    1.0 after          1.3
   cell leakage at TT, uW              40.12        17.42       17.530
     of which 928 spare and tie cells, uW: 0.084
   memory leakage at TT, uW *         773.00       773.00       773.00
   before and after: release 1.0's leakage recovery; 1.3: the final database of stage scan_gates
   cells in 1.3: cells 50559 area 8137.7 um2 RVT 47435 (93.8%) LVT 1731 (3.4%) SLVT 1393 (2.8%)
   * estimate from the memories' typical-only Liberty

The figures are release 1.2's to the digits given, since no cell was added
or changed.

What changed and what stays open
--------------------------------

``scan_out`` is 0 while ``scan_en`` is low, and the path from ``scan_en`` to
``scan_out`` is new. No other function, pin, outline, timing target or mode
changes. The GDS, netlist, parasitics, timing models and spare map are new.
The abstract, both constraint files, the placement of every cell, fill and
tap, the clock tree and the supply are release 1.2's. The README's Known
gaps list what stays open, among them the two control mutants that survive
in every release and the three DRC windows of the spares that no draw took.
