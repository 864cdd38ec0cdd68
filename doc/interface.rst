Interface of the bi-prediction unit
===================================

The unit is the top level ``bipred`` with eight copies of the hardened lane
``bipred_lane``. This document gives what is seen at the ports and registers of
both levels. Cycle numbers count ``clk`` cycles. A register loaded "at the end of
cycle n" shows its new value from cycle n+1. The micro-architecture behind these
ports, and the cycle-level rules that fix every latency, are in the Plan
of the bi-prediction unit, section "Cycle-level behaviour".

Top-level ports
---------------

Every input is captured by a register at the port and every output is driven
by a register, except ``out_ready``, which enables the output register directly
(see "Sample output").

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - sub-block descriptors (west edge)
   * - ``ref_valid``, ``ref_ready``, ``ref_data``, ``ref_sel``, ``ref_last``
     - in, out, in, in, in
     - 1, 1, 256, 1, 1
     - ``clk``
     - reference sample bursts (west edge)
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_tag``
     - out, in, out, out
     - 1, 1, 80, 16
     - ``clk``
     - blended rows (east edge)
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - ``ring_clk``
     - register ring (south edge)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

A transfer takes place on a valid/ready link in a cycle in which both valid and
ready are 1. ``desc_ready`` and ``ref_ready`` are 0 while the core is in reset
and for the first cycle after its internal release.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - ``tag``
     - returned with every row of the sub-block
   * - 13
     - ``chroma``
     - 0 for luma (8 taps), 1 for chroma (4 taps)
   * - 16:14
     - ``bcw``
     - BCW index 0 to 4, weight ``w1`` of 4, 5, 3, 10, -2 eighths
   * - 31:17
     - reserved
     - must be 0
   * - 43:32, 55:44
     - ``step_x0``, ``step_y0``
     - reference 0 step, unsigned, 1/1024 sample units
   * - 65:56, 75:66
     - ``off_x0``, ``off_y0``
     - reference 0 offset of sample 0, unsigned, 1/1024 sample units
   * - 87:76, 99:88
     - ``step_x1``, ``step_y1``
     - reference 1 step
   * - 109:100, 119:110
     - ``off_x1``, ``off_y1``
     - reference 1 offset
   * - 127:120
     - reserved
     - must be 0

A step lies from 128 (1:8, upscaled) to 2048 (2:1, downscaled). A descriptor is
malformed when ``bcw`` is above 4, a step lies outside 128 to 2048, or a
reserved bit is 1. A malformed descriptor is accepted and dropped: it goes to no
lane, its bursts are accepted and discarded, and status bit ``desc_error`` is
set.

Footprints
----------

For reference r, output column c (0 to 7) and output row j (0 to 7) of the 8x8
sub-block, the position in the footprint is

``px = off_x + c * step_x``, ``py = off_y + j * step_y``

with integer part ``px >> 10`` and phase ``(px >> 6) & 15`` (likewise for y).
The taps of a luma sample read footprint columns ``(px >> 10) + k`` for k = 0 to
7, and chroma columns ``(px >> 10) + k`` for k = 0 to 3. The footprint is

``W = ((off_x + 7 * step_x) >> 10) + N``, ``H = ((off_y + 7 * step_y) >> 10) + N``

samples, with N = 8 for luma and 4 for chroma. W and H lie from 8 to 22 for
luma and 4 to 18 for chroma. The footprint holds ``W * H`` samples in raster
order, 12 to a word, so it takes ``words = ceil(W * H / 12)`` words and
``bursts = ceil(words / 2)`` bursts. For a malformed descriptor the same
formulas, applied to its fields as they stand, give the number of bursts that
are discarded.

Reference bursts
----------------

A burst carries two footprint words, word 2b in bits 127:0 and word 2b+1 in bits
255:128 for burst b. A word carries samples 12i to 12i+11 of the footprint, sample
12i in bits 9:0, and bits 127:120 are not used. ``ref_sel`` names the reference.
``ref_last`` is 1 on the last burst of a footprint.

The bursts of each reference are framed by count. Each descriptor accepted adds
one footprint to each reference's list, and the bursts of reference r fill the
oldest footprint of that list that still lacks bursts. A burst whose ``ref_last``
does not match its place (1 on a burst that is not the footprint's last, or 0 on
the last) sets status bit ``burst_error`` and is used as its place says.

A burst is routed only once its descriptor has been dispatched. A sender must
therefore send each sub-block's descriptor no later than its bursts, and every
burst of a sub-block before any burst of the next sub-block; otherwise a burst
whose descriptor cannot be dispatched can block the bursts that would free a
slot. Within a sub-block the bursts alternate between the references, starting
with reference 0, while both have bursts left, and then the rest of the longer
footprint follow, since each window takes one word a cycle.

Sample output
-------------

``out_data`` carries one row of eight blended samples, sample 0 in bits 9:0.
``out_tag`` is ``{tag, row}``, the descriptor's tag in bits 15:3 and the row
number 0 to 7 in bits 2:0. The rows of one sub-block leave in raster order. Rows
of different sub-blocks may interleave, and the order between sub-blocks is free.

The output register is loaded in every cycle in which ``out_valid`` is 0 or
``out_ready`` is 1. ``out_ready`` drives that load enable directly, within its
550 ps inside the block, so a row is presented until the cycle in which it is
taken and is never taken twice.

Register ring
-------------

The ring is an 8-bit bus on ``ring_clk`` with no flow control. It passes through
the top's node and then the lanes' nodes in order 0 to 7, and returns to
``ring_out``. Each node adds two ``ring_clk`` cycles (port register in and out).
The bus idles at 0x00.

A frame is eight bytes on consecutive cycles:

.. list-table::
   :header-rows: 1

   * - byte
     - sent by the master
     - replaced by the node that serves the frame
   * - 0
     - header: bit 7 = 1, bit 6 = write, bit 5 = 0, bit 4 = 0, bits 3:0 = hop
     - bit 5 set to 1 (served)
   * - 1
     - register address
     -
   * - 2
     - write data (0 for a read)
     -
   * - 3 to 5
     - 0x00
     -
   * - 6
     - 0x00
     - status: 0x01 done, 0x02 core in reset
   * - 7
     - 0x00
     - read data (0x00 for a write or in reset)

The hop count names the node: 0 is the top, 1 to 8 are lanes 0 to 7. A node
that receives an unserved header with a hop of 0 serves the frame. A node that
receives an unserved header with a hop above 0 passes it on with the hop one
lower. A served header passes the later nodes unchanged, so it returns with hop
0. A frame that comes back with bit 5 at 0 named no node. The master leaves
at least eight idle bytes between frames.

A node is in step when it knows where frames start. In step, an idle node takes
any byte with bit 7 set as a header and counts the next seven bytes as that
frame. A ring reset clears the node's port registers, so ``ring_out`` is 0x00
during the reset. After the node's synchronised reset ends it ignores ``ring_in``
for three ``ring_clk`` edges, then waits for eight consecutive 0x00 bytes before
it is in step. A node that is not in step drives 0x00, so a frame that was cut
by the reset, or that reaches a node before it is in step, is lost whole rather
than served by the wrong node. The master sees such a frame never return.

The served node asks the core for the access after byte 2, through a request and
acknowledge pair of two-flop synchronisers, and writes bytes 6 and 7 on their
way through. The core side performs the access in the first ``clk`` cycle in
which the synchronised request toggle differs from the value it last saw: a read
takes the register's value in that cycle, a write takes effect at the end of
that cycle, and the acknowledge toggle changes at the end of that cycle. If the node sees the core in reset when byte 2 has arrived, it does
not ask, and answers with status 0x02 at once. If the core goes into reset after
the request, the core side still acknowledges, with status 0x02, and a write has
no effect. The core side of the crossing is reset by the node's synchronised ring reset,
passed into ``clk`` through a two-flop synchroniser, so it enters and leaves
reset after the ring side and no request stays pending across either reset. A
frame's header takes 18 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - function
   * - 0x00
     - ``lane_mask``
     - read, write
     - 0xFF at power-up
     - bit i enables dispatch to lane i
   * - 0x01
     - ``status``
     - read, write 1 to clear
     - 0x00
     - bit 0 ``desc_error``, bit 1 ``burst_error``, bits 7:2 read 0

Other addresses read 0x00 and ignore writes. ``lane_mask`` is set to 0xFF only
when ``rst_n`` and ``ring_rst_n`` are asserted together (power-up). They count
as asserted together when both are low at once, or when one is asserted before
the second rising edge of ``clk`` after the other's release. A core reset
alone and a ring reset alone leave it unchanged. A write to ``lane_mask`` stops
or starts new dispatch to a lane from the cycle after the write; sub-blocks
already dispatched finish. When the core sets a ``status`` bit in the cycle in
which a ring write clears it, the bit stays set.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - 0x00
     - ``lane_status``
     - read
     - bits 2:0 occupied slots, bit 3 output held, bit 4 horizontal pass busy,
       bit 5 vertical pass under way (V to V+127), bits 7:6 read 0
   * - 0x01
     - ``lane_count``
     - read
     - sub-blocks whose vertical pass has ended since the core reset, modulo 256

Other addresses read 0x00. Writes to a lane complete with status 0x01 and have no
effect.

Lane ports
----------

Every lane port is registered inside the lane. The lane keeps 35% of the clock
period for its side of each port and the top 65%.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``bus_valid``
     - in
     - 1
     - a transfer for this lane (one bit a lane at the top)
   * - ``bus_cmd``
     - in
     - 2
     - 0 descriptor load, 1 burst for reference 0, 2 burst for reference 1
   * - ``bus_addr``
     - in
     - 7
     - bits 6:5 slot, bits 4:0 burst index (0 for a descriptor load)
   * - ``bus_data``
     - in
     - 256
     - descriptor in bits 127:0, or the burst
   * - ``bus_credit``
     - out
     - 2
     - bit r pulses for one cycle when a burst of reference r has left the
       write buffer
   * - ``slot_free``
     - out
     - 1
     - 1 for exactly one cycle when a slot's footprints are read and its
       descriptor entry is free, whether or not the lane is held
   * - ``smp_valid``, ``smp_data``
     - out
     - 1, 10
     - one blended sample, in raster order within each sub-block
   * - ``smp_credit``
     - in
     - 1
     - each pulse returns eight sample places in the top's collector
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
     -
     - as at the top; the lane's chains 0 to 6 are on ``clk`` and chain 7 on
       ``ring_clk``

A lane sends a sample only while it holds a credit. It starts with 24 credits
after a core reset (eight places in the collector and two rows of the reorder
buffer) and spends one a sample. ``bus_credit`` and ``slot_free`` work the same
way for the write buffers (four bursts a reference) and the slots (four).

Resets
------

Each level synchronises ``rst_n`` and ``ring_rst_n`` itself. Both are asserted
asynchronously, and every register that they reset sees them through two further
flip-flops in its own clock, so that assertion and release both reach it on a
clock edge. With ``rst_n`` low from cycle c to cycle c+len-1, the internal reset
is 1 in cycles c+2 to c+len+3, so registers are cleared at the end of cycle c+2,
and the first cycle that runs normally is c+len+4. ``desc_ready`` and
``ref_ready`` are 0 from cycle c+2, and ``out_valid`` from cycle c+3, to c+len+4
at least.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` alone
     - Every core register is cleared: queues, credits, slots, windows' state,
       filters, the output and status. Rows in flight are lost. ``desc_ready``,
       ``ref_ready`` and ``out_valid`` are 0. The ring keeps running,
       ``lane_mask`` keeps its value, and ring accesses complete at once with
       status 0x02. Clock gates are open during the reset, so every register
       behind them is cleared.
   * - ``ring_rst_n`` alone
     - Every ring node and the core side of every ring crossing is cleared.
       Traffic continues and ``lane_mask`` keeps its value. A node ignores
       ``ring_in`` for three edges after the release and then waits to be in step.
   * - both together
     - Power-up: as both above, and ``lane_mask`` becomes 0xFF.

The first transfer that can be accepted after a core reset is in the first cycle
in which ``desc_ready`` or ``ref_ready`` is 1. The SRAM contents are not cleared
and are never read before they are written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a window read and a write in one cycle
     - The read wins the window port and the write waits for the next free cycle
       in the write buffer. A read and a write never address the same slot,
       because a slot is written only after its descriptor is loaded and read
       only after all its bursts are written.
   * - a descriptor load and a burst for one lane in one cycle
     - The broadcast bus carries one transfer a cycle. A descriptor load wins and
       the burst goes in a later cycle.
   * - two lanes with a complete row in one cycle
     - The output arbiter takes lanes in turn, starting after the lane it took
       last.
   * - two lanes with the fewest occupied slots
     - The dispatcher takes them in turn, starting after the lane it took last.
   * - a ring write to ``status`` while the core sets a bit
     - The bit stays set.
   * - a ring write to ``lane_mask`` while a descriptor is dispatched
     - The dispatch of that cycle uses the old mask.
   * - a ring access during a core reset
     - It completes at once with status 0x02; a write has no effect.
