Compact derivative: trial at placement and global route
=======================================================

Run C1 took the RTL of record through synthesis, placement, the clock tree,
area recovery and global routing in the slot of 153.0 x 102.1 um at
0.889 ns, with ``make GRADE=compact global_route`` and eight threads. The
settings were those of flow/compact.mk as first written: the core of 2,753
sites and 362 rows (148.662 x 97.74 um) in a die of 152.982 x 102.06 um,
release 1.3's macro row and 48 um engine band with 2 um halos in place of
5 um, a placement density of 0.70, synthesis at high effort for area, the
``scan_out`` gates in the scan stitch and release 1.2's 32 spare clusters on
a grid of the new core. Two settings of run C1 differ from those committed
afterwards: its SLVT classes named the register bank where the committed
ones name the coefficient synthesizer, and its leakage recovery had no
slew rule (see the closure record). Both act after the tree, so the
placement below is that of the committed settings. The netlist has its scan
flops, clock gates and ``scan_out`` gates; the timing reads release 1.3's
functional constraints and, from the tree on, the derivative's shift
constraints with ``scan_en`` free, with 5% derates on cells and nets, 10% on
the memories and 27 ps of setup uncertainty.

Results
-------

::

   synthesis: 44,467 cells (9,229 registers), RVT 87.0%, LVT 13.0%, 6,829.3 um2 of cells
   placement: setup WNS 39.7 ps, TNS 0, RVT 77.9%, LVT 14.1%, SLVT 8.1%, utilization 61.9%
   cts: setup WNS 21.7 ps, hold 29.9 ps (SS) 14.3 ps (FF), RVT 81.5% LVT 13.4% SLVT 5.1%
   area_recovery: setup WNS 20.3 ps, 1,432 cells downsized, 22.8 um2 saved, 362 SLVT cells to LVT
   global_route: setup WNS 19.4 ps TNS 0, hold 35.9 ps (SS) 15.0 ps (FF), overflow 0,
     RVT 82.4% LVT 12.7% SLVT 4.9%, 7,941.5 um2 of cells, utilization 62.9%

The floorplan check passed on the placed database with the derivative's
rules: die 152.982 x 102.060 um (3:2 at 1.499) within 0.2 um under the
slot, a core of the 2,753 x 362 sites and rows that the slot holds, every
memory in R0 or MY flush with the north edge with its pins toward a
channel, and 16 chains of 576 or 577 flops.

Worst paths by class
--------------------

``make GRADE=compact slack-classes CLASS_STAGE=global_route
CLASS_WIRES=global_route`` timed the global routes of both modes at SS. Each
endpoint is classed by the top-level instance that holds it, each logic cell
by the first register, memory or port that it reaches.

.. list-table:: Worst setup slack by class at global routing, ps
   :header-rows: 1

   * - class
     - endpoints
     - worst
     - under 25 ps
     - SLVT cells
     - worst endpoint
   * - correlator
     - 11,994
     - +16.4
     - 7
     - 1,140 (7.8%)
     - ``s8_cos_low[2][24]`` D, multiply stage
   * - band sum
     - 800
     - +17.5
     - 2
     - 98 (9.4%)
     - ``total[0][24]`` D, sum of the bands
   * - filter bands
     - 18,222
     - +37.4
     - 0
     - 929 (4.5%)
     - ``u_fir1.phase[1].tap[3].u_mult.u_tree.sum[11]`` D
   * - coefficient synthesizer
     - 1,705
     - +51.0
     - 0
     - 117 (6.2%)
     - ``partial[1][19]`` D
   * - weight unit
     - 745
     - +105.9
     - 0
     - 5
     - ``remainder[24]`` D, divider
   * - register bank
     - 1,410
     - +123.2
     - 0
     - 49
     - ``access_rdata[0]`` D, read multiplexer

Every memory's read and write registers, the band input stages, the
bridge, the capture and the synchronizers have over 145 ps. At placement
(functional mode only, with ``scan_en`` free against the functional
budget), the coefficient synthesizer's partial sums were worst at +39.7 ps
and the correlator at +59.0 ps. The classes nearest the period are the
correlator's multiply stages, the band sum and the filter phase trees, as in
release 1.3, with the coefficient synthesizer next; the committed SLVT
classes are these four.

The scan enable is timed in shift from the tree on. After the ECO stage of
run C1, its worst setup was +280.8 ps at SS (to ``scan_out[15]`` through its
gate) and its worst hold +37.6 ps at FF (to ``scan_out[1]``); the SE pins of
the ``reg_clk`` flops had +2,303.7 ps of setup and +107.1 ps of hold.

Congestion
----------

.. image:: ../doc/images/coosa_brc_compact_congestion.png
   :width: 100%

The picture is ``make GRADE=compact picture-congestion`` on run C1's global
route database: the router's congestion per routing cell, green to red,
with the memories red as fully blocked. Global routing had no overflow
before or after repair. The router's table, routed again for the picture:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              300350        129066           42.97%             0 /  0 /  0
   M3              465750        178335           38.29%             0 /  0 /  0
   M4              342985        102876           29.99%             0 /  0 /  0
   M5              341005         32092            9.41%             0 /  0 /  0
   M6              277127          8013            2.89%             0 /  0 /  0
   M7              252763           585            0.23%             0 /  0 /  0
   Total          1979980        450967           22.78%             0 /  0 /  0

Over the 47,972 routing cells, usage is 61.1% on average, 80.6% at the
90th percentile, 91.4% at the 99th and 97.3% at most; 1.1% of the cells are
at 90% or more. The busiest cells lie in the west half, below the
snapshot buffers, where the filter array is densest.

Density by region
-----------------

``make GRADE=compact region-density DENSITY_STAGE=global_route``:

::

   region                   box (um)   free um2  cells um2  density
   engine        2.2,51.9-150.8,99.9     5350.7     3308.0    61.8%
   band0         2.2,35.3-150.8,51.9     2464.8     1661.1    67.4%
   band1         2.2,18.7-150.8,35.3     2464.8     1646.3    66.8%
   band2          2.2,2.2-150.8,18.7     2464.8     1326.1    53.8%
   all                                  12745.1     7941.5    62.3%

The engine band is at the block's mean. The correlator stands 59% in the
band, mostly in its east half under the basis memory, and the rest in the
stripes below, as in release 1.3. Bands 0 and 1 take that spill and the
coefficient bank, and band 2 is thin for the same reason as in release 1.3:
the south edge's pins and their wires.

.. image:: ../doc/images/coosa_brc_compact_placed.png
   :width: 100%

The picture is ``make GRADE=compact picture-regions`` on the placed
database: filter bands green, correlator with its memories' wrappers and the
capture yellow, band inputs and band sum cyan, coefficient synthesizer and
bank magenta, weight unit and sequencer red, register bank and bridge dark
green. The three lines are the engine band's lower edge and the stripes'
borders.

Area against the budget
-----------------------

.. list-table:: Standard cells at each stage, um2, ``make GRADE=compact stage-areas``
   :header-rows: 1

   * - stage
     - budget
     - run C1
   * - synthesis
     - 6,850
     - 6,829
   * - taps
     - +55
     - +53
   * - scan flops
     - +673
     - +673
   * - placement repair
     - +150
     - +155
   * - spare clusters
     - +80
     - +80
   * - clock tree and port buffers
     - +100
     - +97
   * - repair and hold cells after the tree
     - +90
     - +78
   * - area recovery
     - -20
     - -23
   * - total
     - 7,978 (63.2%)
     - 7,942 (62.9%)

Ideas judged here
-----------------

* The 2 um halos cost nothing that the trial shows: hold after the tree was
  +14.3 ps at FF, with the memory inputs' 63 ps hold requirement met, and
  global routing found no overflow next to any memory.
* The engine band's depth from the unit areas, 48 um, put the band at the
  block's mean density; a shallower band would push more of the correlator
  into the stripes, which are already the densest regions.
* Moving the snapshot buffers east, beside the correlator, was considered and
  not run: the correlator's worst paths are inside its multiply stages, not
  on the snapshot reads (the snapshot read registers have +159.5 ps), and
  the capture wires from the band inputs at the west edge would then cross
  the filter array instead.

Every class closed with no SLVT beyond 8% of cells and no RTL change, so the
trial was taken on to routing. Not checked at this stage: detailed routing,
the sign-off extraction and every sign-off check; the closure record
follows on from here.
