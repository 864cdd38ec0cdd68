Mutants
=======

``signoff run signoff/NAME.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the bench on each.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL and cases
     - all (bar 85%)
     - control (bar 70%)
   * - ``mutants-1``
     - ``bipred``
     - commit ``cfe6568`` RTL; ``designs/bipred.json`` listed only two runs
     - 20 of 30
     - 12 of 20
   * - ``mutants-2``
     - ``bipred``
     - RTL of ``cfe6568``, cases of ``e79ec37``
     - 27 of 30
     - 18 of 20
   * - ``mutants-3``
     - ``bipred``
     - RTL of ``39837f1`` (spine restructured), cases of ``e79ec37``
     - 25 of 30
     - passed
   * - ``mutants-4``
     - ``bipred``
     - spine RTL of the timing work in progress, cases regenerated
     - 27 of 30
     - 19 of 20
   * - ``mutants-lane-1``
     - ``bipred_lane``
     - RTL of ``39837f1``
     - passed
     - passed
   * - ``ci-trial-5``
     - ``bipred``
     - RTL of ``10e6c92`` (after freeze, with ``ed59ad8`` and ``5bca936``)
     - 27 of 30
     - 19 of 20
   * - ``ci-trial-5``
     - ``bipred_lane``
     - RTL of ``10e6c92``
     - 28 of 30
     - 19 of 20
   * - ``mutants-5``
     - ``bipred``
     - RTL of ``10e6c92``, cases of ``e1ccf64`` (power-up at the end of ``ring_reset``)
     - 28 of 30
     - 19 of 20

The first run was low because the design file named two of the twelve runs. With
all twelve, the survivors were in logic that the cases exercised on some lanes
only. The cases then took every lane in turn through the scaling and port-busy
runs, read every lane's registers over the ring while held and at the end, and
drove footprint sizes to their boundaries (``e79ec37``).

The spine's restructuring for timing moved the draw. Of the five survivors of
``mutants-3``, three cannot be seen at the ports: a window's write enable stuck at
1 (every word is read once before its slot is written again, and a read returns
the old word), a lane's reset synchroniser releasing one cycle before the top's,
and a blend register that reloads the same value in held cycles. One is the
registered copy of the next lane mask, which differs only in the cycle after a
power-up reset, before any descriptor can arrive. The last two were a slot's
burst count loaded at the wrong time and the descriptor queue's entry 2 loading
on a pop and push together. The stalls run now holds the burst link back while
one-burst sub-blocks fill the route and descriptor queues, and the port-busy run
takes each lane alone from ten-burst to one-burst footprints, which caught both
(``mutants-4``).

Survivors after freeze
----------------------

``ci-trial-5`` ran the mutants of both levels on the frozen RTL with the two
later changes. Both levels pass their bars, and seven mutants survive:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - status
   * - ``bipred_lane``
     - 7 (all)
     - rtl/bcw_blend.sv:66, the blend sum's clock gate enabled by ``load | !core_reset``
     - not seen at the ports under legal traffic (below)
   * - ``bipred_lane``
     - 20 (all)
     - rtl/lane_ctrl.sv:168, ``size_valid`` set instead of cleared in reset
     - not seen at the ports under legal traffic (below)
   * - ``bipred_lane``
     - 94 (control)
     - rtl/lane_seq.sv:90, ``row_valid[0]`` stuck at 1 in ``ring_row_next``
     - every lane port equal with and without it in all twelve runs; not analysed further
   * - ``bipred``
     - 18 (all)
     - rtl/bipred.sv:128, ``crossing_reset`` stuck at 0 in ``core_reset && crossing_reset``
     - caught by ``ring_reset`` since ``e1ccf64`` (``mutants-5``)
   * - ``bipred``
     - 20 (all)
     - rtl/window_ram.sv:19, a window's write enable stuck at 1
     - cannot be seen at the ports, as for ``mutants-3`` above
   * - ``bipred``
     - 23 (all)
     - rtl/reset_sync.sv:12, a lane's reset synchroniser's first stage never reset
     - cannot be seen at the ports, as for ``mutants-3`` above
   * - ``bipred``
     - 93 (control)
     - rtl/lane_seq.sv:111, ``advance`` stuck at 1 in ``advance & align_valid``
     - not seen at the ports under any input (below)

Mutant 18 keeps ``lane_mask`` through a power-up. It survived because the
mutant runs start with every register at one, so the mask was already 0xFF,
and no run changed the mask before a power-up. The interface sets
``lane_mask`` to 0xFF only when both resets are asserted together (Interface of
the bi-prediction unit, Resets). The ``ring_reset`` run now ends with lane 6
masked, both resets together, sixteen sub-blocks and a read of ``lane_mask``,
and the mutant then misses a row of lane 6.

The lane's survivors were traced in a scratch copy of the bench that printed
every port of all eight lanes in every cycle of all twelve runs, with and
without each mutant. signoff's own proof finds both 7 and 20 different from
the RTL, since it drives the lane's ports with any input at all.

Mutant 7 changes no sample that the lane sends. Outside a reset the sum is
clocked in every cycle, but its inputs in the alignment register change only
in an advancing cycle with a result, and never between a blend load and the
push that takes its sample. During a core reset the gate stays closed, so the
sum keeps the last blended value. That value reaches ``smp_data`` during the
reset and stays there until the first sample after it, while ``smp_valid`` is
0, and the interface gives ``smp_data`` no value there. In the traces every
lane port was equal in every cycle with and without the mutant, except
``smp_data`` in cycles with ``smp_valid`` at 0. A bench that caught it would
have to hold ``smp_data`` to this RTL's own value between samples, which the
specification does not define, so no case was added.

Mutant 20 gives one extra ``area_valid`` pulse in the first cycle after a core
reset, which rewrites one slot's last-burst index from whatever ``bus_addr``
and ``bus_data`` held during the reset. The index is read only when a burst
leaves the write buffer. After the reset no slot is loaded, and a slot's
bursts come only after its descriptor (Interface of the bi-prediction unit,
Reference bursts). A descriptor load rewrites the index at the end of the
second cycle after the load, and the slot's first burst reaches the comparison
in the third cycle at the earliest, so the spurious value is always overwritten
before it is read. In the traces every lane port was equal in every cycle with
and without the mutant. The bench already has the twelve runs that signoff
allows, and no legal input shows either mutant, so both stay listed here as
weaknesses of the bench.

Mutant 93 lets the blend's sum register load in held cycles. ``hold`` is the
registered ``count_next == 3`` of the lane's output queue, so a hold begins only
in the cycle after a push. The start rule puts each new vertical start no
earlier than the cycle of the previous pass's sample 127, so ``align_valid``
and ``blend_valid`` are never 1 in the same advancing cycle, and ``blend_valid``
is 0 in every held cycle. The sum register then holds a sample that has already
been pushed, and nothing reads it, while ``align_load`` needs ``advance``, so the
first advancing cycle after the hold loads the same sum in both designs. The
only place the early load shows is a core reset during such a hold, when the
lane's ``smp_data`` differs for one reset cycle with ``smp_valid`` at 0, and
the top's collector replaces that value before its next row. With the mutant
in all eight lanes, a trace of all twelve runs from an all-ones start had the
top's ports equal in every cycle, with 23,917 held cycles in which
``align_valid`` was 1, and in ``outhold`` lane 0's sum register differed in
2,373 cycles.
