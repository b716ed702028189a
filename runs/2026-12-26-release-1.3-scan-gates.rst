Release 1.3: scan_out gates from spare cells
============================================

In release 1.2 each ``scan_out`` bit followed its chain's tail in functional
mode (review finding F4). Release 1.3 gates every bit with ``scan_en``, from
a spare NAND2 and a spare INVx1, as the first metal-only ECO on the spares.
This record gives the stage's attempts, the frozen check's layers, the new
checks, and the gates for a layout built anew from RTL. Sign-off run S8 has
its own record.

The ECO stage
-------------

flow/scan_gates.tcl reads release 1.2's final database, takes the spares
that ``SCAN_OUT_GATES`` names (from scripts/scan_out_plan.py, see the
specification's section Scan output gates), checks that each is free, lifts
its do-not-touch mark, cuts its inputs from the tie nets and wires it. The
NAND2's ``B`` goes to the true-polarity ``scan_en`` tree net with a sink
nearest it (486 of the tree's 535 nets carry ``scan_en`` true). Incremental
global routing, started before the edits, and detailed routing route the
changed nets. The stage then compares every cell's master, place and
orientation with the start and stops on any difference.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the stage as committed, on a copy of run S7's build
     - 22 s, 0 router violations, 32 spares used, 0 cells moved or changed.
       Setup WNS +9.8 ps (flow's own timing, SS), hold +12.4 ps (FF), as in
       release 1.2's stage

The first attempt served, so no fallback was needed. The stage's own report
of the shift paths through the gates (shift_setup.rpt, shift_hold.rpt) gave
the worst shift hold through them as +62.1 ps at FF. On the worst shift
setup path the NAND2 and the inverter add 47.4 ps at SS:

::

   110.6  320.9 ^ u_fir0.folded[3][3][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    24.3  345.3 v spare_16_14/Y (NAND2x1_ASAP7_75t_R)
    23.1  368.4 ^ spare_16_01/Y (INVx1_ASAP7_75t_R)
   122.4  490.8 ^ scan_out_buffer_5/Y (BUFx2_ASAP7_75t_R)

The router rerouted 69 nets: the 16 chain tails, the 11 ``scan_en`` tree
nets that the gates tap, the first tie net of each of the 10 clusters used
and the 32 new nets.

The frozen check's layers
-------------------------

A first configuration listed M1, V7, M8, V8 and M9 under ``layers``, as the
metal-only guide of release 1.2 promised. ``signoff run --only frozen`` on
the stage's database failed that one item:

::

   fail layer/M1: 64 changes: _002966_ (VIA12 new at 128.331 95.769), _003711_ (VIA12 new at 147.447 45.783), ...
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=69

A comparison of the start and final DEF showed that every change is a V1
via (VIA12) added or moved, on the pins of the spares used, the port
buffers' inputs and the sinks of the rerouted tail and ``scan_en`` nets. No
M1 wire changed. The via's M1 pad (0.018 x 0.022 um) lies inside the cells'
M1 pins, and the mask comparison of the GDS found M1's merged shapes
unchanged (1,255,840 polygons before and 1,255,868 after, 0 differing). A
pin that a change connects anew always needs such a via, so M1 cannot stay
in ``layers``. The configuration now names V7, M8, V8 and M9, and
``make check-masks`` holds the M1 mask instead. The guide in the integration
guide says so. With that configuration the frozen check passed all 10 items
with cells_added, cells_removed, cells_resized and cells_moved at 0.

Checks
------

The checks below were run on the stage's database in the working build
before run S8.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - bad input
   * - four-state reset, final netlist
     - PASS: all 16 bits 0 in every core cycle after the reset, seeds 1 to 3
     - release 1.2's netlist fails: bits 6 to 12 unknown, the other nine
       high in some cycle
   * - scan shift
     - PASS: 16 of 16 chains, 9,229 flops, through the gates
     - gates whose other input is ``quiet`` or an inverted ``scan_en``
       break their chains
   * - spare check
     - PASS: 32 spares used by 16 gates, 832 free
     - a gate list without bit 15, and a DEF with two tails swapped, an
       inverted ``scan_en`` tap and a port buffer put back on its tail
   * - scan_out arc (shift, 2.0 ns in and out at 5 ns)
     - PASS: setup +244.7 ps at SS (``scan_out[6]``), hold +141.2 ps at FF
       (``scan_out[0]``)
     - release 1.2 has no arc: 32 faults
   * - masks against release 1.2
     - PASS: M2 to M7 and V1 to V6 changed, no instance changed
     - a spare moved by one site and a widened M1 rail fail; an M2 wire
       moved by a track passes with M2 listed

Sign-off's equiv check now compares ``scan_out`` (``[[inserted]]`` names
``scan_in*`` alone) and passed with scan_en = 0, as did rtl.

The models are extracted with ``scan_en`` free, so that they carry the arc
from ``scan_en`` to ``scan_out``. The view check then timed 259 ports in the
models and in the routed database and found them within 5 ps of each other
at every corner.

Gates for a layout built from RTL
---------------------------------

With ``SCAN_OUT_GATING=1`` the scan stitch stage adds a NAND2x1 and an
INVx1 beside each chain tail. With the setting at 0 the stage's database,
DEF and netlist were byte-identical to the release build's (``scan_stitch``
.odb 9e0a0892...). ``make place SCAN_OUT_GATING=1`` in a build of its own
took two attempts.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1
     - the gates only
     - setup WNS -338.8 ps, TNS -3,536.8 ps at placement, all 16 violators
       from ``scan_en`` (input delay 356 ps) through a gate to ``scan_out``
       (output delay 356 ps) at the functional period. The floorplan check
       failed every chain, whose trace stopped at the NAND2.
   * - 2
     - before the tree the flow frees ``scan_en`` to buffer it, so it now
       leaves scan_en to scan_out untimed while the setting is on (function
       holds ``scan_en`` low); the floorplan check follows a NAND2 whose
       other input is the ``scan_en`` tree
     - setup WNS +48.9 ps, TNS 0; floorplan check passed with 16 chains of
       576 to 577 flops; the placed netlist holds 16 NAND2 and 16 INVx1
       (``scan_out_gate_N_nand``, ``scan_out_gate_N_inv``), and the scan
       shift check passed all 16 chains

The gated layout was not taken beyond placement.

Not done
--------

- The spare check's rules that the NAND2's output net holds only the
  inverter and that the tail net keeps its functional loads have no failure
  case of their own.
- The bad cases of the reset, spare and mask checks name nets and cells of
  this build, so a layout with other names needs new expected strings.
- ``make project-checks`` at its default stage (``scan_stitch``) now fails
  the netlist reset check, because the release chain's stitched netlist has
  no gates. ``make signoff`` runs it on the final stage.
