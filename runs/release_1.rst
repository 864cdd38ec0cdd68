Release 1.0
===========

Release 1.0 is commit ``9c10e92``, built from a fresh clone of it with an
empty build folder, on this machine (15 cores, 47 GB), with:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record
   make handoff THREADS=10

Release 1.0 is not signed off: the lane's sign-off passes and the top's
fails (below). The run started at 15:41:29 UTC on 2026-12-24 and ended at
22:03:57. Beside it, ``top-route-8``
(stopped in detailed routing), ``top-route-9`` and their sign-off runs used 4
to 5 cores, and ci-trial-15 ran for 18 minutes at its start, so its durations
are those of a shared machine. 

Steps and durations
-------------------

.. code-block:: text

   step                                   ended (UTC)   notes
   lane synthesis to detailed routing     18:18         router output bit-identical to lane-route-8's (5_2_route.odb)
   lane Vt ECO, finishing, views          18:40         8 Vt swaps, as on lane-route-8
   lane sign-off (beside the top's build) 19:21         SIGNOFF PASS, 27 passed
   top build to the Vt ECO and GDS        20:31         detailed routing 19:0x to 20:25 at 10 threads
   top sign-off                           21:19         SIGNOFF FAIL, 24 passed
   top views, own checks                  21:50         make signoff ended with status 2 after 6 h 9 min (22,122 s)
   make handoff                           22:03:57      13 min 46 s (826 s); the whole release 6 h 22 min (22,948 s)

Verdicts
--------

- Lane: **SIGNOFF PASS**, 27 checks passed; not applicable: lock (the clone
  stands where the locked limits are not found, so nothing was compared),
  frozen, antenna, rebuilt, levels, faults, record. Setup +4.0 ps at SS, hold
  +5.5 ps at FF, power 42.137 mW: the figures of lane sign-off run 10.
- Top: **SIGNOFF FAIL**, 24 checks passed. Failed: clocks, only on the
  pending row ``bipred:clocks``, which had nothing under it (clock slew
  43.2 ps, port skew 41.8 ps). Open: slack (hold -8.3 ps at FF, ``ref_valid``
  to ``u_burst_in.port_valid``, 7 of 15,387 endpoints; setup +6.9 ps at SS),
  electrical (two slews over at SS: ``wire11275/A`` 0.356 ns and
  ``wire11281/A`` 0.326 ns, first buffers of south inputs, which this commit
  does not buffer at the channel's mouth), and levels: "no run of its own has
  judged this GDS". The top's build had run the lane's finishing stage again
  at 18:41:25, beside the lane's sign-off, and the later make calls of
  ``make signoff`` ran it again, each time with new dates in the lane's GDS;
  ``fac8738`` fixes that after this commit. Not applicable: lock (as for the
  lane), frozen, antenna, rebuilt, faults, record. Static drop 0.79% counts the
  top's cells only (14.37 mW): with no lane run judged on the same GDS, the
  lanes' power was not taken (2.05% with it in top sign-off run 8). 28,736 placed cells, router violations 0, drc 0.

Own checks (make checks)
------------------------

``make checks`` ran every check and counted 2 failures:

.. code-block:: text

   scan_shift bipred_lane   PASS, chains 1729 1730 1729 1730 1729 1730 1730 45, 12,152 scan flip-flops
   scan_shift bipred        PASS, chains 14762 14771 14762 14771 14762 14771 14771 413, 103,783 scan flip-flops
   four_state bipred_lane   PASS, outputs known in every cycle from cycle 3 of each clock, 600 core cycles
   four_state bipred        PASS, likewise
   vt_share bipred_lane     PASS, SLVT 9.12% of 49,749 cells (at most 32%)
   vt_share bipred          PASS, SLVT 6.51% of 28,736 cells
   check_floorplan lane     FAIL, 1 of 36 checks: utilisation
   check_floorplan top      not run: the make rule stops after the lane's check fails
   flat_timing              FAIL, setup at SS +4.0 ps (func) and +531.3 ps (shift) pass;
                            hold at FF -44.3 ps in func and shift, total -735.2 ps
   ir_sum                   PASS, 0.292 + 0.794 = 1.086% (at most 3%), with the top's drop
                            counted without the lanes' power, so understated

The top's floorplan check was not run in the release; on ``top-route-9`` it
fails pins/supply for a change that ``9c10e92`` does not have, and on
``top-route-7`` it failed routing/supply, which this commit still has.

Views (make handoff)
--------------------

``make handoff`` ended with status 0. It wrote, for each level under
build/handoff, the database, GDS, netlist, LEF abstract, Liberty at SS, TT and
FF, SPEF at each corner and a standalone SDC for each mode and corner, and
read them back in fresh sta sessions against the level's sign-off figures:

.. code-block:: text

   level         figures equal to sign-off (within 0.5 ps)   largest difference
   bipred_lane   12 of 12                                     0.001 ps (func setup, typical)
   bipred        12 of 12                                     0.000 ps

The top's read-back gives hold -8.265 ps at FF in both modes, as its sign-off
does: the views carry the miss.
