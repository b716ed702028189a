Coosa-BRC design review
=======================

The plan was reviewed by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, clocks,
power, and the design's own hazards. Each fault below was shown with its
failing case, the plan was corrected, and the test or run named in the last
column covers it. R1 to R11 come from the first review, S1 to S5 from a second
reading of the corrected plan, F1 is a fault of release 1.0, F2 and F3 are
faults of release 1.1 as a block handed to the chip, F4 and F5 are
faults of release 1.2, G1 to G3 come from a review of the 1.25 GHz
grade's plan against its budgets, C1 to C3 from a review of the compact
derivative's plan against its budgets and mode changes, E1 is a fault
of releases 1.3 and 1.4 found in the review of release 1.4, D1 to D4
come from a review of the scan enable hold ECO's plan at its limits and
mode changes, K1 and K2 are faults of the releases up to 1.6, and K3 and K4
come from a review of release 1.7's capture change, which worked deskew
changes in and after a run, the clock gate at each write, the engine's
start, broken runs, resets in a run and host reads of the snapshot.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - Power-up with the engine idle: the clock gates stay closed through the
       core reset, so the gated flops never see a reset edge. A divider
       sequencer that powers up busy at bin 17 leaves bins 0 to 16 of the
       weight memory unwritten, and their contents are swapped in.
     - Every gate enable is forced high while the synchronized core reset is
       asserted. The minimum reset length counts the gate's enable latch.
     - The four-state reset check (RTL and final netlist): after a
       minimum-length reset of both domains with the engine idle,
       ``host_ack`` is never unknown, 18 registers read from the first
       register cycle give their reset values, ``out_data`` is zero, and on
       the netlist each ``scan_out`` bit whose chain ends on a reset flop is
       known. Bench run ``reset_traffic``: each reset at the minimum length in
       traffic and mid-update, then a full update, bit-exact; gate-level
       simulation from random starts.
   * - R2
     - high
     - The snapshot buffers and the quiet counter were behind the analyzer
       gate, which opened only after a snapshot, so every capture write fell on
       a stopped clock.
     - The quiet detector and capture control run on the ungated clock. The
       analyzer gate opens while a run is in progress and while capture writes
       are in flight.
     - Bench run ``quiet``: a window of exactly 64 cycles gives a snapshot
       equal to the model's. Bench run ``alignment``: a run of one cycle with
       a band at deskew 1, whose write in flight is then the gate's only
       enable, reads back equal to the port word.
   * - R3
     - medium
     - With ``quiet`` high for 100 cycles, the old plan armed at cycle 64 and
       captured from cycle 65, so no dead time under 128 cycles gave a
       snapshot.
     - The buffers are written during the run itself, and the snapshot ends
       at the 64th consecutive cycle.
     - Bench run ``quiet``: windows of 63, 64 and 100 cycles, and ``quiet`` or
       a valid falling at cycle 63.
   * - R4
     - high
     - The first update after power-up reads averages that nothing has
       written; with shift 4 and an all-ones start the error decays over about
       190 updates.
     - The first update after a core reset, or after a change of bin
       settings, writes ``P`` into every bin. ``P`` saturates at 2^28 - 1.
     - Bench runs ``workload`` and ``weights`` check the first update after
       reset bit-exact; sign-off's gate-level simulation repeats every run
       from random and all-ones memory contents.
   * - R5
     - medium
     - A core reset while ``host_req`` is still high after ``host_ack``: the
       request was served again, ``host_ack`` pulsed twice for one transfer,
       and a stale done could acknowledge the next request.
     - The bridge drops its request level on done, holds ``host_ack`` until
       ``host_req`` falls, takes a new request only with done low, and
       acknowledges nothing while the core is in reset. The read holding
       register has no reset, and no register has a read side effect.
     - Bench run ``reset_sweep``: the core reset and both resets falling in
       steps of 0.4 ns through a write and a read, so in every core and
       register cycle of the handshake, and the register reset in every
       register cycle, each at the minimum length and followed by an access
       in the first register cycle after it ends. Exactly one acknowledge per
       transfer, none past the bridge's limit, and the outcome of the
       specification's table for every access.
   * - R6
     - medium
     - ``Na = 0`` gives a weight of 1.0, which 16 bits cannot hold; ``Nb = 0``
       gives side b a complement that wraps to 0; 0/0 is undefined; two full
       averages need a 29-bit divisor; a bin below 2^s never rises with a
       truncating average.
     - Quotient clamped to 0xFFFF; side b takes 2^16 - w in 17 bits; 0/0
       gives 0x8000; 29-bit divisor; the average's correction is rounded.
     - Bench run ``weights``: ``Na = 0``, ``Nb = 0``, both 0 and both
       saturated, bit-exact.
   * - R7
     - low
     - A host read of an idle gated macro clocked the macro once, but its read
       register, behind the same gate, missed the next edge and returned the
       previous word.
     - A host access holds the gate open for every edge it uses.
     - Bench run ``macros``: reads of every macro with the engine idle and
       busy, against known contents.
   * - R8
     - medium
     - The 42 um basis memory with its halo reached into band 0's stripe, and
       every macro's pins faced the neighbouring macro.
     - Macros in R0 or MY only, in facing pairs sharing a channel; basis
       memory at the north-east corner with pins facing west; engine band
       about 48 um deep.
     - Floorplan script by query, and the CI floorplan check (orientation,
       pin edges facing a channel, halos); placement with no overflow.
   * - R9
     - medium
     - Hold at FF into the macros: 63 ps needed with derate and uncertainty,
       against 36 to 46 ps of scan-flop clock-to-output, on about 270 macro
       input pins.
     - Launch flops beside each macro with room for hold cells, kept RVT
       through leakage recovery; each macro clock pin on its own leaf.
     - Hold at FF and SS on every macro input after the tree and after
       routing, in the run records and in sign-off.
   * - R10
     - low
     - The stage budget assumed an LVT non-scan flop; with the RVT scan flop
       about 660 ps remain, 50 ps less.
     - Budget restated at 660 ps; RVT share planned from flops, hold cells
       and the engine.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty
       within 5% of the period; Vt counts at placement.
   * - R11
     - low
     - The drawn 150 x 100 um outline gave 57.9% with growth and 51.4%
       without, and the target's measure was not stated.
     - Utilization defined on the routed database (cells with taps and
       buffers, plus macros, over the core); outline derived at RTL freeze.
     - The utilization check on the placed design in CI and on the routed
       database at sign-off.
   * - S1
     - high
     - Any 64-cycle dead time started an update, with no way for the host to
       hold updates off. A basis table loaded while an update runs is read
       half old and half new, and the mixed set goes live; after power-up the
       unwritten words are random.
     - An update enable, cleared by reset. Clearing it cancels the running
       update and a pending swap. The host changes base coefficients and
       basis entries only while it is clear.
     - Bench run ``cancel``: the enable cleared in each step of an update
       and of a load cancels it. Bench run ``clear_at_swap``: the enable
       cleared one to three edges before the swap edge cancels the pending
       swap.
   * - S2
     - high
     - After reset there was no filter until a dead time occurred. If the
       trigger needs the output to signal dead time, the zero output never
       triggers and the channel hangs; short dead times never apply new base
       coefficients.
     - A load command runs the synthesizer and the swap without a snapshot,
       with weight 0x8000 for every bin until the weight memory is written.
     - Bench run ``load``: a load after reset with no dead time gives the
       equal-weight set; a load while busy or enabled is ignored.
   * - S3
     - medium
     - Capture wrote the deskewed word while ``quiet`` was high without
       delaying ``quiet`` to match, so with deskew 7 the buffer held nine
       words from before the dead time.
     - The run is judged at the input register, and each band's write is
       delayed by its own input and deskew latency, so word k is the port
       word of run cycle k.
     - Bench run ``alignment``: deskew 7 on one band, snapshot read back
       equal to the port words of the run.
   * - S4
     - medium
     - With an integer average and a rounded correction, an average below
       2^(s-1) could never fall, and with ``P`` in squared-LSB units quiet
       bands read alike (weight 0.51 for a true 0.67).
     - ``P`` is scaled so that 1 LSB rms of noise gives about 27,000, more
       than eight fraction bits, and the shift is limited to 8.
     - Bench run ``weights``: shift 8 with low noise, the average follows a
       small change, bit-exact.
   * - S5
     - medium
     - A bin-settings change during an update set the restart flag, which the
       end of that update cleared, so bins written before the change kept
       averages from the old frequencies.
     - When an update starts the settings and the restart request are
       copied into working registers and the host-side request is cleared;
       a cancelled update requests the restart again.
     - Bench run ``restart``: settings written mid-update; the running update
       keeps the old settings, the next restarts every bin.
   * - F1
     - medium
     - A write clearing ``UPDATE_EN`` that acted at the swap edge ``S`` or at
       ``S + 1`` let the swap take place, yet the update ended as cancelled.
       ``UPDATE_CYCLES`` kept its old value, a restart that the update had
       taken over was requested again, and ``BUSY`` fell at ``E + 2``. A
       cancel acting at the edge that sets the weights-valid flag left the
       flag unset, so after a core reset a later load used equal weights
       although all 32 weights were written.
     - The sequencer no longer cancels once the swap is due or done, so a
       clear at ``S`` or later lets the update or load complete. The flag is
       set at the end of the weight phase even when a cancel acts in that
       cycle. The specification gives the engine's edges from the snapshot
       end exactly.
     - Bench run ``clear_at_swap``: the enable cleared at each edge from
       ``S - 3`` to ``S + 3``, with two swaps set pending one edge before a
       frame boundary and at one, and ``STATUS`` read at the edge that sets
       the swap pending and at the next. Bench run ``cancel``: clears at the
       edge before and at the edge that sets the flag, in the weight writes
       and in a load. The engine's unit bench clears one cycle before the
       swap is due, with it due and with it done.
   * - F2
     - medium
     - The block had no spare cells, so after tape-out no fix could be made
       in metal alone, and every functional change would cost a full mask
       set.
     - Release 1.2 adds 32 clusters of 27 RVT spares (inverters, buffers,
       NAND2, NOR2, AOI21, OAI21, XOR2 and a scan flop) with two tie cells
       each, 1.9% of the synthesized cells, on a grid that puts every
       standard-cell row within 28 um of a cluster. The specification's
       section Spare cells gives the plan.
     - Run S7: the spare check on the final database (inputs tied, outputs
       open, no scan chain or clock tree, count, mix and reach), with its
       failure cases; the frozen check against release 1.1's database; and
       the trial metal-only change (``make spare-trial``), which passed the
       frozen check with ``base_layers`` kept.
   * - F3
     - medium
     - rtl/, tb/ and model/ held release 1.0, and release 1.1's function
       existed only as patches applied at build time. Anyone who took rtl/
       for chip-level simulation got the old function, and the proofs and
       CI's equivalence step checked release 1.0's RTL.
     - rtl/, tb/ and model/ hold release 1.1's sources. The layout flow
       builds release 1.0's database from rtl/ with a reverse patch applied
       to a copy, and the ECO stages take it on to release 1.2.
     - CI: the bench, coverage, mutants, formal proofs, unit benches and the
       four-state check read rtl/, and the flow through placement and its
       equivalence proof run on rtl/. Run S7 rebuilt release 1.0's and 1.1's
       databases byte for byte.
   * - F4
     - medium
     - In functional mode each ``scan_out`` bit followed the last flop of its
       chain. It toggled with datapath values, which costs power in the
       chip's test routing and pad multiplexer, and it came out of reset
       unknown wherever the chain ended on a flop without reset: in the
       four-state simulation of release 1.2's netlist, after a
       minimum-length reset of both domains, bits 6 to 12 are unknown and
       the other nine are high in some cycle. The four-state check judged
       only the bits whose chain ended on a reset flop, and equivalence left
       ``scan_out`` out as an inserted port.
     - Release 1.3 makes each bit the AND of its chain's last flop and
       ``scan_en``, from a spare NAND2 and a spare inverter, by metal and
       vias alone. ``scan_out`` takes part in equivalence in functional
       mode.
     - Run S8: the four-state check on the final netlist judges all 16 bits
       and fails on release 1.2's netlist; equiv and rtl compare
       ``scan_out``; the scan shift check passes all 16 chains through the
       gates; the scan_en to scan_out arc check times the new arc in shift.
   * - F5
     - low
     - The metal-only guide promised that M1, M8, M9 and the supply pins stay
       as they are, but the frozen check of the spare trial kept only the
       base layers, pins, outline and placement, so a change of M1 would
       have passed. The frozen check cannot hold M1 either: every pin that a
       metal-only change connects anew takes a V1 via, and the check counts
       the via's landing pad as an M1 change (64 in release 1.3).
     - The guide now says that V1 landing pads are added and moved on M1,
       always inside a cell's M1 pin, so that the M1 mask does not change.
       Release 1.3's frozen check names the layers above M7 and their vias,
       and a mask comparison of the GDS lists every layer that differs and
       fails on M1 or any other layer outside the guide's set.
     - Run S8: the frozen check with keep base_layers, pins, pin_order,
       outline, placement and clock_tree and layers V7, M8, V8 and M9; the
       mask comparison against release 1.2's GDS, with its failure cases (a
       moved cell and a changed M1 shape).
   * - G1
     - high
     - Utilization at the fixed outline: the core is 16,544 um2, so one
       point is 165 um2, and release 1.3 already stands at 56.46%. Taking
       89 ps from the period starts the design about 70 ps short, and
       upsizing, buffers and the hold cells that LVT and SLVT short paths
       need all add area, so a grade closed by upsizing lands near 58%.
     - An area budget by stage, Vt first, sizing second and buffers last,
       and an area-recovery stage that takes cells off the critical paths
       down one size. 56% within the project's tolerance stays the target.
     - The placed trial (56.9% when taken on to the final database, from a
       synthesis 114 um2 over its budget) and the closure record: synthesis
       at high effort for area and the area-recovery stage, with the area
       of every stage against the budget; the floorplan check's utilization
       on the routed database in run S9.
   * - G2
     - medium
     - Limits too kind for a drop-in: a build with one more pipeline stage
       gives 9 cycles and passes a latency goal of at most 10, and a
       narrower die passes a die-area ceiling, though the chip needs exactly
       8 cycles and the same outline.
     - The grade's locked limits hold the latency at exactly 8 and the die's
       width and height at release 1.3's. The bench is locked, and the
       frozen check holds the pins, their order and the outline to release
       1.3's final database.
     - Run S9: the goals on latency, die width and height, and the frozen
       check against release 1.3.
   * - G3
     - medium
     - SLVT cap met only after closure: timing repair closes with 40% SLVT,
       and leakage recovery must then move about 2,500 cells out of SLVT on
       paths at zero slack, where ten SLVT-to-LVT swaps on one path cost
       about 60 ps, so either setup or the Vt cap fails after recovery.
     - Repair may use SLVT for up to about 30% of the cells and only in the
       critical classes that the trial names; the area-recovery stage moves
       other SLVT cells to LVT, and leakage recovery moves cells toward RVT
       only. A placed count that needs more is the trigger for an RTL
       change.
     - The closure record: the Vt mix and the SLVT cells outside the named
       classes at each stage; the Vt mix on the routed netlist in run S9.
   * - C1
     - medium
     - The core cannot be 3:2 and fill the compact slot. 362 rows (97.74 um)
       are the most under 102.1 um with the 2.16 um margin; a 3:2 core on
       them is 146.61 um wide, so the die is 150.93 um, 2.07 um short of
       the slot. A core of the slot's width has an aspect of 1.521, which
       the floorplan check failed at more than 0.015 from 1.5, and from
       which the floorplan script derived 367 rows, a 103.41 um die, over
       the slot.
     - For the derivative the die is 3:2 (152.982 x 102.06 um, 1.499) and
       the core is what the slot gives (148.662 x 97.74 um). The floorplan
       script takes the row count from the settings, and the floorplan
       check takes the slot's rules. Utilization, the area of one point
       (145 um2) and the density in the rows are restated for the new core.
     - The derivative's floorplan check in CI and at sign-off, and its
       failure case with release 1.3's core rule; the die's width and
       height goals in the derivative's sign-off run.
   * - C2
     - high
     - Changing the released shift constraints breaks the release chain:
       the shift constraints of release 1.3 and the 1.25 GHz grade are read
       by every stage from the clock tree on and written into the shift
       views, so freeing the enable there makes ``make signoff`` rebuild
       releases 1.0 to 1.4 with other repairs, nothing holds their
       databases to runs S8 and S9, and release 1.3's shift views no
       longer equal release 1.2's.
     - The released constraint files do not change. Releases 1.3 and 1.4
       get one run of sign-off's timing and crossing checks each, on their
       unchanged databases, with shift constraints that only sign-off
       reads. A failing path there is a finding for a metal-only release of
       its own.
     - The derivative's sign-off run, which rebuilds release 1.3 and the
       1.25 GHz grade and checks their databases against the SHA-256 of
       runs S8 and S9; the record "Scan enable timing in shift on releases
       1.3 and 1.4".
   * - C3
     - medium
     - Freeing the enable in shift opens paths that shift did not time.
       With ``scan_en`` at 1 the scan mux blocked the D pins of both reset
       synchronizers' first stages, so the reset crossings were listed for
       ``func`` only; with the enable free they are reached in shift and
       fail the crossings check. The enable also reaches the SE pins of
       chain 15's ``reg_clk`` flops, which an input delay on ``core_clk``
       alone leaves as a crossing.
     - The reset crossings name both modes, and the enable gets the scan
       ports' budget on both clocks.
     - The derivative's sign-off run (crossings, and timing in shift) and
       the timing runs on releases 1.3 and 1.4.
   * - E1
     - medium
     - The scan enable is never timed after leakage recovery. Functional
       mode holds ``scan_en`` at 0 and shift holds it at 1 in every
       released level, so sign-off never times the tree of about ten
       inverters to 9,229 SE and clock-gate pins; the flow times it only
       before leakage recovery, against the functional clock, which
       over-builds it. With the enable free against the scan ports' budget
       on both clocks, release 1.3 misses hold at SE pins by 25.1 ps at FF
       and release 1.4 by 114.1 ps at SS, where the port drives two SE
       pins with no buffer.
     - The derivative times the enable in shift, in its flow from the tree
       on and in sign-off, and its own scan_out arc check is retired. The
       misses of releases 1.3 and 1.4 are recorded as findings for a
       metal-only release of each, and are not fixed in release 1.5.
       Release 1.6 mends both by chains of spare cells in the enable tree.
     - The record "Scan enable timing in shift on releases 1.3 and 1.4";
       the derivative's sign-off run, timing in shift at SS and FF; runs
       S13 and S14, timing in shift at SS, TT and FF.
   * - D1
     - high
     - Spare loads sized by the capacitance limit break the slew limit. At
       SS an INVx1 reaches the 320 ps limit at about 22 fF, half its 46 fF
       capacitance limit; one driving 15 SE pins with 42 um of wire slews
       about 323 ps, and a tapped tree net near 304 ps goes over with one
       more input. A metal-only change cannot resize.
     - Every spare and every tapped net keeps its slew at SS within 95% of
       the limit in the stage's own extraction; a cut with more than 20
       loads is split, each group behind its own buffer, and the stage
       fails on a net over the share.
     - The ECO records' maximum slew on every touched net (183.6 ps on
       ``coosa_brc``, 84.3 ps on the grade); sign-off's electrical items in
       both modes in runs S13 and S14.
   * - D2
     - high
     - The DRC bar cannot be met where no draw has looked: release 1.3's
       draws in run S8 judged 153 of 187 windows, 16 windows were never
       drawn, three of them hold spare wiring, and the ``scan_en`` port is
       in window 0,0, so an ECO wire there could never be judged.
     - Spares only from clusters outside the undrawn windows, no tap on a
       net with a pin in one, and seeds chosen on each 1.6 layout so that
       the union judges 90% of the die and every window that the chains'
       wires touch, with no allowance for undrawn windows.
     - The ECO records (no cluster barred, no touched window undrawn); the
       window union of runs S13 and S14, 170 of 187 windows on each
       die.
   * - D3
     - medium
     - The abstract comparison would compare a file with itself: the levels
       keep their names, so 1.6's views overwrite release 1.3's and 1.4's,
       an abstract with a moved pin would pass, and the grade's drop-in
       comparison would read 1.6's abstract.
     - The released views are kept in folders of their own, each 1.6
       abstract is compared with its release's kept one, and the drop-in
       comparison reads release 1.3's kept abstract.
     - ``make compare-abstracts`` against the kept views and its moved-pin
       failure case, in runs S13 and S14.
   * - D4
     - medium
     - The TT figure cannot come from the flow's timing: the backend stages
       load SS and FF, and that file is an input of every stage from the
       clock tree on, so adding TT there reruns both released chains and
       breaks the S8 and S9 SHA-256 checks.
     - The ECO stage loads TT itself.
     - The ECO records' figures at TT; the released databases' SHA-256
       checks in runs S13 and S14.
   * - K1
     - high
     - A ``DESKEW`` write during a capture run: with deskew 0x777 changed to
       0x222 in run cycle 32, band 0's words 24 to 28 are never written and
       word 29 holds the port word of run cycle 24. The write address came
       from stage ``1 + D`` of a delay line, selected with the new setting,
       while the word had been selected with the old one.
     - The capture takes each band's port word one cycle after the port
       register, as at zero deskew, with the address of that cycle, so no
       setting or change of it touches the snapshot. The nine-stage valid
       line stays, so the engine's edges do not move.
     - Bench run ``deskew`` (``test_deskew_at_capture``), which fails on
       release 1.6's RTL with a wrong ``SNAPSHOT`` word, on the RTL and the
       netlists in runs S15, S16 and S17.
   * - K2
     - medium
     - The shift constraints of releases 1.3 to 1.6 time ``scan_out[15]``
       against the mean register arrival of ``core_clk``, though chain 15
       ends on a ``reg_clk`` flop. At SS, TT and FF the setup check of that
       bit is 101, 75 and 60 ps easier than its 2.0 ns budget and the hold
       check as much harder.
     - Every shift constraint file times ``scan_out[15]`` on ``reg_clk``,
       and the shift constraints check holds each scan output to the clock
       of the flop that drives it.
     - ``make check-shift-constraints`` on each level and its failure case
       with ``scan_out[15]`` on ``core_clk``, in CI and in runs S15, S16 and
       S17; sign-off's timing in shift.
   * - K3
     - low
     - The interface guide's row for a ``DESKEW`` write near a capture gave
       the cycle after the snapshot end as the last write's cycle with
       ``BUSY`` high. The last write reaches the memory at edge ``P + 3``,
       and ``BUSY`` is first high in cycle ``P + 3``.
     - The row names any write during a run or after its snapshot end, with
       the snapshot unaffected.
     - The Coosa-BRC interface guide, section Access ordering.
   * - K4
     - low
     - The deskew run's case "deskew changed in the first BUSY cycle,
       capture writes still in flight" acts at ``P + 3``, after the last
       capture write, so it repeats the case that follows it.
     - None: the bench is locked. The gap is listed in the README.
     - None.
