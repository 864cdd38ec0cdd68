Fifteenth pass: the top's routing ECO
=====================================

This pass runs the routing ECO of ``b5377ba`` to its end on the top of the
repaired RTL, from ``top-route-14``'s router output, to mend the 28 register
clock pins over the clock-slew limit in top sign-off run 15
(fourteenth_pass.rst).

Touched nets alone (``top-route-16``)
-------------------------------------

``make top-final THREADS=14`` ran at ``cb59a25`` (whose flow files are
``b5377ba``'s) in a clone whose build folder holds copies of
``top-route-14``'s stages up to the router's output (5_3_fillcell.odb), from
17:41. The ECO's first steps gave what ``top-route-15`` gave: 29 register clock
pins buffered, every one of run 15's 28 among them, 393 hold buffers from 406
endpoints under the flow's 10 ps margin, 422 new instances (at most 11.2 um
moved in legalisation) and 803 nets to route again.

The router's first pass took 30 minutes (6 h 24 min of CPU time) and left
1,633 violations, the second 33 minutes and 815, both as in ``top-route-15``.
Five minutes into the third it stopped:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 808 violations.
   [ERROR DRT-1231] Pin g_collect\[7\].u_collect.g_tag\[1\].value\[5\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 145 DRT-1231

That register is not one the ECO touched. The lane's ECO met the same stop
(lane-route-5) and routes every net again on its guide (``ECO_ROUTE_ALL = 1``
in flow/lane/config.mk). ``50a9a70`` sets the same for the top.

Every net routed again (``top-route-17``)
-----------------------------------------

``make top-final THREADS=14`` ran again at ``50a9a70`` in the same clone and
build folder from 19:00. The ECO's edit and repair gave the same 29 clock pin
buffers, 393 hold buffers and 422 new instances; then all 29,295 nets lost
their wires and kept their guides. The router took 2 h 11 min (18 h 44 min of
CPU time, 12.0 GB) and ended with no violation (11,579, 1,468, 972, 28, 7, 7,
0 by pass; 345,841 um of wire).

The Vt ECO then read the routed top with the level's constraints, whose port
budgets count from the register nearest the mean clock arrival, at setup
-82.99 ps at SS (5 endpoints) and hold -12.17 ps (20 endpoints). In its six
rounds it made 165 swaps and ended at setup -18.06 ps (3 endpoints) and hold
+0.75 ps, still gaining:

.. code-block:: text

   vt_eco: routed: setup -82.99 ps (5 endpoints miss), hold -12.17 ps (20 endpoints miss)
   vt_eco: round 1, 140 swaps: setup -57.47 ps (4 endpoints miss), hold -8.68 ps (8 endpoints miss)
   vt_eco: round 2, 9 swaps: setup -45.43 ps (4 endpoints miss), hold -8.53 ps (3 endpoints miss)
   vt_eco: round 3, 8 swaps: setup -37.80 ps (3 endpoints miss), hold 0.39 ps (0 endpoints miss)
   vt_eco: round 4, 5 swaps: setup -27.97 ps (3 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: round 5, 1 swaps: setup -26.86 ps (3 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: round 6, 2 swaps: setup -18.06 ps (3 endpoints miss), hold 0.75 ps (0 endpoints miss)

A timing report on the swapped database, with the same constraints and
parasitics, read by hand, gives the three misses at SS as input port paths
through hold buffers that the ECO added (hold12159 to hold12171):

.. code-block:: text

   ref_valid to u_burst_in.u_port_gate.u_icg/ENA     -18.1 ps   hold12159, input398, hold12160, hold12169, place5844, _30310_
   ref_valid to u_burst_in.ref_ready/D               -11.6 ps
   desc_valid to u_desc_in.u_port_gate.u_icg/ENA     -10.4 ps   hold12170, hold8138, hold12171, input138, _30367_

The ECO's hold repair reads the flow's written constraints (5_route.sdc),
whose port budgets count from the reference register chosen when the tree was
built, with the flow's 10 ps hold margin and a setup margin of 0; on those
budgets it found 406 endpoints to mend and kept setup, while on the level's
budgets the same buffers cost the input ports their setup. The run was stopped
in its finishing stage at 21:27. ``6b8a73a`` gives the top's Vt stage a second
pass of six rounds on the first pass's output.

A second Vt pass (``top-route-18``)
-----------------------------------

``make top-final THREADS=14`` ran at ``6b8a73a`` in the same clone from 21:28,
with the Vt stage's mark removed, so that it started from the routing ECO's
output of ``top-route-17`` (5_4_eco.odb, SHA-1 ``dbf558a750ccda8051c4``). The
first pass, run again on the same database, did not repeat its earlier run
exactly: 139 swaps in its first round where the earlier run made 140, and
-12.98 ps after its sixth round where the earlier run read -18.06 ps. The
second pass closed setup in three rounds:

.. code-block:: text

   vt_eco: round 6, 2 swaps: setup -12.98 ps (3 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: 166 cells swapped in all, listed in .../5_4_vt_eco.swaps
   vt_eco: routed: setup -12.98 ps (3 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: round 1, 3 swaps: setup -5.41 ps (3 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: round 2, 3 swaps: setup -0.29 ps (1 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: round 3, 2 swaps: setup 4.87 ps (0 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: round 4, 0 swaps: setup 4.87 ps (0 endpoints miss), hold 0.75 ps (0 endpoints miss)
   vt_eco: 8 cells swapped in all, listed in .../5_4_vt_eco.swaps

The first pass's list (143 cells on another master) is kept as
5_4_vt_eco_1.swaps and the second's (7) as 5_4_vt_eco.swaps. The finishing
stage wrote 6_final.odb (SHA-1 ``5b86740424a4142d263d``, equal to the Vt
stage's 5_route.odb) and 6_final.gds (``adf29fa284385e3d2e52``) at 21:44. The
routed top holds 29,901 placed standard cells (scripts/vt_share.py), 422 more
than ``top-route-14``.

Top sign-off run 16
-------------------

``signoff run signoff/bipred.toml -j 10 --record`` ran in the same clone at
``6b8a73a`` on ``top-route-18``, with ``lane-route-10``'s views and GDS and
lane sign-off run 17 below, from 21:46 to 23:13, and ended **SIGNOFF PASS**,
29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 171 s
   PASS  clocks       16 of 16 items passed, 826 s
   PASS  drc          3 of 3 items passed, 5140 s
           note: the deck ran on 461 of the die's 2304 windows; --seed draws others
           note: 494817 markers lie in 20 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bipred: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.86 ps at SS and hold +0.75 ps at FF (func and shift), as the Vt
ECO read them; clock slew 56.8 ps at worst at TT
(``u_desc_in.g_entry[3].value[115]``), under the limit of 60 ps; port skew
68.6 ps and clock skew 182.9 ps by the run's figures, with the clocks' skew
items passed. Electrical, bench 16 of 16, gatesim 24 of 24, mutants (93.3%,
95% in control; survivors 20, 23 and 93 as before), coverage (100% of lines,
99.2% of branches), equiv, lvs, routing, drc (0 violations on 461 of 2,304
windows) and ir (2.104%) passed. Cell area 4,520.7 um2, 29,901 placed cells,
345,842 um of wire and 343.03 mW in all. ``--record`` wrote the top's figures
to runs/signoff.csv.

Lane sign-off run 17
--------------------

``signoff run signoff/bipred_lane.toml -j 4 --record`` ran in the same clone at
``2891220`` on ``lane-route-10``, at low priority beside the top's detailed
routing, from 19:27 to 20:56, and ended **SIGNOFF PASS**, 28 checks passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record.
``--record`` left runs/signoff.csv unchanged: the lane's figures are those of
runs 14 to 16. The lane's stages were not built again after ``b5377ba``, whose
change to vt_eco.tcl and vt_apply.tcl reads VT_ECO_INPUT with the lane's
input, 5_3_fillcell.odb, as its default.

Own checks
----------

Each of the nine checks of ``make checks`` was run by hand on ``lane-route-10``
and ``top-route-18``, with the command lines of the Makefile, and not as one
``make checks``: the first seven beside the sign-off run, flat timing once the
sign-off parasitics were written, and ir_sum after it. All passed:

.. code-block:: text

   scan_shift bipred_lane: PASS, every chain passes the pattern, lengths 1729 1730 1729 1730 1729 1730 1730 45, 12152 scan flip-flops
   scan_shift bipred: PASS, every chain passes the pattern, lengths 14762 14771 14762 14771 14762 14771 14771 413, 103783 scan flip-flops
   four_state bipred_lane: PASS, bus_credit, slot_free, smp_valid, ring_out known in every cycle from cycle 3 of each clock, over 600 core cycles
   four_state bipred: PASS, desc_ready, ref_ready, out_valid, scan_out, ring_out known in every cycle from cycle 3 of each clock, over 600 core cycles
   vt_share bipred_lane: PASS, SLVT is 9.15 % of 49903 cells (at most 32 %)
   vt_share bipred: PASS, SLVT is 5.97 % of 29901 cells (at most 32 %)
   check_floorplan top: PASS, 66 checks at the routed stage
   check-floorplan-final: 0 of 2 levels failed
   flat_timing: PASS, func setup at SS: worst slack 4.8 ps over the top and 8 lanes, every driver annotated; func hold at FF: worst slack 0.7 ps over the top and 8 lanes, every driver annotated; shift setup at SS: worst slack 592.0 ps over the top and 8 lanes, every driver annotated; shift hold at FF: worst slack 0.7 ps over the top and 8 lanes, every driver annotated
   ir_sum: PASS, lane and top drops add to 0.292 + 2.104 = 2.396 % (at most 3 %)

``make top-views`` wrote the unit's views from ``top-route-18``, and ``make
handoff THREADS=4`` read both levels' views back after the sign-off runs:
12 of 12 figures within 0.5 ps of lane sign-off run 17 and 12 of 12 within
0.5 ps of top sign-off run 16 (hold +0.75 ps at FF in both modes).

The unit places 429,125 standard cells on these layouts (8 x 49,903 +
29,901). The hold margin is thin: 0.75 ps at the top and 0.7 ps in flat
timing.

CI (``ci-trial-29``)
--------------------

.ci/run ran on a clean clone of ``50a9a70`` with an empty HOME, at low
priority beside the top's routing ECO: 11 steps passed and none failed. The
later commits change the top's Vt stage in the Makefile, which CI does not
run, and records.
