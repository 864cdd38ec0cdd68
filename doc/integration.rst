Integration notes of the bi-prediction unit
===========================================

The unit is handed over as the top level ``bipred``, which holds the spine logic
and eight copies of the hardened lane ``bipred_lane`` placed as blocks. Both
levels are built in ASAP7 with OpenROAD-flow-scripts for a 1.0 GHz core clock.
Ports and registers are specified in "Interface of the bi-prediction unit", and
the floorplan and clocking are derived in "Plan of the bi-prediction unit".

Deliverables
------------

Each file below except the SDCs is built from a clean checkout by its make
target, which first builds what it depends on. The netlist (6_final.v) and SPEF
(6_final.spef) of each level are written beside its GDS, and the top's GDS
merges the lane's layout.

===================  ===================  ==================================================================================
file                 target               path
===================  ===================  ==================================================================================
GDS, netlist, SPEF   ``make lane-final``  build/flow/lane/results/asap7/bipred_lane/base/6_final.gds
GDS, netlist, SPEF   ``make top-final``   build/flow/top/results/asap7/bipred/base/6_final.gds
lane abstract (LEF)  ``make lane-views``  build/flow/lane/views/bipred_lane.lef
lane Liberty         ``make lane-views``  build/flow/lane/views/bipred_lane_slow.lib (SS), _typical.lib (TT), _fast.lib (FF)
top abstract (LEF)   ``make top-views``   build/flow/top/views/bipred.lef
top Liberty          ``make top-views``   build/flow/top/views/bipred_slow.lib (SS), _typical.lib (TT), _fast.lib (FF)
SDC, lane            source files         constraints/bipred_lane_func.sdc, constraints/bipred_lane_shift.sdc
SDC, top             source files         constraints/bipred_func.sdc, constraints/bipred_shift.sdc
top supply feed      ``make bumps``       signoff/bipred.bumps.toml
===================  ===================  ==================================================================================

A whole sign-off run (``make signoff-lane``, ``make signoff-top``) writes a
netlist and parasitics at SS and FF under build/signoff/NAME/. The SDCs source
the sign-off package's /opt/signoff/sdc.tcl for ``at_mean_arrival``, which a
tool that reads them needs. The flow's 6_final.sdc leaves the test controls free
and is not for sign-off.

flow/lane/views.tcl writes the lane's views from the routed lane, with extracted
parasitics and propagated clocks, one corner a session (typical, fast, then
slow), since with several corners loaded each view would get the slow corner's
clock-to-output and hide hold misses at the top. The constraints are the lane's
functional ones without ``set_driving_cell``, which the model would count into
every arc, and with ``scan_en`` and ``test_mode`` free, so that the scan pins
have arcs in both modes. Each Liberty view holds the lane's insertion delay as
clock tree path arcs on ``clk`` and ``ring_clk``. Early views are not handed over.
They take parasitics estimated from the placement, and have ideal clocks for the
placed lane (``LANE_VIEW_STAGE=3_place``) and propagated clocks for a lane with a
clock tree (``LANE_VIEW_STAGE=4_cts`` after ``make lane-cts``).

The abstract, written in the slow session, is obstructed on M1 to M5 and on M6
except in six bands open for the top's buses. The bands are 11.808 um high on a
35.392 um period from y 11.776 um, 1,110 of the lane's 3,316 M6 tracks.

flow/top/views.tcl writes the unit's views from the routed top in the same way,
one corner a session, from the top's functional constraints without
``set_driving_cell``. The top's abstract, written in the slow session, is
obstructed on every routing layer.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into
build/handoff/bipred_lane/ and build/handoff/bipred/. Each level's routed
database is taken as it stands, and only a missing one is built by
``make lane-final`` or ``make top-final``. The abstract and Liberty come from the
view targets above, the top's from the routed top. For a level named LEVEL the
folder holds:

=====================  ================================  ================================================
view                   file                              written by
=====================  ================================  ================================================
database, layout       LEVEL.odb, LEVEL.gds              copied from the routed database
netlist with scan      LEVEL.v                           copied from the routed database (6_final.v)
abstract               LEVEL.lef                         ``make lane-views``, ``make top-views``
Liberty at SS, TT, FF  LEVEL_slow.lib, _typical, _fast   ``make lane-views``, ``make top-views``
SPEF at SS, TT, FF     LEVEL_slow.spef, _typical, _fast  flow/common/handoff_spef.tcl
SDC a mode and corner  LEVEL_MODE_CORNER.sdc             flow/common/handoff_sdc.tcl
read-back figures      readback.tsv, readback/           scripts/handoff.py, scripts/handoff_readback.tcl
=====================  ================================  ================================================

ASAP7 has one extraction rule set, so the SPEF of the three corners is one
extraction, written under each corner's name. Max RC at SS and min RC at FF
are therefore the same parasitics as typical.

The SDCs in constraints/ count port delays from a register near the mean clock
arrival (``-reference_pin``) and source /opt/signoff/sdc.tcl to find it. The
handed-off SDC stands alone. It is written by the timer from the level's
database with the mode's constraints loaded at one corner, and each delay with a
reference register is shifted by that register's clock arrival at that corner,
the late arrival for ``-max`` and the early one for ``-min``, as the timer takes
them. The numbers therefore differ between corners, and there is one file a
mode and corner.

The kit's clock gate (``ICGx*``) has a condition on its clock arcs under which
OpenSTA passes no edge while ``ENA`` or ``SE`` is held at 1, so the registers
behind every gate go untimed in ``shift``. Sign-off times them. The read-back and
the SDC sessions read copies of the kit's sequential Liberty without that
condition, in build/handoff/liberty/, and a chip-level timer that reads the kit's
own views must drop it too.

The read-back times each mode and corner in a fresh ``sta`` session from the
Liberty, the netlist, the SPEF and the standalone SDC alone, with sign-off's
settings (on-chip variation, recovery, removal and clock gating checks), and
fails when a loaded net has no parasitics. ``scripts/handoff.py`` compares its
worst setup and hold slack with the level's sign-off figures
(``setup_slack_MODE_CORNER_ns``, ``hold_slack_MODE_CORNER_ns`` in
build/signoff/LEVEL/report.json, or ``SIGNOFF_DIR``) and fails on a difference
over 0.5 ps or a missing figure.

===========================  =====================  ===============================================================
view                         make target            last built and read back
===========================  =====================  ===============================================================
lane database, GDS, netlist  ``make handoff-lane``  ``handoff-trial-1`` on ``lane-route-7``, read back
lane SPEF, SDC               ``make handoff-lane``  ``handoff-trial-1`` on ``lane-route-7``, read back
lane LEF, Liberty            ``make lane-views``    ``handoff-trial-1`` on ``lane-route-7``, Liberty read back
top database, GDS, netlist   ``make handoff-top``   not run
top SPEF, SDC                ``make handoff-top``   not run
top LEF, Liberty             ``make top-views``     ``handoff-trial-1`` on ``top-route-7``, built and not read back
===========================  =====================  ===============================================================

Outlines and pins
-----------------

Outlines, lane places and pin places are derived in flow/floorplan.py, which
writes each level's plan.json and floorplan scripts under
build/flow/LEVEL/floorplan/. The outlines are fixed at RTL freeze. Coordinates
are in um from the lower left corner of the level's die.

==============  ================  ==============================================
item            lane              top
==============  ================  ==============================================
die             107.568 x 212.22  472.608 x 476.55
core margin     1.08              1.08
signal routing  M2 to M6          M2 to M7, clocks on M5 to M7
supply layers   M1, M2, M5, M6    M1, M2, M5 to M9 (M8 and M9 carry supply only)
signal pins     319 on M5, south  526, west and east on M4, south on M5
supply pins     M6 straps         M9 straps
==============  ================  ==============================================

The lanes' lower left corners stand at x 6.096, 123.696, 241.296 and 358.896 um.
``u_lane0`` to ``u_lane3`` form the north row, west to east, at y 258.368 and
placed R0. ``u_lane4`` to ``u_lane7`` form the south row, east to west, at y 6.116
and placed MX, so the pin edge of each lane faces the spine. The spine runs from
y 218.336 to 258.368 and holds the top's only rows. The channels between lanes
are 10.032 um wide and hold no cells.

Lane signal pins are 0.024 x 0.24 um on M5, on every fourth M5 track clear of
the lane's M5 straps, centred on its south edge in groups from west to east:

===================  =======================================================  ================
group                ports                                                    x (um)
===================  =======================================================  ================
ring                 ``ring_in``, ``ring_out``, ``ring_clk``, ``ring_rst_n``  16.62 to 20.412
test                 ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``    21.372 to 25.164
bus control          ``bus_valid``, ``bus_cmd``, ``bus_addr``                 26.124 to 27.852
bus data, low half   ``bus_data[127:0]``                                      29.34 to 56.364
core clock           ``clk``, ``rst_n``                                       57.324 to 57.516
bus data, high half  ``bus_data[255:128]``                                    58.476 to 85.5
credits              ``bus_credit``, ``slot_free``                            86.46 to 86.844
samples              ``smp_valid``, ``smp_data``, ``smp_credit``              87.804 to 90.444
===================  =======================================================  ================

At the top, west and east pins are on every second M4 track within the spine's
height, and south pins on every fourth M5 track in the centre channel of the
south row, between ``u_lane6`` and ``u_lane5``. Each edge is filled from its
lowest slot, with four free slots between groups.

=====  =================  =====================================================  ====================
edge   group              ports                                                  span (um)
=====  =================  =====================================================  ====================
west   descriptors        ``desc_*`` (130)                                       y 219.372 to 231.756
west   reference bursts   ``ref_*`` (260)                                        y 232.236 to 257.1
east   blended rows       ``out_*`` (98)                                         y 219.372 to 228.684
south  ring               ``ring_in``, ``ring_out``                              x 231.804 to 234.684
south  clocks and resets  ``clk``, ``ring_clk``, ``ring_rst_n``, ``rst_n``       x 235.644 to 236.22
south  test               ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``  x 237.18 to 240.444
=====  =================  =====================================================  ====================

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. Both enter at the south edge and run
up the centre channel, which has no rows. flow/top/pre_cts.tcl places a buffer
(``clock_root_clk``, ``clock_root_ring_clk``) in the middle row of the spine
above each clock port and moves the port's loads onto it, so the top's trees
start at the spine's centre. Each lane's trees start at its clock pins. The
four window macros of a lane are kept out of the lane's tree builder
(flow/common/pre_cts.tcl), which would put them on a tree of their own, and are
hung after it (flow/common/post_cts.tcl) on the nearest net that the ``clk``
port reaches through buffers alone, ahead of every clock gate, each through a
clock buffer beside its clock pin.
At the top, flow/top/lane_clock.tcl puts a clock buffer (``BUFx12``) beside each
lane's ``clk`` and ``ring_clk`` pin after the tree is built, driving that pin
alone. The lane's constraints take that buffer as the clock ports' driver, and
its views take a transition of 10 to 30 ps there; a chip-level tool that rebuilds
the top's trees must keep each lane clock pin within 30 ps, which the flat timing
check (scripts/flat_timing.py) reads at the pins' loads.
The top's clock tree synthesis takes the lanes' insertion delay from their
Liberty views and reaches the lane pins early by that amount, so that lane and
spine registers are balanced. A chip-level tool that rebuilds or times the top's
trees must take the lanes' latency from the same views.

Port budgets count from the mean clock arrival of the level's registers. Once
the tree is built, ``at_mean_arrival`` references each input and output delay to
the register whose clock arrives nearest that mean, not to the clock port.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
without relation to either clock, because each level synchronises both in
``reset_sync``. The constraints bound only their spread, to 1 ns from the ports
and, at the top, to the reset pins of each lane, with no hold check. Both resets
must be asserted together at power-up, since only then is ``lane_mask`` set to
0xFF ("Interface of the bi-prediction unit", section "Resets").

Power
-----

The lane's grid is M1 and M2 rails, M5 strap pairs (0.12 um wide, 0.072 um apart,
5.4 um pitch) and M6 strap pairs (0.288 um wide, 0.096 um apart), five pairs in
each 35.392 um period between the reserved bands. Its ``VDD`` and ``VSS`` pins
are the M6 straps, and the window macros join the M5 straps from their M4 pins.
The top has rails and seven M6 strap pairs (5.4 um pitch) in the spine, M5
strap pairs as in the lane over the core, M7 pairs (0.544 um wide, 5.4 um
pitch) that join the lanes' M6 pins, and M8 and M9 pairs (1.92 um wide, 1 um
apart, 12.5 um pitch). The top's supply pins are its M9 straps. The upper
straps are as wide and as dense as the kit's deck and the top's M7 routing
allow, because they carry the lanes' 336 mW from the bumps: with M7 every
10.8 um and M8 and M9 pairs 1.6 um wide every 25 um, the top's drop was 3.84%.

The specification's 3% static drop a rail is shared as 0.5% inside a lane, fed
at its M6 pins, and 2.5% at the top. The two add, because the lane is fed from
the top's grid, and ``python3 scripts/ir_sum.py`` checks their sum from the
``ir_drop_pct`` figures of both levels' sign-off runs. Each active window macro
(``fakeram_256x64``) is taken at 4 mW, 16 mW a lane. A lane is estimated at
36 mW and the unit at about 300 mW.

The top's drop is computed on an assumed bump map, not the chip's.
scripts/bumps.py (``make bumps``) writes it from the M9 straps of the top's
floorplan. Bump sites stand on a 50 um grid, VDD and VSS alternating in a
checkerboard. Columns are centred on every fourth M9 strap pair (x 32.54 +
50k um, nine columns) and rows on the die (y 13.275 + 50k um, ten rows), which
gives 45 bumps a rail. Each bump feeds the M9 strap of its rail over a
16 x 16 um pad, given as nine feed points 2 um apart along the strap. The IR
figures of the top, and so their sum with the lane's, hold only for this bump
map. The chip team must place bumps that match it in pitch, pad size and layer,
or re-run the top's drop analysis with the chip's feed points in
signoff/bipred.bumps.toml.

Scan
----

=============  ===  =====  ==================================================================
port           dir  width  function
=============  ===  =====  ==================================================================
``scan_en``    in   1      shift enable
``test_mode``  in   1      test mode, with ``scan_en`` the test enable of the clock gates
``scan_in``    in   8      chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``
``scan_out``   out  8      chain outputs
=============  ===  =====  ==================================================================

Each level has eight chains, stitched by placement after global placement
(flow/common/scan_stitch.tcl), one clock domain a chain. The ``clk`` flip-flops
of a level are cut into chains 0 to 6 of equal length, and chain 7 holds the
``ring_clk`` flip-flops. No chain changes clock, so no lockup latch is needed.
All flip-flops are scan flip-flops (``SDFH*``) except the first two stages of
each reset synchroniser. At the top, chain k runs from ``scan_in[k]`` through the
top's own flip-flops, then through lanes 0 to 7 in order, to ``scan_out[k]``.
The kit's scan flip-flop has only an inverted output, so a chain's output
repeats its input either true or inverted.

In ``func`` both test controls are held at 0 by case analysis. In ``shift`` both
clocks run at 10 ns (100 MHz), and ``scan_en`` and ``test_mode`` are held at 1
by case analysis, so each flip-flop takes its scan input and each clock gate is
open. The tester must change the two controls only while both clocks are
stopped, so the flow bounds the paths from each control to 5 ns (half a shift
period) with no hold check. The flow also times the chains in ``func`` with the
controls free, so that the scan paths get hold repair.

A chain's length and polarity are read from the stitched netlists by the scan
shift check, which prints one line a chain and a verdict line with all lengths::

    python3 scripts/scan_shift.py --top bipred_lane build/flow/lane/results/asap7/bipred_lane/base/6_final.v
    python3 scripts/scan_shift.py --top bipred build/flow/top/results/asap7/bipred/base/6_final.v \
        build/flow/lane/results/asap7/bipred_lane/base/6_final.v

The stitching step also prints each chain's length in the level's
3_3_place_gp.log, which at the top counts the top's own segment only.

Timing constraints
------------------

Each level has one SDC a mode. ``clk`` is 1000 ps in ``func`` and ``ring_clk``
10000 ps, and both are 10000 ps in ``shift``. Setup is signed off at SS and hold
at FF, with 30 ps setup and 8 ps hold uncertainty and derates of 0.95 and 1.05
on cells and nets. The window macro has a typical view only and takes 0.90 and
1.10 in the lane. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load
5 fF. The lane keeps 35% of the period for its side of each port and the top
65%, so the lane's delays are the top's side. Minimum delays are 0, and the
maximum delays in ps are:

=====  ========================================================================  ============  ====  =====
level  ports                                                                     clock         func  shift
=====  ========================================================================  ============  ====  =====
top    ``desc_valid``, ``desc_data``, ``desc_ready``                             ``clk``       400   4000
top    ``ref_valid``, ``ref_data``, ``ref_sel``, ``ref_last``, ``ref_ready``     ``clk``       500   4000
top    ``out_ready``, ``out_valid``, ``out_data``, ``out_tag``                   ``clk``       450   4000
top    ``scan_in[6:0]``, ``scan_out[6:0]``                                       ``clk``       500   4000
top    ``ring_in``, ``ring_out``, ``scan_in[7]``, ``scan_out[7]``                ``ring_clk``  4000  4000
lane   ``bus_*``, ``slot_free``, ``smp_*``, ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``       650   6500
lane   ``ring_in``, ``ring_out``, ``scan_in[7]``, ``scan_out[7]``                ``ring_clk``  6500  6500
=====  ========================================================================  ============  ====  =====

Paths between ``clk`` and ``ring_clk`` are bounded to one core period (1000 ps)
in ``func`` and to 10000 ps in ``shift``, ignoring clock latency and with no
hold check, because each crossing passes a ``sync_2ff`` or holds its data under
a synchronised request. The resets are bounded as given above.

The top is timed by the lanes' views, which leave out the paths inside a lane.
``python3 scripts/flat_timing.py`` times both levels flat, from each level's
sign-off netlist and SPEF and the top's constraints of each mode.
