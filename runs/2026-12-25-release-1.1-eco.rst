Release 1.1: functional ECO of the update cancel
=================================================

Release 1.0 let a write that clears ``UPDATE_EN`` at the swap edge ``S`` or at
``S + 1`` take the swap, yet ended the update as cancelled. ``UPDATE_CYCLES``
kept its old value and a restart that the update had taken over was requested
again, so the next update threw away every noise average while the new
coefficients were already running. A host polling ``STATUS`` saw a cancelled
update whose set was active. The design review table lists the fault as F1.
Release 1.1 fixes it as a functional ECO on release 1.0's routed database,
with pins, pin order, outline, placement and clock tree unchanged.

RTL change
----------

The change is eco/update_cancel_rtl.patch, applied by ``make eco-source`` to
a copy of rtl/, which stays as frozen. The sequencer no longer cancels once
the swap is due or done, and the weights-valid flag is set at the end of the
weight phase even when a cancel acts in that cycle (the flag part was found
by the new bench: release 1.0 leaves it clear after a cancel at
``P + 5059``)::

   -  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2);
   +  assign abort = update_en_clear & busy & (state != CANCEL_1) & (state != CANCEL_2) & ~swap_due & ~swap_done;

   -    end else if ((state == WGT_RUN) & ~wgt_busy & ~abort) begin
   +    end else if ((state == WGT_RUN) & ~wgt_busy) begin

``swap_due`` was a net inside the coefficient bank and is now one of its
outputs, wired to the sequencer in the top level. Nothing else in rtl/
changes.

Synthesis of the changed RTL with the release's script and settings gives
45,605 cells (40,299 RVT, 5,300 LVT), against the release's 45,789 (40,177
RVT, 5,606 LVT). Synthesis is timing-driven, so the two netlists differ gate
for gate at 6,078 register inputs, far beyond the change. The register
comparison of the two netlists (one sweep, registers paired by name) decides
all 19,114 compare points and finds 23 that differ, all in the sequencer:
``state[3:0]``, ``busy``, ``restart_req``, ``weights_valid`` and
``update_cycles[15:0]``. No register is added or removed.

The netlist difference
----------------------

``make eco-diff`` runs that comparison and then scripts/eco_netlist_diff.py.
For each of the 23 register inputs it copies the changed netlist's logic cone
into an edit list, down to nets that the routed database already has with
the same logic and the same driver. Buffers are taken as their input, so the
new cells use the layout's own buffering. The result is 99 cells to add, 23
register inputs to move to new logic, and 73 cells of the old cones left
without a load.

The 73 cells are deleted, not kept as spares. Kept, they would still load
the sequencer's live nets and toggle with them, and tying them off would take
new tie cells and wires to every input. Their names stand under ``except`` in the configuration's
``[frozen]`` table, because the placement check counts a removed cell.

Attempts
--------

Each attempt is the stage ``eco_route`` (edits, placement, incremental
global and detailed routing in one session) followed by ``eco_repair``.

.. list-table::
   :header-rows: 1

   * - attempt
     - edits
     - routing of changed nets
     - result
   * - 1
     - 101 cells; synthesis's buffers copied
     - every changed net rerouted whole
     - sign-off's layout checks all pass (setup +14.1 ps, hold +11.7 ps), but
       the reset and ``snap_end`` nets are rerouted across the die: new
       wires in 34 of 187 DRC windows, among them one over a memory that
       none of the 56 draws on release 1.0 had judged
   * - 2
     - 99 cells; buffers taken as their input
     - nets that only gained pins keep their wires
     - the reset net is still rerouted from the core reset synchronizer
       across the filter array: 25 windows
   * - 3
     - as 2; each new input moved to the nearest copy of its net that the
       release's buffers make (12 inputs)
     - as 2
     - 17 windows, all beside the sequencer; this is release 1.1

In every attempt the router left no violation. After routing the flow's
worst setup slack at SS was +1.4 ps (attempt 3), on the register read path
(``u_reg_bank.op_addr[1]`` to ``access_rdata[9]``): an address inverter that
gained a new load. The repair stage holds the change to the release's worst
slacks less 1 ps (setup +9.0 ps, hold +11.4 ps in the flow's timing). With
every release cell marked do-not-touch, it added two buffers
(``rebuffer4734``, BUFx3 SLVT, and ``rebuffer4735``, BUFx3 RVT) and resized
two new cells from LVT to RVT, which took the read path above +10 ps. Nothing
else was touched. The worst path is then a phase sum of band 0's filter at
+9.9 ps, 0.1 ps under the release's worst and within the repair's target.

The stages, their files and their outputs:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
   * - eco_source
     - make
     - build/eco_source: rtl, tb and model with eco/ applied
   * - eco_synth
     - tools/synth.tcl
     - the changed netlist, files.synth of sign-off
   * - eco_diff
     - tools/tools.mk, scripts/eco_netlist_diff.py
     - points.txt, edits.txt, report.json
   * - eco_route
     - flow/eco_route.tcl, eco_edit.tcl, eco_common.tcl
     - eco_place and eco_route databases, changed nets, start slacks
   * - eco_repair
     - flow/eco_repair.tcl
     - touched_cells.txt
   * - eco_finish, eco_leakage
     - flow/eco_finish.tcl, eco_leakage.tcl
     - final database, DEF, netlist, SPEF, SDC, GDS; leakage at TT
   * - eco windows, eco-drc
     - scripts/eco_windows.py, drc_window_union.py
     - the 17 DRC windows and the draws that judge them

Flow figures
------------

The flow's own timing on extracted wires (not sign-off's)::

   finish      setup WNS 10.0 ps (SS), hold 12.4 ps (FF), cells 49603, RVT 93.7%, LVT 3.5%, SLVT 2.8%
   eco_route   setup WNS  1.4 ps (SS), hold 12.4 ps (FF), 99 cells added, 73 removed, 232 nets rerouted, router violations 0
   eco_repair  setup WNS  9.9 ps (SS), hold 12.4 ps (FF), 2 cells added and 2 resized by the repair, 3 nets rerouted
   eco_finish  setup WNS  9.9 ps (SS), hold 12.4 ps (FF), cells 49631, RVT 93.7%, LVT 3.5%, SLVT 2.8%, utilization 56.0%

Sign-off's figures for the ECO database are in the record of run S5.

DRC windows
-----------

scripts/eco_windows.py compares the release's DEF with the ECO's and lists
the windows of the deck's 17 x 11 grid that hold a cell placed anew (fill
included) or a wire or via that the release lacks: 17 windows, columns 6 to
12 and lines 6 to 9. Draws of the deck on release 1.0 showed which seeds take
them. Seeds 37, 18, 13 and 42 on the ECO's GDS, each ``signoff run --only drc
--seed N``, passed and judged all 17 between them; seeds 37, 18 and 13 alone
left two. ``make eco-drc`` runs those four draws and the union check with
the default draw of the sign-off run, and fails if a window is left out.

What was not done
-----------------

- The ECO's netlist was simulated by sign-off's gatesim check (the bench's
  runs) and by the own scan shift and four-state reset checks, all in run
  S5. No other simulation of it was run.
- The two buffers of the repair are the repair's own choice. The register
  read path keeps 9.9 ps of flow slack where it had more in the release.
