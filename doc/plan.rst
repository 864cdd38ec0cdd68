Plan of the bi-prediction unit
==============================

The unit blends two scaled reference predictions for 8x8 sub-blocks in the
inter-prediction path of an 8K VVC decoder engine. It is one top level,
``bipred``, holding the spine logic and eight copies of one hardened lane,
``bipred_lane``. The process is ASAP7, built with OpenROAD-flow-scripts at
1.0 GHz. Ports, formats and registers are in the Interface of the bi-prediction unit.

Data flow
---------

Descriptors and reference bursts enter on the west edge. The top queues
descriptors, picks the enabled lane with the fewest occupied slots (ties taken in
turn), loads the descriptor into that lane and forwards the footprint bursts of
both references to that lane's windows over a broadcast bus along the spine. Each
lane filters the sub-block and returns one blended sample every two cycles in
raster order. The top gathers each lane's samples into rows of eight and sends
each complete row out on the east edge with its tag.

Each lane holds, for each of the two references, a window of four footprint
slots, a position stepper, a read alignment stage, a horizontal 8-tap filter, a
transpose buffer and a vertical 8-tap filter. The two references are processed in
lock step by one sequencer. An alignment register pairs the two vertical
results, and the BCW blend weights, rounds and clips them.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - module
     - function
   * - lane
     - ``lane_ctrl``
     - bus decode, descriptor entries, write buffers, window port, credits
   * - lane
     - ``lane_seq``
     - sub-block start rule, read issue, pass counters, output hold
   * - lane
     - ``pos_step``
     - integer position and phase of every output column and row
   * - lane
     - ``window_ram``
     - 256 words of 128 bits, two ``fakeram_256x64`` at one address
   * - lane
     - ``row_align``
     - word buffer and alignment of a footprint row into the filter input
   * - lane
     - ``hfilter``
     - horizontal filter, one output a cycle
   * - lane
     - ``transpose_buf``
     - 24 rows of eight 16-bit entries, written by row, read by column
   * - lane
     - ``vfilter``
     - vertical filter, one 17-bit output every two cycles
   * - lane
     - ``align_queue``
     - register pair that holds both references' vertical results
   * - lane
     - ``bcw_blend``
     - weighted sum, rounding and clip
   * - lane
     - ``lane_out``
     - three-sample queue, credit count and the ``smp_*`` register
   * - both
     - ``ring_node``
     - one ring stage, frame parser and the request side of the crossing
   * - top
     - ``desc_in``
     - port register, decode register, four-entry queue
   * - top
     - ``burst_in``
     - port register and four-entry skid buffer
   * - top
     - ``dispatch``
     - lane choice, slot, write and tag bookkeeping, burst routing
   * - top
     - ``bcast``
     - broadcast bus with a pipeline register at the spine's centre
   * - top
     - ``collect``
     - one a lane, gathers eight samples into a row
   * - top
     - ``reorder``
     - two complete rows a lane
   * - top
     - ``out_port``
     - arbiter over complete rows, output register and skid register
   * - both
     - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - wrappers for reset synchronisers, two-flop synchronisers and kit clock gates

Arithmetic
----------

The interpolation follows ITU-T H.266 (Versatile video coding), section
8.5.6.3, fractional sample interpolation, for 10-bit samples. The horizontal
result is ``h = (sum of coef[k] * s[x + k]) >> 2`` and the vertical result is
``v = (sum of coef[k] * h[y + k]) >> 6``, both arithmetic shifts. The luma
coefficients for phases 0 to 15 are:

.. list-table::
   :header-rows: 1

   * - phase
     - taps 0 to 7
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - 0, 1, -3, 63, 4, -2, 1, 0
   * - 2
     - -1, 2, -5, 62, 8, -3, 1, 0
   * - 3
     - -1, 3, -8, 60, 13, -4, 1, 0
   * - 4
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 5
     - -1, 4, -11, 52, 26, -8, 3, -1
   * - 6
     - -1, 3, -9, 47, 31, -10, 4, -1
   * - 7
     - -1, 4, -11, 45, 34, -10, 4, -1
   * - 8
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 9
     - -1, 4, -10, 34, 45, -11, 4, -1
   * - 10
     - -1, 4, -10, 31, 47, -9, 3, -1
   * - 11
     - -1, 3, -8, 26, 52, -11, 4, -1
   * - 12
     - 0, 1, -5, 17, 58, -10, 4, -1
   * - 13
     - 0, 1, -4, 13, 60, -8, 3, -1
   * - 14
     - 0, 1, -3, 8, 62, -5, 2, -1
   * - 15
     - 0, 1, -2, 4, 63, -3, 1, 0

Chroma uses the four centre taps with the standard's 1/32 table at its even
phases, so phase p here is the standard's phase 2p:

.. list-table::
   :header-rows: 1

   * - phase
     - taps 0 to 3
   * - 0
     - 0, 64, 0, 0
   * - 1
     - -2, 62, 4, 0
   * - 2
     - -2, 58, 10, -2
   * - 3
     - -4, 56, 14, -2
   * - 4
     - -4, 54, 16, -2
   * - 5
     - -6, 52, 20, -2
   * - 6
     - -6, 46, 28, -4
   * - 7
     - -4, 42, 30, -4
   * - 8
     - -4, 36, 36, -4
   * - 9
     - -4, 30, 42, -4
   * - 10
     - -4, 28, 46, -6
   * - 11
     - -2, 20, 52, -6
   * - 12
     - -2, 16, 54, -4
   * - 13
     - -2, 14, 56, -4
   * - 14
     - -2, 10, 58, -2
   * - 15
     - 0, 4, 62, -2

The same table is used at every scaling ratio. Three parts of the standard are
not in this unit and stand as open differences: the alternative luma filters for
reference pictures scaled by more than 1.25, the half-sample luma filter that
adaptive motion vector resolution selects, and the odd 1/32 chroma phases, since
the plan gives every reference a 1/16 phase.

The blend follows the standard's weighted sample prediction with BCW: ``w1`` is
4, 5, 3, 10 or -2 for ``bcw`` 0 to 4, ``w0 = 8 - w1``, and the sample is
``clip(0, 1023, (w0 * v0 + w1 * v1 + 64) >> 7)``. With ``bcw`` = 0 this equals
the plain average ``(v0 + v1 + 16) >> 5``.

Intermediate widths
~~~~~~~~~~~~~~~~~~~

A horizontal result lies from -6,138 to 22,506 (the luma half-sample phase on
0 and 1,023), so transpose entries are 16 bits signed. A vertical result can
exceed 16 bits: at the half-sample phase on both axes, a reference that is 1,023
wherever the product of the two taps is positive and 0 elsewhere gives
``(88 * 22,506 + 24 * 6,138) / 64 = 33,247``. The most negative is -16,880
after the arithmetic shift.
Vertical results are therefore 17 bits signed through ``vfilter``,
``align_queue`` and ``bcw_blend``, and the weighted sum is 22 bits signed.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - window
     - 256 words of 128 bits a reference
     - four slots of 64 words; a 22x22 footprint takes 41 words
   * - window macros
     - two ``fakeram_256x64`` a window, four a lane, 32 in the unit
     - bits 63:0 and 127:64 at one address
   * - write buffer
     - four bursts a reference
     - the credit loop below is seven cycles, and each reference needs a burst
       every two cycles at 8K60, so four credits give 0.57 bursts a cycle a
       reference
   * - transpose buffer
     - 24 rows of eight 16-bit entries a reference
     - a sub-block uses at most 22 rows, and the next sub-block's row
       ``24 - H`` is written no earlier than 199 cycles after the current
       start, after the current vertical pass has read its last row at 190
   * - lane output queue
     - three samples
     - the lane holds its pipeline once three are waiting, so no push finds it full
   * - sample places at the top
     - 24 a lane
     - eight in the collector and two rows in the reorder buffer
   * - descriptor queue, burst skid buffer
     - four entries each
     - a registered ready needs three entries for one transfer a cycle
   * - tag queue
     - eight a lane
     - four slots, one sub-block in the vertical pass and the rows held at the top
   * - footprint route queue
     - eight a reference
     - dispatched footprints whose bursts have not all been sent

Throughput
~~~~~~~~~~

A sub-block takes ``max(128, 8 * Hmax)`` cycles in a lane, where ``Hmax`` is the
larger footprint height: 128 cycles (two a sample) at 1:1 and above, and 176
cycles (2.75 a sample) when both references are 2:1. Eight lanes give at most
4,000 samples per 1,000 cycles at 1:1. 8K60 4:2:0 needs 2,986 (75%).

In 4:2:0 at 1:1 a luma sub-block brings 2 x 10 bursts and a chroma sub-block
2 x 6, so four luma and two chroma sub-blocks take 104 bursts and six descriptor
loads, 18.3 bus cycles a sub-block. The broadcast bus can then carry 54.6
sub-blocks (3,500 samples) per 1,000 cycles, and the workload run must show
that the window port and the credit loop leave at least 2,986. The bursts of each
sub-block must alternate between the references: sent as all of one reference
and then the other, each window needs a word every cycle and the figure falls to
about 2,150. At 2:1 on both references a luma sub-block needs 43 bus cycles, so
there the bus, not the lanes, sets the rate (about 1,500 samples per 1,000
cycles).

Each window port is single-ported. A footprint is read word by word, each word
once, since consecutive rows share words: a 15x15 luma footprint takes 19 reads
in its 120-cycle horizontal pass. Writes take the remaining cycles.

Cycle-level behaviour
---------------------

This section fixes every latency, so that the reference model and the RTL give the
same cycle for every event. "Cycle n" is a ``clk`` cycle. A register "loaded at
the end of n" holds the new value in n+1. All registers named here are reset by
the core reset unless noted.

Lane: bus and write path (``lane_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The lane's port registers take ``bus_valid``, ``bus_cmd``, ``bus_addr``,
  ``bus_data`` and ``smp_credit`` at the end of every cycle.
- A descriptor load held in the port register in cycle m writes descriptor
  entry ``bus_addr[6:5]`` at the end of m and marks it loaded. Its footprint sizes
  and burst counts are ready by cycle m+3, before any of its bursts can be
  written.
- A burst held in the port register in cycle m is pushed into reference r's write
  buffer at the end of m. It is the buffer's head from m+1 if the buffer was empty.
- Each window has a port register (``ce``, ``we``, address, 128-bit write data)
  loaded at the end of every cycle. In cycle n it is loaded with the sequencer's
  read if ``lane_seq`` issues one for that window in n. Otherwise, if the write
  buffer has a head in n, it is loaded with the head's next word (address
  ``slot * 64 + 2 * index + w``, w = 0 then 1). Otherwise ``ce`` is 0.
- When word 1 of the head is loaded, the head is popped at the end of that cycle,
  ``bus_credit[r]`` is 1 in the next cycle, and if the burst index is the
  footprint's last (``bursts - 1``) the footprint is marked written at the end of
  that cycle.
- A descriptor load clears the slot's written marks. The slot's loaded mark is
  cleared at the end of the advancing cycle in which the horizontal pass ends,
  and ``slot_free`` is 1 in the next cycle only, whether or not the lane is then
  held.
- Two cycles before a sub-block's vertical pass starts (T+D-2) the sequencer
  copies what that pass needs (``chroma``, ``off_y``, ``step_y`` and each
  reference's ring base) into registers of its own, since the slot can be
  reloaded and the ring base advances before the pass ends; a copy taken at T
  would overwrite the previous pass's. ``bcw`` travels down the pipeline with
  each sample.

The write credit loop is seven cycles: a burst sent in top cycle n reaches the
lane's port register in n+3, its words are written at the ends of n+4 and n+5,
``bus_credit`` is 1 in n+6, the top's port register holds it in n+7 and the top
can spend it in n+7.

Lane: read and horizontal pass (``lane_seq``, ``row_align``, ``hfilter``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane advances in every cycle in which its hold register is 0 (see "Lane:
output and hold"). All counters and pipeline registers of the sequencer, filters,
transpose buffers, alignment register and blend change only at the end of an
advancing cycle. Times in this part count advancing cycles only. The port
registers, write buffers, word buffers and ``lane_out`` act in every cycle.

A sub-block starts at cycle T, its first advancing cycle. Both references run on
the same T. For reference r, with footprint width W and height H:

- Row y (0 to H-1) starts at footprint sample ``S = y * W`` and ends in word
  ``l(y) = (S + W - 1) / 12``. The new words of row y are words ``l(y-1) + 1`` to
  ``l(y)`` (words 0 to ``l(0)`` for row 0), m(y) of them, from 0 to 2.
- The sequencer issues the reads of row y in cycles ``T + 8y + 3 - m(y)`` to
  ``T + 8y + 2``, one word a cycle in ascending order. A read is issued only in an
  advancing cycle.
- A read issued in cycle i loads the window's port register at the end of i; the
  macro takes the address at the end of i+1 and its data is on ``rd_out`` in i+2.
  ``row_align`` shifts the word into its three-word buffer at the end of i+2,
  whether or not i+2 advances.
- At the end of cycle ``T + 8y + 4`` the filter input register is loaded with
  samples ``S`` to ``S + W - 1``, taken from the word buffer including a word that
  arrives in that cycle. This is the one-cycle read: macro output, alignment and
  filter input register.
- Column c (0 to 7) of row y: tap select and multiply in ``T + 8y + 5 + c``, sum
  and shift in ``T + 8y + 6 + c``, transpose buffer write at the end of
  ``T + 8y + 7 + c``. The entry can be read from ``T + 8y + 8 + c``.
- The horizontal pass lasts ``8 * Hmax`` cycles. A reference with H below Hmax
  issues nothing for rows H and above. The slot's ``slot_free`` pulse is in the
  cycle after the last cycle of the horizontal pass.
- Transpose rows are used as a ring: the sub-block's row y of reference r is ring
  row ``(base_r + y) mod 24``, where a sub-block's ``base_r`` is the previous
  sub-block's plus the previous sub-block's H for that reference.
- ``row_align`` loads the three words that hold the row into a 33-sample filter
  input register, and ``hfilter`` adds the row's offset within them to each
  column's tap position, so the macro-to-register cycle is a single select.
  Chroma uses taps 2 to 5 of the eight, and the unused taps are masked.

Lane: vertical pass and blend (``vfilter``, ``align_queue``, ``bcw_blend``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The vertical pass starts at ``V = T + D`` with D = 64 for luma and 32 for chroma,
and lasts 128 cycles. Output sample (j, c) takes:

- tap select in ``a = V + 16j + 2c`` (ring rows ``(base_r + (py_j >> 10) + k) mod 24``,
  column c), multiply in a+1, sum and shift in a+2;
- the alignment register at the end of a+3;
- the blend's weighted sum in a+4, round and clip in a+5;
- the push into ``lane_out`` at the end of a+5.

D is the smallest offset for which every row that output row j needs is written
before its tap select. Output row 0 needs rows 0 to 7 (luma) or 0 to 3 (chroma),
and later rows need no more than two new rows each, since a step is at most 2.0.

Lane: start rule
~~~~~~~~~~~~~~~~

The sequencer keeps ``hcount``, the advancing cycles left in the current
horizontal pass, and ``vbusy``, the advancing cycles until the vertical filter is
free. At a start with offset D, ``vbusy`` becomes ``D + 128``, and it falls by one
in each advancing cycle down to 0.

The next sub-block (the slot after the current one, in order 0, 1, 2, 3) is
decided in advancing cycle u and starts at T = u+1 (in advancing cycles) when, in
cycle u:

- its descriptor entry is loaded and both its footprints are marked written,
- the horizontal pass is idle or in its last cycle, and
- ``vbusy <= D_next + 1``, so that its vertical pass starts no earlier than the
  current one ends.

The last condition is the start rule: the next sub-block's first output row is
read only when the vertical filter will be free for it, so its first sample
meets the 12-cycle bound. At 1:1 luma after luma the starts are 128 cycles apart,
luma then chroma 160, chroma then luma 96, and chroma after chroma 128, so the
vertical filter runs without a gap.

Lane: output and hold (``lane_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_out`` holds up to three samples and a credit count (24 after reset, one
spent a sample, eight returned by each ``smp_credit`` pulse in the port
register). In every cycle in which it holds a sample and a credit, it loads the
oldest sample into the ``smp_data`` register at the end of the cycle, with
``smp_valid`` 1 in the next cycle. A sample pushed at the end of cycle n can
leave at the end of n+1.

The hold register is loaded at the end of every cycle with 1 when ``lane_out``
holds three samples after that cycle's push and pop. A ``smp_credit``
pulse held in the lane's port register in cycle m can be spent in m. A held lane does not advance, so no sample is
pushed while the queue could overflow. Holding the whole lane keeps every
latency of the schedule in advancing cycles, so the sub-block's cycle count and
the 12-cycle bound below hold in advancing cycles under any output stall, and
the reference model holds its lane in the same cycles.

The 12-cycle bound
~~~~~~~~~~~~~~~~~~

Counted from the cycle in which the last footprint row that the first output row
needs is read and aligned into the filter input register (``T + 60`` for luma,
``T + 28`` for chroma), in advancing cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - cycle (luma)
   * - read and alignment
     - 1
     - T+60
   * - horizontal filter (tap select and multiply, sum)
     - 2
     - T+61, T+62
   * - transpose buffer write
     - 1
     - T+63
   * - vertical filter (tap select, multiply, sum)
     - 3
     - T+64 to T+66
   * - alignment register
     - 1
     - T+67
   * - blend (multiply and add, round and clip)
     - 2
     - T+68, T+69
   * - output register at ``smp_data``
     - 1
     - T+70
   * - spare
     - 1
     -

The first sample is on ``smp_data`` in T+71, eleven cycles after the read, when
``lane_out`` holds a credit. An assertion in ``bipred_lane`` checks that the first
sample of every sub-block is pushed into ``lane_out`` at the end of the ninth
advancing cycle after that read (T+69 for luma).

Top: input ports (``desc_in``, ``burst_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``desc_in``: a transfer in cycle n loads the port register P at the end of n. P
  moves to the decode register Q at the end of n+1, which computes the malformed
  flag and both footprints' burst counts, and Q is pushed into the four-entry
  queue at the end of n+2. The queue's head can be dispatched from n+3.
  ``desc_ready`` is a register loaded at the end of every cycle with
  ``count + P.valid + Q.valid <= 3``, from the values loaded at that same edge,
  and 0 in reset.
- ``burst_in``: a transfer in cycle n loads the port register P at the end of n,
  and P is pushed into the four-entry skid buffer at the end of n+1. The head can
  be routed from n+2. ``ref_ready`` is loaded with ``count + P.valid <= 2``, from
  the values loaded at that same edge, and 0 in reset.

Top: dispatch and burst routing (``dispatch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher keeps for each lane the occupied slots (0 to 4), the next slot
(0 to 3), the write credits of each reference (0 to 4) and the tag queue count
(0 to 8), and a turn pointer. In cycle n, with the head of the descriptor queue:

- Malformed head: it is popped at the end of n, a discard entry with each
  reference's burst count (up to 54, so six bits) is pushed into both route
  queues, and ``desc_error`` is set. This needs room in both route queues.
- Otherwise the candidates are the lanes whose ``lane_mask`` bit is 1, with fewer
  than four occupied slots and fewer than eight tags queued. Room and counts are
  the values held in n; a pop in n does not make room in n. If there is a
  candidate and both route queues have room, the chosen lane is the candidate
  with the fewest occupied slots, and among those the first at or after the turn
  pointer in order 0 to 7. At the end of n: the broadcast stage-0 register takes
  the load (command 0, ``bus_addr = {slot, 0}``), the lane's occupied count and
  next slot advance, the turn pointer moves to the lane after the chosen one, the
  tag is queued for that lane, the head is popped, and each route queue takes an
  entry (lane, slot, burst count).
- Occupied counts fall by one for each ``slot_free`` pulse held in the top's port
  register in cycle n, at the end of n. The choice in n uses the counts held in n.

In the same cycle n the burst router takes the head of the skid buffer, of
reference r, and the head of route queue r:

- If the route entry is a discard, the burst is popped with no bus transfer.
- Otherwise, if the lane's write credit for r plus a ``bus_credit`` pulse held in
  the top's port register in n is above 0, and no descriptor load takes stage 0
  in n, the burst is sent: stage 0 takes it (command ``1 + r``,
  ``bus_addr = {slot, index}``), a credit is spent and the burst is popped.
- In both cases the entry's index advances, and the entry is popped after its
  last burst. ``burst_error`` is set when ``ref_last`` does not match.
- With no route entry for reference r, the burst waits.

Top: broadcast (``bcast``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 0 (one valid bit a lane, command, address, 256 data bits) is loaded as
above and is empty otherwise. The centre register takes stage 0 at the end of
every cycle and drives ``bus_*`` of all lanes.

Top: samples and output (``collect``, ``reorder``, ``out_port``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's port register for each lane takes ``smp_valid`` and ``smp_data`` at the
  end of every cycle. A sample held there in cycle n is written into the lane's
  collector at the end of n, at the next place of its row.
- A row with eight samples in cycle n is pushed into the lane's reorder buffer at
  the end of n if the buffer holds fewer than two rows in n or one is popped in n.
  The row carries ``{tag, row}``, the tag from the head of the lane's tag queue,
  which is popped with row 7. A sample that arrives in the cycle of the push
  starts the next row.
- In cycle n, if the skid register is empty, the arbiter takes the first lane at
  or after its turn pointer with a row in its reorder buffer (counts as held in
  n), pops that row at the end of n, moves the pointer past that lane, and loads
  the lane's ``smp_credit`` register with 1 for one cycle.
- With ``ready = !out_valid || out_ready`` in cycle n: if ``ready``, the output
  register takes the skid row if the skid holds one (emptying it), else the
  arbiter's row, else it becomes empty. If not ``ready`` and the arbiter took a
  row, the row goes into the skid register.

Clocks, resets and test
-----------------------

``clk`` and ``ring_clk`` enter at the south edge, run up the centre channel
between the second and third lanes of the south row, and start the top's trees at
the spine's centre. Each lane has its own tree from its clock pin. The top's tree
reaches the lane pins early by the lane's insertion delay, which its timing view
gives, so that lane and spine registers are balanced.

Each level synchronises ``rst_n`` and ``ring_rst_n`` in ``reset_sync``: two
flip-flops with asynchronous assertion and release after two edges, then two
plain flip-flops, so that every synchronous reset and clock-gate enable sees
assertion and release on a clock edge. The core side of each ring crossing is
reset by the ring node's synchronised reset passed into ``clk`` through a
``sync_2ff``, and the ring node sees the core reset through a ``sync_2ff`` on
``ring_clk``. ``lane_mask`` has its own reset, the
two synchronised resets both asserted.

Every other register uses synchronous reset or none, so every register can
become a scan flip-flop (``SDFH*``, which has no asynchronous reset). Clock gates
are the kit's ICG cells behind ``clock_gate``, with the test enable driven by
``scan_en`` or ``test_mode``. Each clock gate's enable is forced to 1 while its
domain is in reset, so no register behind it keeps its state through a reset.

The ring crosses into ``clk`` by a request toggle and an acknowledge toggle, each
through a ``sync_2ff``, with the address, write flag and data held stable from
before the request until the acknowledge and qualified by the synchronised
request. The read data and status come back the same way.

Scan chains are stitched by placement inside each level, one clock domain a
chain: chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``. At the top, chain i
runs through lanes 0 to 7 in turn and ends on the top's own segment, ahead of
the gate at ``scan_out[i]``, so that no lane input is rewired. Each chain ends on
its flop nearest its scan output. No chain changes
clock, so no lockup latch is needed. The flops behind one clock gate are kept
together in a chain, and the gates are walked in columns across the level, so
that few scan paths join branches of the tree that are clocked apart. The
``clk`` flops of a level form one sequence, cut into chains 0 to 6 of equal
length, and no chain ends on the first stage of a synchroniser. In ``shift`` both
clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are held at 1 by case
analysis. The tester changes ``scan_en`` and ``test_mode`` only while both
clocks are stopped, so the flow bounds their setup and checks no hold on them.
In the RTL the scan outputs are tied low and the chains are added by the flow.

Floorplan
---------

The plan's first estimate was a lane of about 26,000 cells and a top of 16,000.
The first synthesis gave 42,193 cells for the lane, 12,120 of them flip-flops,
and 6,815 um2 of cells besides the four macros of 16.72 x 42 um (2,809 um2), and
19,174 cells for the top. The lane's flip-flops are fixed by the plan's own
structures: the transpose buffers (6,144), the write buffers (1,976), the word
buffers and filter input registers (1,320) and the port registers (about 510).

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - corrected from the first synthesis
     - placed standard cells, without fill, taps and decaps
   * - unit
     - 224,000 (8 x 26,000 + 16,000)
     - 356,718 synthesised (8 x 42,193 + 19,174), 385,000 to 442,000 placed
       with the 8 to 24% of growth that this plan allows
     - 426,008 (8 x 49,749 + 28,016) on ``lane-route-7`` and ``top-route-7``;
       410,547 on ``lane-route-5`` and ``top-route-4``

The unit is 1.9 times the specification's 224,000 cells, and within the range
that the first synthesis set. Synthesis of ``lane-route-7`` gives 43,171 cells a
lane. Placement removes 2,683 of its buffers, and placement, the tree stage and
routing add about 3,300 repair buffers, 2,765 clock buffers and 3,180 hold
buffers, 15% more in all. The top grows by 38%, from 20,364 to 28,016, and
4,922 of its routed cells are hold buffers. Of the lane's 12,158
flip-flops in ``lane-route-7``, counted by the register names in its routed
netlist, 6,144 are the two transpose buffers, 2,024 the write buffers (four
bursts of 240 bits a reference and their pointers), 1,320 the window read
alignment (a three-word buffer and a 33-sample filter input register a
reference), 1,051 the filter pipelines, 524 the descriptor entries and slot
state, 512 the bus and window port registers and 271 the position steppers.
The other 312 are the sequencer, the ring node, the output queue, the alignment
register and blend, the credits and the reset synchronisers.

The lane count stays at eight. At 1:1 six lanes give at most 3,000 samples per
1,000 cycles and would need 99.5% occupancy for the 2,986 of 8K60 4:2:0. At the
86% that eight lanes reach in the workload run (3,438 of 4,000 in top sign-off
run 7, figure ``bench_samples_per_kcycle``), six would give about 2,580 and
seven about 3,010, under 1% above the need, and the floorplan holds two rows of
four. These are scaled from the eight-lane run, and no run with
fewer lanes was made. Six lanes would also leave the unit at about 326,500
cells, still far over 224,000. No function was cut and no logic was added to
reach a size.

The lane outline is derived in flow/floorplan.py for 52% utilisation of the
routed lane. The first routed lane (110.6 x 218.7 um, from an assumed 20% growth)
grew its 7,760 um2 of cells after the scan swap by 10.7% through the tree, hold
buffers and repair, to 8,587 um2 at global routing, and held 48.9% of its core.
With 11% growth, 84 um2 of taps and the four macros, 52% gives a lane of
107.568 x 212.22 um (22,828 um2, 1:1.97), whose core the same routed cells fill to
51.9%. The die follows from two rows of four lanes, 10 um channels and a spine of
40 um: 472.608 x 476.55 um (225,222 um2), in place of the first estimate of about
410 x 420 um. These outlines are fixed at RTL freeze.

Lanes stand in two rows of four, north and south of a spine about 40 um high that
runs west to east across the die's middle. Channels between lanes are 10 um and
hold no logic. Each lane has all of its pins on the short edge that faces the
spine, on M5. North lanes are placed R0 and south lanes MX.

Inside a lane the two windows stand at the far end from the pins, one on each
long edge, each window's two macros stacked to 84.096 um, with a gap of two M4
tracks (0.096 um) between them: the macro's lowest M4 pin lies 0.048 um above
its edge, and abutted, the router found it 0.048 um from the lower macro's
obstruction, where the wide-metal spacing is 0.072 um. This departs from the
plan's 84 um by 0.096 um; the floorplan check measures the span and the gap
against the plan's 84 um and this gap. The west macros are
mirrored (MY), so every macro's pins face the lane's centre. The alignment logic
and horizontal filters sit between the windows, the transpose buffers and
vertical filters below them, and the queue, blend, output register and
``lane_ctrl`` at the pin edge.

Lanes route M1 to M6. One third of the lane's M6 tracks, in bands spread evenly
over its height, is kept free by blockages in the lane flow and open in its
abstract, for the top's broadcast and output buses. The top routes to M7, and M8
and M9 carry only power.

Power
-----

The lane's grid is M1 and M2 rails and M5 and M6 straps, with its supply pins on
the M6 straps. The top adds M7, M8 and M9 straps over the whole die and joins the
lanes' M6 straps from M7. Each window macro is assumed to draw 4 mW. A lane is
estimated at 36 mW and the unit at about 300 mW. The 3% static drop is shared as
0.5% inside a lane, fed at its M6 pins, and 2.5% at the top, fed over pad-sized
areas on the M9 straps at bump sites 50 um apart.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, both with 5% on-chip
variation, 30 ps setup and 8 ps hold uncertainty. The SRAM has a typical view
only and takes 10% derates. Each level has one SDC a mode, arranged by clock and
interface. The filters' multipliers and sums, the blend, the steppers and the
dispatcher are cut into stages of about 25 gate levels. SLVT cells stay under
32% of the cells at each level. Flat timing across the levels is run by the
project's own script, since the top is otherwise timed by the lane's views.

Verification
------------

The reference model (model/) is bit-exact on samples and exact on cycles at the
unit's ports, and follows this section's rules with one 256x128 window a
reference in place of two 256x64 macros. It writes the cases in tests/cases/,
which the testbench (tb/) reads. The bench checks every row and tag, and for
every sub-block the cycles from its descriptor's transfer to its last row's
transfer, against the model.
