Coosa-BRC interface guide
=========================

This guide gives what you see at the ports and registers of Coosa-BRC. The
function behind them, and every number format, is in the Coosa-BRC
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 1.125 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``band0_valid``, ``band1_valid``, ``band2_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - band word valid
   * - ``band0_data``, ``band1_data``, ``band2_data``
     - in
     - 40
     - ``core_clk``
     - west
     - four 10-bit samples, sample 0 in bits 9:0; band 0 northmost
   * - ``quiet``
     - in
     - 1
     - ``core_clk``
     - south
     - dead time, from the trigger block
   * - ``out_data``
     - out
     - 56
     - ``core_clk``
     - east
     - four 14-bit samples, sample 0 in bits 13:0, valid every cycle
   * - ``host_req``
     - in
     - 1
     - ``reg_clk``
     - south
     - access request
   * - ``host_we``
     - in
     - 1
     - ``reg_clk``
     - south
     - 1 for a write
   * - ``host_addr``
     - in
     - 12
     - ``reg_clk``
     - south
     - word address
   * - ``host_wdata``
     - in
     - 32
     - ``reg_clk``
     - south
     - write data
   * - ``host_ack``
     - out
     - 1
     - ``reg_clk``
     - south
     - access done
   * - ``host_rdata``
     - out
     - 32
     - ``reg_clk``
     - south
     - read data, valid while ``host_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - scan chain outputs, 0 while ``scan_en`` is low; see Scan outputs

A band input is sampled in every core cycle. A word whose valid bit is low is
taken as four zero samples and breaks a capture run. ``out_data`` changes in
every core cycle and carries output word ``t`` in cycle ``t + 8`` (eight
cycles of latency at zero deskew).

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``:

1. You raise ``host_req`` with ``host_we``, ``host_addr`` and ``host_wdata``
   stable.
2. The block raises ``host_ack`` when the access is done. After a read,
   ``host_rdata`` is valid while ``host_ack`` is high.
3. You drop ``host_req``. Keep the request signals stable until then.
4. The block drops ``host_ack`` at the second rising edge of ``reg_clk`` at
   which ``host_req`` is low. You may raise the next request once
   ``host_ack`` is low.

One access takes about eight ``reg_clk`` cycles from request to acknowledge.
While either reset is asserted, and while the core is in reset, no request is
taken and no new acknowledge is given. Both resets reach the port through
synchronizers, so an acknowledge can still rise for a few edges after a reset
falls, and ``reg_rst_n`` drops ``host_ack`` a few edges after it falls. The
Coosa-BRC specification, section Register bridge, gives these edges and the
outcome of an access that meets a reset. An acknowledge already given when the core reset arrives stays high
until you drop ``host_req``, so every transfer gets exactly one acknowledge. A
request raised during a reset is served after the reset ends. Reads have no
side effects.

Access timing
~~~~~~~~~~~~~

A request crosses into the ``core_clk`` domain through a two-flop
synchronizer, and its completion crosses back through another. The bridge
takes a request at ``R``, the second rising edge of ``reg_clk`` at which
``host_req`` is high. A ``core_clk`` edge is named by the core cycle that it
ends, and a band word is at its port in the cycle whose end edge samples it.

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - the access acts (``E``)
     - fifth or sixth rising edge of ``core_clk`` after ``R``
   * - a read takes its value
     - ``E + 4``
   * - the access is done in the core domain
     - ``E + 5``
   * - ``host_ack`` rises
     - third or fourth rising edge of ``reg_clk`` after ``E + 5``

Each crossing is timed to one core period, so the first edge after a level
changes may miss it, which gives the later edge of each pair. At 200 MHz and
1.125 GHz a write therefore acts 8.6 to 10.3 ns after the first ``reg_clk``
edge that sees ``host_req``, and it has acted before ``host_ack`` rises. A
written register holds its new value from the cycle after ``E``. A ``CONTROL``
write is judged on the state of the cycle that ends at ``E``: that cycle
decides whether a load is taken and whether a swap is cancelled.

Register map
------------

Word addresses. Unlisted addresses read 0 and ignore writes. Bits not listed
read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0xC0BA01nn
     - 31:8 block code 0xC0BA01, 7:0 number of taps
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``UPDATE_EN``, 1 ``LOAD`` (write 1 to start a load, reads 0)
   * - 0x002
     - ``STATUS``
     - RO
     - 0x08
     - 0 ``BUSY``, 1 ``SWAP_PENDING``, 2 ``WEIGHTS_VALID``, 3 ``RESTART_REQ``,
       15:8 ``SEQ``
   * - 0x003
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - 15:0 cycles of the last completed update, saturating at 0xFFFF
   * - 0x004
     - ``DESKEW``
     - RW
     - 0
     - 2:0 band 0, 6:4 band 1, 10:8 band 2
   * - 0x005
     - ``AVG_SHIFT``
     - RW
     - 4
     - 3:0 average shift; a value above 8 is stored as 8
   * - 0x006
     - ``REGION0_BINS``
     - RW
     - 0
     - 7:0 ``START``, 15:8 ``STEP``
   * - 0x007
     - ``REGION1_BINS``
     - RW
     - 0
     - 7:0 ``START``, 15:8 ``STEP``
   * - 0x010 + 4b + j
     - ``BASE``
     - RW
     - 0
     - 11:0 base coefficient ``j`` of band ``b`` (Q1.11)
   * - 0x020 + 4b + j
     - ``ACTIVE``
     - RO
     - 0
     - 11:0 active coefficient ``j`` of band ``b``
   * - 0x030 + 4b + j
     - ``SHADOW``
     - RO
     - 0
     - 11:0 shadow coefficient ``j`` of band ``b``
   * - 0x100 - 0x1FF
     - ``BASIS``
     - RW
     - none
     - basis word ``addr - 0x100``: 31:16 side ``b`` entry, 15:0 side ``a`` entry
   * - 0x200 - 0x23F
     - ``NOISE``
     - RO
     - none
     - 27:0 average of bin ``addr - 0x200``
   * - 0x240 - 0x27F
     - ``WEIGHT``
     - RO
     - none
     - 15:0 weight, 20:16 tag, for region bin ``addr - 0x240`` (0 to 31;
       words 32 to 63 are never written and read unspecified data)
   * - 0x400 - 0x57F
     - ``SNAPSHOT``
     - RO
     - none
     - with ``o = addr - 0x400``: buffer ``o >> 7``, word ``(o >> 1) & 63``;
       even ``o`` gives bits 31:0, odd ``o`` bits 63:32

In ``BASE``, ``ACTIVE`` and ``SHADOW``, ``b`` is 0 to 2 and ``j`` is 0 to
``J - 1``, with ``J = ceil(TAPS / 2)``. Addresses with a larger ``j``, or
``b = 3``, read 0 and ignore writes. Coefficients read back as their 12 bits
with zeros above.

An update starts at edge ``P + 2``, where ``P`` is the snapshot end, the edge
that samples the last port word of a capture run (Coosa-BRC specification,
section Quiet detection and capture). ``BUSY`` is high while an update or
a load runs, from the update's start (or the load command) until the swap.
``RESTART_REQ`` is the host-side restart request: set by the core reset and
by every write of ``REGION0_BINS`` or ``REGION1_BINS``, and taken over and
cleared when the next update starts. ``SEQ`` is the update sequence number,
incremented when each update starts.

A write of ``CONTROL`` that clears ``UPDATE_EN`` while it is set cancels the
update or load in progress and a pending swap, unless the swap has already
taken place (Access ordering). ``LOAD`` is taken only while
``UPDATE_EN`` is clear (in the value being written too) and ``BUSY`` is low.

Typical use
~~~~~~~~~~~

1. After reset, set ``DESKEW``, ``AVG_SHIFT`` and both ``REGIONn_BINS``.
2. Write ``BASE`` and the basis table, with ``UPDATE_EN`` clear.
3. Write ``CONTROL`` = 2 (``LOAD``) and poll ``STATUS`` until ``BUSY`` is low.
   The filter now runs with equal weights (0x8000) in every bin, or with the
   weights in the weight memory if ``WEIGHTS_VALID`` is set.
4. Write ``CONTROL`` = 1. Each dead time of at least 64 cycles then updates the
   coefficients.
5. To change ``BASE`` or the basis table later, write ``CONTROL`` = 0, make
   the change, and repeat from step 3.

Access ordering
---------------

Requests can meet on one address or resource in the cases below. Where the
outcome depends on the order, the table says which order the block gives or
that the order is free. ``E`` is the edge at which an access acts (Access
timing), ``P`` is the snapshot end (Register map), and ``S`` is the swap edge,
the frame boundary at which the active set copies the shadow set. ``BUSY``
falls at ``S + 1``.

.. list-table::
   :header-rows: 1

   * - resource
     - meeting
     - outcome
   * - any macro
     - host access to a macro that the engine uses in the same cycle (each
       snapshot buffer is a macro of its own)
     - The host goes first and the engine stalls for that cycle. The engine's
       results do not change. Other host accesses do not stall the engine.
   * - basis memory, ``BASE``
     - host write during a capture run
     - The update that the run starts uses the new value, because the
       synthesizer is the last step of an update.
   * - basis memory, ``BASE``
     - host write while an update or load runs (``BUSY`` high) and
       ``SWAP_PENDING`` is low
     - Order free: the synthesizer uses the old or the new value, depending on
       whether it has read the entry yet, so the set it forms can mix old and
       new entries. A write early in an update comes before the synthesizer
       and is used. Write these only with ``BUSY`` low and ``UPDATE_EN``
       clear.
   * - basis memory, ``BASE``
     - host write while ``SWAP_PENDING`` is high
     - The pending set is complete and does not take the write. The next
       update or load uses it.
   * - ``REGIONn_BINS``, ``AVG_SHIFT``
     - host write near the start of an update, or while it runs
     - A write that acts at ``P + 1`` or earlier is used by this update: new
       bins come with a restart, and ``RESTART_REQ`` reads 0 after the start.
       One that acts at ``P + 2`` or later leaves the running update with its
       working copies and applies from the next update's start, and a bin
       write requests the restart again.
   * - ``STATUS``
     - host read near the start of an update
     - A read that takes its value at ``P + 2`` or earlier returns ``BUSY``
       0, and ``SEQ`` and ``RESTART_REQ`` as they were before the snapshot
       end (0x08 after a reset). One that takes it at ``P + 3`` or later
       shows the update (0x101 for the first update after a reset).
   * - ``CONTROL``
     - write clearing ``UPDATE_EN`` near the start of an update
     - A clear that acts at ``P + 2`` or earlier starts no update: ``SEQ``
       stays, and the restart stays requested. At ``P`` or earlier it also
       breaks the run, so there is no snapshot end. One that acts at
       ``P + 3`` or later cancels the update, and ``SEQ`` keeps the
       incremented value.
   * - noise memory
     - host read while the correlator writes the same word
     - Order free: the read returns the old or the new average.
   * - weight memory
     - host read while the weight unit writes the same word
     - Order free: the read returns the old or the new weight.
   * - snapshot buffer
     - host read while a capture writes the same word
     - Order free: the read returns the old or the new word.
   * - ``ACTIVE``
     - host read near a swap
     - A read that takes its value at ``S`` or earlier returns the old
       coefficient, and one that takes it at ``S + 1`` or later the new one.
       Because the host knows neither ``S`` nor ``E`` to the cycle, the order
       is free as seen from the host.
   * - ``SHADOW``
     - host read while the synthesizer writes the shadow set, or after a
       cancel has stopped it
     - Order free: each coefficient reads old or new. A cancelled synthesizer
       leaves the coefficients that it wrote.
   * - shadow set
     - synthesizer write against a swap
     - Cannot meet: the swap is set pending only after the last shadow write.
   * - ``CONTROL``
     - write clearing ``UPDATE_EN`` while the swap of an update is pending
     - Given by ``E`` in the table below.
   * - ``CONTROL``
     - ``LOAD`` while ``BUSY`` is high or ``UPDATE_EN`` is set
     - The load is ignored. Near the swap of a load, a ``LOAD`` that acts at
       ``S + 1`` or earlier is ignored, and one that acts at ``S + 2`` or
       later starts a new load.
   * - ``DESKEW``
     - write during a capture run or in the cycles after its snapshot end
     - The snapshot is unaffected. The capture takes the port words before
       the deskew, so word ``k`` of each buffer holds that band's port word of
       run cycle ``k`` at every setting and across every change of it.
   * - ``DESKEW``
     - write at any time
     - ``out_data`` keeps the old alignment up to cycle ``E + 7`` and has the
       new one from cycle ``E + 10``. The two cycles between mix them.
   * - ``quiet``
     - held high across the end of an update
     - The capture is armed again when ``BUSY`` falls. The run counts from zero
       with port cycle ``S + 1`` as its cycle 0, so the next snapshot ends at
       port cycle ``S + 64``. The quiet cycles during the update are not
       counted.
   * - register port
     - core reset during an access
     - An access not yet acknowledged is performed after the reset ends, so a
       write can take effect twice. Exactly one acknowledge is given.
   * - register port
     - register reset during an access
     - The access may or may not take effect, and is not acknowledged once
       the reset has reached the bridge. Repeat it after the reset.

A write that clears ``UPDATE_EN`` while an update's swap is pending has the
outcome below, by the edge ``E`` at which it acts. Once the swap has taken
place, the update counts as completed, so every field agrees with the active
set.

.. list-table::
   :header-rows: 1

   * - ``E``
     - outcome
   * - ``S - 1`` or earlier
     - The update is cancelled. The swap does not take place and the active
       set is unchanged. ``SWAP_PENDING`` reads 0 from the cycle after ``E``
       and ``BUSY`` falls at ``E + 2``. ``UPDATE_CYCLES`` keeps its value, and
       a restart that the update took over is requested again.
       ``WEIGHTS_VALID`` is set, because the weights were complete before the
       swap was set pending.
   * - ``S`` or later
     - The swap takes place at ``S`` and the update completes as if the write
       had not come. ``BUSY`` falls at ``S + 1``, ``UPDATE_CYCLES`` takes the
       update's count, ``RESTART_REQ`` stays clear unless the host has written
       the bin settings since the snapshot end, and ``WEIGHTS_VALID`` is set.
       The write only clears ``UPDATE_EN``.

In both cases ``SEQ`` keeps the value that the update's start gave it. A write
that clears ``UPDATE_EN`` during a load and acts at ``S - 1`` or earlier
cancels the load and leaves the active set unchanged, and one that acts at
``S`` or later lets the load complete. A load changes neither
``UPDATE_CYCLES`` nor ``WEIGHTS_VALID``.

Scan outputs
------------

Each ``scan_out[i]`` is the AND of ``scan_en`` and the last flop of chain
``i``. With ``scan_en`` low, which is functional mode, every ``scan_out`` bit
is 0, in reset and after it, whatever the flops hold. With ``scan_en`` high
the bit follows the last flop of the chain, so shift is as before: the port
reads the complement of the flop's value, because the chain takes the flop's
inverted output (QN), and it changes at that flop's clock. Scan stitching
orders the chains from the placement, so the last flop of a chain can change
from one layout to the next. The chain report of scan stitching names it, and
chain 15 always ends on a ``reg_clk`` flop.

``scan_en`` therefore also reaches ``scan_out`` through a combinational
arc. It is timed in shift, at the shift period of 5 ns, with the scan ports'
budgets of 2.0 ns outside the block on ``scan_en`` and 2.0 ns on
``scan_out``, so the arc has 1.0 ns inside the block, uncertainty included.
You can change ``scan_en`` between shift and capture as before. When the
tester changes ``scan_en`` at most 2.0 ns after a clock edge, ``scan_out``
follows, rising to the chain's value or falling to 0, at least 2.0 ns before
the next edge.

Scan enable in shift
~~~~~~~~~~~~~~~~~~~~

From release 1.6, on both ``coosa_brc`` and ``coosa_brc_g1250``, and on the
compact derivative, ``scan_en`` may change anywhere from 0 to 2,000 ps after
a rising edge of either shift clock, the scan ports' budget of 40% of the
5 ns shift period. Every scan flop's SE pin, every clock gate's test enable
and every ``scan_out`` bit meets setup and hold at SS, TT and FF against that
window, on ``core_clk`` and on ``reg_clk`` alike, because both clocks come
from one source in shift.

.. list-table:: Sign-off slack from ``scan_en`` in shift, release 1.6 (runs S13 and S14), ps
   :header-rows: 1

   * - endpoint
     - ``coosa_brc`` hold, SS / TT / FF
     - ``coosa_brc_g1250`` hold, SS / TT / FF
   * - worst scan-flop SE pin
     - 48.0 / 26.7 / 10.9
     - 67.1 / 34.0 / 12.4
   * - worst ``reg_clk`` scan-flop SE pin
     - 109.4 / 77.3 / 55.1
     - 271.1 / 180.9 / 126.1
   * - worst clock-gate test enable
     - 164.4 / 111.9 / 80.4
     - 413.1 / 277.3 / 200.5

Releases 1.3 and 1.4 meet this window only if the enable stays still for
25.1 ps (release 1.3) or 114.1 ps (release 1.4) after the clock edge at
the budget's reference, because their nearest SE pins see the enable before
their clock. Their release 1.6 removes that restriction.

Releases 1.0 to 1.2 drove ``scan_out`` from the last flop of each chain
alone, so in functional mode it followed internal data and came out of reset
unknown wherever the chain ended on a flop without reset. Release 1.3 adds
the gates in metal and vias from spare cells. The RTL ties ``scan_out`` to
0, and scan stitching connects the chains in the netlist.

The 1.25 GHz grade
------------------

The 1.25 GHz grade, ``coosa_brc_g1250``, has the same ports, pins, registers
and behaviour, cycle for cycle, as the 1.125 GHz grade. Only ``core_clk``
runs faster, with a period of 0.800 ns. Every figure above that is given in
core cycles holds, the latency of exactly eight cycles among them. Figures in
ns that follow from core cycles change with the period.

.. list-table:: Functional timing at the ports, both grades
   :header-rows: 1

   * - ports
     - clock
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - ``core_clk``
     -
     - 0.889 ns
     - 0.800 ns
   * - ``band*``
     - ``core_clk``
     - input delay 355 ps
     - input delay 355 ps
   * - ``quiet``
     - ``core_clk``
     - input delay 445 ps
     - input delay 445 ps
   * - ``out_data``
     - ``core_clk``
     - output delay 445 ps
     - output delay 445 ps
   * - ``host_*``
     - ``reg_clk``
     - 2.25 ns each way
     - 2.25 ns each way
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (``scan_out[15]`` on ``reg_clk``)
     - 356 ps each way
     - 320 ps each way
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - 0.889 ns to the first synchronizer stage
     - 0.800 ns to the first synchronizer stage

At 200 MHz and 1.25 GHz a write acts 8.2 to 9.8 ns after the first
``reg_clk`` edge that sees ``host_req``, against 8.6 to 10.3 ns at
1.125 GHz. Shift and the ``scan_en`` to ``scan_out`` arc are the same in both
grades.

The compact derivative
----------------------

The compact derivative, ``coosa_brc_compact``, has the same ports,
registers and behaviour, cycle for cycle, as release 1.3, at the same
0.889 ns core clock, in a die of 152.982 x 102.06 um. Every port stays on
its edge, in its order and on its layer; only the positions change.

.. list-table:: Pin positions of the compact derivative, um from the die's south-west corner
   :header-rows: 1

   * - pins
     - edge, layer
     - first pin
     - last pin
     - pitch
   * - ``band0_data[0]`` .. ``[39]``, then ``band0_valid``
     - west, M4
     - y 35.532
     - y 51.708
     - 0.40
   * - ``band1_data[0]`` .. ``[39]``, then ``band1_valid``
     - west, M4
     - y 18.924
     - y 35.100
     - 0.40
   * - ``band2_data[0]`` .. ``[39]``, then ``band2_valid``
     - west, M4
     - y 2.364
     - y 18.540
     - 0.40
   * - ``out_data[0]`` .. ``[55]``
     - east, M4
     - y 2.604
     - y 51.468
     - 0.89
   * - ``quiet``, ``core_rst_n``, ``scan_en``, ``scan_in[0..15]``,
       ``core_clk``, ``host_req``, ``host_we``, ``host_addr[0..11]``,
       ``host_wdata[0..31]``, ``host_ack``, ``host_rdata[0..31]``,
       ``reg_clk``, ``reg_rst_n``, ``scan_out[0..15]``
     - south, M5, west to east
     - x 2.796 (``quiet``)
     - x 150.204 (``scan_out[15]``)
     - 1.27

The functional timing at the ports is release 1.3's: 355 ps of input delay
on the band inputs, 445 ps on ``quiet`` and ``out_data``, 2.25 ns each way on
the register port, 356 ps each way on the scan ports in functional mode,
and one core period from each reset input to its synchronizer.

In shift, ``scan_en`` is timed as a port of the tester, at 2.0 ns after the
shift clock edge at the latest and at the edge at the earliest, against
both ``core_clk`` and ``reg_clk``. You can change ``scan_en`` anywhere in
that window: it reaches every scan flop and clock gate before the next
edge, and holds past the edge at which it changes. The ``scan_out`` arc is
as given above.
