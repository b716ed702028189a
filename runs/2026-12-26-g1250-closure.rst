1.25 GHz grade: closure
=======================

The placed trial closed at +40.1 ps but ended at 56.9% utilization, over the
project's tolerance, and the trial record gives the two changes that
followed. Three more runs of ``make GRADE=g1250 finish gds``, each from the
stage that changed, with eight threads, took the grade to a database that
meets every target in the flow's own timing and in the sign-off checks run
on it. The figures are from each stage's figures.txt (the flow's own
extraction) and, for area, from the stage databases.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup WNS at SS (ps)
     - hold at FF (ps)
     - RVT / LVT / SLVT (%)
     - utilization
   * - trial
     - 180a6b3
     - the 1.125 GHz grade's synthesis settings
     - +10.0
     - +13.9
     - 88.9 / 6.3 / 4.8
     - 56.9%
   * - 2
     - a6b9a42
     - synthesis at high effort for area; area recovery by downsizing
     - +10.0
     - +8.9
     - 87.8 / 8.3 / 3.9
     - 55.8%
   * - 3
     - cc09bad
     - SLVT outside the named classes moved to LVT
     - +10.0
     - +6.1
     - 87.9 / 8.4 / 3.8
     - 55.8%
   * - 4
     - 3a4c3a9
     - spare rows fixed; repair stage after leakage recovery
     - +10.1
     - +14.7
     - 89.9 / 7.4 / 2.8
     - 56.1%

Setup is +10 ps in every run because leakage recovery swaps cells to RVT
until the slack reaches its 10 ps margin.

Classes, causes and fixes
-------------------------

**Utilization (G1).** The trial's netlist was 114 um2 over the synthesis
budget, and every later stage matched the 1.125 GHz grade's growth. Synthesis
at high effort with area as the goal took 142 um2 off. The area-recovery
stage took 20.6 um2 (run 2) and 29.7 um2 (run 4) more by taking logic cells
down one size while setup kept 20 ps. Only about 1,700 to 2,000 of some
37,000 logic cells have a smaller size that the layout may use.

**SLVT (G3).** Timing repair never came near the SLVT budget: 9.3% after the
tree in the trial, 8.1% in run 2. From run 3 on, the area-recovery stage
moves each SLVT cell outside the named classes (``u_correlator``,
``u_fir*``, ``u_band_sum``, ``u_reg_bank``) to LVT, which has the same
footprint, where timing allows. In run 4 it moved 257 and left 13 whose
slack was under 40 ps.

**Spare reach.** On run 3's database the spare check failed::

   check_spares: FAIL reach: 203 row locations lie over 28 um from every cluster, the worst 51.4 um at (23.7, 106.7)

Clusters 24 to 28, whose grid centres stand over the memories, were placed
up to 46 um east of release 1.2's places. The memories cut the rows at that
height into several segments, and the spare placement kept one segment for
each height, so it saw no free row near the centres. It now keeps every
segment. On run 4 every cluster stands within 5 um of release 1.2's place,
and the worst row location is 26.9 um from a cluster.

**The scan_en to scan_out arc.** On run 3's database the arc check failed
on 14 of 16 bits, the worst at -729.1 ps at SS in shift::

   2000.0 2207.2 ^ input external delay
    54.1 2280.5 v rebuffer2223/Y (INVx3_ASAP7_75t_R)
   111.9 2392.4 ^ rebuffer2296/Y (INVx1_ASAP7_75t_R)
   ...
   182.5 3556.0 ^ rebuffer3412/Y (INVx1_ASAP7_75t_R)
    37.4 3593.3 v scan_out_gate_0_nand/Y (NAND2x1_ASAP7_75t_R)
   -729.1   slack (VIOLATED)

The gates' ``scan_en`` inputs hung on leaves of the scan enable tree, ten
inverters deep, which placement had built for 9,229 scan enable pins. No
stage timed the arc, because the functional mode holds ``scan_en`` low and
the shift mode holds it high, so leakage recovery had also moved the tree's
inverters to RVT. The fix is a repair stage on the routed database after
leakage recovery. It times the arc as the check does, with 100 ps more
outside the block, moves the 16 gate inputs to a net of their own from a
buffer at the ``scan_en`` port, and lets the repairs buffer and size that
net. A first version that only sized the existing tree reached -339.1 ps
with the margin. The second reached +303.1 ps with the margin, and the check
then gave +403.1 ps at SS and +83.2 ps hold at FF.

**Slew after leakage recovery.** Sign-off's electrical check failed on run 3's
database at SS in both modes::

   fail slew/func/SS: 19 pins over; worst _079428_/B 0.3214 ns (at most 0.32)

Leakage recovery judges slack alone, so an RVT driver could leave a slew
just over the limit, under the flow's own extraction and over sign-off's. The
repair stage after recovery now runs the slew repair with 5% of the limit in
hand. On run 4's database the check passes (13 of 13 items).

Area at each stage
------------------

.. list-table:: Standard cells, um2, from the stage databases
   :header-rows: 1

   * - stage
     - budget
     - trial
     - run 4
   * - synthesis
     - 6,900
     - 7,014
     - 6,872
   * - scan flops and taps
     - +772
     - +772
     - +772
   * - placement repair
     - +160
     - +151
     - +153
   * - spare clusters
     - +80
     - +80
     - +80
   * - clock tree and port buffers
     - +100
     - +102
     - +98
   * - repair and hold cells after the tree
     - +90
     - +88
     - +130
   * - area recovery
     - -20
     - none
     - -30
   * - total
     - 8,082 (56.1%)
     - 8,207 (56.9%)
     - 8,075 (56.1%)

Run 4 misses the budget for repair and hold after the tree by 40 um2, which
the smaller netlist and the area recovery pay for.

Vt mix at each stage
--------------------

.. list-table:: Run 4, per cent of logic cells
   :header-rows: 1

   * - stage
     - RVT
     - LVT
     - SLVT
   * - clock tree and repair
     - 73.2
     - 22.1
     - 4.7
   * - area recovery
     - 73.2
     - 22.6
     - 4.2
   * - global route
     - 73.8
     - 21.8
     - 4.4
   * - leakage recovery
     - 89.9
     - 7.4
     - 2.8
   * - final
     - 89.9
     - 7.4
     - 2.8

Leakage at TT before and after recovery was 29.16 and 19.16 uW of cells in
run 4, against 17.42 uW for the 1.125 GHz grade's release 1.0 (the memories'
773 uW is an estimate from their typical-only Liberty).

Checked and not checked
-----------------------

A whole sign-off run on run 3's database passed every check but two:
electrical (above) and record, which asks for the grade's row in
runs/signoff.csv. ``--only electrical,slack,clocks`` on run 4's database
passed. The scan shift, four-state reset (all 16 ``scan_out`` bits judged),
Vt mix, floorplan, spare and arc checks passed on run 4's database. No RTL
change was needed. The sign-off record of the grade gives the clean-clone run.
