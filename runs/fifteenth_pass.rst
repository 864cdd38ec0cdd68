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
