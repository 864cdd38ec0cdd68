Release 1.1
===========

Release 1.1 is commit ``6e7696f``, built from a fresh clone of it,
its build folder an empty folder under /var/cache, on this machine
(15 cores, 47 GB), with:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record
   make handoff THREADS=10

The clone stands beside the locked limits, so both levels' lock checks
compared them (2 of 2 items passed at each level). ``6e7696f`` is
``7221ca6`` (the state of top sign-off run 10 and lane sign-off run 12) with
one change to the Makefile: the routed levels' floorplan checks both run
whatever the lane's gives. It does not have the leaf sizing of ``6e3ac20``
(tenth_pass.rst). Beside the release, three lane trials ran through global
route on 4 threads until 04:57, and ci-trial-20 ran at low priority from 05:00
to 05:26.

Steps and durations
-------------------

.. code-block:: text

   step                                   ended (UTC)   notes
   start                                  04:15:10
   lane synthesis to detailed routing     06:28         router output bit-identical to lane-route-8's (5_2_route.odb)
   lane Vt ECO, finishing, views          06:48         8 Vt swaps, as on lane-route-8
   lane sign-off (beside the top's build) 07:12         SIGNOFF PASS, 28 passed
   top build to the Vt ECO and GDS        08:05         router output bit-identical to top-route-11's; 275 Vt swaps
   top sign-off                           08:35         SIGNOFF PASS, 29 passed (drc 27 min)
   top views                              08:36
   own checks                             08:58:37      make signoff ended with status 2 after 4 h 43 min (17,007 s):
                                                        the lane's floorplan check fails on utilisation
   make handoff (beside the own checks)   08:54:32      10 min 24 s (624 s), from 08:44:08

Verdicts
--------

- Lane: **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record. Setup +4.0 ps at SS, hold +5.5 ps at FF,
  clock slew 35.3 ps, port skew 42.4 ps, static drop 0.292%, power 42.137 mW,
  utilisation 52.6% (the figures of lane sign-off run 12, on the same router
  output).
- Top: **SIGNOFF PASS**, 29 checks passed, levels included (the lane's GDS
  that the top merged is the one that the lane's sign-off read); not
  applicable: frozen, antenna, rebuilt, faults, record. Setup +17.8 ps at SS,
  hold +6.1 ps at FF, no pin over 0.32 ns of slew (worst ``place5677/A``
  0.308 ns at SS, 0.311 ns at FF), clock slew 49.4 ps, port skew 40.2 ps,
  static drop 2.16% with the lanes' power (351.5 mW in all), 28,908 placed
  cells, router violations 0, drc 0: the figures of top sign-off run 10 on
  ``top-route-11``, whose router output this build repeats bit for bit.
- runs/signoff.csv: both runs wrote their figures with ``--record``; they equal
  the committed rows, so the file did not change.

Own checks (make checks)
------------------------

``make checks``, the last step of ``make signoff``, ran every check and
counted 1 failure:

.. code-block:: text

   scan_shift bipred_lane   PASS, chains 1729 1730 1729 1730 1729 1730 1730 45, 12,152 scan flip-flops
   scan_shift bipred        PASS, chains 14762 14771 14762 14771 14762 14771 14771 413, 103,783 scan flip-flops
   four_state bipred_lane   PASS, outputs known in every cycle from cycle 3 of each clock, 600 core cycles
   four_state bipred        PASS, likewise
   vt_share bipred_lane     PASS, SLVT 9.12% of 49,749 cells (at most 32%)
   vt_share bipred          PASS, SLVT 6.67% of 28,908 cells
   check_floorplan lane     FAIL, 1 of 36 checks: utilisation (52.6% of the core, target 52%)
   check_floorplan top      PASS, 66 checks at the routed stage
   flat_timing              PASS, setup at SS +4.0 ps (func) and +513.8 ps (shift), hold at FF +5.5 ps
                            (func and shift), over the top and 8 lanes, every driver annotated
   ir_sum                   PASS, 0.292 + 2.158 = 2.450% (at most 3%)

The one failure is the pending row ``lane_utilisation``; the leaf sizing of
``6e3ac20`` that answers it is not in this release (tenth_pass.rst).

Views (make handoff)
--------------------

``make handoff`` ended with status 0. It wrote, for each level under
build/handoff, the database, GDS, netlist, LEF abstract, Liberty at SS, TT and
FF, SPEF at each corner and a standalone SDC for each mode and corner, and
read them back in fresh sta sessions against the level's sign-off figures:

.. code-block:: text

   level         figures equal to sign-off (within 0.5 ps)   largest difference
   bipred_lane   12 of 12                                     0.001 ps (func setup, typical)
   bipred        12 of 12                                     0.001 ps (func setup, typical)

What the release leaves open: the lane's utilisation (above). Release 1.1 is
signed off at both levels by the sign-off tool; the project's own floorplan
check of the lane still fails on that one target.
