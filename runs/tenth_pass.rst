Tenth pass: release 1.1, and the lane's clock leaves for its utilisation
========================================================================

This pass ran release 1.1 (release_1_1.rst) and, beside it, three trials of the
lane's clock tree through global route, for the one target still open: the
lane's utilisation.

The kit's flow notes, read again
--------------------------------

The closing notes of the sign-off tool now say that a block's timing views
must be written one corner a session, since with several corners loaded the
fast view gets the slow clock-to-output, and that write_timing_model counts
the clock port's driving cell into every arc. Both were read against the flow:
flow/lane/views.tcl and flow/top/views.tcl run once a corner (the Makefile's
view rules loop over the corners, one session each), and the views' SDC drops
every ``set_driving_cell``. Nothing was changed for them. signoff/pending holds
no row whose reason starts with 'tool:', so none was tried again.

Lane utilisation
----------------

Cause. The routed lane's cells, taps and macros fill 52.6% of its core against
the specification's 52% (scripts/check_floorplan.py on ``lane-route-6``, ``-7``
and ``-8``). By instance names on ``lane-route-8``'s routed database (read
with an OpenROAD session, not with a project script):

.. code-block:: text

   group                          cells    um2      % of core (22,142 um2)
   clock tree buffers (clkbuf*)    2,165   505.1    2.28   all BUFx12
   clock dummy loads (clkload*)      522    42.5    0.19
   hold buffers (hold*)            3,180   231.8    1.05   all BUFx2
   placement repair (place*)       2,893   294.6    1.33
   synthesised and scan logic     40,621  7,643.4  34.52
   macros                              4  2,809.0  12.69
   taps, ports and the rest                          0.55

The tree builder puts the one buffer of ``CTS_BUF_LIST`` (BUFx12) at every
node. Of its 2,165 buffers, 1,571 drive no other buffer: each such leaf drives
at most 8 clock pins within 30 um (the clustering settings), a load that a
BUFx4 drives within the slew limit.

Trials, each from ``lane-route-8``'s placement (a copy of its build folder, 4
threads), through the tree and global route:

.. code-block:: text

   trial           change                                        area at global route   utilisation   setup / hold after repair
   lane-route-8    (as built)                                    11,641.2 um2           52.6%         +10.0 / +15.0
   lane-trial-1    sink-cluster buffer BUFx4, hold repair with   11,572.1 um2           52.3%         +10.0 / +15.0
                   the kit's HB delay cells freed
   lane-trial-2    lane-trial-1 and every leaf sized to its load 11,453.2 um2           51.7%         +10.1 / +15.0
   lane-trial-3    every leaf sized to its load, alone           11,448.9 um2           51.7%         +10.0 / +15.0

Area is the flow's instance area with the macros; utilisation is that area
over the core, as the floorplan check counts it (the script's own reading is
given below for lane-trial-3 and ``lane-route-8``). Setup and hold are the
last figures of the stage's repair, against its margins of 10 and 15 ps.

In lane-trial-1 the tree builder gave BUFx4 only to the 574 buffers of its
sink-clustering level; 1,033 BUFx12 at the ends of its trunk still drove
registers directly. Hold repair with the delay cells inserted 2,287 HB4xp67
(233.5 um2) where ``lane-route-8`` had 3,010 BUFx2 (219.4 um2) at the tree
stage: fewer cells, no less area, so the delay cells were dropped. Sizing every
leaf after the tree (flow/common/post_cts.tcl, ``CLOCK_LEAF_BUFFERS`` and
``CLOCK_LEAF_SLEW``: the smallest of BUFx4 and BUFx6f that keeps each clock pin
the leaf drives within 45 ps at SS on estimated wires) gave in lane-trial-3
1,516 BUFx4, 47 BUFx6f, and 8 leaves kept at BUFx12; the tree fell from 505.1
to 302.0 um2. The hold buffers rose from 3,180 to 3,336 (243.2 um2).

lane-trial-3 at global route (``6e3ac20``'s flow on ``lane-route-8``'s
placement):

- scripts/check_floorplan.py on its global route database: utilisation 51.7%
  (a note at that stage; the same script reads 52.6% on ``lane-route-8``'s),
  35 checks passed.
- No overflow on any layer; setup +10.0 ps and hold +15.0 ps after the stage's
  repair, 131 hold buffers there.
- Worst clock slew at TT on global route's parasitics 39.9 ps, at
  ``u_control.g_reference[0].port_data[10]``, no clock pin over 50 ps (a
  one-off OpenROAD session with the kit's TT libraries). The same reading on
  ``lane-route-8`` gives 41.7 ps there, and lane sign-off run 12 read 35.3 ps on
  it routed.
- The flow's power estimate at global route 151.4 mW, against 157.2 mW on
  ``lane-route-8``.

lane-trial-3 was stopped as its detailed routing began: the lane's detailed
routing peaked at 24.9 GB on ``lane-route-8``, and the release's was running
beside it at 17 GB, on a machine of 47 GB. The routed lane with this change, its
sign-off and a top on its views have not been built. ``lane_utilisation``
stays in signoff/pending until the routed lane is judged.

Not done in this pass
---------------------

- A routed lane and a top at ``6e3ac20`` or later, and their sign-off runs.
- The release at ``6e3ac20``: release 1.1 is at ``6e7696f``, without the
  leaf sizing.
