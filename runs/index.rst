Runs
====

One row a run that decided something. Setup figures are at SS (0.63 V, 100 C)
with 5% derates and 30 ps uncertainty; at placement they use ideal clocks and
placement parasitics. Hold, overflow and DRC are left blank where the stage
does not give them.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``kit-1``
     - demo
     - ``b8cb9f6``
     - synthesis
     -
     -
     -
     -
     -
     -
     - kit_withdrawn_macro.rst
   * - ``lane-place-1``
     - lane
     - before ``cfe6568``
     - placement
     - -130.7
     - -774,925
     -
     -
     -
     -
     - lane_place.rst
   * - ``lane-place-2``
     - lane
     - ``b8cb9f6`` (``ci-trial-1``)
     - placement
     - -34.6
     - -462
     -
     -
     -
     - 10,828 (46%)
     - lane_place.rst
   * - ``lane-place-3``
     - lane
     - ``39837f1``
     - placement
     - +14.6
     - 0
     - -0.4
     -
     -
     - 7,987 (46%)
     - lane_place.rst
   * - ``top-place-1``
     - top
     - ``cfe6568``
     - placement
     - -184.3
     - -8,537
     -
     -
     -
     -
     - top_place.rst
   * - ``top-place-5``
     - top
     - ``39837f1``
     - placement
     - -133.0
     - -1,576
     -
     -
     -
     -
     - top_place.rst
   * - ``top-place-8``
     - top
     - ``0c80d96``
     - placement
     - +43.9
     - 0
     -
     -
     -
     -
     - top_place.rst
   * - ``top-place-11``
     - top
     - ``0c80d96``
     - placement
     - +66.4
     - 0
     -
     -
     -
     - 197,249 with lanes (84%)
     - top_place.rst
   * - ``lane-cts-1``
     - lane
     - ``0c80d96``
     - clock tree
     - +0.2 (repair)
     - 0
     - +8.5
     -
     -
     - +2.1% (3,391 hold buffers)
     - lane_cts.rst
   * - ``lane-route-2``
     - lane
     - ``83e1c26``
     - detailed route
     - +0.5 (global route)
     - 0
     - +10.0
     - 0
     - 2 (router)
     - 8,683 (52.3%)
     - first_pass.rst
   * - ``lane-route-3``
     - lane
     - ``c36c2c9``
     - GDS
     - -4.9 (sign-off, SS)
     - -4.9
     - +2.3 (sign-off, FF)
     - 0
     - 2 (router)
     - 8,706 (52.0%)
     - second_pass.rst
   * - ``top-route-1``
     - top
     - ``7058900``
     - final report
     - -7.2 (sign-off, SS)
     - -7.2
     - -27.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,516 without lanes
     - first_pass.rst
   * - ``lane-route-5``
     - lane
     - ``10e6c92`` (sign-off at ``61926bc``)
     - GDS, whole sign-off
     - -7.3 (sign-off, SS)
     - -7.3
     - -1.6 (sign-off, FF)
     - 0
     - 0 (router)
     - 8,622 (52.0%)
     - third_pass.rst
   * - ``top-route-3``
     - top
     - ``10e6c92`` (sign-off at ``61926bc``)
     - GDS, whole sign-off
     - -83.6 (sign-off, SS)
     - -83.6
     - -56.2 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,376 without lanes
     - third_pass.rst
   * - ``top-route-4``
     - top
     - ``866d3ab``
     - GDS, whole sign-off
     - +21.0 (sign-off, SS)
     - 0
     - -0.78 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,381 without lanes
     - fourth_pass.rst
   * - ``lane-eco-1``
     - lane
     - ``866d3ab``
     - routing ECO, whole sign-off (FAIL)
     - +6.4 (flow)
     - 0
     - +7.0 (flow)
     -
     - 0 (router); sign-off 13,221 Min_Area on M2 and more
     -
     - fourth_pass.rst
   * - ``vt-eco-1``
     - both
     - ``3026334``
     - Vt swaps, no sign-off
     - lane +2.60, top +8.16 (flow)
     -
     - lane +2.32, top +2.34 (flow)
     -
     -
     -
     - fourth_pass.rst
   * - ``lane-route-6``
     - lane
     - ``72399a6``
     - GDS, whole sign-off (run 8, PASS)
     - +14.0 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0 (router)
     - 8,748 (52.6%)
     - fifth_pass.rst
   * - ``top-route-5``
     - top
     - ``984e143``
     - GDS, partial sign-off (trial)
     - +16.0 (sign-off, SS)
     - 0
     - +2.0 (sign-off, FF)
     - 0
     - 0 (router); sign-off routing and lvs failed
     -
     - fifth_pass.rst
   * - ``top-route-6``
     - top
     - ``e5caffb``
     - GDS, whole sign-off (run 6, FAIL)
     - met (sign-off, SS)
     - 0
     - -1.5 (sign-off, FF)
     - 0
     - 0 (router)
     -
     - fifth_pass.rst
   * - ``ci-trial-8``
     - both
     - ``72399a6``
     - CI on a clean clone (FAIL)
     -
     -
     -
     -
     -
     -
     - fifth_pass.rst
   * - ``ci-trial-10``
     - both
     - ``a11c8d4``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - sixth_pass.rst
   * - ``grid-trial-1``
     - top
     - ``a11c8d4``
     - placement on the placed lane's views, drop by PSM
     -
     -
     -
     - 0
     -
     -
     - sixth_pass.rst
   * - ``lane-route-7``
     - lane
     - ``553d1e6``
     - GDS, whole sign-off (run 9, FAIL on port skew)
     - +4.0 (sign-off, SS)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 (router)
     - 8,751 (52.6%)
     - sixth_pass.rst
   * - ``lane-skew-trial-1``
     - lane
     - ``a11c8d4`` and a Vt ECO draft
     - Vt swaps on a copy, sign-off clocks and slack
     - +4.0 (sign-off, SS)
     -
     - +5.5 (sign-off, FF)
     -
     -
     -
     - sixth_pass.rst
   * - ``lane-skew-trial-2``
     - lane
     - ``a11c8d4`` and a Vt ECO draft
     - Vt swaps on a copy, sign-off clocks and slack
     - +4.0 (sign-off, SS)
     -
     - +3.3 (sign-off, FF)
     -
     -
     -
     - sixth_pass.rst
   * - ``top-route-7``
     - top
     - ``d5677dc``
     - GDS, whole sign-off (run 7, FAIL)
     - +13.5 (sign-off, SS)
     -
     - -2.3 (sign-off, FF)
     - 0
     - 0 (router)
     -
     - sixth_pass.rst
   * - ``view-trial-1``
     - lane
     - ``a8dd5ba``
     - fast view of lane-route-7 written four ways
     -
     -
     -
     -
     -
     -
     - seventh_pass.rst
   * - ``vt-eco-trial-3``
     - lane
     - ``cf88ec0`` (working copy)
     - Vt ECO on a copy of lane-route-7's router output
     - +4.03 (ECO, SS)
     -
     - +5.50 (ECO, FF)
     -
     -
     -
     - seventh_pass.rst
   * - ``lane-route-8``
     - lane
     - ``cf88ec0``
     - lane-route-7 to routing, then Vt ECO, GDS and views again; whole sign-off (run 10, PASS)
     - +4.0 (sign-off, SS)
     -
     - +5.5 (sign-off, FF)
     -
     -
     -
     - seventh_pass.rst
   * - ``top-route-8``
     - top
     - ``e1d2e1d``; again at ``9c10e92``
     - first stopped after placement's resizing step; again stopped in detailed routing, to leave the cores to the release run
     - +1.0 (global route)
     - 0
     - +9.8 (global route)
     -
     -
     -
     - seventh_pass.rst, eighth_pass.rst
   * - ``south-trial-1``
     - top
     - ``9c10e92`` and drafts of flow/top/south_buffers.tcl
     - global route of top-route-8's tree stage in scratch sessions, four variants for the south inputs
     -
     -
     -
     -
     -
     -
     - eighth_pass.rst
   * - ``top-route-9``
     - top
     - ``e467dee``
     - GDS on lane-route-8's views, whole sign-off (run 8, FAIL: one slew open, three stale pending rows)
     - +12.1 (sign-off, SS)
     -
     - +2.5 (sign-off, FF)
     -
     - 0 (router)
     -
     - eighth_pass.rst
   * - ``release-1``
     - both
     - ``9c10e92``
     - fresh clone, make signoff and make handoff (lane PASS, top FAIL)
     - +6.9 (top sign-off, SS)
     -
     - -8.3 (top sign-off, FF)
     -
     - 0 (router)
     -
     - release_1.rst
   * - ``south-trial-2``
     - top
     - ``f17611a``
     - global route of top-route-9's tree stage in a scratch session, no M2 or M3 in the centre channel
     -
     -
     -
     - 0
     -
     -
     - ninth_pass.rst
   * - ``top-route-10``
     - top
     - ``6598338``
     - GDS on lane-route-8's views, whole sign-off (run 9, OPEN: five slews)
     - +12.9 (sign-off, SS)
     -
     - +5.3 (sign-off, FF)
     - 0
     - 0 (router)
     -
     - ninth_pass.rst
   * - ``top-route-11``
     - top
     - ``6d5078d``
     - top-route-10 from global route on, whole sign-off (run 10, PASS)
     - +17.8 (sign-off, SS)
     -
     - +6.1 (sign-off, FF)
     - 0
     - 0 (router)
     -
     - ninth_pass.rst
   * - ``release-1.1``
     - both
     - ``6e7696f``
     - make signoff and make handoff from an empty build folder (lane and top SIGNOFF PASS)
     - +4.0 lane, +17.8 top (sign-off, SS)
     -
     - +5.5 lane, +6.1 top (sign-off, FF)
     - 0
     - 0
     -
     - release_1_1.rst
   * - ``lane-trial-1``
     - lane
     - ``6e7696f`` and uncommitted CTS settings
     - global route on lane-route-8's placement
     - +10.0 (after repair)
     -
     - +15.0 (after repair)
     - 0
     -
     - 11,572.1 (macros incl.)
     - tenth_pass.rst
   * - ``lane-trial-2``
     - lane
     - ``6e7696f`` and uncommitted CTS settings
     - global route on lane-route-8's placement
     - +10.1 (after repair)
     -
     - +15.0 (after repair)
     - 0
     -
     - 11,453.2 (macros incl.)
     - tenth_pass.rst
   * - ``lane-trial-3``
     - lane
     - the settings of ``6e3ac20`` (uncommitted tree)
     - global route on lane-route-8's placement
     - +10.0 (after repair)
     -
     - +15.0 (after repair)
     - 0
     -
     - 11,448.9 (macros incl.)
     - tenth_pass.rst
   * - ``top-route-18``
     - top
     - ``6b8a73a`` (from ``top-route-17``'s routing ECO output)
     - routed, Vt ECO in two passes (166 and 8 swaps); top sign-off run 16 SIGNOFF PASS
     - +4.86 (top sign-off run 16)
     - 0
     - +0.75 (the same, FF)
     -
     - 0
     - 4,520.7
     - fifteenth_pass.rst
   * - ``top-route-17``
     - top
     - ``50a9a70`` (from ``top-route-14``'s router output)
     - routing ECO: 29 clock pin buffers, 393 hold buffers, every net routed again (0 violations); Vt ECO 165 swaps; stopped in the finishing stage for a second Vt pass
     - -18.06 (Vt ECO, after its six rounds; -82.99 before them)
     -
     - +0.75 (the same)
     -
     - 0
     -
     - fifteenth_pass.rst
   * - ``top-route-16``
     - top
     - ``cb59a25`` (from ``top-route-14``'s router output)
     - routing ECO: 29 clock pin buffers, 393 hold buffers, 803 nets routed again; the router's third pass stopped with DRT-1231 at a register that the ECO had not touched
     - +22.0 (ECO's reading of the routed top, before the edit)
     -
     - -13.0 (the same)
     -
     - 815 (router, after its second pass)
     -
     - fifteenth_pass.rst
   * - ``top-route-15``
     - top
     - ``b5377ba`` (from ``top-route-14``'s router output)
     - routing ECO: 29 clock pin buffers, 393 hold buffers, 803 nets routed again; stopped in the router's second pass (815 violations after the first), to land
     - +22.0 (ECO's reading of the routed top, before the edit)
     -
     - -13.0 (the same)
     -
     - 815 (router, stopped)
     -
     - fourteenth_pass.rst
   * - ``top-route-14``
     - top
     - ``ee3a2a3`` (from ``top-14``'s placed top, ``06387b3``)
     - routed, Vt ECO (169 swaps), GDS on ``lane-route-10``'s views; top sign-off run 15 FAIL (28 passed; clocks: 28 register clock pins over 60 ps at TT, 115.0 ps); flat timing passes
     - +22.0, sign-off, SS
     -
     - +1.2, sign-off, FF
     - 0
     - 0 (router, drc)
     - 4,485, sign-off's cell area
     - fourteenth_pass.rst
   * - ``top-14``
     - top
     - ``06387b3``
     - tree stage stopped: RSZ-0060 after 7,499 hold buffers, hold -13.1 ps left; on ``lane-route-10``'s views, 3 threads
     - +17.54 (detailed placement)
     -
     - -13.1 (tree stage repair)
     -
     -
     -
     - thirteenth_pass.rst
   * - ``lane-route-10``
     - lane
     - ``1fa9f86`` (stages), ``06387b3`` and ``ee3a2a3`` (sign-off)
     - routed, Vt ECO (2 swaps), views; lane sign-off run 15 PASS (28), run 16 PASS (28, fourteenth_pass.rst)
     - +4.8, sign-off, SS
     -
     - +2.4, sign-off, FF
     - 0
     - 0 (router)
     - 8,558, sign-off's cell area
     - thirteenth_pass.rst
   * - ``release-1.3``
     - both
     - ``2eb9327``
     - make signoff and make handoff from an empty build folder: lane sign-off run 14 PASS (28), top sign-off run 14 PASS (29), own checks 0 failed, views 12 of 12 at each level
     - +4.8 (lane), +12.2 (top), sign-off, SS
     -
     - +2.4 (lane), +1.7 (top), sign-off, FF
     - 0
     - 0 (routers, drc)
     - 8,558 (lane), 4,574 (top), sign-off's cell area
     - release_1_3.rst
   * - ``release-1.2``
     - both
     - ``1f9f807``
     - make signoff from an empty build folder, stopped after the lane's Vt ECO (port skew 56.1 ps by the ECO's reading)
     - +4.8 (lane ECO, SS)
     -
     - -0.57 (lane ECO, SS)
     - 0
     - 0 (lane router)
     - 11,449 (lane at global route, macros incl.)
     - eleventh_pass.rst
   * - ``lane-route-9``
     - lane
     - ``547bc16``
     - release-1.2's router output, Vt ECO again, GDS, views, whole sign-off (run 13, PASS)
     - +4.8 (sign-off, SS)
     -
     - +2.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 8,558 (sign-off's cell area)
     - eleventh_pass.rst
   * - ``top-route-12``
     - top
     - ``547bc16``; ECO again at ``bdd57cb``
     - GDS on lane-route-9's views, whole sign-off (run 11, FAIL: hold -1.8 ps; run 12 after the ECO of bdd57cb, FAIL: hold -0.18 ps)
     - +17.2 (sign-off run 11, SS)
     -
     - -1.8 (run 11), -0.18 (run 12), FF
     - 0
     - 0 (router)
     - 4,574 (sign-off's cell area, run 11)
     - eleventh_pass.rst
   * - ``top-route-13``
     - top
     - ``524a621`` (ECO); signed off at ``2eb9327``
     - top-route-12's router output, Vt ECO with the level's constraints, GDS, whole sign-off (run 13, PASS, 29 passed)
     - +12.2 (sign-off, SS)
     -
     - +1.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 4,574 (sign-off's cell area)
     - twelfth_pass.rst
   * - ``ci-trial-29``
     - both
     - ``50a9a70``
     - CI on a clean clone, 11 of 11 steps passed
     -
     -
     -
     -
     -
     -
     - fifteenth_pass.rst
   * - ``ci-trial-28``
     - both
     - ``d2da11a``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-27``
     - both
     - ``ee3a2a3``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - fourteenth_pass.rst
   * - ``ci-trial-26``
     - both
     - ``06387b3``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-25``
     - both
     - ``3302e3e``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-24``
     - both
     - ``2eb9327``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-7``
     - both
     - ``3026334``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - fourth_pass.rst
   * - ``ci-trial-6``
     - both
     - ``fe3747b``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-5``
     - both
     - ``10e6c92``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-3``
     - both
     - ``317eb50``
     - CI on a clean clone
     -
     -
     -
     -
     -
     -
     - index.rst
   * - ``lane-route-1``
     - lane
     - ``c150942``
     - global route (stopped in detailed routing)
     - +0.1 (repair)
     - 0
     - +10.0
     - 0
     -
     - 8,587 (48.9%)
     - lane_route.rst
   * - ``top-cts-1``
     - top
     - ``c150942``
     - clock tree (stopped in hold repair)
     - -7,539
     -
     -
     -
     -
     -
     - top_cts.rst
   * - ``bench-3``
     - both
     - ``0f4f76b``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``mutants-4``
     - top
     - ``0f4f76b``
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - ``ci-trial-2``
     - both
     - ``640819b``
     - CI on a clean clone
     - +14.6 (lane)
     - 0
     -
     -
     -
     -
     - index.rst
   * - ``ci-trial-1``
     - both
     - ``b8cb9f6``
     - CI on a clean clone
     - -34.6 (lane)
     - -462
     -
     -
     -
     -
     - lane_place.rst

``ci-trial-28`` ran .ci/run on a clean clone of ``d2da11a`` (the top's
routing ECO stage in the chain, and the records of top sign-off run 15) with
an empty HOME, at low priority beside the routing ECO's run and ``make
checks``: 11 steps passed and none failed in 37 minutes.

``ci-trial-27`` ran .ci/run on a clean clone of ``ee3a2a3`` (the port gate's
buffers counted from the tree) with an empty HOME, at low priority beside the
lane's sign-off run 16 and the top's detailed routing: 11 steps passed and none
failed in 79 minutes.

``ci-trial-26`` ran .ci/run on a clean clone of ``06387b3`` (the core reset's
ready repair and its bench case) with an empty HOME, at low priority beside the
lane's clock tree, global routing and first detailed routing at 10 threads: 11
steps passed and none failed in 32 minutes.

``ci-trial-25`` ran .ci/run on a clean clone of ``3302e3e`` (release 1.3's
records) with an empty HOME, on an otherwise quiet machine: 11 steps passed and
none failed in 15 minutes.

``ci-trial-24`` ran .ci/run on a clean clone of ``2eb9327`` with an empty HOME,
at low priority beside release 1.3's lane placement and a top sign-off run: 11
steps passed and none failed in 16 minutes.

``ci-trial-23`` ran .ci/run on a clean clone of ``03a0457`` with an empty HOME
on an otherwise quiet machine: 11 steps passed and none failed in 16 minutes.

``ci-trial-22`` ran .ci/run on a clean clone of ``547bc16`` with an empty HOME,
at low priority beside ``top-route-12``'s detailed routing: 11 steps passed and
none failed in 21 minutes.

``ci-trial-19`` ran .ci/run on a clean clone of ``7221ca6`` with an empty HOME:
11 steps passed and none failed in 16 minutes. ``ci-trial-20`` ran it on
``6e3ac20`` in the same way, at low priority beside the release run: 11 passed
and none failed in 26 minutes. ``ci-trial-21`` ran it on ``62f1bc0`` (records
on ``6e3ac20``) on an idle machine: 11 passed and none failed in 16 minutes.

``ci-trial-17`` ran .ci/run on a clean clone of ``6598338`` with an empty HOME,
at low priority beside ``top-route-10``: 11 steps passed and none failed in 20
minutes. ``ci-trial-18`` ran it on ``698c31c`` in the same way, beside top
sign-off run 10: 11 passed and none failed.

``ci-trial-15`` ran .ci/run on a clean clone of ``cc063d2`` with an empty HOME,
beside the release run: 11 steps passed and none failed in 17 minutes 52
seconds. ``ci-trial-16`` ran it on ``76322ca`` in the same way: 11 passed and none
failed in 16 minutes 40 seconds.

``ci-trial-13`` and ``ci-trial-14`` ran .ci/run on clean clones of ``8483934``
and ``230c0db`` with an empty HOME: 11 steps passed and none failed in each.

``ci-trial-6`` ran .ci/run on a clean clone of ``fe3747b`` in the same way,
with the power-up case of ``e1ccf64``: 11 steps passed and none failed.

``ci-trial-5`` ran .ci/run on a clean clone of ``10e6c92`` with an empty HOME
and only /usr/local/bin, /usr/bin and /bin on the path, beside the lane's
placement, clock tree and global routing: 11 steps passed and none failed in 18 minutes. It is the first
trial on the RTL changes after freeze (``ed59ad8``, ``5bca936``). Its mutant
figures and survivors are in mutants.rst.

``ci-trial-4`` ran .ci/run on a clean clone of ``7afde4e`` with an empty HOME
and only /usr/local/bin, /usr/bin and /bin on the path, beside the lane's
detailed routing: 11 steps passed and none failed in 30 minutes. The run before
it, on ``64f000b``, was stopped in its first minute after pip refused to install
pytest into the system's Python ('externally-managed-environment'), which
``7afde4e`` answers by installing it from apt.

``ci-trial-3`` ran .ci/run on a clean clone of ``317eb50`` with an empty HOME,
beside the other runs at low priority: 11 steps passed and none failed. The lane
was placed on the outline of ``83e1c26``, and its floorplan check, SLVT share and
early sign-off passed, as did the top's early sign-off.

``ci-trial-2`` ran .ci/run on a clean clone of ``640819b`` with an empty HOME:
11 steps passed and none failed in 20 minutes. Bench and mutants passed at both
levels (top 27 of 30 and 19 of 20, lane 28 of 30 and 19 of 20), the workload
printed ``FIGURE samples_per_kcycle 3438``, the lane placed with the same
figures as ``lane-place-3``, and the floorplan check, SLVT share, four-state
simulations and early sign-off of both levels passed.

The first synthesis of each level is recorded in first_synthesis.rst.
