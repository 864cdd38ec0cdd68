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
