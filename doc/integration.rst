Coosa-BRC integration guide
===========================

Coosa-BRC is one hard block of the acquisition ASIC, and the chip holds four
of them, one per input channel. Each block abuts its three band translators
on the west edge and drives the acquisition memory from the east edge. The
register port, the clocks, the resets, ``quiet`` and the scan ports are on the
south edge, and the north edge has no pins. This guide gives what you need to
place, power, clock and time the block from its hand-off views. The function
and the ports are in the Coosa-BRC specification and the Coosa-BRC interface
guide.

Figures name the run that made them. Release 1.7 of ``coosa_brc``, of the
1.25 GHz grade and of the compact derivative are the databases of sign-off
runs S15, S16 and S17, which runs S19, S20 and S21 rebuilt byte for byte
at commit e81bcea. The sections on releases 1.0 to 1.6 below give what
each of those releases changed for a chip that used it, with the figures of
its own runs.

Release 1.7
-----------

Release 1.7 lays out each of the three levels anew from the RTL of record,
whose snapshot capture keeps every word right when ``DESKEW`` is written
during a capture run (finding K1 of the Coosa-BRC design review), and
times ``scan_out[15]`` on ``reg_clk`` in the shift constraints (finding
K2). At the ports the function is that of release 1.6 cycle for cycle,
except the ``SNAPSHOT`` words, and the update results that follow from them,
after such a ``DESKEW`` write.

What you change:

- Every view. The GDS, netlist, parasitics and timing models are those of
  new layouts, so take all of them together from release 1.7's hand-off.
- The shift SDC views. ``coosa_brc.shift.sdc``,
  ``coosa_brc_g1250.shift.sdc`` and ``coosa_brc_compact.shift.sdc`` time
  ``scan_out[15]`` against ``reg_clk``, where chain 15 ends, and the other
  outputs against ``core_clk``, with ``scan_en`` free at the scan ports'
  budget on both clocks. The shift SDC views of releases 1.0 to 1.6 time
  ``scan_out[15]`` against ``core_clk``, which makes the setup check of that
  bit 101, 75 and 60 ps easier at SS, TT and FF than its budget, and the hold
  check as much harder. Time the chip's shift mode with release 1.7's views.
- The spare map. No spare is used on any level, so all 864 are free.

What does not change: the outline, the pins, their order, layers and
shapes, the supply pins and the power grid's pattern. On ``coosa_brc`` all
298 pins of release 1.7's final DEF equal those of release 1.0's power grid
stage rebuilt at commit 996bfef, which releases 1.1 to 1.3 and 1.6 kept
by their frozen checks (a one-off comparison, described in the record
"Release 1.7: new layouts of the three levels"). The grade's outline, pins and pin order are held to ``coosa_brc``'s
release 1.7 database by sign-off's frozen check, and its abstract equals
``coosa_brc``'s (``make compare-abstracts``). The derivative keeps the
ports, edges and order, as release 1.5 did. Latency, throughput, the
engine's edges and the update's cycle count are those of release 1.6. The
README's table gives each level's timing, power, IR drop and leakage.

Release 1.6
-----------

Release 1.6 lets the tester move ``scan_en`` anywhere in the scan ports'
budget in shift, on ``coosa_brc`` and on the 1.25 GHz grade. Releases 1.3
and 1.4 missed hold at the scan-flop SE pins nearest the enable's port when
the enable moved at the clock edge (the Coosa-BRC specification, section
Scan enable hold ECO, gives the cause). Release 1.6 of each level is a
metal-only change of its release: chains of spare inverters and buffers
delay the early branches of the enable tree. The function, the netlist
function, the pins, their order, the outline, the cells and their places,
the clock tree and the supply are unchanged, which sign-off's frozen check
confirms (runs S13 and S14), and the masks outside M2 to M7 and V1 to V6 are
the release's (``make check-masks``).

What you change:

- The shift SDC views. ``coosa_brc.shift.sdc`` and
  ``coosa_brc_g1250.shift.sdc`` no longer hold ``scan_en`` at 1. They give
  it an input delay of 0 to 2,000 ps on both ``core_clk`` and ``reg_clk``,
  as the compact derivative's do. Time the chip's shift mode with them, and
  give ``scan_en`` the same window at the top, where the tester's enable
  reaches the block.
- The test program's enable timing. The enable may now change at the clock
  edge. With releases 1.3 and 1.4 it had to stay still for 25.1 ps and
  114.1 ps after the edge.
- The spare map. ``coosa_brc.spares.csv`` marks the 33 spares of release
  1.6's chains on ``coosa_brc`` (799 stay free) and the 20 on the grade
  (844 stay free). On the grade the chain on the port net takes every
  inverter and buffer of cluster 00.

Nothing else changes. The abstract equals the release's in size, pins and
obstructions (``make compare-abstracts`` against the kept
views), and the functional SDC views are the release's but for 16 lines
that the release's views lacked, the 10% derates of the four memories'
delays and checks, which the block's constraints set and release 1.6's
stage writes out. Time memory paths with them. The functional
timing models differ from the release's only within the routing's noise
(functional hold at FF 12.3 ps against 12.4 ps on ``coosa_brc``). Leakage at
TT is 17.53 uW on ``coosa_brc``, as in release 1.3, and 19.26 uW on the
grade, against 19.16 uW in release 1.4's recovery record. The released views of 1.3 and 1.4
are kept beside the new ones, in build/released_views and
build/g1250/released_views, so that a chip on the older release keeps its
views.

The 1.25 GHz grade
------------------

The 1.25 GHz grade, ``coosa_brc_g1250``, is a second layout of release 1.3's
function, closed at 0.800 ns. It drops into the place of the 1.125 GHz block:
the chip's netlist, floorplan, trigger and timebase do not change. You
change only the views, which carry the grade's name in their file names and
keep ``coosa_brc`` as the cell name inside. The grade's views are written by
``make GRADE=g1250 handoff`` to build/g1250/handoff. Figures in this
section come from sign-off run S9.

.. list-table:: The grade's views against release 1.3's
   :header-rows: 1

   * - view
     - file
     - against release 1.3
   * - abstract
     - coosa_brc_g1250.lef
     - the same macro, size, pins and obstructions, shape for shape
       (``make GRADE=g1250 compare-abstracts``)
   * - GDS
     - coosa_brc_g1250.gds
     - top cell ``coosa_brc``, same outline and pins, new cells and wires
   * - timing models
     - coosa_brc_g1250_SS.lib, _FF.lib, _TT.lib
     - the same pins and arcs, the grade's delays
   * - netlist, parasitics
     - coosa_brc_g1250.v, .spef
     - top module ``coosa_brc``, the same ports
   * - constraints
     - coosa_brc_g1250.func.sdc, .shift.sdc
     - ``core_clk`` at 800 ps, the crossings and reset inputs at 800 ps,
       the scan ports in functional mode at 320 ps
   * - leakage record, spare map
     - leakage.txt, coosa_brc_g1250.spares.csv
     - the same 32 clusters under the same names, placed by the grade's
       flow, all 864 spares free

Only one grade can stand in one place of the chip, because both are the cell
``coosa_brc``. Keep each grade's views in a library folder of its own.

The port budgets of the specification are the same in both grades, as
absolute times, and the neighbouring blocks must meet them at 1.25 GHz. The
models' slack against them, from the view check of the grade's hand-off:

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the neighbour
     - model's slack, SS setup / SS hold / FF hold (ps)
   * - ``band*``
     - data at the pin at most 355 ps after the clock
     - +195.5 / +40.1 / +12.8
   * - ``quiet``
     - at most 445 ps after the clock
     - +129.7 / +47.9 / +15.5
   * - ``out_data``
     - wire and setup at most 445 ps, hold requirement at most 0
     - +61.3 / +73.5 / +15.7
   * - ``host_*`` inputs
     - at most 2.25 ns after ``reg_clk``
     - +2330.1 / +44.0 / +16.4
   * - ``host_*`` outputs
     - wire and setup at most 2.25 ns
     - +2306.7 / +130.4 / +55.2

``out_data`` has the least room: at 0.800 ns the acquisition memory's side
keeps its 445 ps, so the block's own output path has 328 ps less the clock
uncertainty, against 417 ps at 1.125 GHz.

.. list-table:: What speed costs, sustained workload at TT
   :header-rows: 1

   * - figure
     - 1.125 GHz grade, release 1.3 (run S8)
     - 1.25 GHz grade (run S9)
   * - power
     - 48.40 mW
     - 52.71 mW
   * - cell leakage at TT after leakage recovery
     - 17.53 uW
     - 19.16 uW
   * - cell leakage at TT before leakage recovery
     - 40.12 uW (release 1.0)
     - 29.16 uW
   * - Vt mix, RVT / LVT / SLVT
     - 93.82 / 3.42 / 2.76%
     - 89.9 / 7.4 / 2.8%
   * - memory power for the drop analysis (estimate)
     - 1.2 and 2.5 mW
     - 1.34 and 2.78 mW

The power and the memories' figures rest on the memories' typical-only
Liberty and the specification's memory power, so they are estimates.

The compact derivative
----------------------

The compact derivative, ``coosa_brc_compact``, is release 1.3's function at
1.125 GHz, laid out anew for a slot of 153.0 x 102.1 um. Its die is
152.982 x 102.06 um. The views carry the derivative's name in their file
names and keep ``coosa_brc`` as the cell name inside, and ``make
GRADE=compact handoff`` writes them to build/compact/handoff. Figures in
this section come from sign-off run S10.

What you change in the chip:

* The slot: each channel's block now takes 152.982 x 102.06 um. Put the
  abstract in its place as before, in R0 or MY.
* The pin positions: every port is on the same edge, in the same order and
  on the same layer as in release 1.3, at the positions that the interface
  guide's section The compact derivative gives. The band translators' and
  the acquisition memory's wiring keeps its pattern, on a tighter pitch
  (0.40 um for the band inputs, 0.89 um for ``out_data``, 1.27 um on the
  south edge).
* The supply: 13 VDD and 14 VSS straps on M9, each 97.758 um long, at the
  same 10.8 um pitch, in place of release 1.3's 14 and 15 straps.
* The timing models, netlist, parasitics and GDS, which are the
  derivative's own. The functional constraints are release 1.3's. The shift
  constraints leave ``scan_en`` free, with 40% of the shift period on both
  clocks, so your chip's shift constraints should time it the same way.

.. list-table:: The derivative's views against release 1.3's
   :header-rows: 1

   * - view
     - file
     - against release 1.3
   * - abstract
     - coosa_brc_compact.lef
     - the same macro name, pin names, directions, layers, shape sizes,
       edges and order along each edge, and the same obstruction layers,
       each over the whole die; the size, the pin positions and the supply
       straps differ (``make GRADE=compact compare-abstracts
       COMPARE_ABSTRACTS_FLAGS=--outline``)
   * - GDS
     - coosa_brc_compact.gds
     - top cell ``coosa_brc``, new outline, cells and wires
   * - timing models
     - coosa_brc_compact_SS.lib, _FF.lib, _TT.lib
     - the same pins and arcs, the derivative's delays
   * - netlist, parasitics
     - coosa_brc_compact.v, .spef
     - top module ``coosa_brc``, the same ports
   * - constraints
     - coosa_brc_compact.func.sdc, .shift.sdc
     - the functional mode as in release 1.3; the shift mode times
       ``scan_en``
   * - leakage record, spare map
     - leakage.txt, coosa_brc_compact.spares.csv
     - the same 32 clusters of 27 cells under the same names, on a grid of
       the new core, all 864 spares free

The port budgets are release 1.3's. The models' slack against them, from
the view check of the derivative's hand-off:

.. list-table::
   :header-rows: 1

   * - ports
     - budget at the neighbour
     - model's slack, SS setup / SS hold / FF hold (ps)
   * - ``band*``
     - data at the pin at most 355 ps after the clock
     - +300.2 / +30.3 / +10.5
   * - ``quiet``
     - at most 445 ps after the clock
     - +235.3 / +46.6 / +15.0
   * - ``out_data``
     - wire and setup at most 445 ps, hold requirement at most 0
     - +158.6 / +84.4 / +25.7
   * - ``host_*`` inputs
     - at most 2.25 ns after ``reg_clk``
     - +2405.8 / +41.8 / +13.4
   * - ``host_*`` outputs
     - wire and setup at most 2.25 ns
     - +2277.6 / +131.6 / +56.6

The band inputs' hold at FF, +10.5 ps, is the least of the ports, against
+13.4 ps in release 1.0's view check (run S3).

.. list-table:: The derivative against release 1.3, sustained workload at TT
   :header-rows: 1

   * - figure
     - release 1.3 (run S8)
     - compact derivative (run S10)
   * - power
     - 48.40 mW
     - 48.05 mW
   * - static IR drop, VDD / VSS
     - 0.99 / 1.17%
     - 1.12 / 0.97%
   * - cell leakage at TT after leakage recovery
     - 17.53 uW
     - 15.06 uW
   * - cell leakage at TT before leakage recovery
     - 40.12 uW (release 1.0)
     - 23.36 uW
   * - Vt mix, RVT / LVT / SLVT
     - 93.82 / 3.42 / 2.76%
     - 92.7 / 5.2 / 2.1%
   * - utilization
     - 56.46%
     - 62.90%
   * - wire length
     - 275,019 um
     - 255,022 um

The drop stays far inside the 3% a rail over 12% less area, because the
power is the same and the M8 and M9 mesh keeps its pitch. The power and the
memories' figures rest on the memories' typical-only Liberty and the
specification's memory power, so they are estimates.

Release 1.3
-----------

Release 1.3 holds every ``scan_out`` bit at 0 while ``scan_en`` is low. Each
bit is now the AND of ``scan_en`` and the last flop of its chain, so shift is
unchanged, and in functional mode the scan outputs no longer toggle with
internal data or come out of reset unknown. The Coosa-BRC interface guide,
section Scan outputs, gives the behaviour and the new arc. Nothing else in
the function changes.

The change is the first metal-only ECO on the spares. A stage on release
1.2's final database wired 16 spare NAND2 and 16 spare INVx1 between the
chain tails and the port buffers (`Metal-only ECOs`_ gives the spares used).
No cell, fill cell or tap was added, removed, moved or resized, and the
pins, their order, the outline, the clock tree and the supply are unchanged,
which sign-off's frozen check confirms (run S8). For you the views compare
with release 1.2's as follows.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.3 against 1.2
   * - ``coosa_brc.lef``
     - byte for byte the same
   * - ``coosa_brc.func.sdc``, ``coosa_brc.shift.sdc``
     - byte for byte the same. Both hold ``scan_en`` by case analysis (0 in
       function, 1 in shift), so neither times the new arc.
   * - ``coosa_brc.gds``
     - new. The masks of M2 to M7 and V1 to V6 change, all twelve. Every
       other layer, M1 and the cell layers among them, is the same as in
       release 1.2 (table below).
   * - ``coosa_brc.v``, ``coosa_brc.spef``
     - new, with the 32 spares wired in. The 69 rerouted nets are the 16
       chain tails, the ``scan_en`` tree nets that the gates tap, the tie
       nets of the clusters used and the 32 new nets ``scan_out_gate_N`` and
       ``scan_out_gate_N_n``.
   * - ``coosa_brc_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - new. Each ``scan_out`` pin gains a combinational arc from
       ``scan_en``, and ``scan_en`` gains setup and hold arcs on both
       clocks, because the models are now extracted with ``scan_en`` free.
       The clock-to-output arcs of ``scan_out`` take the gates' delay. The
       cell area stays 9,241.2 um2, and every other table moves by at most
       0.81 ps (SS), 0.33 ps (FF) and 0.50 ps (TT).
   * - ``coosa_brc.spares.csv``
     - new columns: ``use`` (free, tie, or the change that uses the spare)
       and ``connections`` (each used spare's pins and nets)
   * - ``leakage.txt``
     - release 1.3's leakage at TT: 17.530 uW for the cells, as in release
       1.2

So you can keep the chip's floorplan, pin assignment, abstract and
constraints, and replace the layout, netlist, parasitics and timing models.

.. list-table:: Masks of release 1.3 against release 1.2 (scripts/compare_masks.py, flattened and merged shapes; polygons in release 1.2 and 1.3, and differing polygons)
   :header-rows: 1

   * - layer
     - GDS
     - polygons, 1.2
     - polygons, 1.3
     - differing
   * - M1
     - 19/0
     - 1,255,840
     - 1,255,868
     - 0
   * - V1
     - 21/0
     - 1,802,995
     - 1,803,023
     - 136
   * - M2
     - 20/0
     - 679,904
     - 680,042
     - 197
   * - V2
     - 25/0
     - 222,387
     - 222,450
     - 261
   * - M3
     - 30/0
     - 439,695
     - 439,878
     - 169
   * - V3
     - 35/0
     - 64,879
     - 64,937
     - 100
   * - M4
     - 40/0
     - 130,711
     - 130,819
     - 57
   * - V4
     - 45/0
     - 36,212
     - 36,224
     - 16
   * - M5
     - 50/0
     - 65,626
     - 65,659
     - 11
   * - V5
     - 55/0
     - 15,921
     - 15,927
     - 6
   * - M6
     - 60/0
     - 32,664
     - 32,677
     - 4
   * - V6
     - 65/0
     - 15,684
     - 15,686
     - 2
   * - M7
     - 70/0
     - 10,421
     - 10,424
     - 1
   * - V7, M8, V8, M9
     - 75/0, 80/0, 85/0, 90/0
     - 38,843, 674, 56,840, 319
     - the same
     - 0

M1 holds 28 more polygons, the landing pads of new V1 vias. They lie inside
the cells' M1 pins, so the merged M1 shapes, which the mask is made from, do
not change. No other layer, cell layers and pin texts included, differs, and
every cell instance is where it was.

Release 1.2
-----------

Release 1.2 adds spare cells for metal-only fixes and changes no function,
pin, outline, timing target or mode. The spares were placed as a stage on
release 1.1's final database, in place of fill: every release cell stays
where it was, and the pins, their order, the outline and the clock tree are
unchanged, which sign-off's frozen check confirms on the release 1.2
database (run S7). `Metal-only ECOs`_ says where the spares are and how to
use them. For you the views compare with release 1.1's as follows.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.2 against 1.1
   * - ``coosa_brc.lef``
     - byte for byte the same
   * - ``coosa_brc.func.sdc``, ``coosa_brc.shift.sdc``
     - byte for byte the same
   * - ``coosa_brc_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - new. The cell area rises from 9,160.9 to 9,241.2 um2. The tables
       keep their arcs and axes, and their values move by at most 1.15 ps
       (SS), 0.46 ps (FF) and 0.67 ps (TT), the most on the constraint of
       ``band2_data[24]``, whose input path passes cluster 00. The router
       moved the wires of 47 nets beside the clusters.
   * - ``coosa_brc.gds``, ``coosa_brc.v``, ``coosa_brc.spef``
     - new, with the spares, their tie cells and tie nets. The netlist holds
       the spares with their outputs unconnected.
   * - ``leakage.txt``
     - release 1.2's leakage at TT beside release 1.0's before and after
       recovery: 17.530 uW for the cells against 17.420 uW in release 1.1
   * - ``coosa_brc.spares.csv``
     - new: the spare-cell map

So you can keep the chip's floorplan, pin assignment, abstract and
constraints, and replace the layout, netlist, parasitics and timing models.

Release 1.1
-----------

Release 1.1 changes the function in one case. A write that clears
``UPDATE_EN`` at the swap edge or later now lets the update complete, where
release 1.0 took the swap but ended the update as cancelled. The Coosa-BRC
interface guide, section Access ordering, gives the outcome. Nothing else in
the function changes.

The change was made as a functional ECO on release 1.0's routed database.
Every release cell stays where it was, and the pins, their order, the outline
and the clock tree are unchanged, which sign-off's frozen check confirms on
the release 1.1 database (run S5). The ECO adds 101 cells beside the update
sequencer and deletes 73. For you the views compare with release 1.0's as
follows.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 against 1.0
   * - ``coosa_brc.lef``
     - byte for byte the same
   * - ``coosa_brc.func.sdc``, ``coosa_brc.shift.sdc``
     - byte for byte the same
   * - ``coosa_brc_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - new, written from the ECO's database. The cell area rises from
       9,157.8 to 9,160.9 um2, and 20, 15 and 18 table values differ, by at
       most 0.08 ps (SS), 0.02 ps (FF) and 0.01 ps (TT).
   * - ``coosa_brc.gds``, ``coosa_brc.v``, ``coosa_brc.spef``
     - new, with the changed logic of the update sequencer
   * - ``leakage.txt``
     - a third column with release 1.1's leakage at TT beside release 1.0's
       before and after recovery

So you can keep the chip's floorplan, pin assignment and abstract, and
replace the layout, netlist, parasitics and timing models.

Views
-----

``make handoff`` runs the whole flow to GDS, writes the views into
build/handoff, and checks them as its last step (``make check-views``, see
`How the views are checked`_). Every timing view is written in a session of
its own corner.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``coosa_brc.gds``
     - layout of the final database. The six memories are empty cells (the
       kit has no layout for them), so you merge their layout yourself.
   * - ``coosa_brc.lef``
     - abstract: outline, pins, supply straps and obstructions
   * - ``coosa_brc_SS.lib``, ``coosa_brc_FF.lib``, ``coosa_brc_TT.lib``
     - timing models at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT (0.70 V,
       25 C), extracted from the routed database with its parasitics
   * - ``coosa_brc.v``
     - final netlist, fill cells left out
   * - ``coosa_brc.spef``
     - parasitics of the final database (the kit has one RC set for every
       corner)
   * - ``coosa_brc.func.sdc``, ``coosa_brc.shift.sdc``
     - constraints of the functional and the scan shift mode, as the timer
       read them on the final database. Each reads alone, with the netlist,
       at any corner.
   * - ``leakage.txt``
     - leakage at TT before and after leakage recovery and in the final
       database, with the spares' own share, cells measured and memories
       estimated
   * - ``coosa_brc.spares.csv``
     - the spare-cell map (see `Metal-only ECOs`_)

The constraint views name a register's clock pin as the reference of every
port budget (``-reference_pin``), so they serve for timing the block flat
from its netlist. For the chip you time the block by its models. The folder
also holds the logs of the model sessions and ``coosa_brc.views.sdc``, the
functional constraints from which the models were extracted, without
driving cells and, from release 1.3 on, without the case analysis on
``scan_en``, so that the models carry its arcs.

Outline and orientation
-----------------------

The abstract of run S3 is 161.838 x 109.35 um, which is the specification's
die of 161.84 x 109.35 um. The core of 157.518 x 105.03 um sits 2.16 um
inside every edge, so no cell of the block comes closer than that to its
boundary.

The block is meant to stand in R0, with the translators to the west. The view
check places it in R0 and in MY in a test die of the specification's outline.
In MY the band pins and ``out_data`` trade edges, and band 0 stays northmost.
No other orientation was placed. A quarter turn (R90 or R270) would put the
horizontal-layer pins on a vertical edge, and MX or R180 would move the
south pins to the north edge and reverse the band order.

Pins
----

Every signal pin is a 0.024 x 0.084 um stub at the die edge. The spans below
are in R0 from the abstract of run S3. Within each band the data bits run
from bit 0 at the south end to bit 39, with the valid bit northmost.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span
   * - west
     - M4
     - ``band0_data``, ``band0_valid``
     - y 40.416 to 58.968 um
   * - west
     - M4
     - ``band1_data``, ``band1_valid``
     - y 21.408 to 39.960 um
   * - west
     - M4
     - ``band2_data``, ``band2_valid``
     - y 2.400 to 20.952 um
   * - east
     - M4
     - ``out_data``
     - y 2.640 to 58.680 um, below the basis memory
   * - south
     - M5
     - ``quiet``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``core_clk``
     - x 2.832 to 28.440 um
   * - south
     - M5
     - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``, ``host_ack``,
       ``host_rdata``
     - x 29.760 to 134.760 um
   * - south
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``scan_out``
     - x 136.128 to 159.000 um
   * - north
     -
     - none
     -

Supplies and the power grid
---------------------------

The block's grid has M1 rails with M2 rails over them, thin M7 straps that
carry the rails' via stacks, and a mesh of 1.6 um straps at a 10.8 um pitch
on M8 and M9. The M9
straps are the supply pins: 14 of ``VDD`` and 15 of ``VSS``, running north to
south over the core. Your grid joins them from above through V9.

The specification allows a static drop of 3% per rail at full load. Sign-off
run S3 measured the block's own drop with ideal supplies at its M9 straps, so
your grid's drop down to those straps adds to it and must stay within what is
left. In that analysis each memory draws what its typical-only Liberty gives
at the workload plus the specification's estimate (1.2 mW for each 64-word
memory and 2.5 mW for the basis memory), 20.40 mW for the six in run S3.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop (S3)
     - limit
     - left for your grid, at 0.7 V
   * - ``VDD``
     - 0.99% (6.95 mV)
     - 3%
     - 2.01% (14.1 mV)
   * - ``VSS``
     - 1.17% (8.17 mV)
     - 3%
     - 1.83% (12.8 mV)

At the 48.42 mW of run S3 each block draws about 69 mA, so four blocks draw
about 277 mA.

Clocks
------

``core_clk`` runs at 1.125 GHz (889 ps) and ``reg_clk`` at 200 MHz (5 ns),
and the two are asynchronous in functional mode. In scan shift the tester
drives both at 200 MHz from one source, in phase, so your shift clocks must
reach the two pins from one root.

The block's port budgets count from the mean clock arrival at its registers.
Each model gives the clock's insertion delay into the block as a range, its
clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path``), which
your clock tree builder can read, and the mean register arrival of run S3
lies inside it at every corner. Balance your tree so that the registers of
the translators, the trigger block and the acquisition memory see the clock
within that range after the block's clock pin.

.. list-table::
   :header-rows: 1

   * - figure
     - ``core_clk``
     - ``reg_clk``
     - run
   * - mean register arrival, SS / TT / FF (ps)
     - 193.3 / 144.4 / 117.6
     - 92.1 / 69.7 / 57.2
     - S3
   * - clock tree path of the models, SS (ps)
     - 168.1 to 226.6
     - 80.2 to 93.7
     - S3
   * - clock tree path of the models, TT (ps)
     - 128.0 to 176.4
     - 62.4 to 73.0
     - S3
   * - clock tree path of the models, FF (ps)
     - 105.8 to 148.4
     - 51.9 to 60.8
     - S3
   * - port registers from the mean, SS / TT / FF (ps)
     - 5.7 / 4.3 / 3.3
     - 1.6 / 1.1 / 0.9
     - S3

The clock skew inside the block is 19.1 ps and the worst clock slew at a
register is 23.8 ps at TT (S3). The block was closed with each clock pin
driven by ``BUFx4_ASAP7_75t_R``, which the view check of run S3 found to give
9.0 to 20.2 ps of slew at ``core_clk`` and 9.1 to 20.6 ps at ``reg_clk``
over the three corners, and the clock tree paths above are read at those
slews. In the SS models a slower edge at the pin adds about 0.15 to 0.3 ps of insertion
delay for each ps of slew, up to 80 ps. Keep the slew at the clock pins near
20 ps, or time the models at your own slew.

Resets
------

Each reset is active low, asynchronous at the pin, and synchronized by two
flops in its own domain. The block bounds the wire from each reset pin to the
first synchronizer stage to one core period and checks no hold on it, so
constrain both resets as asynchronous inputs (maximum delay, no hold check)
and ignore the setup arcs that the models give them.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``core_rst_n``
     - 40 ns, both clocks running
     - clears the core domain, the coefficient sets and the engine. The
       memories keep their contents. ``out_data`` is zero from the 12th core
       cycle after ``core_rst_n`` falls, counting the cycle in which it falls
       as the first, until the first swap.
   * - ``reg_rst_n``
     - 40 ns, both clocks running
     - returns the register bridge to idle and drops ``host_ack``

At power-up, assert both resets with both clocks running. The
specification's reset table lets either reset act alone, so the order in
which you release them is free. While either is asserted the register port
takes no request.

Port budgets
------------

The block was closed against the specification's budgets below, with every
port driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, 5% early and late
derate, and the clock uncertainty of the specification (27 ps setup and 8 ps
hold on ``core_clk``, 150 ps and 8 ps on ``reg_clk``). Each budget counts from
the mean register arrival, and each minimum delay is 0, so a neighbour's data
must not change before its own clock edge. The neighbouring blocks must meet
these budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the neighbour
     - model's slack, SS setup / SS hold / FF hold (ps)
   * - ``band*`` (from the translators)
     - ``core_clk``
     - data at the pin at most 355 ps after the clock
     - +280.1 / +40.3 / +13.4
   * - ``quiet`` (from the trigger block)
     - ``core_clk``
     - at most 445 ps after the clock
     - +218.5 / +46.4 / +16.6
   * - ``out_data`` (to the acquisition memory)
     - ``core_clk``
     - wire and setup at most 445 ps, hold requirement at most 0
     - +190.6 / +57.1 / +9.2
   * - ``host_*`` inputs
     - ``reg_clk``
     - at most 2.25 ns after the clock
     - +2420.5 / +45.9 / +17.1
   * - ``host_*`` outputs
     - ``reg_clk``
     - wire and setup at most 2.25 ns
     - +2287.6 / +128.6 / +55.9
   * - ``scan_*``
     - both, in shift
     - 40% of the 5 ns shift period each way
     -

The slack is the view check's in run S3, from the models timed
against the budgets with the neighbours' registers clocked at whichever end
of the models' clock tree path is worse for each check. The specification
judges setup at SS and hold at SS and FF. In functional mode the block's own
constraints time the scan ports at 356 ps (40% of the core period), but no
budget of the specification covers them there.

Time the models with the same 5% early and late derate on cell and net
delays that the block's constraints use. The agreement with the routed
database (see `How the views are checked`_) holds with that derate applied to
the models.

Inside the block, run S3 closed setup at +14.1 ps (functional mode, SS,
extracted) and hold at +12.0 ps in functional mode and +11.8 ps in shift
mode (both at FF).

Scan
----

All flops are scan flops in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The scan shift check of run S3 shifted all 16 chains, of 576
or 577 flops each, within 5% of the mean length. Shift runs at 200 MHz with
``scan_en`` high, which is also the test enable of every clock gate. In
functional mode ``scan_en`` must be low. The lockup latch ``scan_lockup_15``
joins the ``reg_clk`` flops to the end of chain 15, so ``scan_out[15]`` is
timed on ``reg_clk`` and the other outputs on ``core_clk``. The scan flop has
only an inverting output, so whether a chain inverts the data it shifts
depends on its length and its buffers, and you take each chain's polarity
from the netlist. In functional mode every ``scan_out`` bit is 0.

Metal-only ECOs
---------------

The block carries 32 clusters of spare cells for a fix after tape-out that
changes only metal and vias. Each cluster holds 8 INVx1, 2 INVx2, 3 BUFx2,
5 NAND2x1, 4 NOR2x1, 1 AOI21x1, 1 OAI21x1, 2 XOR2x1 and one SDFHx1 scan flop,
all RVT, and two TIELOx1 cells that tie every spare input low. Every spare
output is open, and the spare flops are on no scan chain and not on the clock
tree. The clusters stand on a grid of 8 by 4 over the core, so every
standard-cell row of the block lies within 28 um of one. The Coosa-BRC
specification, section Spare cells, gives the plan and its reasons.

``coosa_brc.spares.csv`` in the views lists every spare and tie cell with its
cluster, cell, function, drive, threshold, place (lower-left corner, in um,
in R0) and orientation, the tie cell that holds its inputs, its use (free,
tie, or the change that uses it) and, for a used spare, its pins and nets. It is
written from the final database by scripts/spare_map.py. Names begin with
``spare_``: cluster CC holds ``spare_CC_00`` to ``spare_CC_26`` and the tie
cells ``spare_CC_tie0`` and ``spare_CC_tie1``, whose nets are
``spare_CC_lo0`` and ``spare_CC_lo1``.

A metal-only change may change the routing layers M2 to M7 and the vias V1 to
V6, and nothing else: no cell, fill cell, tap, pin or supply shape moves, and
the M1, V7, M8, V8 and M9 masks and the supply pins stay as they are. A pin
that a change connects anew takes a V1 via, and the via's landing pad is
drawn on M1, always inside the cell's M1 pin, so the M1 mask does not change
although the database holds new M1 pads. In a block's ECO stage a spare is
wired in as follows.

1. Read the final database, and start incremental global routing before
   any edit.
2. Lift the do-not-touch mark from the spares that the change uses. Every
   spare and tie cell carries it, so that no repair or optimization moves,
   sizes, uses or removes them.
3. Disconnect each used input from its tie net and connect it to its new
   net, and connect the spare's output to the net that it is to drive. A
   spare flop's ``CLK`` goes to the nearest leaf net of its clock, ``SE`` and
   ``SI`` stay tied low, and ``QN`` drives the new logic. Set the mark again.
4. End incremental global routing and route in detail. The nets that only
   gained pins keep their wires.
5. Extract, time at every corner, and judge the result with the frozen check
   of sign-off, keeping ``base_layers`` and the layers V7, M8, V8 and M9,
   and compare the GDS with the release's, layer by layer, with
   scripts/compare_masks.py (``make check-masks`` at commit 996bfef), which
   fails on any layer outside M2 to M7 and V1 to V6 and on any moved cell.

Releases 1.3 and 1.6 used 32 and 33 of ``coosa_brc``'s spares and release
1.6 20 of the grade's, as their views' maps list. Release 1.7 uses none.

A trial of these steps (``make spare-trial`` at commit 996bfef, not
released) wired a NAND2 and the flop of cluster 09 into an observation
register of two filter
registers on the core clock. The router changed 6 nets and no cell, and the
frozen check with ``base_layers`` passed. The record "Release 1.2: spare
cells" in runs/ gives it.

Power and leakage
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the sustained workload (bench run ``workload``, TT)
     - 48.42 mW
     - S3
   * - of which the memories (estimate)
     - 20.40 mW
     - S3
   * - of which the cells: clock, sequential, combinational
     - 4.83, 14.52 and 8.66 mW
     - S3
   * - cell leakage at TT, before and after leakage recovery
     - 40.12 uW and 17.42 uW
     - S3, leakage stage
   * - cell leakage at TT in release 1.2, of which the spares and ties
     - 17.53 uW, 0.084 uW
     - S7, leakage step of the spares
   * - memory leakage at TT (estimate)
     - 773 uW
     - S3, leakage stage

The memories' power and leakage rest on their typical-only Liberty and the
specification's memory power, so they are estimates. The leakage record in
the views gives the figures of the build that wrote it.

Keep-outs and routing
---------------------

The abstract obstructs every metal from M1 to M9 over the whole block, so
route nothing over it. Only your power grid reaches it from above, through V9
onto the M9 straps. The block needs no halo of its own, because its cells
stay 2.16 um inside the die, so the translators and other blocks can abut it.
Reach the pins from outside the edge, on M4 at the west and east edges and on
M5 at the south edge.

How the views are checked
-------------------------

``make check-views`` reads the abstract and the three models into a fresh
session, places one block in a test die of the specification's outline, and
reports each check as PASS or FAIL. It exits 1 on any failure.

.. list-table::
   :header-rows: 1

   * - check
     - held to
   * - outline
     - the specification's die, to half of its last stated digit (5 nm)
   * - pins, in R0 and MY
     - the edge of the interface guide, the floorplan's layer for that edge,
       and the band order
   * - obstructions and supply pins
     - one obstruction over the whole block on M1 to M7, the signal layers of
       the specification, and supply straps on M9 alone
   * - port budgets
     - setup at SS, hold at SS and FF, as in `Port budgets`_
   * - agreement with the routed database
     - every port's setup and hold slack, model against routed database, at
       SS, FF and TT, within 5 ps, and the models' own error bound within
       the same 5 ps
   * - routed geometry and port lists
     - the routed die, the specification's core, every pin's place and layer,
       the supply straps, and the same 296 ports in the abstract, each model,
       the routed database and the interface guide
   * - constraint views
     - no ``source``, machine path, call of ``at_mean_arrival`` or library of
       one corner, and each reads alone with the netlist and parasitics at
       SS and FF without a message

For the agreement both sides are timed with an ideal 30 ps edge at every
port, 5 fF on every output, zero external delay and each port on its own
clock at its pin. The model is extracted from the same parasitics at the
same corner, so the difference comes from two sources. The first is the
interpolation in the model's tables. The 30 ps edge lies midway between the
tables' points at 20 and 40 ps, where the curvature of the setup and hold
tables bounds the error at 0.53 ps at SS. On the output arcs the coarsest
load axis (5.76 to 46.08 fF on some ``out_data`` pins) bounds it at 4.54 ps.
The second is the wire between an input pin and its first cell, which the
model cannot keep as an RC network. An Elmore-style stand-in for that wire
overstates a distributed line's delay by up to a third (0.5 RC against the
0.38 RC of its 50% point). The longest input wire is 11.6 ps at SS
(``band2_data[3]``), which gives 3.86 ps, or 4.39 ps with the interpolation.
The larger bound, 4.54 ps, sets the tolerance at 5 ps. These figures are of
run S3. The check derives both bounds again at every corner, from the models
and the routed database, and fails if either outgrows the tolerance. In run
S3 the bound was 4.54 ps at SS, 4.42 ps at FF and 4.43 ps at TT, and the
largest difference measured was +2.80 ps at ``band2_data[3]`` (setup, SS)
and -0.76 ps at ``host_rdata[6]`` (hold, SS).

``make check-views-fails`` shows the check failing on small bad views that
need no routed database: an abstract with ``quiet`` moved to the north edge,
one shrunk to the core, a model that misses the port budgets and bends too
much between its table points, and constraints that source other files and
name one corner's library. CI runs
it. ``make check-views-agreement-fails`` shows the agreement failing on the
FF model given as the SS one. It needs the routed database, which CI does not
build, so CI leaves it out.

What was not checked
--------------------

- The GDS is copied from the final database and the view check does not read
  it. In run S7 the DRC deck's default draw and eleven seeded draws on
  release 1.2's GDS judged every window that release 1.1's ECO touched and
  all but three of the 49 that the spares touched, and passed. The three
  (4,9, 5,9 and 7,10, at the north edge among the snapshot buffers and
  beside the noise memory) hold only wires of nets that the router moved, and no draw on
  release 1.0's database ever took them. In run S5 the DRC deck judged the 17
  windows that release 1.1's ECO touched, in its default draw and four
  seeded draws, and passed. In run S3 the DRC deck of the sign-off command judged 38 of the die's
  187 windows and passed, with no marker of V1.S.3. That draw and 55 draws
  with other seeds on the same database judged 171 of the 187 windows
  (91.4%), with no marker of a judged rule in any draw. The other 16 windows
  were never judged. They lie over the snapshot buffers and the noise memory
  at the north edge, in the east column over the basis memory and at the
  south-west corner, and the record "DRC window coverage: seeds 24 to 55"
  lists them. Markers of the 14 rules that stock blocks break too are not
  judged (20,986 in run S3).
- The abstract carries no antenna figures, and the kit has no antenna rules
  (S3).
- Whether your router reaches the pins through the obstruction that the
  abstract draws over them on M4 and M5 was not tried.
- Orientations other than R0 and MY were not placed.
- The agreement drives every port with an ideal edge. With your driver, the
  model's one pin capacitance stands in for the port net, which reaches
  13.42 fF at ``band2_data[35]`` in the SS model of run S3, and the
  driver's delay into it was not compared.
- The models leave out path exceptions with ``-through`` or ``-to``, as the
  view sessions report. No port differed from the routed database beyond the
  tolerance, and the reset inputs keep setup arcs that you ignore (see
  `Resets`_).
- The models are of functional mode only. Shift-mode timing of the block
  uses the netlist with the shift constraints.
- The TT model is compared with the routed database but not judged against
  the budgets.
- The leakage record is copied and not checked.
- Memory power, leakage and their share of the drop are estimates.
