1.25 GHz grade: trial at placement
==================================

The RTL of record was taken through synthesis and placement at 0.800 ns with
``make GRADE=g1250 place`` on commit 180a6b3, with eight threads. That
commit builds the grade on release 1.3's floorplan script, so the outline,
pin places and memory places are those of release 1.3. The netlist has its
scan flops, clock gates and the ``scan_out`` gates, and release 1.2's 32
spare clusters are placed between the scan stitch and detailed placement.
Synthesis ran at the 1.125 GHz grade's settings (medium effort, balanced).
The timing report reads the grade's functional constraints at SS
(0.63 V, 100 C) with ideal clocks, placement parasitics, 5% derates on
cells and nets, 10% on the memories, and 27 ps of setup uncertainty.

Results
-------

::

   synthesis: 46,519 cells, RVT 81.4%, LVT 18.6%, area 8,216.7 um2 with memories
   setup WNS       40.1 ps
   setup TNS        0.0 ps
   RVT      31760 cells  64.1%
   LVT      13050 cells  26.4%
   SLVT      4711 cells   9.5%
   core area    16544.1 um2
   utilization     55.7 %

Synthesis estimated -69.9 ps, from its own wire guess, and placement ended
at +40.1 ps. The placer's timing repair took 9.5% of the cells to SLVT,
which is far inside the grade's SLVT budget of about 30%. The floorplan check
passed: 16 chains of 576 or 577 flops, every memory in R0 or MY with its
pins toward its channel, and the pins on their edges.

Worst paths by class
--------------------

``make GRADE=g1250 slack-classes`` on the placed database gave the table
below (the first columns, in ps). Each endpoint is classed by the top-level
instance that holds it, and each logic cell by the first register, memory or
output port that it reaches. No endpoint is within 25 ps of failing. The
worst path, at +40.1 ps, runs from ``scan_en`` through its buffer tree to a
scan enable pin, which the flow times because it leaves ``scan_en`` free so
that the tree gets buffered. Sign-off holds ``scan_en`` low in functional
mode, so that path is not a functional one.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst slack
     - worst endpoint
     - SLVT cells
   * - ``u_correlator``
     - 7,197
     - +44.2
     - ``s8_sin_low[0][24]`` D, multiply stage
     - 1,935 (12.0%)
   * - ``u_reg_bank``
     - 846
     - +49.0
     - ``access_rdata[9]`` D, read multiplexer
     - 69 (4.5%)
   * - ``u_fir0`` .. ``u_fir2``
     - 10,938
     - +60.6
     - scan enable of a phase tree register
     - 2,091 (10.1%)
   * - ``u_band_sum``
     - 480
     - +63.2
     - ``total[2][25]`` D, band sum
     - 133 (11.3%)
   * - ``out_data``
     - 56
     - +69.4
     - ``out_data[43]``
     - 7
   * - ``u_coef_bank``
     - 894
     - +73.8
     - scan enable
     - 85 (8.4%)
   * - ``u_coef_synth``
     - 1,023
     - +77.9
     - scan enable
     - 138 (6.8%)
   * - ``u_band0`` .. ``u_band2``
     - 3,249
     - +84.3
     - scan enable
     - 102 (4.0%)

The memory read registers (``u_noise_ram``, ``u_weight_ram``,
``u_basis_ram``, ``u_snap*``) close at +45 to +83 ps, and the bridge, the
capture and the synchronizers have over 100 ps. The classes named for the
grade's SLVT budget are therefore the correlator, the filter bands, the band
sum and the register bank, which are the classes that the plan expected.
Their functional endpoints have 44 to 63 ps at placement, so no RTL change
is called for.

Area against the budget
-----------------------

.. list-table:: Standard cells at each stage, um2, from the stage databases
   :header-rows: 1

   * - stage
     - budget
     - trial
   * - synthesis
     - 6,900
     - 7,014
   * - scan flops and taps
     - +772
     - +772
   * - placement repair
     - +160
     - +151
   * - spare clusters
     - +80
     - +80
   * - clock tree and port buffers
     - +100
     - +102
   * - repair and hold cells after the tree
     - +90
     - +88
   * - area recovery
     - -20
     - none
   * - total
     - 8,082 (56.1%)
     - 8,207 (56.9%)

The trial was taken on to the final database with ``make GRADE=g1250
finish`` to see the whole budget. It closed timing, with setup +10.0 ps at
SS after leakage recovery and hold +13.9 ps at FF (the flow's own
extraction), at 88.9% RVT, 6.3% LVT and 4.8% SLVT. Its utilization was
56.9%, over the 56.5% that the project's tolerance allows:

::

   finish: setup WNS 10.0 ps TNS 0.0 ps (SS), hold 38.5 ps (SS) 13.9 ps (FF), cells 51220 area 8207.4 um2
     RVT 45548 (88.9%) LVT 3205 (6.3%) SLVT 2467 (4.8%), utilization 56.9%

Every stage after synthesis stayed within a few um2 of the 1.125 GHz grade's,
so the miss came from synthesis, whose netlist was 114 um2 over the budget.
Two changes follow:

* Synthesis at high effort with area as the goal: 6,872 um2, 142 um2 less
  than at medium effort, for an estimate of -81 ps against -70 ps. Placement
  repair closes that at no measurable area. Two other settings were tried on
  the same RTL and constraints: high effort balanced gave 6,873 um2
  (-87 ps), and medium effort with area as the goal gave the medium netlist
  again.
* An area-recovery stage after the tree, as the plan's area budget has it.
  Tried on the trial's tree database, the swap of logic cells down one size
  while setup keeps 20 ps saved only 22 um2: 1,605 of about 37,000 logic
  cells have a smaller usable size, because the kit's sizes under x1 are
  barred from layout.

Not checked at this stage: hold after the tree and routing, the sign-off
extraction and every sign-off check. The closure record follows on from
here.
