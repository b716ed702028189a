Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C); hold is the worst of SS and FF. Each row's record is the
file named in the last column. runs/signoff.csv holds the figures that each
level's recorded sign-off run wrote with ``--record``, and
runs/released_databases.sha256 the SHA-256 of the final databases of
releases 1.3, 1.4 and 1.5, written by sha256sum on the builds of runs S8,
S9 and S10, which ``make check-released-databases`` at commit 996bfef holds
later builds of those releases to.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth TAPS 4, 6, 8
     - a2d0a16
     - synthesis
     - -52.6, -78.1, -70.5 (estimate)
     - -2,092, -3,357, -3,114
     - not run
     - not run
     - not run
     - 6,468, 7,276, 8,137 (with memories)
     - synthesis at 4, 6 and 8 taps
   * - place A, 152 x 101 um
     - 077bfe4 with CORE_WIDTH 152
     - detailed placement
     - +9.2
     - 0
     - not run
     - not run
     - not run
     - 9,080 (with memories)
     - first placement at eight taps
   * - place B, 163 x 108.5 um
     - 077bfe4
     - detailed placement
     - +30.0
     - 0
     - not run
     - not run
     - not run
     - 9,060 (with memories)
     - first placement at eight taps
   * - first full pass, 163 x 108.5 um
     - 61efacf
     - GDS, whole sign-off
     - +16.5 (extracted)
     - 0
     - +13.7 (FF)
     - 0
     - 566
     - 9,290 (with memories)
     - first full pass to GDS
   * - S1, 157.5 x 105 um
     - 8530784
     - GDS, whole sign-off
     - +15.9 (extracted)
     - 0
     - +11.2 (FF)
     - 0
     - 1
     - 9,253 (with memories)
     - sign-off run S1
   * - S2, 157.5 x 105 um, scan outputs buffered
     - a5efd29
     - GDS, whole sign-off
     - +14.1 (extracted)
     - 0
     - +12.9 (FF)
     - 0
     - 2
     - 9,259 (with memories)
     - sign-off run S2
   * - M2 rails, DRC draws of the default and 23 seeds
     - 36aa2fb
     - GDS, DRC, grid, IR, routing, LVS, slack and clocks checks
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0 in 161 of 187 windows
     - 9,257 (with memories)
     - DRC V1.S.3 and the M2 rails
   * - S3, M2 rails, clean clone
     - e498908
     - GDS, whole sign-off, SIGNOFF PASS
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 9,257 (with memories)
     - sign-off run S3
   * - release 1.0, ``--release`` on S3's database
     - e498908
     - release sign-off, SIGNOFF PASS
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 9,257 (with memories)
     - release 1.0
   * - DRC draws, seeds 24 to 55
     - database of S3 (e498908)
     - DRC only
     - not run
     - not run
     - not run
     - not run
     - 0 in 171 of 187 windows (all 56 draws)
     - 9,257 (with memories)
     - DRC window coverage: seeds 24 to 55
   * - S4, clean clone, no pending row
     - 53266a3
     - GDS, whole sign-off, SIGNOFF PASS
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 9,257 (with memories)
     - sign-off run S4
   * - release 1.0, ``--release`` on S4's database
     - 53266a3
     - release sign-off, SIGNOFF PASS
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 9,257 (with memories)
     - release 1.0
   * - ECO attempt 1, whole nets rerouted
     - uncommitted first version of d95359d's ECO stages
     - release 1.0's database, ECO to GDS, sign-off layout checks
     - +14.1 (extracted)
     - 0
     - +11.7 (FF)
     - 0
     - 0 (router)
     - 9,261 (with memories)
     - Release 1.1: functional ECO of the update cancel
   * - ECO attempt 3, release 1.1's layout
     - d95359d
     - ECO to GDS, DRC draws of seeds 37, 18, 13 and 42
     - +9.9 (flow, extracted)
     - 0
     - +12.4 (FF, flow)
     - 0
     - 0 in the 17 windows the ECO touched
     - 9,261 (with memories)
     - Release 1.1: functional ECO of the update cancel
   * - S5, release 1.1, clean clone
     - 3302ae7
     - release 1.0 rebuilt, ECO to GDS, whole sign-off with the frozen check, SIGNOFF PASS
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0 (default draw and seeds 37, 18, 13, 42)
     - 9,261 (with memories)
     - sign-off run S5
   * - release 1.1, ``--release`` on S5's database
     - 3302ae7
     - release sign-off
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 9,261 (with memories)
     - release 1.1
   * - RTL of record, clean clone
     - d171e75
     - release 1.0 rebuilt from the reverse patch, ECO to release 1.1's final database
     - +9.9 (flow, extracted)
     - 0
     - +12.4 (FF, flow)
     - 0
     - not run
     - 9,261 (with memories)
     - Release 1.2: spare cells
   * - spare stage, attempts 1 to 4
     - 8f8d4e9 and working copies
     - spares on release 1.1's database, tie nets routed, trial change
     - +9.8 (flow, extracted)
     - 0
     - +12.4 (FF, flow)
     - 0
     - 0 router violations; 0 in seeds 1 to 5, 8 and 45
     - 9,341 (with memories)
     - Release 1.2: spare cells
   * - S6, release 1.2, clean clone
     - e3ad01f
     - release 1.0 rebuilt, ECO, spares, SIGNOFF PASS; scan shift check failed on the spare flops, stopped in the DRC draws
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0 (default draw)
     - 9,341 (with memories)
     - sign-off run S6
   * - S7, release 1.2, clean clone
     - 1572cc2
     - release 1.0 rebuilt, ECO, spares, whole sign-off with the frozen check, SIGNOFF PASS, every own check passed
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0 (default draw and eleven seeds; 46 of 49 changed windows judged, 3 never drawn)
     - 9,341 (with memories)
     - sign-off run S7
   * - release 1.2, ``--release`` on S7's database
     - 1572cc2
     - release sign-off
     - +14.1 (extracted)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 9,341 (with memories)
     - release 1.2
   * - scan_out gates, attempt 1
     - 88a4879 (working copy of S7's build)
     - scan_out gates from spares on release 1.2's database, 69 nets rerouted
     - +9.8 (flow, extracted)
     - 0
     - +12.4 (FF, flow)
     - 0
     - 0 router violations
     - 9,341 (with memories)
     - Release 1.3: scan_out gates from spare cells
   * - gates from RTL, ``SCAN_OUT_GATING=1``, attempts 1 and 2
     - a80fa09 and working copy
     - detailed placement with the gates from scan stitching
     - -338.8, then +48.9 (placed)
     - -3,536.8, then 0
     - not run
     - not run
     - not run
     - not measured
     - Release 1.3: scan_out gates from spare cells
   * - S8, release 1.3, clean clone
     - 88a4879
     - release 1.0 rebuilt, ECO, spares, scan_out gates, whole sign-off with the frozen check against release 1.2, SIGNOFF PASS, every own check passed
     - +14.1 (extracted)
     - 0
     - +11.5 (FF)
     - 0
     - 0 (default draw and eleven seeds; all 26 windows of the gates judged)
     - 9,341 (with memories)
     - sign-off run S8
   * - release 1.3, ``--release`` on S8's database
     - 88a4879
     - release sign-off
     - +14.1 (extracted)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 9,341 (with memories)
     - release 1.3
   * - 1.25 GHz grade, trial
     - 180a6b3
     - synthesis and detailed placement at 0.800 ns, then on to the final database
     - +40.1 (placed), +10.0 (flow, extracted, after recovery)
     - 0
     - +13.9 (FF, flow)
     - 1 before repair
     - 0 router violations
     - 9,410 (with memories), 56.9%
     - 1.25 GHz grade: trial at placement
   * - 1.25 GHz grade, run 2
     - a6b9a42
     - synthesis at high effort for area, area recovery
     - +10.0 (flow, extracted)
     - 0
     - +8.9 (FF, flow)
     - 1 before repair
     - 0 router violations
     - 9,225 (with memories), 55.8%
     - 1.25 GHz grade: closure
   * - 1.25 GHz grade, run 3
     - cc09bad
     - SLVT kept to the named classes; whole sign-off failed electrical (19 slews 1.4 ps over) and record; spare reach and scan_out arc checks failed
     - +10.0 (flow), +14.9 (sign-off)
     - 0
     - +6.1 (FF, flow), +10.2 (sign-off)
     - 1 before repair
     - 0 (default draw)
     - 9,233 (with memories), 55.8%
     - 1.25 GHz grade: closure
   * - 1.25 GHz grade, run 4
     - 3a4c3a9
     - spare rows, repair stage after leakage recovery; electrical, slack and own checks passed
     - +10.1 (flow)
     - 0
     - +14.7 (FF, flow)
     - 1 before repair
     - 0 router violations
     - 9,277 (with memories), 56.1%
     - 1.25 GHz grade: closure
   * - S9, 1.25 GHz grade, clean clone
     - de7458d
     - grade built from the RTL of record beside release 1.3's chain, whole sign-off with the frozen check against release 1.3, SIGNOFF PASS, every own check passed
     - +14.2 (extracted)
     - 0
     - +14.1 (FF)
     - 1 before repair
     - 0 (default draw and 19 seeds; 171 of 187 windows)
     - 9,277 (with memories), 56.08%
     - sign-off run S9
   * - release 1.4, ``--release`` on S9's database
     - de7458d
     - release sign-off of the 1.25 GHz grade
     - +14.2 (extracted)
     - 0
     - +14.1 (FF)
     - 1 before repair
     - 0
     - 9,277 (with memories), 56.08%
     - sign-off run S9
   * - enable timing, releases 1.3 and 1.4
     - 43d3faa with the enable files added
     - sign-off's timing and crossing checks on the released databases with ``scan_en`` free in shift; hold fails at SE pins
     - setup from ``scan_en`` +2,321.8 and +1,278.5 (SS)
     - not run
     - -25.1 (FF) and -114.1 (SS) at SE pins
     - not run
     - not run
     - released databases, unchanged
     - scan enable timing in shift on releases 1.3 and 1.4
   * - compact trial C1
     - 5fa0e44 with the register bank among the SLVT classes
     - global routing, then taken on to the final database
     - +19.4 (global route)
     - 0
     - +15.0 (FF, global route)
     - 0
     - not run
     - 9,144 (with memories), 62.9%
     - compact derivative: trial at placement and global route
   * - compact closure C2
     - 5fa0e44
     - final database; working-build sign-off passed every check but record
     - +10.0 (flow), +15.7 (sign-off)
     - 0
     - +6.9 (FF, flow), +7.3 (FF, sign-off)
     - 0
     - 0 router violations, 0 non-stock markers
     - 9,140 (with memories), 62.90%
     - compact derivative: closure
   * - S10, compact derivative, clean clone
     - 891bd01
     - derivative built from the RTL of record beside release 1.3's chain and release 1.4's flow (both with S8's and S9's SHA-256), whole sign-off with the frozen check of ports and pin order against release 1.3, SIGNOFF PASS, every own check passed
     - +15.7 (extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0 (default draw and 19 seeds; 161 of 176 windows)
     - 9,087 (with memories, sign-off's cell area), 62.90%
     - sign-off run S10
   * - release 1.6 chain stage, attempts 1 to 4
     - 3098d61 (attempt 4)
     - metal-only chains of spare cells in the ``scan_en`` tree on releases 1.3 and 1.4; attempts 1 to 3 fell short on one level or the other
     - +9.8 and +10.1 (flow, SS, func)
     - 0
     - SE pins +13.4 and +14.3 (FF, flow), func +12.3 and +14.7 (FF)
     - not run
     - 0 router violations
     - 8,137.7 and 8,075.1 (cells, flow), no cell changed
     - release 1.6: scan enable hold from spare cells
   * - S11 and S12, release 1.6 of both levels, working build
     - ce80c5b
     - whole sign-off with the frozen check metal-only against releases 1.3 and 1.4, SIGNOFF PASS on both; own checks passed but the DRC window union (6 of 17 and 18 seeds drawn)
     - +14.1 and +14.2 (extracted)
     - 0
     - +10.9 and +12.4 (FF, SE pins in shift)
     - 0
     - 0 markers; 140 and 143 of 187 windows
     - 8,077.6 and 8,015.0 (sign-off's cell area), 56.46% and 56.08%
     - sign-off runs S11 and S12: release 1.6
   * - S13 and S14, release 1.6 of both levels, clean clones
     - 123a490
     - ``make signoff`` and ``make signoff-g1250`` from clean checkouts, every level rebuilt, SIGNOFF PASS on both with the frozen check metal-only, every own check and failure case passed
     - +14.1 and +14.2 (extracted)
     - 0
     - +10.9 and +12.4 (FF, SE pins in shift)
     - 0
     - 0 markers; 170 of 187 windows on each die (90.9%)
     - 8,077.6 and 8,015.0 (sign-off's cell area), 56.46% and 56.08%
     - sign-off runs S13 and S14: release 1.6 from clean clones
   * - B1, ``coosa_brc`` 1.7 trial, synthesis at high effort for area
     - 2f3228a
     - final database; utilization 55.3%, under the target's tolerance
     - +10.0 (flow)
     - 0
     - +13.3 (FF, flow)
     - 0
     - 0 router violations
     - 7,946.1 (cells, flow)
     - release 1.7: new layouts of the three levels
   * - S15, release 1.7 of ``coosa_brc``, clean clone
     - 2f3228a, seed 95 at e44f73e
     - ``make signoff``, SIGNOFF PASS with 27 checks, own checks and failure cases passed; DRC union 168 of 187 until seed 95's draw in the same build
     - +14.4 (extracted)
     - 0
     - +7.1 (FF)
     - 0
     - 0 markers; 169 of 187 windows (90.4%)
     - 8,078.9 (sign-off's cell area), 56.47%
     - release 1.7: new layouts of the three levels
   * - S16, release 1.7 of the grade, clean clone
     - 2f3228a, seeds 102 and 103 at 29f4015
     - ``make signoff-g1250``, SIGNOFF PASS with 28 checks, own checks and failure cases passed; nine draws stopped for memory and drawn again in the same build with the two new seeds
     - +14.7 (extracted)
     - 0
     - +10.3 (FF)
     - 0
     - 0 markers; 170 of 187 windows (90.9%)
     - 7,955.5 (sign-off's cell area), 55.72%
     - release 1.7: new layouts of the three levels
   * - S17 and S17b, release 1.7 of the derivative, clean clone
     - 2f3228a
     - ``make signoff-compact``, own checks and DRC union passed, sign-off command FAIL on two time-outs under load; S17b, the command again on the same build, SIGNOFF PASS with 28 checks
     - +15.0 (extracted)
     - 0
     - +7.4 (FF)
     - 0
     - 0 markers; 160 of 176 windows (90.9%)
     - 7,860.2 (sign-off's cell area), 62.74%
     - release 1.7: new layouts of the three levels
   * - S19, S20 and S21, release 1.7 of the three levels, clean clones
     - e81bcea
     - ``make signoff``, ``make signoff-compact`` and ``make signoff-g1250`` from start to end, exit 0, SIGNOFF PASS with 27, 28 and 28 checks, every own check and failure case passed; final DEFs equal to S15 to S17's
     - +14.4, +15.0 and +14.7 (extracted)
     - 0
     - +7.1, +7.4 and +10.3 (FF)
     - 0
     - 0 markers; 169 of 187, 160 of 176 and 170 of 187 windows
     - 8,078.9, 7,860.2 and 7,955.5 (sign-off's cell area)
     - sign-off runs S19 to S21: each level's target from start to end
