First placement at eight taps
=============================

The whole RTL at ``TAPS`` = 8 was taken through synthesis, floorplan, supply
grid, taps, scan flop swap, global placement, chain stitching and detailed
placement with ``make place ci-flow`` (four threads). The timing report reads
the functional constraints at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, placement parasitics, 5% derates on cells and nets, 10% on the
memories and 27 ps of setup uncertainty.

Run A: the planned 152 x 102 um core
------------------------------------

The plan's core of 152 x 101.25 um placed at 59.0% utilization before the
tree and repair, over the 56% that the routed database must reach, and the
floorplan check failed on it::

   check_floorplan: utilization 59.0% (cells, taps and memories over the core; target 56% when routed)
   check_floorplan: FAIL utilization 59.0% is over the 56% target before the tree and repair

Setup WNS was +9.2 ps. The cell area at placement is about 7,900 um2 of
standard cells and 1,203 um2 of memories. Allowing about 10% growth for the
tree and repair, 56% needs about 17,700 um2 of core, so the core width was
raised to 163 um (3:2, 163 x 108.5 um). The outline is fixed at RTL freeze
from the routed database.

Run B: 163 x 108.5 um core
--------------------------

::

   setup WNS       30.0 ps
   setup TNS        0.0 ps
   RVT      34860 cells  72.7%
   LVT       8958 cells  18.7%
   SLVT      4102 cells   8.6%
   core area    17694.8 um2
   utilization     51.2 %

The five worst paths are all correlator multiply stages (17 x 8 bit halves),
the worst from ``u_correlator.s7_sin_mag[1][8]`` to
``u_correlator.s8_sin_high[1][23]`` at +30.0 ps, using SLVT full adders. The
filter array's multiply A stage is not among the hundred worst endpoints. The
16 chains hold 576 or 577 flops each. The stitched netlist is equivalent to
the RTL with ``scan_en`` held at 0.

The correlator's multiply stages were planned to close in RVT and do not: the
timing repair moved them to LVT and SLVT. This costs Vt margin but not the
caps (8.6% SLVT, 72.7% RVT). It is left for the first full pass to judge after
the clock tree and routing.
