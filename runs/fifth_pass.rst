Fifth pass: the lane rebuilt for its misses, the top's scan tail, and the Vt ECO in the chain
=============================================================================================

This pass changed the lane's RTL, constraints and grid and the top's scan
stitching and tree stage, rebuilt the lane from synthesis (``lane-route-6``),
built the top twice (``top-route-5`` on lane-route-5's routed database with
new views, as a trial of the top's changes; ``top-route-6`` on lane-route-6),
and put the Vt ECO into the default chain. The locked limits now carry the
frozen outlines as goals on die area, width and height (``db499d5``); both
outlines lie inside them.

Findings, causes and fixes
--------------------------

Lane setup (``e2ae6bc``). Lane sign-off run 4 missed setup at
``u_control.g_reference[1].read_pointer[1]`` to ``port_data[64]``: the pointer's
QN drove 15 loads at 264 ps of slew, and the decoded one-hot select went
through an OR3x4 with 23 loads and two buffers with 25 and 32 loads before the
AND-OR of the 120-bit head word. The select is now registered, decoded a cycle
early from the pointer's next value, in two copies (one inverted, so that
synthesis keeps both), each driving 60 bits. The lane bench passed (16 of 16),
as did mutants and coverage, with the survivors of runs/mutants.rst.

Flat timing against the hierarchy (``f36dcfa``, ``b4b9397``, ``063d258``,
``f451cc6``). The flat report of the setup miss above reads 160.5 ps of slew at
``u_lane4/delaybuf_64_clk/A``: one leaf of the top's tree
(``clkbuf_leaf_29_clk_spine``) drove the clk pins of ``u_lane4`` and
``u_lane5``, 60 um on either side, with 47.4 fF, and the wire to the lane pin
took 51.9 ps. The lane's own run had a BUFx4 edge at its port (36 ps), and its
views had none at all, since they drop the driving cells. Launch and capture
diverge at the lane pin, and the slower edge made the launch's delay chain
(nine BUFx12) 22 ps later and the capture 9 ps later than in the lane's own
run; common-path pessimism was credited in both (36.3 ps flat). The same edge
clocks every lane register later than the views said, which is the hold miss
of 23.1 ps at ``u_bcast.bus_data[224]`` to ``u_lane7/u_control.port_word[216]``.
The fix is at both ends: flow/top/lane_clock.tcl puts a BUFx12 beside each lane
clock pin after the tree; the lane's constraints drive the clock ports from
that cell, and its views take 10 to 30 ps of transition there, which raised the
views' hold requirement at ``bus_data`` by 6.5 ps at FF (lane-route-5's
database, 132.7 to 139.2 ps at ``bus_data[216]``). scripts/flat_timing.py now
fails where a lane clock pin's loads see more than the lanes' 30 ps; on the
sign-off data of top-route-4 it failed with 15 of 16 pins over, worst 98.5 ps
(``u_lane0/ring_clk``). The lane's input arrival stays at 0 ps after the mean
clock arrival, earlier than any top register delivers it.

Scan tail (``b4b9397``, ``984e143``, ``e5caffb``). Each top chain now starts at
``u_lane7/scan_out[k]`` and ends on the top's own flops, which take over the
gate ahead of ``scan_out[k]`` (``SCAN_HEAD_INST = u_lane7``), so ``scan_in[k]``
reaches ``u_lane0/scan_in[k]`` as the RTL ties it. The port then reached lane 0
directly, and since the lane's views keep arcs on their scan pins in every mode,
the top's global route read -116.2 ps from ``scan_in[2]`` to ``u_lane0``. In the
functional mode those pins reach only SI pins that ``scan_en`` deselects, so
setup from the scan inputs is a false path there, with a crossing entry of
scheme other (sign-off listed them as asynchronous inputs otherwise); setup to
``scan_out`` is a false path in the top's flow constraints for the same reason.
In the lane each chain now ends on its flop nearest its scan output.

Static drop (``b4b9397``). The lane's M5 straps stand at 2.7 um, half the top's
pitch; the pin slots between them fell from 487 to 437 for 319 pins.

Tree-stage repair at the top (``aa966b9``). With the new views the top's tree
stage stopped with RSZ-0060 after 4,890 hold buffers, 16.5 ps short at the
burst port's registers. ``REPAIR_MAX_BUFFER_PERCENT = 30`` let it finish at
+10.0 ps after 5,146.

Slew margin (``b4b9397``). The top repairs slew with a 20% margin, as the lane.

Vt ECO and the lost patches (``c4785c5``, ``f451cc6``). Lane sign-off run 5
found the Vt ECO's routed lane without the router's minimum-area patches, as
lane sign-off run 3 had found the routing ECO's: 13,328 Min_Area markers on M2,
13,342 V1 enclosures in drc, 10 database shapes missing from the GDS, and a
DEF with 324 RECT shapes. Sign-off's own note names the cause: 'no wire has a
patch: extract_parasitics drops them, so write the database and the DEF before
it'. Both ECO scripts extract before they write. flow/common/vt_eco.tcl now
lists its swaps, and flow/common/vt_apply.tcl applies them to the router's
output in a session of its own, with no extraction. The Vt ECO also swaps a port
register's leaf clock buffer where the register lies over ``VT_ECO_PORT_SKEW``
from the port registers' mean (lane 30 ps, on late arrival at SS).

Lane, ``lane-route-6``
----------------------

The lane's flow ran at ``3bb90b6`` on 10 threads, from an empty build folder.
Synthesis gave 43,158 cells (9,671 um2; 43,154 in sign-off's count, against
42,115 before). Placement read -15.2 ps at SS after detailed placement (-31.4 ps
on lane-route-5). The tree stage's repair, to 10 ps of setup and 15 ps of hold,
added 3,309 hold buffers (2,271 on lane-route-5) and ended at +10.4 ps of
setup. Global routing had no overflow and read +10.2 ps, with 210 hold buffers.
Detailed routing took 1 hour 36 minutes on 10 threads (23.1 GB at its peak):

.. code-block:: text

   violations by iteration: 20093 2917 2122 108 18 0
   Total wire length = 360677 um.

The flow's extraction read setup +14.0 ps and hold +0.24 ps. The Vt ECO (at
``f451cc6`` and ``e5caffb``) made four swaps:

.. code-block:: text

   vt_eco: routed: setup 14.02 ps (0 endpoints miss), hold 0.24 ps (0 endpoints miss)
   vt_eco: round 1, 1 swaps: setup 14.02 ps (0 endpoints miss), hold 2.32 ps (0 endpoints miss)
   vt_eco: 272 port registers on clk, mean clock arrival 379.1 ps, farthest 40.7 ps from it
   vt_eco: port registers after the swaps: mean 379.1 ps, farthest 36.7 ps from it
   vt_apply: 4 swaps applied from .../5_4_vt_eco.swaps

The swaps were ``place6271`` to R for hold, the leaf clock buffers
``clkbuf_leaf_35_clk_regs`` and ``clkbuf_leaf_32_clk_regs`` to R for
``u_control.port_word[86]``, which was early, and the transpose buffer's
``clkbuf_1_0__f_u_transpose1.g_row[13].g_column[5].entry_clk`` to SL for a late
chain end. The router's output DEF held 86,772 RECT shapes, and so did the
finished lane's.

Lane sign-off runs on ``lane-route-6``:

.. code-block:: text

   run 5 (Vt ECO written after extraction)  SIGNOFF FAIL, 21 passed: routing 13,328 Min_Area on M2,
                                            drc, lvs (10 shapes missing); sdc (clock ports without a driving
                                            cell); clocks 50.056 ps at u_control.port_word[86];
                                            setup +14.0 ps and hold +2.3 ps passed, ir passed
   run 6 (vt_apply, clock ports on BUFx12)  stopped after sdc: 'clk, ring_clk: driven by BUFx12_ASAP7_75t_L,
                                            and the specification has BUFx4_ASAP7_75t_R'; lvs, routing and
                                            clocks passed
   run 7 (clock ports on BUFx4)             stopped: the pending rows of slack, clocks and ir had nothing
                                            under them
   run 8 (files of 1961353)                 SIGNOFF PASS, 28 checks passed

Against lane sign-off run 4 on lane-route-5:

.. code-block:: text

   setup at SS        -7.3 ps (read_pointer[1] to port_data[64])  ->  +14.0 ps
   hold at FF         -1.6 ps, 3 endpoints (window data pins)     ->  +2.3 ps
   port skew at SS    57.0 ps, 2 of 279                           ->  44.6 ps, 0 of 279 (u_control.port_word[204])
   static drop        0.536% VDD, 0.556% VSS                      ->  0.292% VDD, 0.288% VSS (u_window1.u_ram_lo)
   cell area          8,622 um2                                   ->  8,748 um2
   wire length        359,252 um                                  ->  360,677 um

Mutants caught 28 of 30 and 19 of 20 in control, with the survivors of
runs/mutants.rst (7, 20 and 94); coverage 622 of 622 lines and 181 of 181
branches; gatesim 24 of 24, bench 16 of 16; drc, lvs and routing passed.

.. image:: bipred_lane_route6.png
   :width: 120

The routed lane of ``lane-route-6`` (scripts/layout_picture.py on its
``6_final.odb``).

Top, ``top-route-5`` (trial on lane-route-5)
---------------------------------------------

A trial of the top's changes, built at ``984e143`` on 4 and 5 threads in a
build folder of its own, on lane-route-5's routed database with views written
again under the new lane constraints. Its tree stage first stopped with
RSZ-0060 (above). Global routing had no overflow; setup read -116.2 ps from
``scan_in[2]`` to ``u_lane0``, before the false path. Detailed routing took
1 hour 23 minutes on 5 threads:

.. code-block:: text

   violations by iteration: 10144 1279 718 9 2 2 0
   Total wire length = 345202 um.

Its Vt ECO still wrote the database after extraction, so routing (194 corner
spacings on M2 and Min_Area markers) and lvs (5 shapes missing from the GDS)
failed as on the lane; the run was stopped during drc. The other checks, at
``e5caffb``'s constraints apart from the crossing entry:

.. code-block:: text

   equiv              PASS (the 8 rewired lane scan inputs are gone)
   rtl                every register decided; only the stale pending row failed
   slack              setup +16.0 ps at SS (u_burst_in.u_port_gate.u_icg/ENA), hold +2.0 ps at FF
                      (g_collect[1].u_collect.g_tag[3].value[2]); only the stale pending row failed
   clocks             port skew within 50 ps; only the stale pending row failed
   crossings          scan_in[k] to u_lane0.scan_in[k] unlisted (asynchronous by the false path)
   electrical         4 slews over 0.32 ns at SS, worst wire10875/A 0.4769 ns
   sdc, exceptions, constrained, ir, gatesim 24 of 24, bench 16 of 16, coverage: PASS

The undecided registers of u_desc_in were decided once no lane input differed,
as the pending row's finding said they might be; a rewrite of the footprint
span as an explicit carry chain, which decided them in a trial of the check's
proof on ``desc_in`` alone, was not needed and is not in the RTL.

The two worst slews, at ``wire10875/A`` and ``wire10884/A``, are the first
loads of ``ring_in[6]`` and ``ring_in[0]``: the ports sit at the south edge at
x 232.9 and 231.8 um and those buffers at y 221 um, across the centre channel,
which has no rows, so the port's driver sees about 220 um of wire with no
buffer. The other two pins were not read out. This is open.

Top, ``top-route-6``
--------------------

Built at ``e5caffb`` on 8 threads on lane-route-6's views; detailed routing took 57 minutes (0 violations, 342,150 um). Vt ECO: setup +2.80 ps, hold -2.78 to +1.97 ps, 93 cells changed. Top sign-off run 6 ended SIGNOFF FAIL with 23 passed: equiv, crossings, clocks, rtl registers, drc, lvs, routing and levels pass (the last three rows were stale); open are hold -1.5 ps at one endpoint (out_ready to u_out_port.out_valid), 7 slews up to 0.544 ns and static drop 3.84% on VDD at u_lane0, whose cause was not analysed.

Own checks
----------

Lane-route-6: scan shift, four-state and SLVT share (9.22%) pass; the floorplan check fails on utilisation (52.6% against 52%). Flat timing and the top's own checks were not run in this pass. ci-trial-8 on ``72399a6`` failed the two RTL four-state runs (Icarus refused the new part-selects), which the next commit rewrote; its rerun was not finished.
