First full pass to GDS
======================

The placed design of the first placement (core 163 x 108.5 um) was taken
through the clock trees, repair, global and detailed routing, a hold ECO,
leakage recovery, fill and the GDS merge, and the whole sign-off command was
run on it (``make signoff`` at commit 077bfe4 with the stage scripts that
commit 61efacf added). The bench was not yet in ``design.json``, so the
function checks, power and drop could not run.

Stage figures
-------------

Setup at SS, hold at SS and FF, the flow's own estimate before extraction.
Shift-mode hold equals the functional figure at every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold SS / FF (ps)
     - other
     - cells
     - RVT / LVT / SLVT
   * - clock tree
     - +29.5
     - +29.7 / +14.7
     - skew 10.6 ps (core), 3.1 ps (reg)
     - 49,511
     - 79.2 / 14.7 / 6.2%
   * - global route
     - +32.6
     - +40.4 / +15.2
     - overflow 0
     - 49,821
     - 79.3 / 14.6 / 6.1%
   * - detailed route
     - +36.3
     - +14.7 / +2.4
     - 0 router violations
     - 49,821
     - 79.3 / 14.6 / 6.1%
   * - ECO
     - +36.3
     - +40.3 / +14.3
     - 48 hold buffers
     - 49,869
     - 79.3 / 14.6 / 6.1%
   * - leakage recovery
     - +10.0
     - +40.3 / +14.3
     - leakage at TT 32.82 to 13.79 uW (cells)
     - 49,869
     - 94.3 / 3.9 / 1.8%
   * - finish
     - +10.0
     - +40.3 / +14.3
     - utilization 52.5%
     - 49,869
     - 94.3 / 3.9 / 1.8%

The memories' leakage at TT is 773 uW, an estimate from their typical-only
Liberty. Before the shift constraints were loaded beside the functional ones,
shift mode missed hold by up to -25.8 ps on about 38 paths into
``u_bridge.access_wdata`` and ``access_addr``, which the repair then fixed.

Sign-off
--------

Extracted timing met in both modes at every corner::

   setup_slack_func_SS_ns 0.016504
   hold_slack_func_FF_ns  0.013654
   clock_skew_ns          0.015011
   port_skew_ns           0.005008
   clock_slew_ps          22.852

The worst setup paths at SS are correlator multiply stages, for example
``u_correlator.s4_sample[3][3]`` to ``u_correlator.s5_window_high[3][15]`` at
+16.9 ps. Passing: lock, design (bar the bench), size, equiv, rtl, placement,
macros, grid, routing, lvs, corners, parasitics, slack, clocks, sdc,
constrained, exceptions. Failing:

- drc: 564 markers of V6.S.1-2-3 (V6 spacing) and 2 of M6.W.2 at the
  memory grid's M5 to M8 via stacks. The via array got
  ``-cut_pitch 0.078 -max_rows 4``, which cleared both rules on the grid
  alone under the flow's deck.
- structure: the lockup latch ``scan_lockup_15`` was not listed. It is now
  under ``[[allow]]``.
- crossings: 83 crossings had no entry. The reset, synchronizer and
  qualified-data schemes of the bridge are now listed. One of them,
  ``u_bridge.host_rdata[3]`` to ``scan_out[15]``, came from timing the last
  chain's output on ``core_clk`` while that chain ends on ``reg_clk`` flops.
  ``scan_out[15]`` is now timed on ``reg_clk``.
- electrical passed only after the 46 input ports that fed logic directly
  got buffers.
- bench, coverage, mutants, gatesim, power, ir, goals, record: not run, for
  lack of the bench entry and of ``runs/signoff.csv``.

Outline
-------

At 52.5% the routed design is under the 56% target. The cell area with
memories, 9,290 um2, needs 16,590 um2 of core at 56%, so the core width was
set to 157.5 um (157.5 x 105 um, 3:2) for the next pass.
