Verification plan
=================

The reference model in model/ is written in Python from the plan's cycle-level
rules. It is bit-exact on samples and exact on cycles at the top-level ports,
and keeps one 256x128 window a reference. It writes one case file a run into
tests/cases/, and the self-checking testbench in tb/ replays the stimulus and
checks every output against it. The bench is written from the Interface of the bi-prediction unit and
this document, by a different author than the RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``+case=``)
     - content
     - covers
   * - ``smoke``
     - a few luma and chroma sub-blocks at 1:1, no stalls
     - basic path
   * - ``workload``
     - sustained 4:2:0 at 1:1, inputs as fast as the ports accept, prints
       ``FIGURE samples_per_kcycle N``
     - 8K60 throughput (R1, R2, R5), power activity
   * - ``scaling``
     - every step from 1:8 to 2:1 on each reference, back-to-back sub-blocks,
       two lanes at a time with each pair in turn, ``lane_count`` of every lane
     - start rule and 12-cycle bound (R3)
   * - ``edges``
     - sharp edges and full-range samples, the two-dimensional pattern at the
       half-sample phase and its inverse, footprints whose last sample position
       lies one below or on a whole sample
     - intermediate widths (R4)
   * - ``stalls``
     - random gaps on both input links and random ``out_ready``, and a burst link
       held back while back-to-back descriptors of one-burst sub-blocks fill the
       route and descriptor queues
     - valid/ready and credits
   * - ``outhold``
     - ``out_ready`` low for long stretches with back-to-back sub-blocks,
       ``lane_status`` of every lane while held, ``out_ready`` high one cycle in
       four for a stretch, ``lane_count`` of every lane
     - lane hold and the cycle count under stalls
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, with the output held back and credits
       outstanding, then traffic with a transfer in the first cycle allowed;
       then a second core reset into which both links go on driving for four
       cycles, from two cycles before a cycle in which each link would transfer,
       so that each offers a transfer in cycle c+2, then traffic
     - R6
   * - ``ring_core_reset``
     - ring reads and writes before, during and across a core reset,
       ``lane_count`` of every lane, addresses with no register, a write to a lane
     - R7
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic, frames starting in each of the first
       three ``ring_clk`` cycles after its release, ``lane_count`` of every lane,
       then both resets together with lane 6 masked, and traffic and a read of
       ``lane_mask`` after them
     - R8, ``lane_mask`` set to 0xFF at power-up only
   * - ``mask``
     - lane enable changes in mid-traffic, descriptors parked in four lanes,
       ``lane_status`` and ``lane_count`` of every lane
     - dispatch to enabled lanes only
   * - ``malformed``
     - malformed descriptors and ``ref_last`` on the wrong burst
     - drop, discard and status bits
   * - ``portbusy``
     - footprints arriving while the lane reads its windows, each lane pair in
       turn, then each lane alone with four 1:1 luma sub-blocks followed by four
       one-burst chroma sub-blocks
     - window port shared by reads and writes (R1)

Case files
----------

A case file is plain text, one record a line, fields separated by single spaces,
numbers in decimal unless marked hex. Lines that start with ``#`` are comments.
The stimulus records come first in the order in which they are driven, then the
expected records.

Times are fixed so that the model and the bench agree to the cycle. ``clk`` is 0
at time 0 and rises at every whole nanosecond from 1 ns. ``ring_clk`` is 0 at
time 0 and rises at 10k + 3.5 ns. Both resets are 0 from time 0 and rise at
20.1 ns. Cycle n is the ``clk`` cycle that starts at the rising edge at
21 + n ns, and ring cycle k the ``ring_clk`` cycle that starts at 10k + 3.5 ns.
The bench changes an input 0.1 ns after the rising edge that starts the cycle in
which the input takes its new value, and reads outputs just before the rising
edge that ends a cycle. A transfer "in cycle n" has valid and ready both 1 in
cycle n.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``L``
     - cycles
     - watchdog: the run fails if it has not finished by this cycle
   * - ``D``
     - gap, descriptor (32 hex digits)
     - the descriptor link raises ``desc_valid`` in cycle t + 1 + gap after its
       previous transfer in cycle t, or in cycle gap for its first record, or in
       cycle c + len + gap after a reset from cycle c for len cycles, and holds it
       until the transfer
   * - ``B``
     - gap, ``ref_sel``, ``ref_last``, data (64 hex digits)
     - the same for the burst link
   * - ``S``
     - cycle, length
     - ``out_ready`` is 0 for ``length`` cycles from ``cycle``; it is 1 otherwise
   * - ``R``
     - cycle, length, hold (optional, 0 if absent)
     - ``rst_n`` is 0 for ``length`` cycles from ``cycle``. The links go on
       driving for ``hold`` cycles from ``cycle``, at most ``length``; from
       cycle ``cycle`` + ``hold`` on they drop the records before the next ``P``
       record that were not yet transferred, and the records after it start as
       the ``D`` row says.
   * - ``P``
     -
     - phase boundary for the ``R`` record before it
   * - ``G``
     - ring cycle, length
     - ``ring_rst_n`` is 0 for ``length`` ring cycles from that ring cycle
   * - ``F``
     - ring cycle, eight bytes (hex)
     - the ring master drives byte i of the frame in ring cycle k + i
   * - ``O``
     - cycle, tag (4 hex), data (20 hex)
     - a row is transferred in that cycle with that ``out_tag`` and ``out_data``
   * - ``K``
     - tag (4 hex), cycles
     - the sub-block with this tag (in bits 15:3, row bits 0) has this many cycles
       from its descriptor's transfer to its last row's transfer (the difference
       of the two cycle numbers). Tags are unique within a case.
   * - ``Q``
     - ring cycle, eight bytes (hex)
     - ``ring_out`` carries this frame, its header byte in that ring cycle
   * - ``E``
     - cycles
     - the run ends: every expected record must have been seen, and nothing else
       may have been transferred, by this cycle

The bench compares every ``O`` record in order of its cycle, and fails on a row,
tag or cycle that differs, on a row that is missing, and on a row that the case
does not expect. It computes every sub-block's cycle count from what it saw and
compares it with the ``K`` record. It checks that ``desc_ready`` and ``ref_ready``
are 0 from cycle c+2, and ``out_valid`` from cycle c+3, to c+len+4 of every core reset, that no control output is
unknown after the first reset, and every ``Q`` frame byte for byte.

The workload run also computes, from the rows it saw, the samples transferred per
1,000 cycles between the first and the last row, and prints it as
``FIGURE samples_per_kcycle N``.
