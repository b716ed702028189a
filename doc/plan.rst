Coosa-BRC specification
=======================

Coosa-BRC is the band recombiner of one oscilloscope channel. It takes three
frequency bands, each already shifted to its place in frequency by a band
translator, filters each band with a four-phase linear-phase FIR, and sums the
three filtered bands into one output stream of four 14-bit samples per clock
(4.5 GS/s at 1.125 GHz). During dead time it measures the noise of each band
where two bands overlap, computes inverse-noise blend weights, and synthesizes
new FIR coefficients, which all three bands take in the same clock at a frame
boundary. The acquisition ASIC holds four copies, one per input channel.

The block is one flat level, ``coosa_brc``, in ASAP7, with six SRAM macros.
Ports and registers are listed in the Coosa-BRC interface guide. This
document gives the function, the numbers that verification
needs, the clocking, the floorplan and the derived sizes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - band input stage (x3)
     - port register and deskew of 0 to 7 cycles
   * - filter array (x3 bands)
     - pre-add, Booth multipliers, phase sums
   * - band sum
     - sum of three bands, rounding and saturation, output register
   * - coefficient bank
     - active and shadow sets, frame counter, swap
   * - quiet detector and capture
     - dead-time detection, snapshot writes
   * - correlator
     - windowed I/Q power per bin and the exponential average
   * - weight unit
     - inverse-noise blend weight per overlap bin
   * - coefficient synthesizer
     - base plus weighted basis entries, rounding, shadow writes
   * - update sequencer
     - runs the update from snapshot end to swap, update counter
   * - register bank and bridge
     - host access on ``reg_clk``, registers on ``core_clk``

Normal operation
----------------

After reset the host writes the base coefficients and the basis table with
updates disabled, issues a load command, which forms a coefficient set with
equal weights and swaps it in, and then enables updates. From then on every
dead time of at least 64 cycles that the trigger block signals on ``quiet``
starts a noise update, which ends with a coefficient swap at a frame
boundary. The output stream never stops: it is valid in every cycle.

Sample formats
--------------

A band word holds four 10-bit two's-complement samples. Sample 0, the
earliest in time, is in bits 9:0, sample 1 in bits 19:10, and so on. A word
whose valid bit is low is taken as four zero samples.

An output word holds four 14-bit two's-complement samples, sample 0 in bits
13:0. The output keeps four fraction bits more than the input, so an input
sample of value 1 passed through a unit-gain filter gives 16 at the output.

Coefficients are 12-bit two's complement with 11 fraction bits (Q1.11, range
-1.0 to +2047/2048).

Datapath
--------

Band input stage
~~~~~~~~~~~~~~~~

Each band's valid bit and data are registered at the port. The registered
word, with its samples forced to zero when valid is low, enters an 8-entry
delay line. The deskew setting ``D`` of that band (0 to 7) selects the word
that is ``D`` cycles older than the registered word. For band ``b`` let
``u_b[t]`` be the word at the port in cycle ``t`` with invalid words zeroed;
the deskewed stream is ``z_b[t] = u_b[t - D_b]``.

A deskew write that acts at edge ``E`` selects at the new setting from edge
``E + 1``, so word ``E`` of the deskewed stream is the first at the new
alignment. The words already in the filter are not corrected, so the
output around a deskew change is a mix of alignments; set deskew before
enabling the output's user.

Filter
~~~~~~

Let ``T`` be the number of taps (the parameter ``TAPS``, 4 to 8, set to 8)
and ``J = ceil(T/2)`` the number of unique coefficients per band. The sample
stream of band ``b`` is ``s_b[4t + i]`` = sample ``i`` of ``z_b[t]``. The
filter output for sample ``n`` is the symmetric FIR

::

   y_b[n] = sum over k = 0 .. T-1 of h_b[k] * s_b[n - k],   h_b[k] = h_b[T-1-k]

computed folded, with ``c_b[j] = h_b[j]``:

::

   y_b[n] = sum over j = 0 .. floor(T/2)-1 of c_b[j] * (s_b[n-j] + s_b[n-T+1+j])
            + (T odd) c_b[(T-1)/2] * s_b[n-(T-1)/2]

Every product is kept at full precision. The four samples of one output word
are computed in parallel (four phases), so the array holds 3 bands x 4 phases
x ``J`` multipliers: 48 at eight taps. Samples older than the current word come
from the two previous deskewed words, which covers ``T`` up to 9.

The folded sum is 11 bits, the coefficient 12 bits and each product 23 bits.
The products are formed by radix-4 Booth recoding of the coefficient and kept
in carry-save form until the band phase sum.

Band sum, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three band outputs are added exactly, ``S[n] = y_0[n] + y_1[n] + y_2[n]``
in units of 2^-11 input LSB. The output sample is ``S[n] / 2^7`` rounded to
nearest with ties away from zero, then saturated to -8192 .. 8191:

::

   r = (S + 64) >> 7            for S >= 0
   r = -((-S + 64) >> 7)        for S < 0
   out = min(max(r, -8192), 8191)

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - 1
     - input
     - port register per band (41 bits), at the west edge
   * - 2
     - deskew
     - delay line and select
   * - 3
     - pre-add
     - folded sums, two older words of history
   * - 4
     - multiply A
     - Booth partial products reduced to one carry-save pair per product
   * - 5
     - multiply B
     - the ``J`` products of one phase reduced to one carry-save pair
   * - 6
     - band phase sum
     - carry-propagate add, full precision
   * - 7
     - band sum
     - sum of the three bands
   * - 8
     - output
     - rounding and saturation, drives ``out_data``

The latency is 8 cycles: a word at the band port in cycle ``t`` (at zero
deskew) first reaches the output word on ``out_data`` in cycle ``t + 8``. In
general ``out_data`` in cycle ``t + 8`` holds output word ``t`` of the
stream ``z``, that is the samples ``4t`` to ``4t + 3``. The trigger and
timebase align to this figure, so it is fixed. The limit is 10 cycles.

Coefficient bank and swap
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank holds an active and a shadow set of ``3 x J`` coefficients. Only the
active set feeds the multipliers, and every product of one output word is
formed in the same cycle (stage 4), so an output word never mixes two sets.

A free-running 8-bit frame counter counts core cycles. It is cleared by the
core reset. A frame is 256 cycles and its boundary is the clock edge at which
the counter wraps from 255 to 0. When a swap is pending, all ``3 x J`` active
coefficients copy the shadow set at the next frame boundary, and the swap is
no longer pending. So consecutive swaps lie a multiple of 256 cycles apart.
The first frame boundary after a core reset is the 258th rising edge of
``core_clk`` after ``core_rst_n`` rises, or the 259th when the reset
synchronizer misses the first edge.
The synthesizer is the only writer of the shadow set, and it sets the swap
pending only after its last shadow write, so a shadow write never meets a
swap. Clearing the update enable before the swap edge cancels a pending
swap (Update sequence).

Both sets are cleared by the core reset. With an all-zero active set the
output is zero, whatever the band inputs.

Update engine
-------------

Quiet detection and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture is armed while the update enable is set and ``BUSY`` is low, so
not during an update or a load. Port cycle ``t`` is judged on both as they
stand after edge ``t``, so a write of the update enable that acts at edge
``E`` applies from port cycle ``E``, whether it sets or clears the enable.
While armed, a run counter counts the consecutive port cycles in which
``quiet`` and all three band valid bits are high, and it restarts from zero in
any cycle where one of them is low. The cycles of one run are numbered 0, 1,
2 and so on. When a run reaches its 64th cycle (number 63), the snapshot is
complete. The cycle numbered 63 is the snapshot end, and its end edge ``P``
samples the last word of the run. The block acts on the snapshot end two
edges later, at ``P + 2``, because ``quiet`` passes the port register and the
run counter first. At that edge the update starts and the capture is
disarmed (Update sequence).

For each band, word ``k`` of the snapshot buffer is that band's port word in
run cycle ``k``. The capture takes each band's words before the deskew, one
cycle after the port register, so every band captures the same 64 port
cycles, no word from before the dead time, and the same words whatever the
deskew does during the run. A run that breaks before cycle 63 leaves partial
writes in the buffers, which the next complete run overwrites.

So a dead time of exactly 64 cycles gives one snapshot, one of 63 cycles
gives none, and one of 100 cycles gives one snapshot of its first 64 cycles.
If ``quiet`` stays high after an update ends, the capture is armed again and a
new run starts from zero in the next cycle.

The quiet detector and the capture control run on the ungated core clock. The
analyzer's clock gate is opened while a run is in progress and while any
delayed capture write is still in flight.

Correlator
~~~~~~~~~~

There are two overlap regions: region 0 between bands 0 and 1, and region 1
between bands 1 and 2. In region ``r`` the lower band is side ``a`` and the
upper band side ``b``. For each region, each side and each of 16 bins, the
correlator computes the windowed power of the snapshot of that side's band at
the bin's frequency. That is 64 bin powers per update.

The bin frequency of region ``r``, bin ``i``, is the 8-bit number
``f = (start_r + i * step_r) mod 256``, in cycles per 256 samples. The
snapshot samples are ``s[n]``, ``n = 0 .. 255``, where ``s[4k + j]`` is sample
``j`` of buffer word ``k``. The tables and the arithmetic are:

::

   C[p] = round(16384 * cos(2 pi p / 256)),  p = 0 .. 255, ties away from zero
   Sn[p] = C[(p - 64) mod 256]
   W[n] = (16384 - C[n]) >> 1              Hann window, 0 .. 16384
   a[n] = (s[n] * W[n]) >>> 8             arithmetic shift, rounds down
   p_n  = (f * n) mod 256
   I    = (sum over n of a[n] * C[p_n])  >>> 14
   Q    = (sum over n of a[n] * Sn[p_n]) >>> 14
   P    = min((I*I + Q*Q) >> 4, 2^28 - 1)

No value in the table lies near a rounding tie, so any correct rounding of the
cosine gives the same table. The sums are exact (they need 38 bits). On this
scale white noise of 1 LSB rms gives a mean ``P`` of about 27,000, so ``P``
carries well over eight fraction bits of the noise power at that level, and
noise up to about 100 LSB rms stays below saturation.

Exponential average
~~~~~~~~~~~~~~~~~~~

The noise memory holds a 28-bit average ``N`` for each of the 64 bins, at
word ``r * 32 + side * 16 + i`` (side ``a`` = 0). After computing ``P`` for a
bin, the correlator writes

::

   N_new = P                                        if the restart flag is set, or s = 0
   N_new = N + ((P - N + 2^(s-1)) >>> s)            otherwise

where ``s`` is the average shift, 0 to 8. The correction is rounded to
nearest with ties toward plus infinity, and ``N_new`` always lies between
``N`` and ``P``. Because ``P`` carries more than eight fraction bits of the
power at low noise, the rounding loses less than one part in 200 there.

The noise memory has no reset. The restart flag makes the first update after
a core reset, or after the host has changed the bin settings, write ``P``
itself into every bin.

Working copies of the settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When an update starts, at edge ``P + 2`` (Update sequence), the engine copies
the bin settings (start and step of both regions), the average shift and the
host-side restart request into working registers, and clears the host-side
request. It copies them as they stand after edge ``P + 1``. The update uses
only the working copies. A host write of the bin settings during an update
therefore takes effect, with a restart, at the next update, and the running
update finishes with the settings it started with. If an update is cancelled,
a restart that it had taken over is requested again.

Weight unit
~~~~~~~~~~~

For each region ``r`` and bin ``i``, with ``Na`` and ``Nb`` the averages of
sides ``a`` and ``b``:

::

   w = 0x8000                                         if Na + Nb = 0
   w = min(floor(Nb * 2^16 / (Na + Nb)), 0xFFFF)      otherwise

``w`` is an unsigned fraction with 16 fraction bits. Side ``a`` takes ``w`` and
side ``b`` takes ``2^16 - w``, a 17-bit value, so ``Nb = 0`` gives side ``b``
a weight of exactly 1.0. The weight memory word ``r * 16 + i`` holds ``w`` in
bits 15:0 and the update sequence tag in bits 20:16. A sequential divider
with a 29-bit divisor forms each quotient.

The weights-valid flag is cleared by the core reset and set when the weight
unit of an update has finished, with all 32 weights in the weight memory, at
edge ``P + 5059`` of the timing in Update sequence, three edges after the last
weight write. Nothing else changes it, and a cancel never clears it. An update
cancelled before its first weight write leaves the flag and the memory as they
were. One cancelled during the 32 writes leaves the flag as it was, and the
memory holds the new weights of the bins already written and the earlier ones
of the rest, so a later load uses that mix. A cancel that acts after the last
weight write and before ``P + 5059`` also leaves the flag as it was, with all
32 new weights written. One that acts at ``P + 5059`` or later finds the flag
set. A load writes no weight and never changes the flag.

Coefficient synthesizer
~~~~~~~~~~~~~~~~~~~~~~~

The basis table word at address ``r * 128 + j * 16 + i`` holds two signed
16-bit entries with 15 fraction bits (Q1.15) for region ``r``, coefficient
index ``j`` and bin ``i``: side ``b``'s entry in bits 31:16 and side ``a``'s in
bits 15:0. Words with ``j >= J`` are not used by the engine.

For each band ``b`` and coefficient ``j``, the synthesizer forms the exact sum
in units of 2^-31:

::

   band 0:  S = base_0j * 2^20 + sum over i of w(0,i) * ea(0,j,i)
   band 1:  S = base_1j * 2^20 + sum over i of (2^16 - w(0,i)) * eb(0,j,i)
                               + sum over i of w(1,i) * ea(1,j,i)
   band 2:  S = base_2j * 2^20 + sum over i of (2^16 - w(1,i)) * eb(1,j,i)

where ``w(r,i)`` is the weight memory's weight, or 0x8000 for every bin while
the weights-valid flag is clear. The coefficient is ``S / 2^20`` rounded to
nearest with ties to even, saturated to -2048 .. 2047, and written to the
shadow set:

::

   q = S >>> 20,  rem = S mod 2^20
   q = q + 1   if rem > 2^19, or rem = 2^19 and q is odd
   c = min(max(q, -2048), 2047)

Band 0 sums 16 terms, band 1 32 and band 2 16. When all ``3 x J`` shadow
coefficients are written, the swap is set pending.

Update sequence
~~~~~~~~~~~~~~~

An update runs the correlator over all 64 bins with the averages, then the
weight unit over all 32 region bins, then the synthesizer, then waits for the
frame boundary and swaps. When an update starts, the 8-bit update sequence
number is incremented. Its low five bits tag the weights written by that
update.

While the host accesses no macro during an update, each step takes a fixed
number of cycles. The table gives the edges of an update, named as in the
interface guide. ``P`` is the snapshot end, the run cycle numbered 63, so edge
``P`` samples the last word of the run, and ``J`` is the number of unique
coefficients.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - ``P + 2``
     - The update starts: ``BUSY`` rises, ``SEQ`` is incremented, the working
       copies and the restart request are taken, and the capture is
       disarmed.
   * - ``P + 12``
     - The correlator starts, once the capture control's nine-stage delay
       line has drained.
   * - ``P + 4222``
     - The correlator has finished, with all 64 averages written.
   * - ``P + 4250 + 26k``
     - The weight of region bin ``k = r * 16 + i`` (0 to 31) is written to the
       weight memory.
   * - ``P + 5059``
     - The weights-valid flag is set and the synthesizer starts.
   * - ``P + 5071 + 64J``
     - The swap is set pending (``P + 5327`` at eight taps).
   * - ``S``
     - The swap, at the first frame boundary after the edge that sets it
       pending (``P + 5328`` to ``P + 5583`` at eight taps).
   * - ``S + 1``
     - ``BUSY`` falls and the update counter takes ``S - P - 1``.

The update counter register therefore holds ``S - P - 1`` for the last
completed update, 5,327 to 5,582 cycles at eight taps, against the limit of
20,000. A load that acts at edge ``L`` starts the synthesizer at ``L`` and
sets the swap pending at ``L + 12 + 64J`` (``L + 268`` at eight taps). A host
access that stalls the engine (Host access against the engine) delays the
steps after it, so the figures hold only without such stalls. A clear of the
update enable that acts at edge ``E`` stops the engine, but its memory writes
up to edge ``E + 2`` still take place. A cancel stops no capture write, so
every word of the run is written.

A load command runs the synthesizer and the swap without a snapshot. It is
accepted only while the update enable is clear and no update or load is
running, and is ignored otherwise. It lets the host start the filter after
reset without a dead time, and apply new base coefficients when dead times
are short.

Clearing the update enable (a write that changes it from 1 to 0) cancels an
update or load in progress at any step up to the swap, and a pending swap. The
active set is then unchanged. Averages and weights already written by the
cancelled update stay in their memories. A clear that acts at the swap edge or
later comes too late. The new set is then active and the update or load
completes as if the write had not come, so an update records its count and
requests no restart again.

Host access against the engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host access to a macro that the engine uses in the same cycle goes first,
and the engine stalls for that cycle. Other host accesses do not stall it.
Each snapshot buffer counts as a macro of its own. A stall delays the engine
and changes none of its results. A host access to a macro behind a clock gate
holds that gate open for every edge that the access uses: the edge that loads
the macro's input flops, the macro's own edge and, for a read, the edge that
loads the read register. The outcome wherever the host and the engine meet on
one address or resource is given in the interface guide, section Access
ordering.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, scan shift
     - drives
   * - ``core_clk``
     - 0.889 ns
     - 5.0 ns
     - datapath, update engine, register bank, all six macros
   * - ``reg_clk``
     - 5.0 ns
     - 5.0 ns
     - host side of the register bridge

The two clocks are asynchronous in functional mode. In scan shift the tester
drives both at 200 MHz from one source, so the shift mode times them as one
waveform, and a lockup latch joins the ``reg_clk`` flops to the end of their
chain.

Each clock domain has its own active-low reset. Each reset is synchronized by
a two-flop chain in its own domain and then acts synchronously, because no
ASAP7 scan flop has an asynchronous reset. While the synchronized core reset
is asserted every clock gate is held open, so that the gated flops see reset
edges with the engine idle.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does alone
   * - ``core_rst_n``
     - 40 ns, with both clocks running
     - Clears the control, settings, base coefficients, both coefficient sets,
       the frame counter, the engine state, the update sequence number, the
       update counter and the weights-valid flag, and sets the restart
       request. ``out_data`` is zero from the 12th core cycle after
       ``core_rst_n`` falls, counting the cycle in which it falls as the
       first, until the first swap after reset. The memories
       keep their contents. The register bridge acknowledges no new request
       while the core is in reset; a request not yet acknowledged waits and is
       performed once the core reset ends, so it can be performed twice.
   * - ``reg_rst_n``
     - 40 ns, with both clocks running
     - Drops ``host_ack`` and returns the bridge to idle. The core domain is
       not reset. A request in progress may or may not take effect, so the
       host must repeat it. After the reset the bridge takes a new request
       only when the previous one has fully finished in the core domain, so
       no stale completion acknowledges a new request.

The 40 ns cover the two-flop synchronizer (up to three edges of the slower
clock, 15 ns), the clock gates' enable latch, the five pipeline stages that
follow the coefficient bank (so the output is flushed to zero), and the
bridge's return to idle. While either reset is asserted no request is
accepted, and no new acknowledge is given after the edges in the table
Resets at the register port. No register has a read side effect, so a repeated
access is harmless, and the read holding register has no reset, so a read
completed just before a core reset still returns its data.

Register bridge
~~~~~~~~~~~~~~~

The bridge carries each access from ``reg_clk`` to ``core_clk`` and back as
a four-phase handshake of two levels. On a new request the register side
holds the access in registers and raises a request level. A two-flop
synchronizer brings the level to the core side, which performs the access in
the register bank (six core cycles) and raises a done level. Done returns
through a two-flop synchronizer on ``reg_clk``, and the bridge then raises
``host_ack``, takes the read data from the core's read holding register and
drops the request level. The core side drops done when it sees the request
level fall. A new request is taken only while done is seen low, so no
completion is left over for it.

The bridge sees the core reset through the core's own synchronizer and a
second two-flop synchronizer on ``reg_clk``. While that view is set it takes
no request and completes no access. The register reset reaches the bridge
through its synchronizer on ``reg_clk``. At the register port this gives the
edges below, which the testbench checks exactly.

.. list-table:: Resets at the register port
   :header-rows: 1

   * - reset
     - last edge at which ``host_ack`` can rise
     - afterwards
   * - ``core_rst_n`` falls
     - the second ``reg_clk`` edge after the second ``core_clk`` edge that
       follows the fall (at most 11.8 ns after it)
     - No acknowledge rises until ``core_rst_n`` rises. An acknowledge that is
       already high stays high until ``host_req`` falls.
   * - ``reg_rst_n`` falls
     - the second ``reg_clk`` edge after the fall
     - ``host_ack`` is low from the next edge until ``reg_rst_n`` rises.

An acknowledge that rises after a reset has fallen belongs to an access that
the core performed before its reset. The outcome of an access that meets a
reset of the minimum length is:

.. list-table:: Outcome of an access met by a reset
   :header-rows: 1

   * - reset
     - acknowledge
     - write
     - read
   * - ``core_rst_n``
     - before ``core_rst_n`` rises
     - performed before the reset, which then clears the register
     - the value from before the reset
   * - ``core_rst_n``
     - after ``core_rst_n`` rises
     - performed after the reset, perhaps also before it, with the same result
     - the value after the reset
   * - ``reg_rst_n``
     - before the reset
     - performed
     - the value from before the reset
   * - ``reg_rst_n``
     - none, the host abandons the access
     - performed or not
     - none
   * - both
     - before the resets, or none
     - cleared by the core reset in either case
     - the value from before the reset, if acknowledged

Three guards of the bridge concern the resets. No completion while the core
is seen in reset is the one that the ports show. Without it, an access that
the core finished just before its reset is acknowledged one ``reg_clk`` edge
after the limit above, and the testbench run ``reset_sweep`` fails on it.

The other two guards cannot be shown at the ports at the specified reset
length with both clocks running. They are the reset value of the done
synchronizer, which starts at done seen high, and no new request while the
core is seen in reset. The core-state synchronizer also resets to in reset,
so for the two ``reg_clk`` edges after a register reset in which the done
synchronizer refills, either guard alone keeps a done level left over from an
abandoned access from acknowledging the next request. Such a level exists only
if the core has not returned to idle by the end of the register reset. With
both clocks running the core sees the request level fall and returns to idle
within 11 core cycles (9.8 ns), well inside the 40 ns, so the guards matter
only with ``core_clk`` stopped, or at a period above about 2.7 ns, during a
register reset. During a core reset the hold-off of new requests changes no
outcome either. A request taken then would wait in the request level, because
the core reset holds the core's request synchronizer clear, and would be
performed once after the reset, as it is now. It would only be acknowledged
sooner.

Modes
~~~~~

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is
high while the chains shift, and from release 1.6 sign-off times it as a
free input at the scan ports' budget. All flops are scan flops in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, each within 5% of the mean length. The clock gates' test
enable is ``scan_en``. There is no separate capture mode, since only these two
are required. In functional mode ``scan_en`` must be low.

Timing plan
-----------

The slow corner is SS at 0.63 V and 100 C, with the kit's one RC set. Setup is
checked at SS and hold at SS and FF.

.. list-table:: Stage budget, core clock
   :header-rows: 1

   * - item
     - ps
   * - period
     - 889
   * - setup uncertainty
     - -27
   * - clock to output, RVT scan flop (SDFHx1)
     - -101
   * - setup, RVT scan flop
     - -35
   * - skew between launch and capture
     - -25
   * - 5% derate on about 700 ps of path
     - -35
   * - left for logic and wire
     - about 660

Multiply A (Booth select and four levels of 3:2 compression) is about 385 ps
in LVT and 500 ps in RVT. The band sum and the rounding with saturation are
separate stages, so no stage is planned above about 500 ps in LVT. The margin
is spent on the Vt mix.

Each macro read is registered straight out of the macro. The macro's
clock-to-output of 218 ps, derated 10% for its typical-only view (240 ps),
leaves about 420 ps for wire and logic after it. Every macro input has a 50 ps
hold requirement at every corner (55 ps derated, 63 ps with uncertainty),
which an RVT scan flop's clock-to-output at FF misses by about 20 ps. Each
macro input is therefore launched from a flop placed beside the macro, with
room for hold cells, and every macro clock pin hangs on its own leaf of the
register tree.

The ports' budgets:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``band*``
     - ``core_clk``
     - input delay 355 ps (the translators abut)
   * - ``quiet``
     - ``core_clk``
     - input delay 445 ps
   * - ``out_data``
     - ``core_clk``
     - output delay 445 ps
   * - ``host_*``
     - ``reg_clk``
     - 2.25 ns each way
   * - ``scan_*``
     - both, in shift
     - 40% of the shift period

Every port path starts or ends at a register next to its pin, so an input has
534 ps and an output 444 ps for the port register's own timing and the wire.

Crossings carry a maximum delay of one core period with no hold check. Nothing
else is excepted: the quasi-static registers (active coefficients, deskew and
analyzer settings) are timed as ordinary single-cycle paths.

Vt plan
~~~~~~~

Synthesis maps flops to RVT and logic to LVT and RVT, and keeps SLVT out.
Only the layout's timing repair may use SLVT. After timing closes on the
routed database, leakage recovery swaps cells by slack until at most 35% of
the cells are SLVT and at least 30% are RVT, with LVT the rest. The RVT share
comes from the flops (12 to 14% of the cells), the macro-input and hold cells,
and the update engine, register bank and bridge, whose paths are pipelined to
close in RVT.

Floorplan
---------

The core is a 3:2 rectangle. Utilization is the area of the standard cells
(taps, tree and repair buffers included, fill excluded) and of the macros over
the core area, measured on the routed database, and must be 56%. The outline
was derived from the routed database of the first full pass (files of
commit 61efacf) and fixed at RTL freeze. That pass, on a 163 x 108.5 um core,
routed at 52.5% with 9,290 um2 of cells and memories, so the
core was set to 157.52 x 105.03 um (16,544 um2, 3:2), inside a die of
161.84 x 109.35 um (17,697 um2). It routes at 55.95% in sign-off run S3
(commit e498908), and at 56.46% with release 1.2's spare cells (run S7).
The estimate below sized the first floorplan.

.. list-table:: Area estimate
   :header-rows: 1

   * - item
     - um2
   * - about 50,000 cells at about 0.13 um2
     - 6,500
   * - growth from scan, tree and repair, 15%
     - 975
   * - three fakeregfile_64x64 (8.36 x 28.0 um)
     - 702
   * - fakeram7_256x32 (8.36 x 42.0 um)
     - 351
   * - fakeram7_64x28 (14.63 x 6.0 um)
     - 88
   * - fakeram7_64x21 (5.51 x 11.2 um)
     - 62
   * - total at 56%
     - 15,480, about 152 x 102 um

::

   north edge: no pins
   +-----------------------------------------------------------------+
   |snap0>|<snap1  snap2>|<noise  weight>|   reg bank       <|basis  |
   | capture regs, correlator | weight unit | synthesizer |          |
   |-----------------------------------------------------------------|
   | in0 deskew0 | filter band 0: pre-add, multipliers, sums    |    |
   | in1 deskew1 | filter band 1                                | S  |
   | in2 deskew2 | filter band 2                                |    |
   +-----------------------------------------------------------------+
   south edge: host port, bridge, clocks, resets, quiet, scan

Data flows from west to east. Each band's pins face its own filter stripe,
and the band sum and output registers sit in a column at the east edge
(``S``). The pins of every macro are on M4 along one vertical side, so the
macros stand in R0 (pins west) or MY (pins east) only, and face each other in
pairs across a channel of logic: snapshot buffers 0 and 1, snapshot buffer 2
and the noise memory, and the weight memory facing the weight unit. The basis
memory, 42 um tall, stands in R0 at the north-east corner with its pins facing
west toward the synthesizer, so the engine band is about 48 um deep (the basis
memory with a 5 um halo). The output pins take the east edge below it.

Signals route on M1 to M7. The power mesh is on M8 and M9, with the block's
supply pins on M9. The cell rails are on M1 with M2 rails over them, joined
along their length, and via stacks join the M2 rails to thin M7 straps under
the mesh. The M2 rail gives every V1 cut of the grid an M2 end-cap, which the
kit's V1 corner-spacing rule needs beside a signal via at a line end, and
which the router's rules do not check. Static IR drop
is at most 3% per rail at full load, with 1.2 mW for each 64-word memory and
2.5 mW for the basis memory (estimates).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - contents
   * - ``u_snap0`` .. ``u_snap2``
     - fakeregfile_64x64 (1R1W)
     - 64 x 64
     - one band's 64 snapshot words in bits 39:0, zeros above
   * - ``u_noise_ram``
     - fakeram7_64x28 (1RW)
     - 64 x 28
     - exponential averages
   * - ``u_weight_ram``
     - fakeram7_64x21 (1RW)
     - 64 x 21
     - 32 weights with their tags
   * - ``u_basis_ram``
     - fakeram7_256x32 (1RW)
     - 256 x 32
     - basis table

Each macro sits behind a wrapper module, and the project has its own
behavioural model of each, with the LEF's pin names, because the kit's models
of two of them are empty or have other ports. The snapshot buffers are behind
the analyzer's clock gate with the noise memory, the weight memory behind the
weight unit's, and the basis memory behind the synthesizer's.

Spare cells
-----------

The block carries spare cells so that a functional fix after tape-out can be
made in metal and vias alone. They are placed as the last layout stage, on
the final routed database, in place of fill, so that no release cell moves.

There are 32 clusters of 27 spare cells, 864 in all, which is 1.9% of the
45,605 cells that synthesis gives for the RTL of record (1.7% of the 49,631
logic cells of the routed database). Every spare is RVT: unused, a spare only
leaks, and a metal-only change cannot change a threshold anyway. The drives
are x1, with INVx2 and BUFx2 to drive a longer wire. The flop is the block's
own scan flop.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - inputs
     - area, um2
   * - INVx1_ASAP7_75t_R
     - 8
     - 8
     - 0.350
   * - INVx2_ASAP7_75t_R
     - 2
     - 2
     - 0.117
   * - BUFx2_ASAP7_75t_R
     - 3
     - 3
     - 0.219
   * - NAND2x1_ASAP7_75t_R
     - 5
     - 10
     - 0.437
   * - NOR2x1_ASAP7_75t_R
     - 4
     - 8
     - 0.350
   * - AOI21x1_ASAP7_75t_R
     - 1
     - 3
     - 0.117
   * - OAI21x1_ASAP7_75t_R
     - 1
     - 3
     - 0.117
   * - XOR2x1_ASAP7_75t_R
     - 2
     - 4
     - 0.350
   * - SDFHx1_ASAP7_75t_R
     - 1
     - 4
     - 0.365
   * - TIELOx1_ASAP7_75t_R (tie)
     - 2
     - 
     - 0.087

Every spare input is tied low, through one of its cluster's two tie cells,
which share the 45 inputs (23 and 22). One tie cell for all 45 would load
its output with about 44 fF against its 46 fF limit; two leave about half.
The flop's ``D``, ``SI``, ``SE`` and ``CLK`` are tied as well, so it is on no
scan chain and not on the clock tree, and the 16 chains keep their lengths.
Every output is left open. The spares and their tie cells are fixed in place
and marked do-not-touch, so no repair or optimization moves, resizes, uses
or removes them. Only an ECO stage connects them, and it lifts the mark on
the spares that it uses.

Names begin with ``spare_``. Cluster CC (00 to 31, row by row from the
south-west) holds ``spare_CC_00`` to ``spare_CC_26`` in the order of the
table, and the tie cells ``spare_CC_tie0`` and ``spare_CC_tie1``, which
drive the nets ``spare_CC_lo0`` and ``spare_CC_lo1``.

The clusters stand on a grid of 8 columns by 4 rows over the core, whose
tiles are 19.7 x 26.3 um. Each centre is moved to the middle of the DRC
window (the deck's 10 um squares over the die) that holds it, by at most
3.1 um, so that a cluster and its tie wires lie in one window. A cluster
takes the RVT fill nearest its centre, over whole fill cells and only
between RVT neighbours, so that no fill cell is cut and no threshold implant
changes beside a release cell. A centre over a memory moves its cluster to
the nearest rows beside it, which puts clusters in the channels between the
snapshot buffers and under the noise and weight memories.

The bottom row of clusters serves the band filters and the south edge (host
port, bridge, clocks and resets), the second the filters and the band sum,
the third the correlator, weight unit and synthesizer, and the top row the
capture logic, the memory channels, the sequencer and the register bank.
The west and east columns serve the band input registers and the output
column. Every standard-cell row location of the core lies within 28 um
(Manhattan) of a cluster's centroid: 22.9 um from a tile's corner to its
centre, plus the move to the window's middle. The worst is 26.4 um, at the
west edge between the two lower rows.

The spares and ties take 80.2 um2 (77.5 um2 of spares), which raises the
utilization from 55.97% to 56.46%, inside half a point of the 56% target.
The outline does not change.

Scan output gates
~~~~~~~~~~~~~~~~~

Release 1.3 takes the first spares into use. Each ``scan_out[i]`` becomes
the AND of ``scan_en`` and the tail of chain ``i`` (the last flop's ``QN``
net), made of one spare NAND2 and one spare INVx1, which feed the bit's port
buffer in place of the tail net. The NAND2's ``A`` takes the tail net and
its ``B`` the net of the ``scan_en`` buffer tree, of true polarity, with a
sink nearest the NAND2.

The gates are taken from the cluster nearest each bit's port buffer, not
from the clusters nearest the pins. The port buffers stand beside the chain
tails, most of them far from the pins at the south-east corner (the NAND2
taken lie 52 to 195 um from their pins), and they stay where they are. A gate beside the pins would need two new long wires, from
the tail to the gate and back to the buffer, where a gate beside the buffer
leaves the buffer's wire to the pin as it is. Within the cluster the NAND2
nearest the buffer and the inverter nearest that NAND2 are taken.

.. list-table:: Spares of the scan_out gates, from scripts/scan_out_plan.py on release 1.2's final DEF (Manhattan distances between cell origins, um)
   :header-rows: 1

   * - bit
     - cluster
     - NAND2
     - INVx1
     - to port buffer
     - to chain tail
     - to pin
   * - 0
     - 01
     - ``spare_01_16``
     - ``spare_01_06``
     - 7.5
     - 7.9
     - 119.2
   * - 1
     - 03
     - ``spare_03_15``
     - ``spare_03_05``
     - 11.1
     - 10.9
     - 83.8
   * - 2
     - 11
     - ``spare_11_15``
     - ``spare_11_02``
     - 14.5
     - 14.7
     - 113.7
   * - 3
     - 11
     - ``spare_11_13``
     - ``spare_11_00``
     - 15.4
     - 16.0
     - 115.4
   * - 4
     - 09
     - ``spare_09_16``
     - ``spare_09_02``
     - 3.8
     - 3.2
     - 154.3
   * - 5
     - 16
     - ``spare_16_14``
     - ``spare_16_01``
     - 9.0
     - 9.3
     - 194.9
   * - 6
     - 26
     - ``spare_26_15``
     - ``spare_26_03``
     - 3.7
     - 3.9
     - 182.5
   * - 7
     - 26
     - ``spare_26_13``
     - ``spare_26_05``
     - 5.1
     - 5.3
     - 184.8
   * - 8
     - 21
     - ``spare_21_14``
     - ``spare_21_00``
     - 4.5
     - 4.3
     - 104.6
   * - 9
     - 21
     - ``spare_21_16``
     - ``spare_21_05``
     - 2.9
     - 2.9
     - 104.8
   * - 10
     - 30
     - ``spare_30_15``
     - ``spare_30_04``
     - 7.3
     - 7.1
     - 119.5
   * - 11
     - 15
     - ``spare_15_14``
     - ``spare_15_00``
     - 1.6
     - 2.2
     - 51.8
   * - 12
     - 15
     - ``spare_15_17``
     - ``spare_15_02``
     - 4.3
     - 4.5
     - 53.3
   * - 13
     - 13
     - ``spare_13_17``
     - ``spare_13_00``
     - 18.4
     - 18.3
     - 90.3
   * - 14
     - 13
     - ``spare_13_13``
     - ``spare_13_03``
     - 17.4
     - 17.7
     - 91.7
   * - 15
     - 13
     - ``spare_13_15``
     - ``spare_13_01``
     - 9.0
     - 9.2
     - 93.0

Five clusters give two gates each and cluster 13 three. Afterwards 144
NAND2, 240 INVx1, 64 INVx2, 96 BUFx2, 128 NOR2, 32 AOI21, 32 OAI21, 64 XOR2
and 32 flops stay free, and every cluster keeps at least two NAND2 and five
INVx1. The list stands in the flow's settings (``SCAN_OUT_GATES``), which the
ECO stage and the spare check and map read.

A layout built anew from RTL gets the same gates from the scan stitch stage
when ``SCAN_OUT_GATING`` is 1: after stitching, a NAND2x1 and an INVx1 are
placed beside each chain tail, between the tail and its port buffer. The
release chain leaves the setting at 0, so that release 1.0's database is
rebuilt as it was. With the setting on, the stages up to the clock tree,
which free ``scan_en`` to buffer its tree, leave the path from ``scan_en``
to ``scan_out`` untimed. Function holds ``scan_en`` low, so the path exists
only in shift, where sign-off times it.

Sizes
-----

``TAPS`` sets the size and the crossover resolution, never the throughput. It
was chosen after the first synthesis as the value whose cell count lies
nearest 50,000:

.. list-table:: Synthesized cells by tap count (six macros included), from the synthesis runs at 4, 6 and 8 taps on commit a2d0a16
   :header-rows: 1

   * - ``TAPS``
     - cells
     - registers
   * - 4
     - 35,032
     - 7,577
   * - 6
     - 40,026
     - 8,385
   * - 8
     - 45,754
     - 9,225

``TAPS`` is therefore 8, with 12 unique coefficients and 48 multipliers.

Speed grade 1.25 GHz
--------------------

The 1.25 GHz grade is the same block for a 5.0 GS/s channel. It has the same
function cycle for cycle, the same outline, pins and supply, and the same Vt
mix, and it is closed at 1.25 GHz (0.800 ns) at SS. The chip takes it in
place of the 1.125 GHz block with no change to its netlist, floorplan,
trigger or timebase. Its sign-off level is ``coosa_brc_g1250``. The top
module, the abstract's macro and the GDS top cell stay ``coosa_brc``, and
the grade's views are told apart by their folder and file names. You build
it with ``make GRADE=g1250``. The grade's settings are in flow/g1250.mk, its
constraints in constraints/g1250/, and its build folder is build/g1250.

The grade ships the function of release 1.3: the RTL of record, with each
``scan_out`` bit gated by ``scan_en`` in the scan stitch, and release 1.2's
spare clusters (32 clusters of 27 RVT cells and two tie cells, with the same
names and grid), which the flow places between the scan stitch and detailed
placement. Every time in this document that is given in core cycles holds
for the grade. A time in ns that follows from core cycles shrinks by the
ratio of the periods, and the minimum reset length of 40 ns stands.

.. list-table:: What differs between the grades
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.25 GHz grade
     - reason
   * - ``core_clk``
     - 0.889 ns, uncertainty 27 ps setup, 8 ps hold
     - 0.800 ns, the same uncertainty
     - jitter and skew allowance are absolute
   * - ``reg_clk``, scan shift
     - 5.0 ns
     - the same
     - the host and the tester are unchanged
   * - band inputs
     - 355 ps input delay
     - 355 ps, which leaves 418 ps inside
     - the translators' clock-to-output and wire do not shrink with the period
   * - ``quiet``, ``out_data``
     - 445 ps
     - 445 ps, which leaves 328 ps inside
     - as for the band inputs
   * - ``host_*``
     - 2.25 ns each way
     - the same
     - ``reg_clk``
   * - scan ports in functional mode
     - 40% of the period, 356 ps
     - 40% of the period, 320 ps
     - the project's own budget
   * - crossings and reset inputs
     - one core period, 0.889 ns
     - 0.800 ns
     - one core period
   * - memory power for the drop analysis
     - 1.2 mW each 64-word memory, 2.5 mW the basis memory
     - 1.34 and 2.78 mW
     - access rate times 1.25/1.125, rounded up
   * - outline, pins, layers
     - die 161.84 x 109.35 um
     - the same, pin for pin
     - drop-in
   * - utilization
     - 56%
     - 56% at the same outline, within 0.5 points
     - die cost
   * - Vt mix, IR drop
     - SLVT at most 35%, RVT at least 30%, 3% a rail
     - the same
     -
   * - latency, update
     - 8 cycles, the engine's edges as specified
     - the same, cycle for cycle, latency exactly 8
     - the trigger and timebase align to them
   * - synthesis
     - medium effort, balanced
     - high effort, for area
     - the area budget below

Timing budget
~~~~~~~~~~~~~

.. list-table:: Stage budget at 0.800 ns
   :header-rows: 1

   * - item
     - ps
   * - period
     - 800
   * - setup uncertainty
     - -27
   * - clock to output, RVT scan flop (SDFHx1)
     - -101
   * - setup, RVT scan flop
     - -35
   * - skew between launch and capture
     - -25
   * - 5% derate on about 740 ps of path
     - -37
   * - left for logic and wire
     - about 575

Multiply A, about 385 ps in LVT and 500 ps in RVT, still fits. A macro read,
240 ps derated, leaves about 470 ps for wire, logic and setup after it. The
band inputs have 418 ps and ``quiet`` and ``out_data`` 328 ps inside the
block, each for one port register and its wire. The crossings and the reset
inputs are bounded by 0.800 ns. No exception is added for the grade.

The critical classes are named by the unit that holds the endpoint. The
placed trial at 0.800 ns showed the correlator's multiply stages, the filter
phase trees, the band sum with its rounding and saturation, and the register
bank's read multiplexer as the stages nearest the period, which are also
the stages that needed LVT and SLVT at 0.889 ns. The SLVT cap, not the
period, is expected to be the binding limit.

Area budget
~~~~~~~~~~~

A Vt swap costs no area in ASAP7, because the three flavours share one
footprint. Upsizing, buffers and hold cells do, and at the fixed outline
every 165 um2 of them moves utilization by one point. The grade's budget
for the standard cells, taps and spares is 8,080 um2, 56.1% with the
memories' 1,203 um2. Utilization must lie within 0.5 points of 56%, which
allows at most 8,144 um2.

.. list-table:: Area budget by stage, um2 of standard cells
   :header-rows: 1

   * - stage
     - budget
     - 1.125 GHz grade, release 1.0 and 1.2
   * - synthesis
     - 6,900
     - 6,936
   * - scan flops and taps
     - +772
     - +772
   * - placement repair
     - +160
     - +157
   * - spare clusters
     - +80
     - +80
   * - clock tree and port buffers
     - +100
     - +98
   * - repair and hold cells after the tree
     - +90
     - +88
   * - area recovery
     - -20
     - none
   * - total
     - 8,082 (56.1%)
     - 8,134 (56.5%)

Closure spends Vt first, sizing second and buffers last. After the tree, an
area-recovery stage takes cells off the critical paths down one size, the
most slack first, for as long as setup keeps 20 ps and no slew, load or
fanout limit breaks.

SLVT budget
~~~~~~~~~~~

SLVT is budgeted during closure, not only after it. Timing repair may use
SLVT for up to about 30% of the cells, and only in the critical classes
named above. The area-recovery stage moves every other SLVT cell to LVT
where timing allows. Leakage recovery then moves cells toward RVT only, so it
never has to take SLVT out of a path at zero slack. A placed design that
needs more SLVT than this is the trigger for an RTL change. Such a change
keeps every port cycle for cycle and leaves releases 1.0 to 1.3 as they
are. Retiming inside a stage pair, copying a register with a high fanout or
restructuring a sum is allowed. A new pipeline stage is not, because it
moves the latency or the engine's edges.

Compact outline derivative
--------------------------

The compact derivative is the 1.125 GHz block for a cost-reduced
acquisition ASIC, whose floorplan gives each channel a slot of
153.0 x 102.1 um, 12% less die area than release 1.3's. It has the same
function cycle for cycle, the same clocks, ports, pin edges and pin order,
supply, layers, Vt caps and timing targets as release 1.3. Only the
outline changes, and with it the floorplan, the pin positions, the power
grid, the spare grid and the layout. Its sign-off level is
``coosa_brc_compact``. The top module, the abstract's macro and the GDS top
cell stay ``coosa_brc``. You build it with ``make GRADE=compact``: its
settings are in flow/compact.mk, its shift constraints in
constraints/compact/, and its build folder is build/compact. Release 1.3's
functional constraints, design description and testbench serve it
unchanged.

.. list-table:: What differs from release 1.3
   :header-rows: 1

   * - item
     - release 1.3
     - compact derivative
     - reason
   * - die
     - 161.84 x 109.35 um (17,697 um2)
     - 152.982 x 102.06 um (15,613 um2), 3:2 at 1.499
     - the ASIC's slot, each side within 0.2 um under it
   * - core
     - 2,917 sites x 389 rows, 157.52 x 105.03 um (16,544 um2), 3:2
     - 2,753 sites x 362 rows, 148.662 x 97.74 um (14,530 um2), 1.521
     - the most whole sites and rows that the slot holds with the 2.16 um
       margin
   * - utilization
     - 56%, within 0.5 points
     - an outcome of the slot, reported; at most 65% by the area budget
     - the outline binds, not the target
   * - halo round each memory
     - 5 um
     - 2 um
     - keep-out from 2,805 to 1,785 um2
   * - engine band
     - 48 um
     - 48 um
     - from the measured unit areas, below
   * - pins
     - band inputs west (M4), ``out_data`` east (M4), the rest south (M5)
     - the same edges, order and layers, at the new positions below
     - the ASIC's channel wiring keeps its pattern
   * - ``scan_en`` in shift
     - held at 1
     - free, 40% of the shift period on both clocks
     - sign-off times the enable tree
   * - synthesis
     - medium effort, balanced
     - high effort, for area
     - as for release 1.4, the area budget below
   * - spares
     - 32 clusters of 27 RVT cells and two ties, added on the routed
       database
     - the same cells and names on an 8 x 4 grid of the new core, placed
       by the flow
     - metal-only ECO capacity is a product property
   * - port timing, clocks, modes, IR drop, Vt mix, latency, update
     - as specified above
     - the same; latency exactly 8 cycles
     - the trigger and timebase align to them

The slot
~~~~~~~~

A 3:2 core that fills the slot's height cannot be had. 362 rows (97.74 um)
are the most that fit under 102.1 um with the 2.16 um margin on each side.
A 3:2 core on those rows is 146.61 um wide, which leaves the die 2.07 um
short of the slot, while a core of the slot's width has an aspect of 1.521.
The derivative therefore takes the core that the slot gives, 2,753 sites by
362 rows. Its core was set to 148.662 x 97.74 um (14,530 um2),
inside a die of 152.982 x 102.06 um (15,613 um2), the rectangle that is 3:2.
The floorplan script takes ``CORE_ROWS`` from the settings in place of
rows derived from a 3:2 core, and the floorplan check takes the slot's
rules (``SLOT_WIDTH``, ``SLOT_HEIGHT``): the die within 0.2 um under each
side of the slot and within 0.015 of 3:2, the margin on every side, and the
core of exactly the sites and rows that the slot holds. With release 1.3's
rules alone the check fails on the derivative, whose core is not 3:2.

Utilization is defined as above. The core is 14,530 um2, so one point of
utilization is 145 um2. The cells and memories of release 1.3 (9,341 um2)
would stand at 64.3%, and about 63% with release 1.4's synthesis for area.

Floorplan
~~~~~~~~~

Release 1.3's floorplan was measured before this one was set. On release
1.3's placed database, the units that the engine band is for (correlator,
coefficient synthesizer, register bank, weight unit, sequencer, capture,
the memory wrappers and the clock gates) hold 3,312 um2 of cells, and the
units of the filter stripes (filters, band input stages, coefficient bank
and band sum) 4,394 um2. The filter bands are 3,540 um2 and the correlator
2,314 um2, the two largest units by far. The run record "Compact
derivative: unit areas on release 1.3's placement" gives each unit.

All six memories stand in the engine band, so the band carries all of the
keep-out. With 2 um halos that is 1,785 um2, and at one density for the
engine's units in the band and the stripes' units below it, the band is
48.9 um deep on the derivative's core. Release 1.3's 48 um is kept. It puts
the engine's units at 61.9% and the stripes' at 59.4% before growth, and the
three stripes below it are 16.58 um tall each. With 5 um halos the band would
need 55 um and leave the stripes 14 um.

.. list-table:: Memory places, from ``MACRO_ROW`` and ``CORNER_MACRO``
   :header-rows: 1

   * - memory
     - place
     - pins face
     - reason
   * - ``u_snap0``
     - MY, north-west corner, x 2.16 um
     - east
     - beside band 0's input stage, whose capture writes it
   * - ``u_snap1``
     - R0, 20 um channel east of ``u_snap0``
     - west
     - faces ``u_snap0`` across one channel of launch flops and read
       registers
   * - ``u_snap2``
     - MY, 2 um east of ``u_snap1``, back to back
     - east
     - the second pair's west half
   * - ``u_noise_ram``
     - R0, 20 um channel east of ``u_snap2``
     - west
     - faces ``u_snap2``; the correlator reads the snapshots and writes
       the averages
   * - ``u_weight_ram``
     - MY, 2 um east of ``u_noise_ram``
     - east
     - faces the weight unit and the synthesizer
   * - ``u_basis_ram``
     - R0, north-east corner
     - west
     - faces the synthesizer; the output pins stand on the east edge below
       it

Every memory stands flush with the north edge in R0 or MY, so its M4 pins
face a channel of logic, as in release 1.3. The channels in front of the pin
edges stay 20 um wide, because the memory inputs' launch flops and hold
cells (63 ps of hold at every corner) stand in them. The halo round each
memory is 2 um, down from 5 um: the rows and a placement blockage stop 2 um
from each memory, which leaves room for the router's access to the
memories' edge pins. The trial showed no overflow next to any memory and
hold after the tree positive.

.. list-table:: Density by region at global routing, trial C1
   :header-rows: 1

   * - region
     - free um2
     - cells um2
     - density
   * - engine band, north 48 um
     - 5,350.7
     - 3,308.0
     - 61.8%
   * - band 0 stripe
     - 2,464.8
     - 1,661.1
     - 67.4%
   * - band 1 stripe
     - 2,464.8
     - 1,646.3
     - 66.8%
   * - band 2 stripe
     - 2,464.8
     - 1,326.1
     - 53.8%
   * - core
     - 12,745.1
     - 7,941.5
     - 62.3%

The placer does not keep units to their regions. As in release 1.3, the
correlator takes the east third of the die, mostly in the engine band under
the basis memory, and the filter bands the west two thirds; bands 0 and 1
take the correlator's spill. Band 2 stays thin, because the south edge's
117 pins and their wires take room there. Global placement aims at a
density of 0.70, above the rows' mean of about 62%.

Pins
~~~~

The pins keep release 1.3's edges, order and layers; only their positions
change. The floorplan script spreads each group evenly along its span, on
the layer's tracks.

.. list-table:: Pin positions, um from the die's south-west corner
   :header-rows: 1

   * - pins
     - edge, layer
     - span
     - pitch
   * - ``band0_data[0]`` .. ``[39]``, ``band0_valid``
     - west, M4
     - y 35.53 to 51.71, band 0's stripe
     - 0.40
   * - ``band1_data``, ``band1_valid``
     - west, M4
     - y 18.92 to 35.10
     - 0.40
   * - ``band2_data``, ``band2_valid``
     - west, M4
     - y 2.36 to 18.54
     - 0.40
   * - ``out_data[0]`` .. ``[55]``
     - east, M4
     - y 2.60 to 51.47, below the basis memory
     - 0.89
   * - ``quiet``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``core_clk``,
       ``host_*``, ``reg_clk``, ``reg_rst_n``, ``scan_out``
     - south, M5, in that order
     - x 2.80 to 150.20
     - 1.27

The band pins face their own stripes, as in release 1.3, so the 123 pins
take the 49.7 um of the west edge below the engine band rather than the
whole edge; the snapshot buffer ``u_snap0`` stands at the edge's north end.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.3's, laid on the new core by the same script: M1 and
M2 rails, M7 straps at 10.8 um, and the M8 and M9 mesh at 10.8 um, whose
M9 straps are the supply pins. One M8 pair stands in the top 6 um of the
core, so every memory, flush with the north edge, meets both nets on M8.
Over 12% less area the memories' 1.2 and 2.5 mW and the cells' power are
the same, and the drop stays within the 3% a rail, which sign-off's drop
analysis shows.

Release 1.2's spare plan is kept: 32 clusters of 27 RVT cells and two tie
cells, the same cells and names, on a grid of 8 columns and 4 rows over the
new core (18.6 x 24.4 um cells), each centre moved to the middle of its DRC
window. The flow places them after the scan stitch and before detailed
placement, as for release 1.4. No point of the core is more than 28 um from
a cluster.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

In release 1.3 and release 1.4, ``shift`` holds ``scan_en`` at 1, so
sign-off never times the enable tree. The derivative's shift constraints
leave ``scan_en`` free with the scan ports' budget of 40% of the shift
period, 2,000 ps outside the block, on both ``core_clk`` and ``reg_clk``,
because chain 15's tail and its SE pins are on ``reg_clk``. Sign-off then
times the enable to every scan flop's SE pin and every clock gate's test
enable, and through the ``scan_out`` gates to ``scan_out``, at SS and FF.
With the enable free the reset inputs reach their synchronizers' first
stages in shift too, so the configuration's reset crossings name both
modes. The own scan_out arc check is not run on this level, because
sign-off times the same arc against the same budgets.

The flow times the enable the same way. From the clock tree on, every
stage reads both modes, and the shift mode is the derivative's own, so the
repairs after the tree and after global routing, the hold repair and the
routed ECO see the enable against 2,000 ps on each clock at 5 ns, which
leaves about 2.8 ns for the tree at SS. Leakage recovery counts shift setup
with functional setup and keeps every slew and load within its limit, since
slack alone would let the tree's buffers go to RVT with slews over the limit
at the SE pins. Before the tree, the placement stages read the functional
constraints alone, with the enable freed against the scan ports' functional
budget of 356 ps so that it is buffered; nothing there repairs its timing,
and its slews, loads and fanout are mended by placement's repair.

Area and SLVT budgets
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Area budget by stage, um2 of standard cells
   :header-rows: 1

   * - stage
     - budget
     - from
   * - synthesis
     - 6,850
     - release 1.4's synthesis for area, at the longer period
   * - taps
     - +55
     - 362 rows, cut by the memories
   * - scan flops
     - +673
     - 9,229 flops to SDFHx1
   * - placement repair
     - +150
     - release 1.4: +151
   * - spare clusters
     - +80
     - release 1.2's plan
   * - clock tree and port buffers
     - +100
     - release 1.4: +102
   * - repair and hold cells after the tree
     - +90
     - release 1.4: +88
   * - area recovery
     - -20
     - release 1.4: -30
   * - total
     - 7,978 (63.2%)
     -

The ceiling is 65%, 8,242 um2 of cells with the memories' 1,203 um2; the
floorplan check fails a routed database above it. Closure spends Vt first,
sizing second and buffers last, and the area-recovery stage after the tree
takes cells off the critical paths down one size while setup keeps 20 ps.

Timing repair may use SLVT only in the classes that the trial named (the
correlator, the band sum, the filter bands and the coefficient
synthesizer) and for up to about 30% of the cells. The area-recovery stage
moves every other SLVT cell to LVT where timing allows, so leakage recovery
moves cells toward RVT only.

Scan enable hold ECO (release 1.6)
----------------------------------

Releases 1.3 and 1.4 hold ``scan_en`` at 1 in ``shift``, so their sign-off
never timed the enable. The record "Scan enable timing in shift on releases
1.3 and 1.4" timed it on both released databases with the enable free at
the scan ports' budget (0 to 2,000 ps of the 5 ns shift period, on both
``core_clk`` and ``reg_clk``). Setup had more than 1.2 ns at every SE pin,
but hold failed at ``core_clk`` scan-flop SE pins: release 1.3 by 22.0 ps at
SS and 25.1 ps at FF (13 pins at FF), release 1.4 by 114.1 ps at SS and
72.7 ps at FF (140 pins at FF). In release 1.4 the port also drove the SE
pins of ``u_band2.delayed[2][34]`` and ``u_band2.delayed[3][34]`` with no
buffer, which fails sign-off's port-buffer item.

The cause is the reference of the budget. Against ``reg_clk`` the enable
starts at that clock's mean arrival (52.9 ps at FF in release 1.3), which is
earlier than the late leaves of the ``core_clk`` tree (126.3 ps at the worst
pin), so the enable reaches the SE pins nearest the port in the tree before
their clock does. A tester that moves the enable at the clock edge would
shift wrong values into those flops. The compact derivative, whose flow times
the enable in shift, passes the same check.

Release 1.6 mends both released layouts by metal and vias alone, from their
spare cells, as release 1.3's ``scan_out`` gates were wired. Function, RTL,
netlist function, bench, limits, outline, pins, base layers, placement and
clock tree do not change. The levels keep their names (``coosa_brc`` and
``coosa_brc_g1250``). The compact derivative is not touched.

The fix
~~~~~~~

The stage (flow/enable_hold.tcl, settings in flow/enable_hold.mk and, for
the grade, flow/g1250.mk) starts from the released final database, release
1.3's ``scan_gates`` database or release 1.4's ``finish`` database, and
reads the shift constraints that leave ``scan_en`` free. It proceeds as
follows.

1. Walk the enable tree from the port through its buffers and inverters.
   Each load of a tree net is a tree cell, a scan flop's SE pin, or a load
   that keeps its path: the clock gates' test enables and, in release 1.3,
   the ``scan_out`` gates' NAND2 inputs.
2. Select every SE pin whose hold from ``scan_en`` is under 20 ps at SS, TT
   or FF. The bound is above the aim, because the move below makes the
   tapped net lighter and so faster for what stays on it.
3. Cut each branch as near the port as its loads allow. At a net that holds
   selected SE pins, or a branch that holds them and no load that keeps its
   path, every load except those that keep their paths moves behind one
   chain, so no pin is left on a net that the move speeds up. A branch that
   holds both kinds is cut further down. A net is tapped only where none of
   its pins lies in a DRC window that no draw has judged.
4. Feed each cut through a chain of spares: inverter pairs (INVx1, then
   INVx2) and buffers (BUFx2) for delay, ending in a BUFx2 that drives the
   moved loads. Inverters come in pairs, so every SE pin keeps its polarity.
   The delay is planned from an estimate per cell at FF (BUFx2 10 ps, INVx1
   5.5 ps, INVx2 5 ps) and taken from the clusters nearest both the tap's
   driver and the loads.
5. Route the changed nets incrementally, extract and time. Where an SE pin
   behind a chain is still under the aim at any corner, lengthen that chain
   at its head and route again, for at most three rounds.
6. Stop if any cell differs from the start in master, place or orientation,
   or came in or went away, and fail unless every SE pin holds the aim at
   SS, TT and FF and every touched net keeps the load rule.

The branches to the ``scan_out`` gates and the clock gates' test enables
keep their paths. A run showed that they need no delay: their hold in shift
stays at least +28 ps at FF (below).

.. list-table:: The chains
   :header-rows: 1

   * - level
     - chains
     - spares
     - clusters
     - SE pins behind chains
   * - release 1.3
     - 23: 20 of one BUFx2, two of an inverter pair and a BUFx2, one of
       three inverter pairs and a BUFx2
     - 33: 23 BUFx2, 10 INVx1
     - 00, 01, 02, 08 to 13, 19, 20
     - 7,490 of 9,229
   * - release 1.4
     - 2: one on the port net itself (13 cells), one on ``net2223`` (7
       cells)
     - 20: 14 INVx1, 4 BUFx2, 2 INVx2
     - 00, 08
     - 1,823 of 9,229

In release 1.4 the chain on the port net takes the two SE pins that the
port drove, and the port now meets its four tree inverters and buffers, the
``scan_out`` enable buffer and the chain's first inverter, so every port
meets a buffer. That chain takes every inverter and buffer of cluster 00,
which has none left for a later change.

Load rule, clusters and aim
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change cannot resize, so load is sized from the transition
tables at SS and not from the capacitance limit. At SS an INVx1 reaches the
320 ps slew limit at about 21 fF and a BUFx2 at about 42 fF. Every net that
the stage touches, the tapped tree nets and the chain nets, must keep its
slew at SS within 95% of the limit (304 ps) in the stage's own extraction,
and a cut with more than 20 loads is split by place into groups of one
buffer each. The worst touched net slews 183.6 ps (22.0 fF) in release 1.3
and 84.3 ps in release 1.4.

Spares are taken only from clusters whose centre lies outside the DRC
windows that no draw has judged on the release (flow/drc_undrawn.txt for
release 1.3, flow/drc_undrawn_g1250.txt for release 1.4), and no net is
tapped whose pins lie in one. In release 1.3 the port net lies in window
0,0, which no draw has taken, so the cuts start below it. No cluster was
barred on either level, and none of the windows that the chains' wires touch
(56 in release 1.3, 10 in release 1.4) is among the undrawn ones.

The aim is hold of at least +10 ps at every SE pin at SS, TT and FF in the
stage's own timing, so that the metal's parasitics cannot take it below zero
in sign-off, whose bar is 0. The stage loads TT itself, because the released
backend stages time SS and FF only and must not change.

.. list-table:: The stage's own timing in shift with the enable free, ps
   :header-rows: 1

   * - figure
     - release 1.3 before
     - release 1.3 after
     - release 1.4 before
     - release 1.4 after
   * - worst ``core_clk`` SE hold, SS / TT / FF
     - -20.3 / -20.8 / -23.6
     - 51.7 / 29.5 / 13.4
     - -113.7 / -85.6 / -72.3
     - 71.5 / 37.0 / 14.3
   * - worst ``reg_clk`` SE hold, SS / FF
     - 105.8 / 51.2
     - 110.2 / 55.6
     - 340.6 / 158.1
     - 279.2 / 129.5
   * - clock-gate SE hold, SS / FF
     - 168.2 / 83.6
     - 168.0 / 82.7
     - 474.6 / 232.1
     - 424.2 / 205.2
   * - ``scan_out`` hold, SS / FF
     - 141.0 / 62.1
     - 134.4 / 55.0
     - 84.1 / 31.6
     - 76.2 / 28.2
   * - worst ``core_clk`` SE setup, SS
     - 2,316.4
     - 2,215.5
     - 1,246.4
     - 1,328.9
   * - ``scan_out`` setup, SS
     - 242.3
     - 284.5
     - 403.4
     - 414.1
   * - functional setup, SS
     - 9.8
     - 9.8
     - 10.1
     - 10.1
   * - functional hold, SS / TT / FF
     - 37.0 / 22.7 / 12.4
     - 37.1 / 22.8 / 12.3
     - 42.5 / 25.9 / 14.7
     - 42.5 / 25.9 / 14.7

Functional timing is unchanged within the routing's noise: release 1.3's
hold at FF moved from 12.4 to 12.3 ps, one tenth of a picosecond.

Constraints and checks
~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 both levels' ``shift`` mode leaves ``scan_en`` free at the
scan ports' budget on both clocks, in constraints/enable/shift.sdc and
constraints/enable/g1250_shift.sdc, as the compact derivative's does. The
configurations read these files in shift, the reset crossings name both
modes, and the shift SDC views carry them. The constraint files that the
release 1.3 and 1.4 builds read do not change, so both rebuild byte for
byte. The own scan_out arc check is retired, because sign-off times the
same arc against the same budgets.

Sign-off's frozen check on each level starts at the released final database
and keeps ``base_layers``, ``placement``, ``clock_tree``, ``pins``,
``pin_order`` and ``outline`` and the layers V7, M8, V8 and M9. M1 is left out
for the V1 landing pads, and the mask comparison holds the M1 mask to the
released GDS, as in release 1.3. The released views of 1.3 and 1.4 are kept
in folders of their own (build/released_views and
build/g1250/released_views), because the levels keep their names, and each
1.6 abstract is compared with its release's, where no difference is
expected. The 1.25 GHz grade's drop-in comparison still reads release 1.3's
abstract. The DRC draws are chosen on each 1.6 layout, so that their union
judges 90% of the die's windows and every window that the chains' wires
touch, with no allowance for windows never drawn.

Verification
------------

The reference model in model/ is written from this document and is bit-exact
on the datapath and the update engine. The self-checking testbench compares
every output word with the model, checks that every output word is formed
from exactly one coefficient set, and reports the figures
``out_samples_per_cycle``, ``latency_cycles`` and ``update_cycles``. Once a
swap on the output has shown the frame phase, each later swap that the output
pins to one edge is checked against Update sequence, for every update or load
during which the host accessed no macro.

The four-state reset check simulates the RTL and the final netlist from an
unknown start through both resets at their minimum length. It judges
``host_ack``, the read data of 18 registers read from the first register cycle
after the reset, ``out_data`` from the 12th core cycle after the fall, and, on
the netlist, all 16 ``scan_out`` bits, which must be 0 in every core cycle
from the reset's release to the end of the run, with ``scan_en`` low.

The scan shift check shifts a pattern through all 16 chains of the netlist,
through the ``scan_out`` gates, with both clocks from one source. Sign-off
times the path from ``scan_en`` to ``scan_out`` in shift, against the scan
ports' budgets of 2.0 ns each way at 5 ns, since release 1.6 leaves the
enable free there.
