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
clock tree path arcs on ``clk`` and ``ring_clk``. Each clocked output has one
arc, which OpenSTA's ``write_timing_model`` takes from the latest arrival with
the derates set aside, so at FF it is later than the output's earliest arrival:
at the top, with its early derate of 0.95, ``u_lane7``'s ``bus_credit[0]`` read
271.9 ps after the lane's clock pin, and flat timing 252.6 ps (top sign-off
run 8, lane sign-off run 11). A tool that times hold at the top from these views
should take the lanes' arcs early at 0.85, as the top's flow does in its own
constraints (flow/top/flow.sdc); sign-off's constraints keep 0.95, and
scripts/flat_timing.py judges those paths flat. Early views are not handed over.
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
lane database, GDS, netlist  ``make handoff-lane``  ``release-1.3`` (``2eb9327``), read back: 12 of 12 within 0.5 ps
lane SPEF, SDC               ``make handoff-lane``  ``release-1.3`` (``2eb9327``), read back: 12 of 12 within 0.5 ps
lane LEF, Liberty            ``make lane-views``    ``release-1.3`` (``2eb9327``), Liberty read back with the top
top database, GDS, netlist   ``make handoff-top``   ``release-1.3`` (``2eb9327``), read back: 12 of 12 within 0.5 ps
top SPEF, SDC                ``make handoff-top``   ``release-1.3`` (``2eb9327``), read back: 12 of 12 within 0.5 ps
top LEF, Liberty             ``make top-views``     ``release-1.3`` (``2eb9327``), built and not read back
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

Ports and budgets
-----------------

Each level has one SDC a mode under constraints/, and sign-off holds them to the
limits in signoff/bipred.limits.toml and signoff/bipred_lane.limits.toml. A
budget is the time outside the level, set as the maximum input or output delay.
It counts from the mean clock arrival at the level's registers, because once the
tree is built ``at_mean_arrival`` references each delay to the register whose
clock arrives nearest that mean, not to the clock port. Minimum delays are 0.
In both modes and at both levels every input, the clock ports included, is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

======================================================================  ============  ==========  ===========
top port                                                                clock         func (ps)   shift (ps)
======================================================================  ============  ==========  ===========
``desc_valid``, ``desc_data``, ``desc_ready``                           ``clk``       400         4,000
``ref_valid``, ``ref_data``, ``ref_sel``, ``ref_last``, ``ref_ready``   ``clk``       500         4,000
``out_ready``, ``out_valid``, ``out_data``, ``out_tag``                 ``clk``       450         4,000
``scan_in[6:0]``, ``scan_out[6:0]``                                     ``clk``       500         4,000
``ring_in``, ``ring_out``, ``scan_in[7]``, ``scan_out[7]``              ``ring_clk``  4,000       4,000
======================================================================  ============  ==========  ===========

======================================================================  ============  ==========  ===========
lane port                                                               clock         func (ps)   shift (ps)
======================================================================  ============  ==========  ===========
``bus_*``, ``slot_free``, ``smp_*``                                     ``clk``       650         6,500
``scan_in[6:0]``, ``scan_out[6:0]``                                     ``clk``       650         6,500
``ring_in``, ``ring_out``, ``scan_in[7]``, ``scan_out[7]``              ``ring_clk``  6,500       6,500
======================================================================  ============  ==========  ===========

The lane keeps 35% of the period for its side of each port and the top 65%, so
the lane's budgets are the top's side. ``out_ready`` enables the top's output
register directly and has 550 ps inside the unit. In ``func`` setup from the
scan inputs is a false path, since they reach only scan flip-flops' scan inputs,
which ``scan_en`` deselects while it is held at 0. Their hold stays checked.

``clk`` is 1,000 ps in ``func`` and 10,000 ps in ``shift``, and ``ring_clk`` is
10,000 ps in both. Setup is signed off at SS (0.63 V, 100 C) and hold at FF,
with 30 ps setup and 8 ps hold uncertainty and derates of 0.95 and 1.05 on
cells and nets. Paths between ``clk`` and ``ring_clk`` are bounded to 1,000 ps
in ``func`` and 10,000 ps in ``shift``, ignoring clock latency and with no hold
check, because each crossing passes a ``sync_2ff`` or holds its data under a
synchronised request. ``rst_n`` and ``ring_rst_n`` are bounded to 1,000 ps from
the ports and, at the top, to each lane's reset pins, with no hold check.
``scan_en`` and ``test_mode`` are held at 0 by case analysis in ``func`` and at
1 in ``shift``.

The top is timed by the lanes' views, which leave out the paths inside a lane.
``python3 scripts/flat_timing.py`` times both levels flat, from each level's
sign-off netlist and SPEF and the top's constraints of each mode.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous. ``ring_clk`` may stop between
frames. ``clk`` must run at 200 MHz or more while a frame is on the ring. Both
enter at the south edge and run up the centre channel, which has no rows. flow/top/pre_cts.tcl places a buffer
(``clock_root_clk``, ``clock_root_ring_clk``) in the middle row of the spine
above each clock port and moves the port's loads onto it, so the top's trees
start at the spine's centre. Each lane's trees start at its clock pins. The
four window macros of a lane are kept out of the lane's tree builder
(flow/common/pre_cts.tcl), which would put them on a tree of their own, and are
hung after it (flow/common/post_cts.tcl) on the nearest net that the ``clk``
port reaches through buffers alone, ahead of every clock gate, each through a
clock buffer beside its clock pin.

The constraints set no source latency on either clock, so the unit expects each
clock ideal at its port, with the edge of the ``BUFx4_ASAP7_75t_R`` that drives
it. The port's net is about 24 fF, most of it the wire of about 220 um up the
centre channel. In top sign-off run 7 on ``top-route-7`` that edge is 96 to 98 ps at
SS, 48 ps at TT and 23 ps at FF at both clock ports, and the cell adds 75 to
85 ps at SS. The 30 ps setup and 8 ps hold uncertainty are the only allowance
for the SoC clock's jitter and skew at the ports. The SoC must drive each clock
port with an edge at least as fast as that cell's.

The unit's insertion delay is the mean clock arrival at the top's own registers,
counted from the driving cell's input, from top sign-off run 7:

======  =====================  ==========================
corner  ``clk`` (ps)           ``ring_clk`` (ps)
======  =====================  ==========================
SS      680                    329
TT      509                    254
FF      415                    214
======  =====================  ==========================

The port budgets count from these arrivals. To keep them as written, the SoC's
tree must reach the unit's clock port earlier than the SoC registers that talk
to the unit by this much, less the 75 to 85 ps of the driving cell. Sign-off reads the top's port
registers within 37.0 ps of the mean at SS (at most 50 ps).

Inside each lane the tree adds the lane's own insertion delay, which the lane's
Liberty views of ``lane-route-7`` give as clock tree path arcs on ``clk`` and
``ring_clk`` (rising edge, shortest and longest path):

======  =====================  ==========================
corner  ``clk`` (ps)           ``ring_clk`` (ps)
======  =====================  ==========================
SS      221 to 348             49 to 57
TT      164 to 256             37 to 44
FF      132 to 204             30 to 35
======  =====================  ==========================

The top's clock tree synthesis takes these arcs from the views and reaches the
lane pins early by them, so that lane and spine registers are balanced. After
the tree is built, flow/top/lane_clock.tcl puts a clock buffer (``BUFx12``)
beside each lane's ``clk`` and ``ring_clk`` pin, driving that pin alone. The
lane's constraints drive its clock ports with ``BUFx4_ASAP7_75t_R`` like every
input, and its views, which drop driving cells, take a transition of 10 to 30 ps
there instead. Flat timing on lane sign-off run 9 and top sign-off run 7 reads
12.7 to 20.9 ps at SS and 6.7 to 13.2 ps at FF at the lane clock pins' loads.
A chip-level tool that rebuilds or times the top's trees must take the lanes'
latency from the same views and keep each lane clock pin within 30 ps.

Resets
------

``rst_n`` resets the core (``clk``) and ``ring_rst_n`` the register ring
(``ring_clk``). Both are active low and may be asserted and released without
relation to either clock, because each level synchronises both in
``reset_sync``, which has two flip-flops with asynchronous reset followed by two
plain flip-flops. Every other register resets synchronously, so each clock must run
while its reset is asserted. With ``rst_n`` low from cycle c to cycle c+len-1,
the internal reset is 1 in cycles c+2 to c+len+3, ``desc_ready`` and
``ref_ready`` are 0 from cycle c+2, and ``out_valid`` from cycle c+3, to
c+len+4 at least. Every
clock gate is open while its domain is in reset, so no register behind it keeps
its state.

=====================  ==========================================================================
event                  effect
=====================  ==========================================================================
``rst_n`` alone        Every core register is cleared at both levels, except the core side
                       of the ring crossings, and rows in flight are lost. The ring keeps running and ``lane_mask`` keeps its value. A ring
                       access during the reset completes at once with status 0x02 (core in
                       reset), a write having no effect, and no request stays pending across
                       the release.
``ring_rst_n`` alone   Every ring node and the core side of every ring crossing is cleared.
                       Traffic continues and ``lane_mask`` keeps its value. After the release
                       a node ignores ``ring_in`` for three ``ring_clk`` edges and then waits
                       for eight idle bytes, so a frame cut by the reset is lost whole.
both together          Power-up. As both above, and ``lane_mask`` becomes 0xFF.
=====================  ==========================================================================

Both resets must be asserted together at power-up, with both clocks running,
since only then is ``lane_mask`` set. No port accepts a transfer while the logic
behind it is in reset. The window macros are not cleared and are never read
before they are written. The cycle-level rules are in "Interface of the
bi-prediction unit", section "Resets".

Power
-----

The lane's grid is M1 and M2 rails, M5 strap pairs (0.12 um wide, 0.072 um
apart, 2.7 um pitch) and M6 strap pairs (0.288 um wide, 0.096 um apart), five
pairs in each 35.392 um period between the reserved bands. Its ``VDD`` and
``VSS`` pins are its M6 straps, 29 a rail across the lane's width, and the
window macros join the M5 straps from their M4 pins. In the spine the top has
rails, M5 strap pairs (0.12 um wide, 5.4 um pitch) and seven M6 strap pairs
(5.4 um pitch). Over the whole die it has M7 pairs (0.544 um wide, 0.128 um
apart, 5.4 um pitch) that join the lanes' M6 pins, M8 pairs (1.92 um wide,
1 um apart, 12.3 um pitch from 2.04 um above the core's lower edge, VDD first)
and M9 pairs (1.92 um wide, 1 um apart, 12.5 um pitch). The M8 pitch and
offset bring each net's M7 straps, which end at that net's outermost M8
crossings, within 4 um of the core's lower and upper edges (flow/floorplan.py,
from ``18fbdb0``; before it, M8 was at 12.5 um and 6.96 and 5.93 um were left).
M8 and M9 carry supply only. The top's
supply pins are its M9 straps, 38 a rail, each 1.92 um wide across the die's
height. The upper straps are as wide and as dense as the kit's deck and the
top's M7 routing allow, because they carry the lanes' current from the bumps.
With M7 every 10.8 um and M8 and M9 pairs 1.6 um wide every 25 um, top sign-off
run 6 read 3.84% of drop.

The specification's 3% static drop a rail is shared as 0.5% inside a lane, fed
at its M6 pins, and 2.5% at the top. The two add, because the lane is fed from
the top's grid. Each active window macro (``fakeram_256x64``) is taken at
4 mW, 16 mW a lane.

=========================  ======  ==========================================================
level                      limit   measured
=========================  ======  ==========================================================
lane                       0.5%    0.292% on VDD at ``u_window1.u_ram_lo``, 42.14 mW
                                   (lane sign-off run 9 on ``lane-route-7``)
top                        2.5%    2.04% on VDD and 1.98% on VSS at 351.3 mW, the lanes'
                                   42.14 mW each stated (power and ir alone on
                                   ``top-route-7``, runs/sixth_pass.rst)
sum                        3%      2.34%
=========================  ======  ==========================================================

Top sign-off run 7 itself read 0.729%, since it counted only the top's own
14.2 mW. ``python3 scripts/ir_sum.py`` adds the ``ir_drop_pct`` figures of
both levels' sign-off runs and cannot tell such a figure from one with the
lanes' power.

The top's drop is computed on an assumed bump map, not the chip's.
scripts/bumps.py (``make bumps``) writes it from the M9 straps of the top's
floorplan into signoff/bipred.bumps.toml. Bump sites stand on a 50 um pitch,
``VDD`` and ``VSS`` alternating in a checkerboard. Columns are centred on every
fourth M9 strap pair (x 32.54 + 50k um, nine columns) and rows on the die
(y 13.275 + 50k um, ten rows), which gives 45 bumps a rail. Each bump feeds the
M9 strap of its rail over a pad-sized area of 16 x 16 um, given as nine feed
points 2 um apart along the strap, 405 points a rail. The top's IR figures, and
so their sum with the lane's, hold only for this bump map. The chip must place
bumps that match it in pitch, pad size and layer, or the top's drop analysis
must be run again with the chip's feed points in signoff/bipred.bumps.toml.

M6 over the lanes
-----------------

One third of each lane's M6 tracks is reserved for the top's broadcast and
output buses. The lane flow blocks six bands 11.808 um high on a 35.392 um
period from y 11.776 um in the lane's coordinates, 1,110 of the lane's 3,316 M6
tracks, and the lane's abstract leaves them open while it is obstructed on M1
to M5 and on the rest of M6. The lane's M6 supply straps lie between the
bands. The lanes are placed on the offset that puts the bands on the top's M6
tracks. The unit's abstract is obstructed on every routing layer, so no
chip-level wire may cross the unit, and the bands are used by the top's own
routing only.

Scan
----

=============  ===  =====  ==================================================================
port           dir  width  function
=============  ===  =====  ==================================================================
``scan_en``    in   1      shift enable
``test_mode``  in   1      test mode, with ``scan_en`` the test enable of the clock gates
``scan_in``    in   8      chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``
``scan_out``   out  8      chain outputs, 0 while ``scan_en`` is 0
=============  ===  =====  ==================================================================

Each level has eight chains, stitched by placement after global placement
(flow/common/scan_stitch.tcl), one clock domain a chain. The ``clk``
flip-flops of a level are cut into chains 0 to 6 of equal length, and chain 7
holds the ``ring_clk`` flip-flops. No chain changes clock, so no lockup latch
is needed. All flip-flops are scan flip-flops (``SDFH*``) except the first two
stages of each reset synchroniser, six at each level.

At the top, chain k runs from ``scan_in[k]`` to ``scan_in[k]`` of ``u_lane0``,
through lanes 0 to 7 in turn, and then through the top's own segment to the
gate ahead of ``scan_out[k]``, so that no lane input is rewired. The kit's scan
flip-flop has only an inverted output and the chains hold no inverter, so a
chain of odd length gives its input inverted.

==========  ============  =========  ============  ==========  =========  ===================
chains      clock         in a lane  top segment   at the top  output     one load at 100 MHz
==========  ============  =========  ============  ==========  =========  ===================
0, 2, 4     ``clk``       1,729      930           14,762      true       147.62 us
1, 3, 5, 6  ``clk``       1,730      931           14,771      inverted   147.71 us
7           ``ring_clk``  45         53            413         inverted   4.13 us
==========  ============  =========  ============  ==========  =========  ===================

The unit holds 103,783 scan flip-flops, 12,152 in each lane and 6,567 in the
top's own logic. The chains shift together, so one load takes 14,771 shift
cycles, 147.71 us at 100 MHz, and the unload of one pattern overlaps the load
of the next.

The lengths were counted in the routed netlists of ``top-route-7`` and
``lane-route-7`` (6_final.v), by tracing each ``scan_out`` back through the
gate ahead of it, buffers and each flip-flop's scan input to ``scan_in``, and
entering each lane at its ``scan_out`` pin. The scan shift check gives the same
lengths and polarities on the same netlists (``python3 scripts/scan_shift.py
--top bipred`` with the top's and the lane's 6_final.v, PASS, 103,783 scan
flip-flops, and on the lane alone, PASS, as recorded in runs/sixth_pass.rst). The stitching step also prints each
chain's length in the level's 3_3_place_gp.log, which at the top counts the
top's own segment only.

In ``shift`` both clocks run at 10 ns (100 MHz), and ``scan_en`` and
``test_mode`` are held at 1 by case analysis, so each flip-flop takes its scan
input and each clock gate is open. The tester's two shift clocks need not be
aligned. ``scan_en`` and ``test_mode`` must change only while both clocks are
stopped, so the flow bounds the paths from each control to 5 ns (half a shift
period) with no hold check. The flow also times the chains in ``func`` with the
controls free, so that the scan paths get hold repair.

Window macro view and estimates
-------------------------------

The window macro ``fakeram_256x64`` of the run-time kit (``make kit``) has a
Liberty view at a typical corner only (0.7 V, 25 C) and a LEF abstract with no
layout. Its arcs are used at SS and FF with derates of 0.90 and 1.10, twice the
5% on other cells. These figures rest on that view and are estimates:

- the lane's setup and hold on every path into and out of the macros, within
  the +4.0 ps setup at SS and +5.5 ps hold at FF that lane sign-off run 9 reads
  over all paths;
- the lane's power of 42.14 mW, 27.34 mW of it in the macros, which is only what
  the view and the assumed 4 mW a macro state;
- every static drop above at both levels, since each rests on that power;
- the top's power in the drop analysis, which takes the lanes at 42.14 mW each.

The lane's views carry no arc through a macro to a port, because every lane
port is registered, so the top's timing does not rest on the macro's view.
DRC and LVS take the macro as a black box of its LEF pins.

What was not run
----------------

Release 1.3 (``2eb9327``) is signed off at both levels: lane sign-off run 14
and top sign-off run 14 end ``SIGNOFF PASS``, and signoff/pending holds no row.
The RTL from ``390c5bf`` (the core reset's port readies) is signed off at both
levels on ``lane-route-10`` and ``top-route-18``: lane sign-off runs 15 to 17
and top sign-off run 16 (``6b8a73a``) end ``SIGNOFF PASS``. It is not yet
released, and its layouts were built in stages across build folders, not from
one empty build folder. Its top's hold margin is 0.75 ps at FF (0.7 ps in flat
timing).

The kit has no LVS deck. Sign-off's ``lvs`` holds each cell's layout to its
library's and traces the GDS's metal and vias to every pin, supplies included,
but extracts no device. At the top it traces the lanes to their pins and does
not check inside them, which the lane's own run does. Both levels passed it.

The kit has no DRC deck for sign-off either, so ``drc`` runs the flow's
KLayout deck. On a die of more than 36 windows of 10 um the command checks a
fifth of the windows a run, drawn by its seed. Top sign-off run 7 checked 461 of
the die's 2,304 windows and lane sign-off run 9 49 of 242, and neither found a
violation there. No run over every window was made, so about four fifths of each layout
has not been checked by the deck. Markers in rules that the kit's stock blocks
also break are counted and not judged: 495,631 in 19 rules at the top and
28,472 in 15 rules in the lane. The window macros have no layout, so neither
deck checks inside them.
