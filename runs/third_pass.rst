Third pass: both levels from an empty build folder, with a sign-off run of each
===============================================================================

This pass took the frozen RTL (with ``ed59ad8`` and ``5bca936``) through both
flows from an empty build folder. The stages ran with the flow of ``10e6c92``
(the top's tree stage again at ``f9f3c20``, whose flow files equal it), and both
sign-off runs at ``61926bc``. The lane ran on 10 threads. To
start the top before the lane was routed, the lane's views were first written
from its clock-tree stage (build/flow/lane/views_cts) and the top was placed,
clocked and routed on them on 5 threads. The lane's final views, written from
its routed database one corner a session, then took their place for the top's
final report and its sign-off.

An earlier attempt at this pass, ``lane-route-4`` and ``top-route-2`` at
``43f13f8`` and ``667fbdd``, reached detailed routing of both levels, but the
machine was replaced before either finished and nothing of it was kept. Its
lane detailed routing had been stopped once by the kernel's out-of-memory
killer beside the other runs.

Lane, ``lane-route-5``
----------------------

Synthesis gave 42,119 cells, as in ``lane-route-3``. The window gap of
``43f13f8`` puts the two macros of each window 0.096 um apart. At the clock tree
stage the macro clock pins hung on nets 22 to 54 um from their drivers, the
clock-wire repair added 29 buffers in 20 nets, no register clock pin needed a
buffer beside it, and hold repair added 2,271 buffers. Global routing had no
overflow, setup +0.002 ps at SS and 128 hold buffers:

.. code-block:: text

   post_cts: u_window1.u_ram_hi/clk on clknet_leaf_45_clk through macro_clkbuf_u_window1_u_ram_hi, driver 53.9 um away
   [INFO RSZ-0048] Inserted 29 buffers in 20 nets.
   post_cts: 0 register clock pins given a clock buffer beside them
   [INFO RSZ-0032] Inserted 2271 hold buffers.
   grt:  Total          2470960        628268           25.43%             0 /  0 /  0
   grt:  final |  1 | 187 | 20 | 0 | 13 | +0.0% | 0.002 | ... u_vertical0.result\[14\]$_DFF_P_/D
         Design area 11512 um^2 52% utilization.

Detailed routing took 1 hour 36 minutes on 10 threads (22.4 GB at its peak)
and ended with no violation, the first lane routed clean: the two M4 spacing
violations that ``lane-route-2`` and ``lane-route-3`` left where each window's
macros abutted are gone with the window gap.

.. code-block:: text

   violations by iteration: 19544 2639 1665 66 25 25 0
   Total wire length = 359251 um.

On the routed wires' parasitics the ECO stage read setup -7.3 ps at one endpoint
and hold -1.6 ps at three, swapped one cell's Vt and added 81 hold buffers at
the flow's 10 ps margin, which left 1,040 nets to route again. Its detailed
routing stopped on a cell that the ECO had not touched:

.. code-block:: text

   eco: routed: setup -7.3 ps (1 endpoints miss), hold -1.6 ps (3 endpoints miss)
   eco: 1040 nets to route again, 112 new instances
   [ERROR DRT-1231] Pin u_transpose0.g_row\[11\].g_column\[2\].value\[15\]$_DFF_P_/SE does not have access point

Routing again in the same session after clearing the wires around that pin
restarted with 671,958 violations, and a run on a copy of the routed database
that cleared the wires of every net within 1 um of the 663 changed cells (4,487
nets) stopped at the same pin. The stage was withdrawn from the default chain
(``c652b44``), and both levels were finished from the router's output. The
ECO stage stays open in the pending list.

Top, ``top-route-3``
--------------------

Synthesis of the top with the lane as a black box gave 20,372 cells. Placement
reached 84% of the core with the lanes. The first clock tree stage added 3,024
hold buffers and met hold at the flow's margin, and global routing had no
overflow, with 165 hold buffers. Setup missed at one place:

.. code-block:: text

   grt:  final | 8 | 42 | 4 | 0 | 2 | -0.0% | -126.957 | -142.0 | -493.4 | 8 | u_burst_in.u_port_gate.u_icg/ENA

The enable of the burst port's clock gate comes from ``ref_valid`` through one
AO21, and the port's budget leaves it 500 ps after the mean clock arrival. The
tree clocked the gate's ICGx1 at 489 ps against a mean register arrival of about
900 ps, since the gate took 146 ps into the first buffer of its gated branch and
the builder balanced that branch by clocking the gate early:

.. code-block:: text

   547.1 ^ clkbuf_leaf_6_clk_spine/Y (BUFx12_ASAP7_75t_L)
   693.7 ^ u_burst_in.u_port_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)     (146.5 ps)
   773.5 ^ clkbuf_0_u_burst_in.port_clk/Y (BUFx12_ASAP7_75t_L)       (79.8 ps)
   858.6 ^ u_burst_in.port_data[119]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Resizing every ICGx1 at the top to ICGx4 before the tree (``e1a51d7``) started
hold repair from -76.4 ps instead of -109.3 ps, but the repair then stopped at
its buffer limit (RSZ-0060) after 4,886 buffers with -25.9 ps left at
``g_collect[2].u_collect.sample_data[0]``, and the stage failed. The resize was
withdrawn (``f9f3c20``) and the top was routed without it, so the miss stands.
The tree-stage views add to it: the lane's clock insertion read from them is
higher than from the routed lane, so the top's registers are clocked later
against the gate.

Detailed routing of the top took 1 hour 8 minutes on 5 threads (12.6 GB) and
ended with no violation (9556 1188 917 18 4 4 0 by iteration, 333,240 um of
wire). The lane's abstract from its routed database is identical to the one
from its tree stage that the top was built on.

Whole sign-off runs
-------------------

``signoff run signoff/bipred_lane.toml --record -j 4`` on ``lane-route-5``
(lane sign-off run 2, 23 minutes) and ``signoff run signoff/bipred.toml --record
-j 5`` on ``top-route-3`` with the lane's final views and its GDS merged (top
sign-off run 3, 68 minutes, most of it in drc). Both wrote their figures to
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL bipred_lane (not signed off): 23 passed; failed: routing, ir; open: slack, clocks
   SIGNOFF FAIL bipred (not signed off): 22 passed; failed: drc; open: equiv, rtl, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - check
     - lane (run 2)
     - top (run 3)
   * - slack
     - setup -7.3 ps at SS (1 endpoint), hold -1.6 ps at FF (3 endpoints)
     - setup -83.6 ps at the burst port gate's enable, hold -56.2 ps at FF
       (301 endpoints, lane outputs into the collectors)
   * - clocks
     - 2 of 279 port registers over 50 ps from the mean arrival (57.0 ps)
     - 258 of 494 port registers over (``u_burst_in.port_data``, 77.1 ps)
   * - electrical
     - passed
     - 5 pins over 0.32 ns of slew at SS (south-edge ports, 0.469 ns)
   * - ir
     - 0.536% on VDD, 0.556% on VSS (at most 0.5%)
     - passed (1.272% in all)
   * - routing, drc
     - routing passed bar the stale pending row; drc passed
     - passed bar the stale pending row; the deck ran on 461 of the die's 2,304
       windows
   * - equiv, rtl
     - passed
     - open under the 'tool:' rows of the rewired lane scan inputs, and 22
       registers of ``u_desc_in.decode_height`` undecided
   * - bench, gatesim, coverage, mutants, lvs, structure, crossings
     - passed (16 of 16, 24 of 24)
     - passed (16 of 16, 24 of 24)

The routing and drc failures ask only for the stale pending rows to go: the
window gap cleared the lane's two M4 spacing violations, and the top's drc ran.
The top's hold misses come from building its tree on the tree-stage views, and
its setup and port skew misses from the burst port's clock gate, which
flow/top/eco_gate.tcl moves in the ECO stage that could not run.

Project checks
--------------

On the routed databases and netlists of ``lane-route-5`` and ``top-route-3``:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - scan shift, lane
     - ``PASS``, lengths 1725 (seven chains) and 45, 12,120 scan flip-flops
   * - scan shift, top with the routed lanes
     - ``PASS``, lengths 14730 to 14731 and 413, 103,527 scan flip-flops
   * - four-state, lane netlist
     - ``PASS``, every control output known from cycle 3
   * - four-state, top netlist with the lanes'
     - ``PASS``, ``scan_out`` included, known from cycle 3
   * - SLVT share
     - lane 9.58% of 47,791 cells, top 6.42% of 27,945 cells, both ``PASS``
   * - floorplan, routed
     - lane ``PASS`` (36 checks, utilisation 52.0%), top ``PASS`` (66 checks)
   * - IR drop sum
     - ``PASS``, 0.556% + 1.272% = 1.828% (at most 3%)
   * - flat timing
     - ``FAIL``, 3 of 4 sessions: func setup at SS -20.5 ps (``ring_rst_n`` to
       ``u_lane0/u_crossing_reset.hold2_n``), hold at FF -31.4 ps in both modes
       (inside ``u_burst_in``); shift setup passes

.. image:: bipred_lane_route.png
   :width: 160

The routed lane of ``lane-route-5`` (scripts/layout_picture.py on its
``6_final.odb``). The README's picture of the top was of ``top-route-3`` at this pass,
and shows ``top-route-4`` since the fourth pass (fourth_pass.rst).
