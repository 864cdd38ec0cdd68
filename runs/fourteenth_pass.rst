Fourteenth pass: the top of the repaired RTL
============================================

This pass finds why the top's tree stage stopped on ``top-14``
(thirteenth_pass.rst), mends the flow there, and lays the top out on the core
reset repair of ``390c5bf`` (``top-route-14``).

Cause of the tree stage's stop
------------------------------

The tree stage of ``top-14`` was run again on its placed top (the same
3_place.odb) with one more edit after the stage's own: the constraints read
against the built tree, as flow/common/post_cts.tcl reads them before repair,
then arrivals and hold paths reported at both corners, ahead of any repair.
The burst port's 258 input registers were clocked 185 ps after the mean clock
arrival at SS:

.. code-block:: text

   mean clock arrival, SS                              858.7 ps
   u_burst_in.u_port_gate.u_icg/CLK                    876.8 ps
   u_burst_in.port_data[36]$_DFF_P_/CLK              1,043.9 ps
   hold at FF, ref_data[36] to port_data[36]/D        -155.9 ps (before the flow's 10 ps margin)

flow/top/port_gate.tcl put a fixed seven BUFx12 ahead of the port gate, which
on ``top-route-3``'s tree moved the port registers from 77.1 ps ahead of the
mean to near it. This tree clocked the gate later than that one did, before
any edit: the seven buffers (101 ps at FF, 14.2 to 16.1 ps each) took the
registers past the mean instead. Every input register behind the gate then
started hold repair about 230 ps short against its port budget, which counts
from the mean, and the repair ran out of buffers on them.

The edit now counts its buffers from the built tree: it resizes the gate to
ICGx4 as before, then adds one BUFx12 at a time while the port registers' mean
arrival at SS stays more than half a buffer's delay before the mean of all the
top's registers, both read the same way (latest rising arrival; lanes and
clock gates left out), and at most twelve (``ee3a2a3``). On the same placed top:

.. code-block:: text

   port_gate: 258 port registers at 878.0 ps, 6573 registers at 900.9 ps (SS, latest)
   port_gate: buffer 1, port registers at 901.0 ps (+23.0)
   port_gate: u_burst_in.u_port_gate.u_icg resized to ICGx4_ASAP7_75t_R behind 1 clock buffers; port registers +0.1 ps from the mean (SS, latest)

The worst hold ahead of repair was then -102.8 ps, at the collectors' sample
registers, which the lanes' outputs feed, and -74.6 ps at the burst port.

The diagnosis ran at eight threads, ``top-14`` at three. Its repair started
from -228.9 ps at the burst port, where the diagnosis read -155.9 ps ahead of
the margin; the arrivals of ``top-14``'s own run were not read, so that
difference is not explained. The flow's run below, at fourteen threads, gave
the diagnosis' figures at the port gate.

Top (``top-route-14``)
----------------------

``make top-final THREADS=14`` ran in the clone of ``06387b3`` brought to
``ee3a2a3``, from ``top-14``'s placed top: the top's synthesis, floorplan and
placement do not read flow/top/port_gate.tcl, which is the only file that
differs. Stage times, and the first 20 digits of each stage database's SHA-1:

.. code-block:: text

   stage                 seconds   database SHA-1
   1_synth                    23   e8038a101311aa3e2a1b   (top-14, 06387b3)
   2_floorplan (all)         170   01065f2c46b6e9ade940   (top-14)
   3_3_place_gp              349   076479c4eeb534b71a02   (top-14)
   3_5_place_dp              238   698dcfa7becd873b08fc   (top-14)
   4_1_cts                   424   28ffd6a6296f1825daf8
   5_1_grt                   492   8ea663b92ca70f24486d

The tree stage's repair ended at setup +1.05 ps and hold +10.0 ps, with 5,892
hold buffers (it started at -132.4 ps of hold with the margin, TNS
-49,240 ps). Global routing had no overflow (397,325 um), and its repair ended
at setup +0.47 ps and hold +10.0 ps with 190 hold buffers; the stage's report
read setup +0.75 ps.

Detailed routing took 2 h 19 min at 14 threads (73,656 s of CPU time, 12.2 GB)
and ended with no violation (11,324, 1,449, 974, 33, 6, 6, 0 by iteration;
343,773 um of wire):

.. code-block:: text

   stage                 seconds   database SHA-1
   5_2_route               8,368   c65c175254e8a4a67888
   5_3_fillcell               26   2b6000dc9a1dbc9d6c68
   6_1_fill                   23   76e3824590674e3fed0b

The Vt ECO read the routed top at setup +21.99 ps and hold -12.97 ps (34
endpoints), with the flow's constraints (flow/top/flow.sdc, whose early derate
on the lanes' arcs is 0.85 against sign-off's 0.95), and made 169 swaps in
three rounds, ending at hold -10.54 ps at one endpoint:

.. code-block:: text

   vt_eco: port budgets of clk count from u_reorder.g_lane[5].g_entry[1].value[33]$_DFF_P_/CLK, off the mean by slow +0.18 ps, fast +0.38 ps
   vt_eco: routed: setup 21.99 ps (0 endpoints miss), hold -12.97 ps (34 endpoints miss)
   vt_eco: round 1, 157 swaps: setup 21.99 ps (0 endpoints miss), hold -10.54 ps (2 endpoints miss)
   vt_eco: round 2, 8 swaps: setup 21.99 ps (0 endpoints miss), hold -10.54 ps (1 endpoints miss)
   vt_eco: round 3, 4 swaps: setup 21.99 ps (0 endpoints miss), hold -10.54 ps (1 endpoints miss)
   vt_eco: round 4, 0 swaps: setup 21.99 ps (0 endpoints miss), hold -10.54 ps (1 endpoints miss)

The miss left is ``u_lane3/slot_free`` through one AND2 (already R) to
``u_dispatch.free_pulse[3]``, whose leaf clock buffer is already SL: the Vt
ECO has no swap left there. The lane's arc in that path is 240.1 ps at the
flow's 0.85; sign-off times it at 0.95 and the top sign-off run below passes
hold.

Top sign-off run 15
-------------------

``signoff run signoff/bipred.toml -j 10 --record`` ran in the same clone at
``ee3a2a3`` on ``top-route-14``, with ``lane-route-10``'s views and GDS, from
14:25 to 15:51, and ended **SIGNOFF FAIL**, 28 checks passed; failed: clocks;
not applicable: frozen, antenna, rebuilt, faults, record:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 763 s
           fail slew/func/TT: 115.02 ps (at most 60), g_collect[1].u_collect.row_data[71]$_DFF_P_/CLK; 28 of 6573 pins over
           fail slew/shift/TT: 115.02 ps (at most 60), g_collect[1].u_collect.row_data[71]$_DFF_P_/CLK; 28 of 6573 pins over
   SIGNOFF FAIL bipred (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: slack 36 of 36 (setup +22.0 ps at SS, hold +1.2 ps
at FF, at ``g_collect[6].u_collect.g_tag[5].value[8]`` from
``u_bcast.stage_descriptor[8]``), electrical, bench 16 of 16, gatesim 24 of
24, mutants (93.3%, 95% in control), coverage (100% of lines, 99.2% of
branches), equiv, lvs, routing, drc (0 violations on 461 of 2,304 windows;
494,066 markers in 20 rules that stock blocks break too, not judged), ir
(2.104%, with each lane at its run's 41.05 mW; 342.88 mW in all) and levels.
Cell area 4,485.3 um2, 29,479 placed cells, 343,773 um of wire, port skew
65.5 ps and clock skew 183.3 ps by the run's figures. ``--record`` wrote the
top's figures to runs/signoff.csv.

The pins lie on leaf nets of 8 to 10 registers, 80 to 138 um across: the
collectors' gated row clocks of ``g_collect[1]`` and ``g_collect[6]``, and the
entry clocks of ``u_desc_in``. With the flow's own
parasitics of the final database the worst of them reads 121.8 ps at SS. The
tree stage buffers register clock pins over 60 ps at SS on estimated wires
(flow/common/post_cts.tcl); these nets were under that there.

Flat timing (scripts/flat_timing.py, with both levels' sign-off parasitics, run
by hand at 4 threads beside the sign-off run) passed: func setup +4.8 ps at SS
and hold +1.2 ps at FF, shift setup +586.6 ps and hold +1.2 ps, over the top
and 8 lanes, every driver annotated. ``make handoff-lane`` read the lane's
views back: 12 of 12 figures within 0.5 ps of lane sign-off run 16, and
``make handoff-top`` the top's: 12 of 12 within 0.5 ps of top sign-off run 15
(hold +1.2 ps at FF in both modes).

``make checks THREADS=4`` ran after the sign-off run, on ``lane-route-10`` and
``top-route-14``, and ended ``checks: 0 failed``:

.. code-block:: text

   scan_shift bipred_lane: PASS, every chain passes the pattern, lengths 1729 1730 1729 1730 1729 1730 1730 45, 12152 scan flip-flops
   scan_shift bipred: PASS, every chain passes the pattern, lengths 14762 14771 14762 14771 14762 14771 14771 413, 103783 scan flip-flops
   four_state bipred_lane: PASS, bus_credit, slot_free, smp_valid, ring_out known in every cycle from cycle 3 of each clock, over 600 core cycles
   four_state bipred: PASS, desc_ready, ref_ready, out_valid, scan_out, ring_out known in every cycle from cycle 3 of each clock, over 600 core cycles
   vt_share bipred_lane: PASS, SLVT is 9.15 % of 49903 cells (at most 32 %)
   vt_share bipred: PASS, SLVT is 6.02 % of 29479 cells (at most 32 %)
   check_floorplan lane: PASS, 36 checks at the routed stage
   check_floorplan top: PASS, 66 checks at the routed stage
   flat_timing: PASS, func setup at SS: worst slack 4.8 ps over the top and 8 lanes, every driver annotated; func hold at FF: worst slack 1.2 ps over the top and 8 lanes, every driver annotated; shift setup at SS: worst slack 586.6 ps over the top and 8 lanes, every driver annotated; shift hold at FF: worst slack 1.2 ps over the top and 8 lanes, every driver annotated
   ir_sum: PASS, lane and top drops add to 0.292 + 2.104 = 2.396 % (at most 3 %)
   checks: 0 failed

The unit places 428,703 standard cells on these layouts (8 x 49,903 + 29,479).

Lane sign-off run 16
--------------------

``signoff run signoff/bipred_lane.toml -j 4 --record`` ran in the same clone at
``ee3a2a3`` on ``lane-route-10`` from 11:40 to 12:38, beside the top's tree
stage, global routing and detailed routing, and ended **SIGNOFF PASS**, 28
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. Bench 16 of 16, gatesim 24 of 24, slack 42 of 42, clocks 16 of 16,
mutants and coverage passed. ``--record`` wrote its 17 figures to
runs/signoff.csv and left the file unchanged: setup +4.8 ps at SS, hold
+2.4 ps at FF, 41.048 mW and 8,558.3 um2 of cells, as in lane sign-off runs 14
and 15.

CI (``ci-trial-27``)
--------------------

.ci/run ran on a clean clone of ``ee3a2a3`` with an empty HOME, at low
priority beside the lane's sign-off and the top's detailed routing: 11 steps
passed and none failed in 79 minutes.

Routing ECO at the top (``top-route-15``)
-----------------------------------------

``b5377ba`` puts a routing ECO into ``make top-final`` (see the README). Its
first run started at 15:29 in a clone of ``b5377ba`` whose build folder holds
copies of ``top-route-14``'s stages up to the router's output, at 10 threads.
The clock pin edit buffered 29 register clock pins (all 28 of run 15's among
them) and the hold repair that followed added 393 buffers, which left 803 nets
to route again:

.. code-block:: text

   eco: routed: setup 22.0 ps (0 endpoints miss), hold -13.0 ps (52 endpoints miss)
   clock_pin_eco: g_collect[1].u_collect.row_data[71]$_DFF_P_/CLK at 121.8 ps
   ...
   clock_pin_eco: 29 register clock pins over 55 ps at SS given a clock buffer beside them
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 406 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 393 hold buffers.
   eco: 803 nets to route again, 422 new instances

The ECO reads the flow's written constraints (5_route.sdc), whose port budgets
count from the reference register chosen when the tree was built, so its
"routed" reading differs from the Vt ECO's above (52 endpoints against 34).
The router then worked over the whole die for the 803 nets: its first pass
took 39 minutes (5 h 24 min of CPU time) and left 1,633 violations, and the
next took 37 minutes and left 815, at 16:55. The run was stopped there, so that the session could land; the stage
has no database, no Vt swaps and no sign-off yet, and the 29 buffers are not
shown to mend the clock slew. A first try of the same edit with the earlier
eco.tcl, which extracted in the session that writes, reached the same 29 pins, 393
hold buffers and 803 nets before it was stopped for this run.
