Twelfth pass: the Vt ECO reads the level's constraints, release 1.3
===================================================================

This pass closes the top's hold miss at FF on ``out_ready`` that the eleventh
pass (runs/eleventh_pass.rst) left open, at its cause in the Vt ECO, and runs
release 1.3 from an empty build folder.

Cause and fix (``524a621``)
---------------------------

Every port budget counts from the mean clock arrival at the level's registers:
the constraints call ``at_mean_arrival`` of the sign-off SDC helper, which
names the register nearest that mean as ``-reference_pin``. The Vt ECO
(flow/common/vt_eco.tcl) read the flow's written SDC, 5_route.sdc, in which
that choice is frozen from the tree stage (``u_reorder.g_lane[1].g_entry[0].value[42]``
on ``top-route-12``). Sign-off reads the constraints afresh on the routed
parasitics, one corner a session, and at FF chose
``u_reorder.g_lane[6].g_entry[1].value[58]`` (top sign-off run 12). The ECO
thus read ``out_ready`` to ``u_out_port.skid_valid`` at +2.25 ps of hold where
sign-off read -0.18 ps, and stopped.

From ``524a621`` the stage reads the routed database without 5_route.sdc,
extracts the routed wires, reads the level's constraints (``BIPRED_SDC``) with
the tree built, and reads the parasitics again. With both corners loaded,
``at_mean_arrival`` takes the register nearest the mean at every corner; the
stage prints that register's offset from the mean at each corner, which
bounds the difference to sign-off's choice. The helper refuses to replace a
delay that has a reference register, which is why the written SDC can't be
read first.

The stage was run on ``top-route-12``'s router output (the input of top
sign-off run 12), in a clone of ``524a621`` with a copy of that build folder
(``top-route-13``, 8 threads):

.. code-block:: text

   vt_eco: port budgets of ring_clk count from u_ring_node.ring_out[4]$_SDFF_PN0_/CLK, off the mean by slow -0.03 ps, fast -0.00 ps
   vt_eco: port budgets of clk count from u_reorder.g_lane[1].g_entry[1].value[36]$_DFF_P_/CLK, off the mean by slow +0.01 ps, fast -0.03 ps
   vt_eco: routed: setup 12.26 ps (0 endpoints miss), hold -8.41 ps (7 endpoints miss)
   vt_eco: round 1, 164 swaps: setup 12.26 ps (0 endpoints miss), hold -1.84 ps (4 endpoints miss)
   vt_eco: round 2, 7 swaps: setup 12.26 ps (0 endpoints miss), hold 1.68 ps (0 endpoints miss)
   vt_eco: round 4, 0 swaps: setup 12.26 ps (0 endpoints miss), hold 1.68 ps (0 endpoints miss)
   vt_eco: 172 cells swapped in all

A timing-only sign-off run on the finished database (``signoff run
signoff/bipred.toml --only timing``, not a sign-off) read hold +1.74 ps at FF,
at ``out_ready`` to ``u_out_port.out_valid``, and setup +12.2 ps; the stage
had read +1.68 ps. Its only failing item was the pending row
``bipred:slack:hold/*/FF``, which sign-off asks to remove once nothing fails
under it, and which ``2eb9327`` removes.

The same stage on ``lane-route-9``'s router output (a clone of ``524a621``
with a copy of that lane's build folder, 4 threads) made the same 12 swaps as
the stage of ``547bc16`` (the swap lists are equal line for line), so the
lane's database, views and sign-off figures are those of ``lane-route-9``.

Top: ``top-route-13``
---------------------

``top-route-13`` is ``top-route-12``'s router output with the ECO of
``524a621``, finished and signed off in full from that clone at ``2eb9327``
(``signoff run signoff/bipred.toml -j 3 --record``, top sign-off run 13):

.. code-block:: text

   figure                top sign-off run 12          run 13
                         (top-route-12, bdd57cb)      (top-route-13, 524a621)
   verdict               SIGNOFF FAIL, 28 passed      SIGNOFF PASS, 29 passed
   setup at SS           +17.4 ps                     +12.2 ps
   hold at FF            -0.18 ps                     +1.7 ps
   worst hold endpoint   out_ready to                 out_ready to
                         u_out_port.skid_valid        u_out_port.out_valid
   clock slew at TT      50.3 ps                      50.3 ps
   port skew             37.4 ps                      37.4 ps
   static drop           2.11%                        2.11%
   power                 343.5 mW                     343.5 mW
   placed cells          30,440                       30,440

Setup fell by 5.2 ps because the stage now also makes capturing clock buffers
faster where a hold miss has nothing left to slow (three spine leaves went
from L to SL), which brings those registers' clock earlier.

Every other check of run 13 passed, drc and levels included. The mutant
survivors are those of the earlier runs (runs/mutants.rst).

Flat timing (scripts/flat_timing.py, 3 threads, in the same clone) on
``lane-route-9`` and ``top-route-13`` passes in both modes:

.. code-block:: text

   PASS  func setup at SS: worst slack 4.8 ps over the top and 8 lanes, every driver annotated
   PASS  func hold at FF: worst slack 1.7 ps over the top and 8 lanes, every driver annotated
   PASS  shift setup at SS: worst slack 532.3 ps over the top and 8 lanes, every driver annotated
   PASS  shift hold at FF: worst slack 1.7 ps over the top and 8 lanes, every driver annotated

The other own checks were not run on this clone; release 1.3 runs them all.

Release 1.3
-----------

Release 1.3 (release_1_3.rst) ran from a fresh clone of ``2eb9327`` with an
empty build folder: both levels end SIGNOFF PASS, every own check passes, and
``make handoff`` reads each level's views back within 0.5 ps. Its routers'
outputs and finished layouts repeat ``lane-route-9`` and ``top-route-13`` (the lane's router output bit for bit, both finished DEFs).
