Sixth pass: the top's supply grid, the south pins' wires, and both levels rebuilt
================================================================================

This pass rebuilt both levels from an empty build folder on a new machine: the
lane (``lane-route-7``) from the commit that rewrote the write buffer's head-word
select for Icarus (``f1df640``, proved equivalent to the text of lane-route-6),
and the top (``top-route-7``) with a stronger supply grid and wide wires on the
south pins' nets. Both were built with ``make`` at pinned thread counts, the
lane on 10 threads and the top on 12.

Static drop at the top
----------------------

Top sign-off run 6 read 3.84% of drop on ``VDD`` at ``u_lane0``, against 1.331%
in run 5. The figure of run 5 did not carry the lanes: its ``power_mw`` was
13.99 mW, the top's own cells, while run 6 read 350.6 mW, which is the top's
cells and eight lanes at 42.08 mW each from lane sign-off run 8. The grid had
been judged without the lanes' current, so it was too weak for it. The point
named, (59.88, 364.576), is the centre of ``u_lane0``, where the analysis places
the lane's current.

The grid was compared on a placed trial of the top (``grid-trial-1``, on the
placed lane's views) with OpenROAD's drop analysis, the lanes at 42 mW each and
bumps modelled on a square grid. The figures are relative, since the model of
feed points and layer resistance differs from sign-off's:

.. code-block:: text

   grid                                               worst drop on VDD
   M7 every 10.8 um, M8 and M9 1.6 um every 25 um     1.66%   (the grid of run 6)
   M7 every 10.8 um, M8 and M9 1.92 um every 12.5 um  1.01%
   M7 every 5.4 um,  M8 and M9 1.92 um every 12.5 um  0.78%

The kit's deck allows M7 0.544 um wide at most and M8 and M9 2 um, with 1 um of
spacing beside a long edge, so the straps were made denser rather than wider.
At global route the trial used 0.03% of M7 for signals with no overflow, so
the denser M7 pairs cost no routing. scripts/bumps.py now finds the strap pairs
50 um apart at any strap pitch, and the feed points were written again (45
bumps a rail, 405 points each).

The south pins' nets
--------------------

The slews over 0.32 ns of run 6 were at the first loads of the south pins'
nets (``ring_in[6]`` and ``ring_in[0]`` in the trial top-route-5). Those pins
sit at the bottom of the centre channel, which by the plan holds no cells, and
their nets run about 220 um to the spine with no buffer on the way, so rows in
the channel were ruled out. flow/top/south_pins.tcl gives each of those nets,
36 of them, a wire five times the minimum width (the kit's next allowed width)
ahead of global routing, which cuts the wire's resistance by five.

On all of M2 to M7 the router could not finish: in the first try of
top-route-7 it stood at 147 violations from the 9th to the 17th iteration, all
of them Rect Only (39 on M4, 108 on M5), where the wide wires met the ports'
M5 pins and the vias' narrow shapes. That try was stopped, and the wide wires
are now on M2, M3, M6 and M7 only (``d5677dc``); global and detailed routing
were run again from the tree stage's database.

Hold at the top
---------------

The Vt ECO brought the top's hold to +1.97 ps on the router's output in
top-route-6, and sign-off read -1.5 ps at ``out_ready`` to
``u_out_port.out_valid``. The ECO now works on paths under 6 ps of slack at the
top (``VT_ECO_TARGET``), to leave that difference between the two extractions.

Lane, ``lane-route-7``
----------------------

Built at ``553d1e6``, whose lane files ``a11c8d4`` and ``d5677dc`` keep, with
``make lane-views THREADS=10``: 43,171 cells after synthesis (43,154 for lane-route-6), 3,010 hold
buffers in the tree stage and 170 at global route, detailed routing in
1 hour 46 minutes (violations by iteration 20048 3119 2306 89 17 16 16 0,
358,868 um). The Vt ECO swapped 7 cells: ``place6580`` to SL for setup, four
leaf clock buffers of early port registers to R, and the two leaf buffers of
``u_output.data_clk`` to SL. It read setup +4.03 ps, hold +5.50 ps and the
farthest port register 51.5 ps from the mean.

Lane sign-off run 9 ended SIGNOFF FAIL with 27 checks passed. Only clocks
failed:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.052487 ns (at most 0.05), u_control.port_word[34]$_DFF_P_/CLK
        at 0.3165, mean 0.369; 10 of 278 port registers over

Against lane sign-off run 8 on lane-route-6:

.. code-block:: text

   setup at SS        +14.0 ps                     ->  +4.0 ps
   hold at FF         +2.3 ps                      ->  +5.5 ps
   port skew at SS    44.6 ps, 0 of 279            ->  52.5 ps, 10 of 278 (u_control.port_word[34])
   static drop        0.292% VDD                   ->  0.292% VDD
   power              42.08 mW                     ->  42.14 mW
   cell area          8,748 um2                    ->  8,751 um2
   wire length        360,677 um                   ->  358,869 um

The synthesised netlist differs from lane-route-6's only through the
rewritten head-word select, and the tree came out differently: the early
registers are the same ``port_word`` bits as before, on leaves already swapped
to R, and the late ones the ``u_output.smp_data`` bits behind the output's clock
gate. The ECO's own reading of the spread differs from sign-off's: it put
``port_word[33]`` 33.6 ps ahead of a mean of 361.8 ps, where sign-off reads it
52.5 ps ahead of 369.0 ps. Two trials of the ECO on a copy of the routed lane
(not in the chain, files not committed) looked further up the tree when a leaf
had no flavour left:

.. code-block:: text

   trial                               swaps   ECO's farthest   sign-off port skew   sign-off hold at FF
   as built                            7       51.5 ps          52.5 ps              +5.5 ps
   parents, registers over 30 ps       8       47.9 ps          52.5 ps              +5.5 ps
   parents, registers over 15 ps       16      23.5 ps          27.7 ps              +3.3 ps

The second trial passed sign-off's clocks and slack checks (setup +4.0 ps), but
it swapped the tree's root buffers to R, which moved the lane's mean clock
arrival from 362 to 386 ps. That changes every arc of the lane's
views, so the top, already routed on the views of the lane as built, would no
longer match them. Neither trial went into the chain. The fix is open: the ECO
must read the port registers' arrival as sign-off does, and keep the mean where
the views put it.

The own checks on lane-route-7: scan shift PASS (chains of 1,729 to 1,730 flops
and one of 45), four-state PASS, SLVT share 9.12% PASS, floorplan check FAIL on
utilisation (52.6% of the core against 52%).

Top, ``top-route-7``
--------------------

Built at ``d5677dc`` with ``make top-final THREADS=12`` on lane-route-7's views,
the tree stage at ``a11c8d4``.
The tree stage inserted 4,457 hold buffers and read setup +2.56 ps; global
routing, run again after the first try, had no overflow (413,844 um, 0.04% of
M7 used by signals) and read setup +1.57 ps. Its slew estimate, which takes
every wire at the platform's width, read three pins over 0.32 ns
(``wire10333/A`` 352.3 ps, ``wire10330/A`` 338.1 ps, ``wire10321/A`` 324.4 ps).
Detailed routing took 49 minutes on 12 threads and ended clean (violations by
iteration 10217 1652 1157 120 25 11 2 0, 353,827 um). The Vt ECO read setup
+13.50 ps and hold -2.30 ps at 3 endpoints on the routed wires; 216 swaps on 182
cells left hold at -2.30 ps at 2 endpoints, which no swap within the rules
could mend.

Top sign-off run 7 (``d5677dc``, lane sign-off run 9 beside it) ended SIGNOFF
FAIL with 25 checks passed. It failed on electrical, slack and clocks, and on
levels, since the lane's run fails:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst wire10336/A 0.5373 ns (at most 0.32)
   fail hold/func/FF: -0.002295 ns (at least 0), u_lane7/slot_free to
        u_dispatch.free_pulse[7]$_SDFF_PN0_/D; 3 of 15387 endpoints miss, by 0.005059 ns in all
   fail slew/func/TT: 78.769 ps (at most 60), u_bcast.bus_addr[0]$_DFF_P_/CLK; 1 of 6573 pins over

Setup at SS was met with +13.5 ps; equiv, rtl, crossings, routing, lvs, power,
ir, drc (on 461 of 2,304 windows), bench (16 of 16), gatesim (24 of 24), coverage
and mutants passed. The one
slew left is the first buffer of ``scan_in[0]``, placed at x 199.5 um in the
spine, about 35 um west of the channel, so that its net also runs along the
spine's edge; the other six pins over the limit in run 6 pass now.
The clock slew at TT is new and was not analysed.

Sign-off's drop analysis in this run counted only the top's own cells
(14.2 mW), and its note says that a hardened block adds only what Liberty and
``power.macro_mw`` state: the lanes' power comes from the lane's own run, which
failed this time. A run of power and ir alone on the same database
(``--only power,ir``, in a configuration of its own, not committed, that adds
``power.macro_mw`` of 42.14 mW a lane from lane sign-off run 9) read:

.. code-block:: text

   top, static drop      3.84% VDD at 350.6 mW (run 6)  ->  2.04% VDD, 1.98% VSS at 351.3 mW
   lane and top summed   4.13%                          ->  2.34% (limit 3%)

with the lane's 0.292% from lane sign-off run 9.

scripts/ir_sum.py on runs 9 and 7 passed with 0.292% + 0.729% = 1.021%, but the
top's figure there is the one without the lanes' power, which the script
cannot tell from the report. That is a weakness of the script while the lane's
run fails; the sum with the lanes' power stated is the 2.34% above.

Flat timing (scripts/flat_timing.py on sign-off runs 9 and 7, both netlists
and every lane copy's parasitics) failed on hold and passed the rest:

.. code-block:: text

   func setup at SS     +4.0 ps            (-25.3 ps on lane sign-off run 4 and top sign-off run 5)
   func hold at FF      -4.6 ps, total -42.9 ps, u_bcast.bus_data[136] to u_lane0/u_control.port_word[128]
                                           (-23.1 ps before)
   shift setup at SS    +552.5 ps
   shift hold at FF     -4.6 ps, total -42.9 ps
   lane clock pins      6.7 to 13.2 ps of slew at their loads, 16 of 16 within 30 ps
                                           (15 of 16 over, up to 98.5 ps, on top-route-4)

The BUFx12 beside each lane clock pin and the clock transition in the lane's
constraints brought flat and hierarchical timing within a few picoseconds: the
top's own run reads hold -2.3 ps at another endpoint, and the flat misses are
on the broadcast bus into the lanes' port registers, where the views said the
hold was met. Their cause was not analysed in this pass.

The own checks on top-route-7: SLVT share 6.88% of 28,016 cells PASS, and the
floorplan check FAIL on one item:

.. code-block:: text

   FAIL routing/supply: M7 M8 M9 straps of every supply net over the whole core, not VDD M7, VSS M7

It wants each supply's straps on each upper layer within one of that layer's
pitches of every core edge. The M7 pitch is now 5.4 um, and pdngen ends the
M7 straps at their last M8 crossing: VDD's run from y 8.04 to 472.46 um and
VSS's from 5.12 to 469.54 um, in a core from 1.08 to 475.47 um. The check was
left as written, and the miss is listed.

The scan shift check on top-route-7's netlist with lane-route-7's passed, run
after the sign-off runs:

.. code-block:: text

   scan_shift bipred: PASS, every chain passes the pattern, lengths 14762 14771 14762 14771 14762 14771 14771 413, 103783 scan flip-flops

Chains 1, 3, 5, 6 and 7 give their input inverted.

.. image:: bipred_route7.png
   :width: 160

The routed top of ``top-route-7`` (scripts/layout_picture.py on its
``6_final.odb``).


CI
--

``ci-trial-10`` ran .ci/run on a clean clone of ``a11c8d4`` with an empty HOME,
beside the lane's detailed routing: 11 steps passed and none failed in about 23
minutes, the two RTL four-state steps that ci-trial-8 failed among them.
