Third pass: both levels from an empty build folder, with a sign-off run of each
===============================================================================

This pass took the frozen RTL (with ``ed59ad8`` and ``5bca936``) through both
flows from an empty build folder at ``f9f3c20``. The lane ran on 10 threads. To
start the top before the lane was routed, the lane's views were first written
from its clock-tree stage (build/flow/lane/views_cts) and the top was placed,
clocked and routed on them on 5 threads. The lane's final views, written from
its routed database one corner a session, then took their place for the top's
ECO stage and its sign-off.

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
