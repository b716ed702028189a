Compact derivative: closure
===========================

Run C2 took the derivative from the trial's placement to the final routed
and recovered database with ``make GRADE=compact finish``, eight threads,
on the settings of commit 5fa0e44. Two things changed from trial C1, each
for a cause that C1 showed, and the rest of the flow is the trial's. Run C2
is the derivative's database of record until its sign-off run rebuilds it.

What C1 showed after the tree
-----------------------------

Trial C1 was taken on past global routing. Detailed routing was clean (0
router violations), and its extraction took hold at FF from +15.0 to
+2.4 ps, which the routed ECO stage mended to +13.6 ps with hold cells.
Leakage recovery then took the cells from 82.4% to 92.7% RVT and the cell
leakage at TT from 26.66 to 15.86 uW with setup at +10.1 ps. But it left
295 slew violations, all at scan flops' SE pins, up to 401 ps against the
320 ps limit:

::

   u_band_sum.out_data[43]$_DFF_P_/SE    320.00  401.16  -81.16 (VIOLATED)
   u_correlator.s3_window[2][8]$_DFF_P_/SE  320.00  401.13  -81.13 (VIOLATED)

Classes, causes and fixes
-------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - after recovery (C2)
   * - correlator multiply stages, band sum, filter phase trees,
       coefficient synthesizer's partial sums
     - logic depth of the stage, as in release 1.3: each closes near the
       period only with LVT and some SLVT
     - Vt first: repair may take SLVT in these four classes only, and the
       area-recovery stage moved 316 SLVT cells outside them to LVT (6 kept
       SLVT, under 20 ps of slack); sizing by the repairs after the tree;
       no buffer class of its own
     - +10.0 to +10.7 ps, the recovery's floor of 10 ps
   * - scan enable tree, SE pins
     - in C1, leakage recovery judged slack alone and swapped the tree's
       buffers to RVT; their slews then broke the limit while the enable's
       shift setup kept over 270 ps
     - Vt again: leakage recovery takes a group to RVT only if it adds no
       slew or load violation (``LEAKAGE_ELECTRICAL``); it also counts
       shift setup beside functional setup
     - 0 slew and load violations; shift setup +277.0 ps at SS
   * - hold at FF after detailed routing
     - the routed extraction, as in C1, from +15.1 ps at global routing
     - the routed ECO stage, which repairs below 5 ps; at +6.9 ps it kept
       the database as it was
     - +6.9 ps at FF in the flow's extraction

The SLVT classes were also corrected from the trial: C1 named the register
bank, which the global routes put at +123 ps, and the committed settings
name the coefficient synthesizer (+51 ps) in its place.

Stage by stage
--------------

::

   cts:           setup WNS 21.7 ps, hold 29.9 ps (SS) 14.3 ps (FF), shift setup 282.7 ps, RVT 81.5% LVT 13.4% SLVT 5.1%
   area_recovery: setup WNS 20.1 ps, hold 30.4 ps (SS) 12.1 ps (FF), shift setup 215.0 ps, RVT 81.5% LVT 14.1% SLVT 4.4%,
                  316 SLVT cells to LVT and 6 left outside the critical classes, 1453 cells downsized, 23.2 um2 saved
   global_route:  setup WNS 20.9 ps, hold 36.2 ps (SS) 15.1 ps (FF), shift setup 237.2 ps, RVT 83.4% LVT 12.4% SLVT 4.2%, overflow 0
   detail_route:  setup WNS 19.4 ps, hold 21.0 ps (SS) 6.9 ps (FF), shift setup 276.8 ps, router violations 0
   eco:           the routed design meets its targets and is kept as it is
   leakage:       setup WNS 10.0 ps, RVT 92.7% LVT 5.2% SLVT 2.1%, leakage at TT 23.36 to 15.06 uW (cells)
   finish:        setup WNS 10.0 ps TNS 0, hold 21.0 ps (SS) 6.9 ps (FF), shift setup 277.0 ps, utilization 62.9%

These are the flow's own figures, on its own extraction at SS and FF.

.. list-table:: Area by stage, um2 of standard cells (``make GRADE=compact stage-areas``)
   :header-rows: 1

   * - stage
     - budget
     - run C2
     - Vt mix after the stage, RVT / LVT / SLVT
   * - synthesis
     - 6,850
     - 6,829
     - 87.0 / 13.0 / 0%
   * - taps
     - +55
     - +53
     -
   * - scan flops
     - +673
     - +673
     -
   * - placement repair
     - +150
     - +155
     - 77.9 / 14.1 / 8.1% (placed)
   * - spare clusters
     - +80
     - +80
     -
   * - clock tree and port buffers
     - +100
     - +97
     - 81.5 / 13.4 / 5.1% (tree)
   * - repair and hold cells after the tree
     - +90
     - +74
     - 83.4 / 12.4 / 4.2% (global routing)
   * - area recovery
     - -20
     - -23
     - 81.5 / 14.1 / 4.4%
   * - leakage recovery
     - 0
     - 0
     - 92.7 / 5.2 / 2.1%
   * - total
     - 7,978 (63.2%)
     - 7,937 (62.9%)
     -

Every stage but placement repair kept within its line, and the total is
41 um2 under the budget. SLVT never passed 8.1% of the cells, at
placement, against the budget of about 30%.

Leakage
-------

::

                                      before        after
   cell leakage at TT, uW              23.36        15.06
   memory leakage at TT, uW *         773.00       773.00
   setup WNS at SS, ps                  19.4         10.0
   * estimate from the memories' typical-only Liberty

The cells leak 15.06 uW at TT after recovery, against release 1.3's
17.53 uW. The derivative starts recovery from less, 23.36 uW against
release 1.0's 40.12 uW, and ends with 0.7 points less SLVT than release 1.3
(2.1% against 2.8%).

Sign-off on the working build
-----------------------------

``signoff run signoff/coosa_brc_compact.toml`` on run C2's database in the
working checkout passed 29 checks, every one but ``record``, which fails
until runs/signoff.csv has a row for the level (the sign-off run of record
writes it with ``--record``). Its figures: setup +15.7 ps at SS, hold
+7.3 ps at FF and +20.0 ps at SS, shift setup +308.1 ps at SS, port skew
6.6 ps, IR drop 1.12%, 48.05 mW on the workload, utilization 62.90%, no DRC
marker beyond the stock ones in its draw. The own checks passed on the same
database: scan shift (16 chains), the four-state reset check of the RTL
and the final netlist, the Vt mix, the floorplan check at the slot's rules,
the spare check with reach, the view check at the derivative's outline and
the abstract comparison. The sign-off run of record, in a clean clone,
follows in its own record.

Not checked here: hold margin beyond sign-off's +7.3 ps at FF. It is less
than release 1.3's +11.5 ps, because the routed ECO stage repairs only
below 5 ps.
