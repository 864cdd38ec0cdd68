Eleventh pass: release 1.2 stopped, the lane's Vt ECO after leaf sizing
=======================================================================

This pass started release 1.2 at ``1f9f807``, the first build of the lane with
the leaf sizing of ``6e3ac20`` (tenth_pass.rst) through detailed routing. The
routed lane met its utilisation target, but the Vt ECO could no longer bring
the lane's port registers within the port-skew limit. The release was stopped,
the ECO was corrected at ``547bc16``, and the lane and the top were built on
from the release's router output in a second clone.

Release 1.2, as far as it ran
-----------------------------

A fresh clone of ``1f9f807`` with an empty build folder under /var/cache ran
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from 09:33. The lane
reached detailed routing at 10:02 and the router ended at 11:50 with no
violation (1 h 48 min, 22.1 GB at its peak). The tree stage sized the leaves as
lane-trial-3 did: 1,516 BUFx4, 47 BUFx6f and 8 leaves kept at BUFx12. At global
route the flow's area was 11,449 um2, and scripts/check_floorplan.py read 51.7%
on the global route database (36 checks passed).

The Vt ECO then read the routed lane (flow/common/vt_eco.tcl, its own
extraction, both corners loaded):

.. code-block:: text

   vt_eco: routed: setup 0.66 ps (0 endpoints miss), hold -0.57 ps (1 endpoints miss)
   vt_eco: 278 port registers on clk, mean latency of clk's 12111 registers 376.5 ps at slow, farthest port register 61.1 ps from it
   vt_eco: clkbuf_leaf_36_clk_regs back to BUFx4_ASAP7_75t_L, u_control.port_word[97]$_DFF_P_/CLK 42.4 ps and the farthest port register 56.1 ps from the mean, 1 pushed beyond 44 ps
   vt_eco: port registers after the swaps: mean latency 376.6 ps, farthest port register 56.1 ps from it
   vt_eco: port registers: setup 4.78 ps (0 endpoints miss), hold -0.57 ps (1 endpoints miss)

Sign-off's limit on port skew is 50 ps, so the release was stopped at 12:20,
while the lane's sign-off and the top's placement ran. No sign-off run of
release 1.2 completed.

Causes
------

Port skew. Every early port register is a ``u_control.port_word`` or
``port_addr`` flop on the ungated register tree (``clk_regs``), 28 to 56 ps
before the mean of all 12,111 registers, half of which are transpose-buffer
flops behind clock gates. The stage makes a register's leaf one flavour slower,
or a buffer above it once the leaf has no slower flavour, and kept a swap only
if no port register within 44 ps left that band. It kept three leaf swaps and
refused every other, leaf or parent, each for one to four registers pushed
past 44 ps. The registers so pushed sat at the band's edge: with 0.5 ps
allowed past it (below), no swap was refused. With BUFx12 leaves
(release 1.1) the first rule had kept seven.

Hold. The one miss was a scan path between two gated branches,
``u_position0.row_position[0]`` (SDFHx1, SLVT) to the scan input of
``u_transpose0.g_row[2].g_column[7].value[5]``, 0.57 ps short at the slow
corner on the stage's extraction. The stage looked for hold misses at the
fast corner only.

Fix (``547bc16``)
-----------------

- A register within the band may leave it by up to 0.5 ps, and the pass over
  the port registers repeats while a swap stays, so that a register whose leaf
  has no slower flavour left tries the buffers above it.
- Hold misses are read at each corner of ``VT_ECO_HOLD_CORNERS``; the lane
  sets slow and fast, the top keeps the fast corner alone.

The stage was run again on the release's router output, in a clone of
``547bc16`` with a copy of the release's lane build folder (5 threads):

.. code-block:: text

   vt_eco: u_position0.row_position\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L
   vt_eco: round 1, 2 swaps: setup 4.78 ps (0 endpoints miss), hold 2.38 ps (0 endpoints miss)
   vt_eco: port register pass 1, 10 swaps kept
   vt_eco: port register pass 2, 0 swaps kept
   vt_eco: port registers after the swaps: mean latency 376.8 ps, farthest port register 43.9 ps from it

Ten clock buffers changed: seven leaves (BUFx4, L to R) and three of the
second level of ``clk_regs`` (BUFx12, L to R). No swap was refused.

Sign-off's own reading of hold at SS after the swap is +20.2 ps, and its
worst hold is +2.4 ps at FF. The slow-corner miss was therefore a reading of
the stage's extraction, which loads one parasitic set for both corners, and
not a miss that sign-off would have found.

Lane: ``lane-route-9``
----------------------

``lane-route-9`` is release 1.2's router output with the ECO of ``547bc16``,
finished and signed off from the second clone (``make signoff THREADS=10
SIGNOFF_FLAGS=--record``, which took the lane up from the ECO's output).

.. code-block:: text

   figure                    lane-route-8 (run 12)   lane-route-9 (run 13)
   verdict                   SIGNOFF PASS, 28        SIGNOFF PASS, 28
   setup at SS               +4.0 ps                 +4.8 ps
   hold at FF                +5.5 ps                 +2.4 ps
   hold at SS                +19.3 ps                +20.2 ps
   clock slew at TT          35.3 ps                 39.2 ps
   port skew                 42.4 ps                 43.9 ps
   clock latency             369.0 ps                376.8 ps
   static drop               0.292%                  0.292%
   power                     42.137 mW               41.048 mW
   utilisation               52.6%                   51.7%

The hold at FF fell by 3.1 ps with the smaller leaves. Flat timing below
reads the lane's copies in the unit.

Top: ``top-route-12``
---------------------

The same ``make signoff`` built the top at ``547bc16`` on ``lane-route-9``'s
views, from synthesis (``top-route-12``). Its Vt ECO read:

.. code-block:: text

   vt_eco: routed: setup 3.60 ps (0 endpoints miss), hold -8.41 ps (6 endpoints miss)
   vt_eco: round 4, 0 swaps: setup 8.76 ps (0 endpoints miss), hold -1.31 ps (1 endpoints miss)

The last miss was ``u_lane3/bus_credit[0]`` to
``u_dispatch.credit_pulse[6]``, through an AND2 and a BUF already at R, so that
no data cell on it had a slower flavour. ``bdd57cb`` lets the top's ECO take
the capturing register's clock buffer one flavour faster on such a path
(``VT_ECO_HOLD_CLOCK``). On ``top-route-12``'s router output, in a third clone
with a copy of the build folder:

.. code-block:: text

   vt_eco: round 1, 165 swaps: setup 8.76 ps (0 endpoints miss), hold -1.31 ps (2 endpoints miss)
   vt_eco: round 2, 5 swaps: setup 8.76 ps (0 endpoints miss), hold 1.31 ps (0 endpoints miss)
   vt_eco: round 3, 1 swaps: setup 8.76 ps (0 endpoints miss), hold 2.25 ps (0 endpoints miss)

Seven leaf buffers of the spine's register tree went from L to SL. Both
versions were finished and signed off in full:

.. code-block:: text

   figure                top sign-off run 10       run 11                    run 12
                         (top-route-11, rel. 1.1)  (top-route-12, 547bc16)   (top-route-12, bdd57cb)
   verdict               SIGNOFF PASS, 29          SIGNOFF FAIL, 28 passed   SIGNOFF FAIL, 28 passed
   setup at SS           +17.8 ps                  +17.2 ps                  +17.4 ps
   hold at FF            +6.1 ps                   -1.8 ps                   -0.18 ps
   worst hold endpoint                             out_ready to              out_ready to
                                                   u_out_port.out_valid      u_out_port.skid_valid
   clock slew at TT      49.4 ps                   50.3 ps                   50.3 ps
   port skew             40.2 ps                   37.3 ps                   37.4 ps
   static drop           2.16%                     2.11%                     2.11%
   power                 351.5 mW                  343.5 mW                  343.5 mW
   placed cells          28,908                    30,440                    30,440

Every other check of runs 11 and 12 passed, drc and levels included.

The own checks of that ``make signoff`` (``lane-route-9`` and run 11's top):
scan shift, four-state and SLVT share pass at both levels (SLVT 9.15% of the
lane's 49,903 cells, 6.36% of the top's 30,440), and the floorplan check
passes at both, the lane's utilisation at 51.7% against 52%. Flat timing
(scripts/flat_timing.py) fails on hold: setup at SS +4.8 ps in func mode and
+532.3 ps in shift mode, hold at FF -1.8 ps in both, the figure of top sign-off
run 11. The drop sum passes (0.292 + 2.105 = 2.397%). ``make signoff`` ended
with status 2. The own checks of run 12's top were stopped before they ended,
and are not reported here.

Cause of the remaining miss
---------------------------

Both misses are on ``out_ready``, whose budget counts from the mean clock
arrival (``at_mean_arrival`` of the sign-off SDC helper). The ECO reads the
flow's written SDC (5_route.sdc), in which that helper's choice is frozen as a
``-reference_pin`` at ``u_reorder.g_lane[1].g_entry[0].value[42]``. Sign-off
reads the constraints afresh at each corner on the routed parasitics, and at FF
chose ``u_reorder.g_lane[6].g_entry[1].value[58]``. The ECO therefore read
these port paths with a clock that sign-off does not use, 2.25 ps and more
where sign-off found -0.18 ps (run 12). On run 11's worst path every cell is
already at R (the input buffer, OR2, AOI21 and two hold buffers), so the ECO
had nothing to slow there in any case.

The fix is for the next pass: the ECO reads the level's constraints again on
its own parasitics, one corner a session as sign-off does, so that the port
budgets count from the register that sign-off chooses.

Not done in this pass
---------------------

- A release of both levels from an empty build folder with the leaf sizing:
  release 1.2 was stopped, and ``lane-route-9``, ``top-route-12`` and their
  sign-off runs were built in pieces from its router output.
- The top's hold at FF on ``out_ready`` (above): the top is not signed off on
  ``lane-route-9``'s views. Release 1.1 stays the signed-off state.
- runs/signoff.csv keeps release 1.1's figures. Runs 13, 11 and 12 wrote
  theirs in the clones' own copies, which were not committed.
