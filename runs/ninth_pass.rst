Ninth pass: the south nets on M5, the M8 straps, and hold from the lanes' outputs
=================================================================================

This pass took on the three misses that ``top-route-9`` left (runs/eighth_pass.rst):
the slew at ``ring_in[6]``'s mouth buffer, flat hold at FF, and the M7 straps'
ends. It rebuilt the top on the same lane twice (``top-route-10``, then
``top-route-11`` from global route on).

The south nets across the centre channel
----------------------------------------

Top sign-off run 8 read 0.363 ns of slew at SS at ``south_ring_in_6_5993/A``
(limit 0.32 ns). Its SPEF shows why: 6,822 ohm in one segment of the port's net,
the 218 um run up the centre channel, which the router had put on M3 at the
south pins' wide rule (0.09 um). The kit's extraction rules, which sign-off
reads, hold one resistance a layer, that of its minimum width, whatever a
wire's width: 31.3 ohm/um on M3, 19.0 on M5, 12.5 on M7. So the wide rule
gains nothing at sign-off on M3. Slews at SS at each south input's first cell,
from an OpenSTA session on run 8's SPEF and constraints:

.. code-block:: text

   channel run on        nets                                             slew at the first cell (ps)
   M5 (minimum width)    scan_in[0], ring_in[4], ring_in[7], clk, ring_clk      118 to 151
   mostly M3 (wide)      the other scan_in and ring_in, rst_n, test_mode,       152 to 283
                         scan_en, ring_rst_n
   M3 (wide)             ring_in[6], 23 fF with its neighbours' coupling        363

``f17611a`` gives global route no M2 or M3 capacity in the centre channel,
from the die's edge to 4 um below the spine's lowest row, between the lanes on
either side of the south pins (flow/top/south_pins.tcl). On ``top-route-9``'s
tree stage, in a scratch session with the flow's settings (``south-trial-2``),
every south net's channel run then lay on M5 (213.8 to 222.3 um of M5 guide a
net, at most 8 um of M3 at the ends), with no overflow. The clock ports' nets
(``clk``, ``ring_clk``) were on M5 already and stay there.

The M7 straps
-------------

pdngen ends each net's M7 straps at that net's outermost M8 crossings. With M8
at a 12.5 um pitch from a 5 um offset, VSS lowest, the VDD straps began 6.96 um
above the core's lower edge and the VSS straps ended 5.93 um below its upper
edge; the floorplan check wants each within an M7 pitch (5.4 um). Running them
to the die's edges made M7 supply pins (runs/eighth_pass.rst). A single net's M8
straps span a multiple of the pitch, and the core is 474.39 um high: at 12.5 um,
no offset brings both nets within 5.4 um of both edges. ``18fbdb0`` lets the
plan pick the M8 pitch (down from 12.5 um in 0.1 um steps) and offset (VDD
first, ``-starts_with POWER``) that leave the larger gap smallest: 12.3 um from
2.04 um, 4.0 um at most. pdngen on ``top-route-9``'s floorplan in a scratch
session gave 39 M8 straps a net, M7 from 2.16 to 471.48 um for VDD and from 5.08
to 474.40 um for VSS, and 76 supply pin shapes, all on M9. A first try with one
M8 stripe command a net (``-nets``) gave VSS a single M8 strap, without a
message.

Hold from the lanes' outputs
----------------------------

With the port budgets counted as at the top's sign-off (below), flat timing on
top sign-off run 8 and lane sign-off run 11 fails hold at FF only on paths from
a lane's output into the top, 19 endpoints with a total of -72.8 ps:
``u_lane7/bus_credit[0]`` to ``u_dispatch.credit_pulse[14]`` -13.3 ps, then
the dispatcher's other credit and free pulses, the collectors' ``sample_valid``
and ``sample_data`` (from ``smp_*``, to -7.1 ps) and one scan input
(``u_ring_node.response_data[5]/SI``, from ``u_lane7``'s chain, -4.9 ps). At the top's own sign-off the same credit path passes
by 2.5 ps. The lane's view gives ``bus_credit[0]`` an arc of 286.2 ps at its
load; the top derates it early to 271.9 ps. Flat, the output left 252.6 ps after
the lane's clock pin. OpenSTA's ``write_timing_model`` (its source, read for
this) sets the derates aside while it builds the model and takes each clocked
output's arc from the latest arrival. In a session of the lane alone at FF on its
view's parasitics and constraints, each output's earliest arrival with derates
against its latest without them:

.. code-block:: text

   output          earliest, derated (ps)   latest, no derate (ps)   ratio
   bus_credit[0]   260.1                    284.6                    0.914
   bus_credit[1]   265.8                    291.0                    0.913
   slot_free       245.5                    267.1                    0.919
   smp_valid       258.7                    283.1                    0.914
   smp_data[0]     264.8                    290.8                    0.911
   ring_out[0]      91.4                    104.9                    0.871

``6598338`` has the top's flow constraints (flow/top/flow.sdc, not sign-off's)
take the lanes' arcs at 0.85 early, so that hold repair leaves room for these
paths; sign-off's constraints keep 0.95 on every cell. On run 8's layout that
derate puts 96 endpoints under zero hold slack at FF (38 at 0.88), which the
flow's hold repair then mends.

Port budgets in flat timing
---------------------------

The top's constraints count the port budgets from the register nearest the mean
clock arrival (``at_mean_arrival``, sign-off's SDC helper). At the top's own
sign-off the helper leaves blocks out of the mean, so it is a top register's.
Flat, the lanes' 97,296 registers join the mean, which then fell on a lane
register clocked 39 ps before the top's at FF, and the top's inputs failed hold
by up to 36.4 ps against a clock that no register on their paths sees.
``6a62a0f`` has scripts/flat_timing.tcl leave the lanes' registers out of the
mean, as the top's sign-off does: the flat sessions on runs 8 and 11 then count
from ``u_reorder.g_lane[6].g_entry[1].value[46]`` at SS and
``g_collect[0].u_collect.row_data[20]`` at FF, the registers that top sign-off
run 8 named. Func setup at SS stays +4.0 ps; hold at FF goes from -36.4 ps to
-13.3 ps, each miss a lane output (above). The script fails if no lane register
was left out or a budget still counts from a lane register; on constraints that
source a copy of the helper whose list of latencies has another name, it failed
with "no lane register was left out of the mean clock arrival".

The top on ``6598338``: ``top-route-10``
---------------------------------------

``top-route-10`` is the top at ``6598338`` on ``lane-route-8``'s views (a copy
of that build's lane folder with its finishing stamp, dates set to one instant,
so that only the top was built), at 10 threads, 1 hour 36 minutes. The tree
stage put 5,341 hold buffers in (5,052 on ``top-route-9``); global route read
setup +9.4 ps, hold repaired to +10 ps with 494 buffers, and no overflow; the
router ended with 0 violations; the Vt ECO made 291 swaps and read setup
+8.78 ps and hold +4.14 ps. scripts/check_floorplan.py on the routed top: PASS,
66 checks, routing/supply and pins/supply among them (76 supply pin shapes, all
on M9).

Lane sign-off run 12, in that build folder on the same lane database as runs 10
and 11 (-j 3, beside the top's build, 46 minutes): SIGNOFF PASS, 28 checks
passed, the same figures.

Top sign-off run 9 on ``top-route-10`` (-j 8, 1 hour 26 minutes, drc 62
minutes): SIGNOFF OPEN, 28 checks passed, electrical open on its pending row.

- Setup +12.9 ps at SS, hold +5.3 ps at FF (``desc_valid`` to
  ``u_desc_in.desc_ready``), clock slew 47.6 ps, port skew 42.0 ps, clock skew
  119.0 ps, static drop 2.16% with the lanes' 351.6 mW stated, 29,130 placed
  cells, drc passed on the 461 windows that the deck reads, levels passed on
  lane sign-off run 12.
- Slew: five pins over at SS, the worst ``wire6004/A`` 0.575 ns, the first
  buffer of ``clk``, then ``wire11454/A`` (``ring_in[1]``) 0.399 ns,
  ``wire11450/A`` 0.358 ns, ``wire11444/A`` 0.354 ns and ``wire11443/A``
  0.322 ns. Every channel run now lay on M5 (4.26 to 4.37 kohm a net), and
  ``ring_in[6]`` fell to 10.9 fF, but the router laid the nets on adjacent M5
  tracks for 215 um: ``clk`` carried 49.6 fF, 24.1 fF of it coupled to
  ``ring_in[1]`` and 18.9 fF to ``ring_out[7]``. ``6d5078d`` gives the south
  pins' nets, and the clock ports' nets, which the tree leaves without a rule,
  five times the minimum spacing on M5.

Flat timing (``6a62a0f``'s script, 4 threads) on top sign-off run 9 and lane
sign-off run 12: PASS in all four sessions, func setup at SS +4.0 ps, func and
shift hold at FF +5.3 ps, shift setup +481.9 ps. The budgets count from
``u_reorder.g_lane[6].g_entry[1].value[63]`` at SS and
``g_collect[7].u_collect.g_tag[0].value[6]`` at FF, the registers that top
sign-off run 9 named, and the worst hold path is the top sign-off's. No path
from a lane's output misses; with ``6598338``'s derate the top's hold repair
covered them.

The top on ``6d5078d``: ``top-route-11``
---------------------------------------

``top-route-11`` is ``top-route-10`` from global route on, with ``6d5078d``'s
spacing on the south nets (a copy of ``top-route-10``'s build folder with the
global route and later results removed, dates set to one instant; its tree
stage is ``top-route-10``'s), at 10 threads, 1 hour 36 minutes, most of it in
detailed routing. Global route: 38 nets on the south pins' rule, no overflow,
setup +4.8 ps after repair, 382 hold buffers; the router ended with 0
violations; the Vt ECO made 276 swaps and read setup +16.83 ps and hold
+4.85 ps. scripts/check_floorplan.py on the routed top: PASS, 66 checks.

Sign-off's electrical and parasitics checks alone, in an output folder of their
own, passed 13 of 14 items on it, the one failure being the pending row
``bipred:electrical`` with nothing under it; the worst slew of the top was
0.308 ns (``place5677/A``). An OpenSTA session on that SPEF read 133 to 261 ps
at SS at the south inputs' first cells (``clk`` 184 ps, ``ring_clk`` 151 ps).
``698c31c`` removes the row (its message gives 152 ps as the lowest of these,
read from part of the list).

Top sign-off run 10 on ``top-route-11`` (checkout at ``698c31c``, -j 8, 1 hour
12 minutes, drc 53 minutes): **SIGNOFF PASS**, 29 checks passed, with lane
sign-off run 12 (SIGNOFF PASS) under the levels check. Setup +17.8 ps at SS,
hold +6.1 ps at FF, clock slew 49.4 ps, port skew 40.2 ps, clock skew
123.3 ps, static drop 2.16% with the lanes' 351.5 mW stated (scripts/ir_sum.py:
0.292 + 2.158 = 2.450%, PASS), 28,908 placed cells, 343,004 in all levels, drc
passed on the 461 windows that the deck reads. This is the first run in which
both levels pass; neither was built by one ``make signoff`` from an empty build
folder (the lane is ``lane-route-8``'s build, the top was built on a copy of
it), so release 1.1 from a fresh clone is still to run.

Flat timing on top sign-off run 10 and lane sign-off run 12 (4 threads): PASS in
all four sessions, func setup at SS +4.0 ps, func and shift hold at FF +5.5 ps,
shift setup +513.8 ps.

The project's other checks of the top on ``top-route-11``: scan shift PASS
(eight chains, 103,783 scan flip-flops with the lanes'), four-state PASS,
SLVT 6.67% of 28,908 cells, PASS.

CI
--

``ci-trial-17`` ran .ci/run on a clean clone of ``6598338`` with an empty HOME,
at low priority beside ``top-route-10``: 11 steps passed and none failed in 20
minutes. ``ci-trial-18`` ran it on ``698c31c`` in the same way, beside top
sign-off run 10: 11 passed and none failed.
