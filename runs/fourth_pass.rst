Fourth pass: the top on the routed lane's views, and two ECO stages
===================================================================

This pass rebuilt the top from synthesis on the routed lane's final views, with
the burst port's clock gate moved in the tree stage, and tried the ECO stages on
both routed levels. The lane stays ``lane-route-5`` (runs/third_pass.rst). The
top stages ran at ``866d3ab`` on 6 threads, beside the lane's ECO on 8; both
sign-off runs ran at ``866d3ab``; the later commits add the ECO stages' variables
and targets, which these stages do not read.

Top, ``top-route-4``
--------------------

Synthesis gave 20,372 cells (20,364 in sign-off's count), as before. In the tree
stage flow/top/port_gate.tcl resized ``u_burst_in.u_port_gate.u_icg`` to ICGx4
and put seven clock buffers ahead of it (its first run stopped with EST-0104
until the edit estimated parasitics first, ``ff723e9``). Hold repair in the
tree stage added 4,041 buffers. Global routing had no overflow; setup read
-43.9 ps at SS on the scan input path ``scan_in[0]`` to
``u_desc_in.port_data[20]/SI`` under its port budget, and 228 hold buffers
followed. Detailed routing took 55 minutes on 6 threads (9.4 GB at its peak)
and ended with no violation:

.. code-block:: text

   violations by iteration: 6208 900 516 16 6 6 0
   Total wire length = 347782 um.

The flow's final report read setup +8.2 ps and hold -4.6 ps at 11 endpoints.

Top sign-off run 5 (``signoff run signoff/bipred.toml --record -j 5``, on the
router's output finished with lane-route-5's GDS and views) ended
``SIGNOFF OPEN``: 23 checks passed, and all that failed stands in the pending
list. Against top sign-off run 3:

.. code-block:: text

   setup at SS        -83.6 ps (ICG enable)       ->  +21.0 ps, met
   hold at FF         -56.2 ps, 301 endpoints     ->  -0.78 ps, 6 endpoints (u_bcast.stage_burst[153] to bus_data[153])
   port skew at SS    77.1 ps, 258 of 494         ->  52.0 ps, 3 of 494 (u_burst_in.ref_ready)
   slew at SS         5 pins, 0.469 ns            ->  4 pins, 0.344 ns (u_reorder.g_lane[6].g_entry[0].value[84]/SI)
   static drop        1.272%                      ->  1.331%, passed
   rtl registers      22 undecided                ->  24 undecided (u_desc_in.decode_height)

equiv and rtl still report the 8 rewired lane scan inputs under their 'tool:'
rows; drc passed on 461 of the 2,304 windows; gatesim 24 of 24, bench 16 of 16,
mutants (survivors 20, 23 and 93, as in runs/mutants.rst), lvs, routing and ir
passed. levels stays open, since the lane's own run is not a pass.

Lane
----

Lane sign-off run 4 on ``lane-route-5`` (the router's output, as in lane
sign-off run 2) ended ``SIGNOFF OPEN``: 24 checks passed, open ir (0.536% VDD,
0.556% VSS), slack (setup -7.3 ps, hold -1.6 ps) and clocks (57.0 ps at 2 of 279
port registers); routing passes now that its stale pending row is gone.

The ECO stage with every net routed again (``ECO_ROUTE_ALL = 1``) no longer
stopped with DRT-1231. It added 81 hold buffers and swapped one cell's Vt with
the unchanged cells locked, and its router took 1 hour 31 minutes on 8 threads
to no violation; it read setup +6.4 ps and hold +7.0 ps:

.. code-block:: text

   eco: routed: setup -7.3 ps (1 endpoints miss), hold -1.6 ps (3 endpoints miss)
   eco: 225 nets to route again, 112 new instances
   eco: every net routed again (47700 nets lose their wires)
   violations by iteration: 12863 2020 1409 63 6 6 0
   eco: after the ECO: setup 6.4 ps (0 endpoints miss), hold 7.0 ps (0 endpoints miss)

Lane sign-off run 3 on that result ended ``SIGNOFF FAIL`` (21 passed): its
routing check found 13,221 Min_Area markers on M2 and others, drc found 13,580
V1 enclosures on M2 among others, and lvs found 19 shapes of the database
missing from the GDS; slack passed. The DEF that sign-off wrote holds no patch
shape for any net (86,659 in the router's own output of lane-route-5): the
router's minimum-area patches did not reach the database. The cause was not
found. The lane was finished again from the router's output, and the routing
ECO stays out of the default chain.

Vt ECO
------

flow/common/vt_eco.tcl swaps cells between the R, L and SL flavours, which share
one footprint, so that no cell moves and no wire changes: one cell a setup path
faster, one a hold path slower, each where its output keeps 5 ps of the other
check, and slow slews' drivers faster; a swap stays only if neither worst slack
gets worse. On the routed wires' parasitics:

.. code-block:: text

   lane: routed: setup -7.35 ps (1 miss), hold -1.63 ps (3)  ->  9 swaps: setup 2.60 ps, hold 2.32 ps
   top:  routed: setup 8.16 ps, hold -0.78 ps (5)            ->  209 swaps: setup 8.16 ps, hold 2.34 ps

These are the flow's own figures. Neither result had a sign-off run in this
pass, so make lane-vt-eco and make top-vt-eco are not in the default chain and
the misses above stay in the pending list.

Own checks
----------

On ``top-route-4``: scan shift PASS (103,527 scan flops, chains of 14,730 and
14,731 and 413), four-state PASS, SLVT 6.34% of 28,219 cells, floorplan PASS
(66 checks), IR sum PASS (0.556% + 1.331% = 1.888%). Flat timing (lane sign-off
run 4 and top sign-off run 5) FAIL: func setup at SS -25.3 ps at
``u_lane4/u_control.g_reference[1].read_pointer[1]`` to ``port_data[64]``, the
lane's own setup miss seen flat; hold at FF -23.1 ps in both modes, worst
``u_bcast.bus_data[224]`` to ``u_lane7/u_control.port_word[216]``; shift setup
passes. The lane's own checks are those of the third pass.

CI
--

``ci-trial-7`` ran .ci/run on a clean clone of ``3026334`` with an empty HOME:
11 steps passed and none failed. The CI run of ``800d1cb`` had failed at its
model step, since apt's pytest served only the system's Python and not the
python3 on PATH; ``c45591e`` installs it for the python3 that runs the tests.

.. image:: bipred_route.png
   :width: 320

The routed top of ``top-route-4`` (scripts/layout_picture.py on its
``6_final.odb``).
