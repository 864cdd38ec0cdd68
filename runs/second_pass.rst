Second pass: the lane rebuilt with its window clocks on the register tree
=========================================================================

The first pass (first_pass.rst) left a lane whose window macros were clocked
from a gated branch. This pass rebuilt the lane from an empty build folder with
that fault fixed, and tried to rebuild the top on the new lane. The lane runs on
10 threads, the top's on 5.

Lane, ``lane-route-3``
----------------------

``make lane-final THREADS=10`` was started at ``736b125`` in an empty build
folder. Synthesis of the frozen RTL gave 42,119 cells, 60 fewer than the netlist
of ``lane-route-2`` (42,179) with the same 12,565 sequential cells: the commit
that made the three lane assertions wait for reset (``3f09875``) said that the
synthesised logic would not change, which was not checked then, and it did
change, so no stage of ``lane-route-2`` was reused. Placement used the 20% slew
margin of ``736b125``.

The clock tree stage ran three times on the same placed database, each with the
stages after it removed:

.. list-table::
   :header-rows: 1

   * - commit
     - window clock pins
     - hold misses after the tree (FF)
     - hold buffers
   * - ``736b125``
     - nearest leaf of the ungated register tree, distance from the macro's origin
     - 921, worst -269.2 ps at ``u_window1.u_ram_hi/wd_in[12]``
     - 6,768
   * - ``7525656``
     - nearest net of the tree ahead of every clock gate, distance from the pin
     - 743, worst -72.4 ps at ``u_control.port_word[108]``
     - 2,087
   * - ``c36c2c9``
     - as ``7525656``, each pin behind a clock buffer of its own; leaf clusters of
       8 sinks within 30 um
     - 786, worst -61.5 ps at ``u_control.port_word[108]``
     - 2,079

In the first, the leaf chosen for each window lay 85 to 125 um from its clock
pin, since the windows' own neighbours sit behind clock gates: at FF the pin
saw 187 ps of wire delay and 423 ps of slew, and the repair added 6,768 hold
buffers. The second moved the pins onto nets 13.5 to 49.2 um away; on placement
parasitics at TT the farthest pin still had 91 ps of slew, against the limit of
60 ps, which the buffer of the third brought to 20 ps. ``lane-route-3`` is the
third. Its clock tree stage and global routing:

.. code-block:: text

   post_cts: u_window0.u_ram_hi/clk on clknet_leaf_34_clk through macro_clkbuf_u_window0_u_ram_hi, driver 21.5 um away
   post_cts: u_window0.u_ram_lo/clk on clknet_leaf_30_clk through macro_clkbuf_u_window0_u_ram_lo, driver 13.5 um away
   post_cts: u_window1.u_ram_hi/clk on clknet_leaf_64_clk through macro_clkbuf_u_window1_u_ram_hi, driver 49.2 um away
   post_cts: u_window1.u_ram_lo/clk on clknet_leaf_68_clk through macro_clkbuf_u_window1_u_ram_lo, driver 23.5 um away
   post_cts: 8 output ports given a buffer of their own
   cts:  final |  1 | 127 | 14 | 0 | 1 | +0.0% |  0.010 | ... u_horizontal1.product3\[14\]$_DFF_P_/D
         [INFO RSZ-0032] Inserted 2079 hold buffers.
   grt:  final |  2 | 253 | 12 | 0 | 13 | +0.0% |  0.045 | ... u_vertical0.product4\[20\]$_DFF_P_/D
         [INFO RSZ-0032] Inserted 158 hold buffers.
         Total          2471060        637669           25.81%             0 /  0 /  0
         Design area 11515 um^2 52% utilization.

Setup was met at global routing (+0.045 ps at SS), hold was met at the flow's
10 ps margin, and global routing had no overflow. The eight scan outputs now
leave the lane through buffers of their own (flow/common/post_cts.tcl), where
the lane's first whole run found four meeting logic directly.

Clock slew at TT on placement parasitics, read on the tree stage's database
with the TT Liberty (a scratch OpenROAD session, not a flow stage): 9 register
clock pins over 50 ps, the worst 74.4 ps at ``u_control.word_valid[1]``, which
hangs directly on a branch net of the register tree 87 um from its driver, and
54.5 to 57.6 ps at eight gated registers of ``u_horizontal1``, whose branch
driver sits 40 to 50 um away. In the same session, ``repair_clock_nets
-max_wire_length 40`` followed by a clock buffer beside each register clock pin
still over 60 ps at SS left no pin over 60 ps at SS. That repair is not in the
flow yet and was not run on ``lane-route-3``; it stands in the pending list.

Detailed routing took 3 hours 5 minutes on 10 threads (924% of one core, 22.7 GB
at its peak), about as long as ``lane-route-2`` on 8, since the first passes ran
beside the top's runs. The passes left 19,462, 2,651, 1,854, 73 and 9
violations, then 2 through the remaining 45 passes on single tiles: the same two
as in ``lane-route-2``.

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_row_align0.read_word\[64\] inst:u_window0.u_ram_lo
           bbox = (17.7760, 169.1040) - (17.8000, 169.1520) on Layer M4
   violation type: Metal Spacing
           srcs: net:u_row_align1.read_word\[64\] inst:u_window1.u_ram_lo
           bbox = (89.7480, 169.1040) - (89.7720, 169.1520) on Layer M4

Both lie at y 169.104 um, where each window's lower macro (127.104 to 169.104)
abuts its upper one: ``read_word[64]`` is the lower macro's pin at that shared
edge, where the router left a spacing violation. A gap between the two macros of
a window in flow/floorplan.py may remove them; that changes the lane's
floorplan and is not done here.

Finish and checks of ``lane-route-3``
-------------------------------------

.. image:: bipred_lane_route.png
   :width: 160

The routed lane of ``lane-route-3`` (scripts/layout_picture.py on its
``6_final.odb``): the four window macros in blue at the top corners, the cells in
green, and the M6 bands reserved for the top in beige.

The flow's final report (SS, the flow's extracted parasitics): setup -4.9 ps at
``u_control.g_reference[0].port_data[72]``, hold +0.87 ps, no slew, capacitance
or fanout violator; 50,564 standard cells with 2,798 taps, and 4 macros. The GDS
was written at 03:15 on 2026-12-23, and the lane's views were written from
``6_final`` one corner a session (``make -o lane-final lane-views``).

``signoff run signoff/bipred_lane.toml --only equiv,structure,electrical,clocks,slack``
at ``a6cf037`` on ``lane-route-3`` (not a whole run, so no verdict):

.. code-block:: text

   FAIL  structure    5 of 7 items passed
         fail loop: 6 combinational loops not listed under [[allow]] what = "loop": (port_buffer_scan_out_0_), ...
         fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  equiv        5 of 8 items passed
         fail registers: 112 of 12126 registers' next states differ from the synthesised netlist: _68396_, ...
         fail loops: only in the final netlist: the loop through scan_out[0], ...
         fail pending/macros: nothing fails under the pending row bipred_lane:equiv:macros: remove the row
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row bipred_lane:electrical: remove the row
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.004895 ns ... read_pointer[1]$_SDFFE_PN0P_/QN to ... port_data[72]$_DFF_P_/D; 1 of 24958 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 79.319 ps (at most 60), u_control.word_valid[1]$_SDFF_PN0_/CLK; 1 of 12126 pins over
         fail slew/shift/TT: 79.319 ps (at most 60), u_control.word_valid[1]$_SDFF_PN0_/CLK; 1 of 12126 pins over
   figures: period_ns=1 setup_slack_ns=-0.004895 hold_slack_ns=0.00231

The window macros' clock inputs now agree with the synthesised netlist, and
every slew, capacitance and port-buffer item passes, so both pending rows go.
Hold is met in every mode at FF (+2.3 ps), and one register clock pin is over
the TT slew limit, the one that the tree-stage estimate had found. The loops and fighting drivers come from the
port buffers of post_cts.tcl as ``lane-route-3`` ran it: it moved each scan_out
port onto a new net and left the old net, which bore the port's name, on the
buffer's input, and the written netlist joins a net of the port's name to the
port. ``4384906`` keeps the port on its own net instead; ``lane-route-3`` is not
rebuilt with it, so its netlist keeps the loops, and the 112 registers that
differ are not yet explained apart from them.

The project's checks on ``lane-route-3`` (``a6cf037``):

.. code-block:: text

   scan_shift bipred_lane: PASS, every chain passes the pattern, lengths 1725 1725 1725 1725 1725 1725 1725 45, 12120 scan flip-flops
   four_state bipred_lane: FAIL, iverilog stopped: ... uwire "scan_out" must have a single driver, found (7).
   vt_share bipred_lane: PASS, SLVT is 9.60 % of 47766 cells (at most 32 %)
   check_floorplan lane: FAIL, 1 of 36 checks failed: utilisation

The four-state run fails on the same port naming fault. The floorplan check reads ``52.0% of the
core (cells, taps and macros), target 52%`` and fails, since the share is over
52% before rounding; ``lane-route-2`` read 52.3%.

Top rebuilds on the new lane
----------------------------

The top was rebuilt from an empty folder on views of the new lane's clock tree
stage (``views_cts``, written at ``7525656``, one corner a session; clock
insertion 276.3 to 302.1 ps at SS, 182.6 to 233.6 ps at FF). None reached
detailed routing:

.. list-table::
   :header-rows: 1

   * - commit
     - change against ``top-route-1``
     - outcome
   * - ``10218c5``
     - chains through the lanes first; hold margin 30 ps; leaf clusters of 10
       sinks within 40 um; slew margin 20%
     - tree stage stopped: RSZ-0060 after 4,912 hold buffers, -67.6 ps left;
       setup -412 ps at ``u_lane0/scan_in[0]``
   * - ``f93dffc``
     - chains in their first order, hold margin 10 ps; clusters and slew margin
       as above
     - tree stage stopped: 2,335 hold misses (worst -131.9 ps at
       ``u_burst_in.port_data[32]``), RSZ-0060 after 4,911 buffers
   * - ``44e9935``
     - default clusters, slew margin 20%
     - tree stage stopped: 2,415 hold misses (worst -122.7 ps at
       ``u_dispatch.g_route[0].g_entry[7].value[16]/SI``, total -56.4 ns),
       RSZ-0060 after 4,922 buffers
   * - ``713100b``
     - as ``44e9935``, hold repaired at global routing only
     - global routing's repair started from 2,364 hold misses (worst -125.3 ps,
       total -54.9 ns) and was stopped at 1,806 buffers, -87.9 ps left

In ``top-route-1`` the same stages saw 2,853 misses after the tree (total
-41.6 ns) and only 635 at global routing (-74.2 ps, total -4.0 ns), which 1,045
buffers met. The worst misses of the rebuilds lie between spine registers (scan
inputs) and at the input port registers, not at the lanes; why they are so much
larger than in ``top-route-1`` was not found. One path read on the tree stage's
database of ``713100b`` at FF on placement parasitics (a scratch OpenSTA session)
shows what makes them: the tree builder balanced the spine's clock gates at SS
with chains of delay buffers on the ``clk_spine`` tree, 4 plus 11 ``BUFx12`` ahead
of ``u_dispatch.g_route[0].g_entry[6].u_entry_gate`` and 4 plus 12 of other
lengths ahead of its neighbour ``g_entry[7]``, and at FF the two gates' clocks
arrive at 409 and 535 ps. The scan path between the two entries then misses hold
by 79 ps, with 28.9 ps of reconvergence pessimism credited. The top's configuration went back
to that of ``top-route-1`` (``64f000b``), and ``top-route-1`` stays the top's
routed database. Its GDS merges the lane's GDS, so it has to be merged again
with ``lane-route-3`` and timed on its views before the top's whole run.

The chains through the lanes first (``10218c5``) were meant to keep u_lane0's
scan inputs as the RTL wires them, since signoff 1.6d refused
``u_lane*/scan_in*`` under ``[[inserted]] ports`` again ("matches no port of the
final netlist"). They were taken out again (``a1d4514``): the scan_in ports then
drive lane 0 straight across the row-less centre channel.
