Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C); hold is the worst of SS and FF. Each row's record is the
file named in the last column.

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
