Eighth pass: release 1.0, and the top's south inputs
====================================================

This pass built release 1.0 from a fresh clone (runs/release_1.rst), and
rebuilt the top on the lane's new views with a buffer at the spine's edge for
each far south input (``top-route-9``).

The top's south inputs
----------------------

Top sign-off run 7 read 0.537 ns of slew at SS at ``scan_in[0]``'s first
buffer (limit 0.32 ns). The south pins stand at the die's lower edge in the
centre channel, which has no rows, and every south input's net runs about
220 um up the channel to the spine. On the tree stage of ``top-route-8``
(built on ``lane-route-8``'s views), global route in a scratch session, with
the south pins' wide-wire rule and the flow's layer settings, put these slews
at SS on each south input's first cell (estimated from the global route):

.. code-block:: text

   variant                                   scan_in[0..7] (ps)   ring_in[0..7] (ps)   clk, ring_clk (ps)   rst_n (ps)
   as built                                  444 to 555           210 to 357           282, 280             171
   no M4 or M5 capacity in the channel       288 to 496           181 to 210           202, 389             171
   buffer at the channel's mouth             163 to 263           167 to 269           282, 280             278
   both                                      162 to 170           165 to 172           201, 389             171

The global route's guides showed why ``scan_in`` was worst: after 218 um of M3
up the channel, each ``scan_in`` net ran 124 um along the spine on M4 at the
minimum width to its first buffer, which the placer had put beside the scan
chain's head. A buffer at the channel's mouth ends the port's net there. Taking
M4 and M5 out of the channel moved the data nets onto the wide M3 wires, but
``ring_clk``, which the tree routes from M5 up, then went to 389 ps, so the
flow takes the mouth buffer alone (flow/top/south_buffers.tcl, from the tree
stage's start, ``e467dee``): a ``BUFx4`` at the mouth for each south input
whose nearest load lies over 20 um away, 16 ports on ``top-route-9``
(``ring_in`` and ``scan_in``). On ``top-route-9``'s global route the flow's
report shows no slew violation (smallest slack to the limit 0.10 of it), where
``top-route-8``'s showed one.

The M7 straps
-------------

The project's floorplan check failed on top-route-7 at routing/supply: pdngen
ends the M7 straps at their last M8 crossing, 6.96 um above the core's lower
edge (VDD) and 5.93 um below its upper edge (VSS). The plan has M7 to M9 over
the whole die. ``cc063d2`` ran the M7 stripes to the die's edges
(``-extend_to_boundary``); on ``top-route-8``'s floorplan the grid has 5,133
M6-M7 vias a net with or without it, so no lane supply pin lay in the added
ends. On ``top-route-9``, which was built with it, scripts/check_floorplan.py
(routed stage) passes routing/supply but fails pins/supply: the extended
stripes became 424 supply pin shapes on M7 at the die's edges, where the
unit's supply pins are on M9 alone. ``411c0ee`` takes the extension out again,
and the row top_supply_straps stays open.

The finishing stage's GDS merge
-------------------------------

The flow's finishing stage merges the GDS again at every call (its merge rule
depends on a target that is always out of date), and each merge writes new
dates into the file: two merges of the same lane differ in 1,290 bytes. So every
make call that passed through ``lane-final`` gave the lane a new GDS, and in a
whole ``make signoff`` the top's build did so after the lane's sign-off had read
and hashed it; the top's levels check wants the lane's run on the same GDS.
The release run (runs/release_1.rst) shows it. ``make lane-final`` and
``make top-final`` now run the stage only when the Vt ECO's output, and at the
top the lane's GDS, is newer (``fac8738``); checked on an empty build folder
with the flow command replaced by echo: the first call ran the stage and the
second did not.

The top on the new lane views: ``top-route-9``
----------------------------------------------

``top-route-9`` is the top at ``e467dee`` on the views of ``lane-route-8``
(a copy of that build's lane folder, dates refreshed, so that only the top was
built), at 4 threads beside the release run; 3 hours 3 minutes, of which about
2 hours 20 in detailed routing. The tree stage put 5,052 hold buffers in; global
route read setup +8.1 ps and hold +9.4 ps with no slew violation; the Vt ECO
made 306 swaps and read setup +7.82 ps and hold +2.48 ps.

A lane sign-off was run again first in that build folder (lane sign-off run
11, the same database as run 10 with the GDS merged again): SIGNOFF PASS, 28
checks passed, the same figures as run 10.

Top sign-off run 8 on ``top-route-9`` (``e467dee``, -j 5, 1 hour 42 minutes):
SIGNOFF FAIL, 25 checks passed; slack, clocks and levels failed only because
their pending rows had nothing left under them (each said "remove the row"),
and electrical stayed open on one slew. With those rows removed, one miss of
the specification is left at the top.

- Hold at FF +2.5 ps (``u_bcast.stage_descriptor[0]`` to
  ``g_collect[7].u_collect.g_tag[4].value[0]``): the miss of run 7 at
  ``u_lane7/slot_free`` (-2.3 ps) is gone on the new views. The checks slack
  and clocks failed only on their pending rows, which no longer had anything
  under them: the clock slew of ``u_bcast.bus_addr[0]`` (78.8 ps in run 7) is
  under the limit, with no clock buffer added beside it (the tree stage found
  no register clock pin over 60 ps at SS).
- Slew: one pin over, ``south_ring_in_6_5993/A``, 0.363 ns at SS (0.344 ns at
  TT, 0.334 ns at FF), the mouth buffer of ``ring_in[6]``. The ``scan_in``
  ports' first cells are no longer over. The net from the port to the mouth is
  the 220 um channel wire alone; on global route its estimate was 266 ps, and
  detailed routing put it 97 ps higher. Not fixed in this pass: taking M4 and
  M5 out of the channel (table above) brings the data nets to 165 to 172 ps but
  ``ring_clk`` to 389 ps, unless the clock ports' nets get the wide rule too,
  which was not tried.
- Setup +12.1 ps at SS, clock slew 50.6 ps, port skew 41.7 ps, clock skew
  120.5 ps, static drop 2.05% with the lanes' 351.5 mW stated, 28,758 placed
  cells, drc 0 on the windows that the deck reads; levels passed on lane
  sign-off run 11, which judged the same lane GDS.

Flat timing on ``top-route-9``
------------------------------

scripts/flat_timing.py (4 threads, 23 minutes) on top sign-off run 8 and lane
sign-off run 11: func setup at SS +4.0 ps and shift setup +491.1 ps pass; hold
at FF fails in func and shift at -36.4 ps (total -1,820.8 ps). The worst paths
are the top's inputs (``ref_valid`` to ``u_burst_in.port_valid`` -36.4 ps,
``out_ready`` to ``u_out_port.skid_valid`` -34.0 ps, ``desc_valid`` -29.7 ps,
data inputs to -14.5 ps), then ``u_lane7/u_control.bus_credit[0]`` to
``u_dispatch.credit_pulse[14]`` at -13.3 ps. The inputs' budgets count from
the register at the clock's mean arrival (``at_mean_arrival``). In the flat
session that mean takes in the lanes' registers, and the reference is
``u_lane7/u_horizontal1.coefficient3[0]`` at 388.5 ps early at FF; in the
top's sign-off, where the lanes are timing views, it is
``g_collect[0].u_collect.row_data[20]``, a top register. The top's tree now
reaches the lanes' later clock pins (views with the routed wires), so the top's
input registers sit later too, and against a lane register's arrival their
hold falls short. Which reading the port budgets mean for the whole unit is not
settled in this pass; the miss stays listed in signoff/pending.

Not done in this pass
---------------------

- ``ring_in[6]``'s slew at the mouth buffer (above).
- Flat hold at the inputs (above).
- The own checks other than the floorplan check and flat timing (scan shift,
  four-state, Vt share, static-drop sum) were not run on ``top-route-9``; the
  release run ran them on its own databases.
- Lane utilisation 52.6% (the lane was not rebuilt).
