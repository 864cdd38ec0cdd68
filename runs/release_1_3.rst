Release 1.3
===========

Release 1.3 is commit ``2eb9327``, built from a fresh clone of it, its build
folder an empty folder under /var/cache, on this machine (15 cores, 47 GB),
with:

.. code-block:: text

   make signoff THREADS=10 SIGNOFF_FLAGS=--record
   make handoff THREADS=10

It is the first release with the leaf sizing of ``6e3ac20`` (tenth_pass.rst),
the Vt ECO of ``547bc16`` and ``bdd57cb`` (eleventh_pass.rst) and the Vt ECO's
reading of the level's own constraints of ``524a621`` (twelfth_pass.rst).
``2eb9327`` is ``524a621`` with the pending row ``bipred:slack:hold/*/FF``
removed. A first start at ``524a621`` was stopped after 17 minutes, in the
lane's synthesis, since sign-off fails a pending row under which nothing fails.
The clone stands beside the locked limits, so both levels' lock checks
compared them (2 of 2 items passed at each level). Beside the release, the
sign-off run 13 and flat timing of ``top-route-13`` ran at low priority on 3
threads until 18:17, and ci-trial-24 from 16:03 to 16:19.

Steps and durations
-------------------

.. code-block:: text

   step                                   ended (UTC)   notes
   start                                  16:02:06
   lane synthesis to global route         16:28
   lane detailed routing                  17:56         1 h 27 min, 23.1 GB at its peak, 0 violations; router output
                                                        bit-identical to lane-route-9's (5_3_fillcell.odb)
   lane Vt ECO, finishing, views          18:02         12 Vt swaps, the list of lane-route-9; final DEF identical
   lane sign-off (beside the top's build) 18:27         SIGNOFF PASS, 28 passed
   top synthesis to global route          18:20
   top detailed routing                   19:22
   top Vt ECO and GDS                     19:25         172 Vt swaps, the list of top-route-13; final DEF identical
   top sign-off                           19:55         SIGNOFF PASS, 29 passed (its drc ended 27 min into the run)
   own checks                             20:16:15      make signoff ended with status 0 after 4 h 14 min
   make handoff                           20:26:11      9 min 56 s, status 0

The top's Vt ECO read:

.. code-block:: text

   vt_eco: port budgets of clk count from u_reorder.g_lane[1].g_entry[1].value[36]$_DFF_P_/CLK, off the mean by slow +0.01 ps, fast -0.03 ps
   vt_eco: routed: setup 12.26 ps (0 endpoints miss), hold -8.41 ps (7 endpoints miss)
   vt_eco: round 1, 163 swaps: setup 12.26 ps (0 endpoints miss), hold -1.83 ps (3 endpoints miss)
   vt_eco: round 2, 7 swaps: setup 12.26 ps (0 endpoints miss), hold 1.69 ps (0 endpoints miss)
   vt_eco: round 3, 2 swaps: setup 12.26 ps (0 endpoints miss), hold 1.68 ps (0 endpoints miss)
   vt_eco: 172 cells swapped in all

The rounds split the swaps differently from ``top-route-13``'s (164, 7 and
1), and the top's router output file differs from that clone's in its bytes,
but the swap lists are equal and the finished DEF is the same file.

Verdicts
--------

- Lane: **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record. Setup +4.8 ps at SS, hold +2.4 ps at FF,
  clock slew 39.2 ps, port skew 43.9 ps, clock latency 376.8 ps, static drop
  0.292%, power 41.048 mW, 49,903 placed cells: the figures of lane sign-off
  run 13 on ``lane-route-9``.
- Top: **SIGNOFF PASS**, 29 checks passed, levels included; not applicable:
  frozen, antenna, rebuilt, faults, record. Setup +12.2 ps at SS, hold +1.7 ps
  at FF (``out_ready`` to ``u_out_port.out_valid``), clock slew 50.3 ps, port
  skew 37.4 ps, static drop 2.11% with the lanes' power (343.5 mW in all),
  30,440 placed cells, drc 0: the figures of top sign-off run 13 on
  ``top-route-13``.
- runs/signoff.csv: both runs wrote their figures with ``--record``; the file
  is committed with them (it held release 1.1's until now).

Own checks (make checks)
------------------------

``make checks``, the last step of ``make signoff``, ran every check and
counted 0 failures:

.. code-block:: text

   scan_shift bipred_lane   PASS, chains 1729 1730 1729 1730 1729 1730 1730 45, 12,152 scan flip-flops
   scan_shift bipred        PASS, chains 14762 14771 14762 14771 14762 14771 14771 413, 103,783 scan flip-flops
   four_state bipred_lane   PASS, outputs known in every cycle from cycle 3 of each clock, 600 core cycles
   four_state bipred        PASS, likewise
   vt_share bipred_lane     PASS, SLVT 9.15% of 49,903 cells (at most 32%)
   vt_share bipred          PASS, SLVT 6.38% of 30,440 cells
   check_floorplan lane     PASS, 36 checks at the routed stage, utilisation 51.7% (target 52%)
   check_floorplan top      PASS, 66 checks at the routed stage (channels, M6 reservation over each lane)
   flat_timing              PASS, setup at SS +4.8 ps (func) and +532.3 ps (shift), hold at FF +1.7 ps
                            (func and shift), over the top and 8 lanes, every driver annotated
   ir_sum                   PASS, 0.292 + 2.105 = 2.397% (at most 3%)

Views (make handoff)
--------------------

``make handoff`` ended with status 0. It wrote, for each level under
build/handoff, the database, GDS, netlist, LEF abstract, Liberty at SS, TT and
FF, SPEF at each corner and a standalone SDC for each mode and corner, and
read them back in fresh sta sessions against the level's sign-off figures:

.. code-block:: text

   level         figures equal to sign-off (within 0.5 ps)   largest difference
   bipred_lane   12 of 12                                     0.000 ps
   bipred        12 of 12                                     0.001 ps (func setup, fast)

Layout
------

.. image:: bipred_route13.png
   :width: 320

.. image:: bipred_lane_route9.png
   :width: 160

The routed top and lane of this release (scripts/layout_picture.py on each
level's ``6_final.odb``): the eight lanes in two rows of four with the spine's
cells in green between them, and one lane with its four window macros at the
top corners and the M6 bands that the top keeps free (pale).

What the release leaves open
----------------------------

Nothing in signoff/pending. The margins are small: hold +1.7 ps at FF at the
top and flat, +2.4 ps in the lane; lane setup +4.8 ps at SS. The mutant
survivors of runs/mutants.rst stay listed as weaknesses of the bench.
