Release 1.0
===========

Release 1.0 is commit ``9c10e92``, built from a fresh clone of it with an
empty build folder, on this machine (15 cores, 47 GB), with:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record
   make handoff THREADS=10

The run started at 15:41:29 UTC on 2026-12-24. Beside it, ``top-route-8``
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
   top views, own checks                  CHECKS
   make handoff                           HANDOFF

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

OWNCHECKS

Views (make handoff)
--------------------

HANDOFFVIEWS
