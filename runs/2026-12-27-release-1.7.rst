Release 1.7: new layouts of the three levels
============================================

Release 1.7 mends two faults of releases 1.0 to 1.6 and lays each level out
anew from the mended RTL: ``coosa_brc`` at 1.125 GHz, the 1.25 GHz grade and
the compact derivative. This record gives the causes, the layout runs in the
working build and the sign-off runs S15 to S18 in clean clones.

Snapshot capture across a DESKEW change (finding K1)
----------------------------------------------------

The capture unit took each band's write address and enable from stage
``1 + D`` of its delay line with the current cycle's deskew ``D``, while the
word came from the band's deskew select, which had used the deskew of the
cycle before. After a change from ``D`` to ``D'`` the first write paired the
address of port cycle ``E - 1 - D'`` with the word of ``E - 1 - D``, and a
lower setting skipped the run cycles in between. The locked bench's deskew
run now expects every word's own port word, and on release 1.6's RTL it
stops at the first wrong word::

   deskew 6 1 3 acted at edge 12679, 105 output words compared across it
   BENCH FAIL read of 0x422 gives 3c2fcbfc, expected c5af7fc6 (core cycle 12895, 11463.844 ns)

The top level now feeds the capture unit each band's port word one cycle
after the port register (``capture_word``, the first stage of the band's
delay line) with its deskew inputs at 0, so every write leaves from stage 1
with the address of its own run cycle. The unit itself is unchanged, so its
locked unit bench still drives it with deskewed words. Its nine-stage valid
line still holds the analyzer gate and the engine's drain, so the correlator
starts at ``P + 12`` and the update takes 5,581 cycles as before. With the
change the deskew run passes, as do the 15 other bench runs and the five
unit benches::

   deskew 6 1 3 acted at edge 12679, 105 output words compared across it
   deskew 2 5 3 acted at edge 15075, 146 output words compared across it
   24250 output words compared (14520 not zero), 1011 skipped, 376 register accesses, 1 snapshots, 2 swaps seen
   BENCH PASS

A review of the change worked deskew settings 0 to 7 with changes in run
cycle 32 and after the snapshot end, the gate at the first and last write,
the engine's start, broken runs, a core reset at each run cycle and host
reads, and found no fault in the RTL. It found the interface guide's row for
the case wrong about the last write's cycle (K3, corrected) and a bench case
that changes the deskew after the last write (K4, listed, since the bench is
locked).

``scan_out[15]`` in the shift constraints (finding K2)
------------------------------------------------------

Every shift constraint file set the output delay of all sixteen
``scan_out`` bits against the mean register arrival of ``core_clk``, though
chain 15 ends on a ``reg_clk`` flop. The files now time ``scan_out[15]``
against ``reg_clk``, as the functional constraints do. With the old files
out of the build, every level's flow and sign-off read the same shift file:
constraints/shift.sdc for ``coosa_brc`` and the derivative, and
constraints/g1250/shift.sdc for the grade, each with ``scan_en`` free at the
scan ports' budget on both clocks. The shift constraints check now also
finds the worst path from a flop to each scan output and fails when the
output's clock is not the flop's::

   shift constraints: scan_out[15] timed on reg_clk, as its flop
   shift constraints: scan_out[14] timed on core_clk, as its flop
   shift constraints: constraints/shift.sdc passed

and on a copy with ``scan_out[15]`` on ``core_clk``::

   shift constraints: FAIL scan_out[15] is timed on core_clk, but driven from a reg_clk flop

Layout runs in the working build
--------------------------------

Every level was built from the RTL of record by its flow, with the
scan_out gates in the scan stitch, the spare clusters placed before detailed
placement, ``scan_en`` timed in shift from the tree on, and leakage recovery
held to the slew and load limits (``LEAKAGE_ELECTRICAL``). The grade and the
derivative keep their settings of releases 1.4 and 1.5 otherwise.

The first ``coosa_brc`` layout (B1) took synthesis at high effort for area,
as the grade does, on the guess that hold repair of the enable in shift
would push the level over 56.5%. It closed, but at 55.3%, under the
target's tolerance. Layout B2 went back to medium effort, release 1.3's
setting, and ended at 56.47%.

::

   B1 finish: setup WNS 10.0 ps TNS 0.0 ps (SS), hold 35.0 ps (SS) 13.3 ps (FF), shift hold 13.3 ps (FF), cells 48799 area 7946.1 um2, utilization 55.3%
   B2 finish: setup WNS 10.0 ps TNS 0.0 ps (SS), hold 21.2 ps (SS) 6.5 ps (FF), shift hold 6.5 ps (FF), cells 50176 area 8139.1 um2, utilization 56.5%
   grade finish: setup WNS 10.0 ps TNS 0.0 ps (SS), hold 34.7 ps (SS) 8.1 ps (FF), shift hold 8.1 ps (FF), cells 49555 area 8015.7 um2, utilization 55.7%
   derivative finish: setup WNS 10.0 ps TNS 0.0 ps (SS), hold 29.6 ps (SS) 8.6 ps (FF), shift hold 8.6 ps (FF), cells 48786 area 7913.1 um2, utilization 62.7%

.. list-table:: Final databases in the flow's own extraction
   :header-rows: 1

   * - level
     - RVT, LVT, SLVT
     - cell leakage at TT before and after recovery (uW)
     - utilization
   * - ``coosa_brc`` (B2)
     - 95.2%, 3.2%, 1.6%
     - 21.51, 13.49
     - 56.5%
   * - grade
     - 88.3%, 8.1%, 3.6%
     - 31.76, 22.16
     - 55.7%
   * - derivative
     - 92.1%, 5.5%, 2.4%
     - 28.01, 16.31
     - 62.7%

Three sign-off runs of the working build, started side by side with the
three levels' views being written, were killed by the kernel when memory
ran out; two sign-off runs with their draws fit in the 47 GB.

Pins against release 1.6
------------------------

Make no longer builds releases 1.0 to 1.6, so no check of the build holds
``coosa_brc``'s pins to theirs. A one-off comparison, by a short reading of
both DEFs' die area and PINS sections that is not part of the project,
compared release 1.0's power grid stage, rebuilt at commit 996bfef, with
B2's final DEF: the die is the same and all 298 pins, supplies included,
are equal in layer, shape and place. Releases 1.1 to 1.3 and 1.6 kept the
pins by their frozen checks. The same reading of the derivative's DEF
reports all 298 pins different, as it must on a smaller die.

Sign-off runs S15 to S17
------------------------

Each run is the level's sign-off target with ``SIGNOFF_FLAGS=--record`` in
a clean clone of commit 2f3228a with an empty build folder. The final DEFs
have the SHA-256 of the working build's (``coosa_brc`` 2cafceb2..., grade
705fab1a..., derivative b3730230...), so the flow repeats exactly.

::

   S15: SIGNOFF PASS coosa_brc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   S16: SIGNOFF PASS coosa_brc_g1250: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   S17: SIGNOFF FAIL coosa_brc_compact (not signed off): 26 passed; failed: mutants, rtl; not applicable: lock, antenna, rebuilt, levels, faults, record
   S17:   ERROR mutants  error run: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   S17:   ERROR rtl      error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out)
   S17b: SIGNOFF PASS coosa_brc_compact: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

S15 took 70 minutes. S16 started during S15's draws, and S17 and a first
rerun of ``coosa_brc`` after them. With three runs' draws and a sign-off
command at once the machine ran out of memory: the kernel killed that
rerun's routing check and its sign-off command, and S17's synthesis front
end missed its 15-minute time-out at a load near 60. The rerun was stopped
and is not counted. S17's sign-off command was run again on the same build,
with its own output folder, once the load had fallen (S17b, 23 minutes);
the derivative's union reads the first run's default draw, which S17b's
repeats.

Every own check passed on each level: the scan shift through all 16 chains,
the four-state reset check of the RTL and the final netlist (every
``scan_out`` bit 0 after the reset), the Vt mix, the floorplan check, the
spare check, the shift constraints check and the view check, with every
failure case (the spare check's five, the netlist reset check's gates tied
high, the grade's abstract widened and moved, the derivative's abstract
swapped and its floorplan at release 1.3's core rule). The grade's abstract
equals ``coosa_brc``'s in size, pins and obstructions (298 pins, obstructions
on 15 layers); the derivative's differs only in size, pin positions and
supply straps.

The DRC unions of S15 and S16 came out short on the new layouts::

   S15: drc windows: union 168 of 187 = 89.8% of the die
   S15: drc windows: under 90% FAIL
   S17: drc windows: union 160 of 176 = 90.9% of the die

Draws of seeds 76 to 100 on ``coosa_brc``'s layout and 91 to 110 on the
grade's, each stopped once its window clips were cut, found seed 95 for the
first and seeds 102 and 103 for the second as the only ones that add a
window. In S16 nine draws had been stopped to free memory, and their folders
held no clips. Commits e44f73e and 29f4015 add the seeds. In S15's build the
draw of seed 95, and in S16's the nine stopped draws and seeds 102 and 103,
each passed (``SIGNOFF PARTIAL ... 1 passed``), and the unions then met the
bar::

   S15: drc windows: union 169 of 187 = 90.4% of the die
   S16: drc windows: union 170 of 187 = 90.9% of the die

.. list-table:: Sign-off figures against release 1.6 (runs S13 and S14) and release 1.5 (S10)
   :header-rows: 1

   * - figure
     - ``coosa_brc`` 1.6 / 1.7
     - grade 1.6 / 1.7
     - derivative 1.5 / 1.7
   * - setup at SS (ps)
     - +14.1 / +14.4
     - +14.2 / +14.7
     - +15.7 / +15.0
   * - hold at FF (ps)
     - +11.8 / +7.1
     - +13.7 / +10.3
     - +7.3 / +7.4
   * - SE-pin hold in shift at FF (ps)
     - +10.9 / +52.7
     - +12.4 / +50.9
     - not read / +81.4
   * - ``scan_out[15]`` setup in shift at SS (ps)
     - on ``core_clk`` / +457.3 on ``reg_clk``
     - on ``core_clk`` / +482.1 on ``reg_clk``
     - on ``core_clk`` / +162.2 on ``reg_clk``
   * - utilization (%)
     - 56.46 / 56.47
     - 56.08 / 55.72
     - 62.90 / 62.74
   * - RVT, SLVT (%)
     - 93.8, 2.8 / 95.25, 1.57
     - 89.9, 2.8 / 88.31, 3.62
     - 92.67, 2.13 / 92.14, 2.39
   * - cell leakage at TT after recovery (uW)
     - 17.5 / 13.49
     - 19.3 / 22.16
     - 15.06 / 16.31
   * - IR drop, worst rail (%)
     - 1.17 / 1.13
     - 1.41 / 1.33
     - 1.12 / 1.30
   * - power on the workload (mW)
     - 48.40 / 48.44
     - 52.71 / 52.54
     - 48.05 / 48.02
   * - spares used
     - 65 / 0
     - 20 / 0
     - 0 / 0

The rows for SE pins and ``scan_out[15]`` are read from each run's timing
tables (timing/shift/CORNER/sta.tsv) by a one-off reading: the minimum
slack over endpoints that are SE pins of scan flops with ``scan_en`` as the
start, and the slack at the ``scan_out[15]`` port.

Sign-off's mutant run leaves three control survivors on every level (17 of
20 caught, over the 70% bar): the two of release 1.6 and a new one, the
capture gate enable without its ``delay_valid[2]`` term. ``make formal`` now
proves that it changes no snapshot read (job ``capture_gate``, abc pdr,
about three minutes), within limits that the document "Formal proofs"
gives, and its failure case, the stage 1 term dropped, fails.

``signoff run --release`` was then run on each of the three builds, each
with its own output folder, after the CI dry run had ended::

   S15: SIGNOFF PASS coosa_brc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   S16: SIGNOFF PASS coosa_brc_g1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   S17: SIGNOFF PASS coosa_brc_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Not checked
-----------

- No single ``make signoff`` run at the final commit was made for any
  level: the figures come from runs S15 to S17 at commit 2f3228a and the
  draws and the sign-off run added in their builds.
- The memories' figures are estimates from their typical-only views.
