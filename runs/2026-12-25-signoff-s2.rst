Sign-off run S2
===============

Run S2 repeated the whole ``make signoff`` after the stitch stage began to
drive every scan output through its own buffer, on the files of commit
a5efd29, with ``--record`` so that runs/signoff.csv holds its figures.

Result
------

::

   SIGNOFF FAIL coosa_brc (not signed off): 27 passed; failed: drc

The port buffers that failed electrical in S1 are in place, and electrical
passes (13 of 13 items). The one failure left is the DRC deck's rule V1.S.3::

   fail rule/V1.S.3: 2 of 'Min. corner-to-corner spacing between two V1 instances—both
   without a 5 nm M2 end-cap : 30nm' at (127.31, 45.61) in coosa_brc, (138.21, 83.41) in coosa_brc

The marker at (138.21, 83.41) is the one S1 showed; the other is new. The
router works to the technology LEF's rules, which lack this rule, so its own
check and sign-off's routing check both report no violation. The deck ran on
38 of the die's 187 windows, so other markers may lie outside them. The item
stands in signoff/pending. A routing ECO that removes and reroutes the nets
with V1 cuts in those windows is the next step; it has not been tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S2
   * - setup slack, func SS (ps)
     - +15.9
     - +14.1
   * - hold slack, FF, both modes (ps)
     - +11.2
     - +12.9
   * - clock skew (ps)
     - 17.2
     - 19.0
   * - port-register skew (ps)
     - 6.5
     - 6.1
   * - utilization
     - 55.93%
     - 55.97%
   * - IR drop VDD / VSS
     - 2.02% / 2.57%
     - 2.11% / 2.57%
   * - power (mW, memories estimated)
     - 48.05
     - 48.08
   * - DRC markers in the sampled windows
     - 1
     - 2
   * - placed cells
     - 49,527
     - 49,635

The own checks on the final database all passed: scan shift through all 16
chains (576 or 577 flops, one lockup latch), the four-state reset check on
the RTL and the final netlist (three seeds each), the Vt mix (RVT 93.87%, LVT
3.39%, SLVT 2.74% of 49,635 cells, with 2,064 taps, 209,714 fill cells and 6
memories left out), port-register skew at SS and FF (worst 4.5 ps from the
mean against a bar of 44.5 ps), and the floorplan check on the routed
database (utilization 56.0%, pins, memories, chains, layers).

The three surviving control mutants of S1 survive here too; runs/ has them in
the record of run S1.
