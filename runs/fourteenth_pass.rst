Fourteenth pass: the top of the repaired RTL
============================================

This pass finds why the top's tree stage stopped on ``top-14``
(thirteenth_pass.rst), mends the flow there, and lays the top out on the core
reset repair of ``390c5bf`` (``top-route-14``).

Cause of the tree stage's stop
------------------------------

The tree stage of ``top-14`` was run again on its placed top (the same
3_place.odb) with one more edit after the stage's own: the constraints read
against the built tree, as flow/common/post_cts.tcl reads them before repair,
then arrivals and hold paths reported at both corners, ahead of any repair.
The burst port's 258 input registers were clocked 185 ps after the mean clock
arrival at SS:

.. code-block:: text

   mean clock arrival, SS                              858.7 ps
   u_burst_in.u_port_gate.u_icg/CLK                    876.8 ps
   u_burst_in.port_data[36]$_DFF_P_/CLK              1,043.9 ps
   hold at FF, ref_data[36] to port_data[36]/D        -155.9 ps (before the flow's 10 ps margin)

flow/top/port_gate.tcl put a fixed seven BUFx12 ahead of the port gate, which
on ``top-route-3``'s tree moved the port registers from 77.1 ps ahead of the
mean to near it. This tree clocked the gate later than that one did, before
any edit: the seven buffers (101 ps at FF, 14.2 to 16.1 ps each) took the
registers past the mean instead. Every input register behind the gate then
started hold repair about 230 ps short against its port budget, which counts
from the mean, and the repair ran out of buffers on them.

The edit now counts its buffers from the built tree: it resizes the gate to
ICGx4 as before, then adds one BUFx12 at a time while the port registers' mean
arrival at SS stays more than half a buffer's delay before the mean of all the
top's registers, both read the same way (latest rising arrival; lanes and
clock gates left out), and at most twelve (``ee3a2a3``). On the same placed top:

.. code-block:: text

   port_gate: 258 port registers at 878.0 ps, 6573 registers at 900.9 ps (SS, latest)
   port_gate: buffer 1, port registers at 901.0 ps (+23.0)
   port_gate: u_burst_in.u_port_gate.u_icg resized to ICGx4_ASAP7_75t_R behind 1 clock buffers; port registers +0.1 ps from the mean (SS, latest)

The worst hold ahead of repair was then -102.8 ps, at the collectors' sample
registers, which the lanes' outputs feed, and -74.6 ps at the burst port.

The diagnosis ran at eight threads, ``top-14`` at three. Its repair started
from -228.9 ps at the burst port, where the diagnosis read -155.9 ps ahead of
the margin; the arrivals of ``top-14``'s own run were not read, so that
difference is not explained. The flow's run below, at fourteen threads, gave
the diagnosis' figures at the port gate.

Top (``top-route-14``)
----------------------

``make top-final THREADS=14`` ran in the clone of ``06387b3`` brought to
``ee3a2a3``, from ``top-14``'s placed top: the top's synthesis, floorplan and
placement do not read flow/top/port_gate.tcl, which is the only file that
differs. Stage times, and the first 20 digits of each stage database's SHA-1:

.. code-block:: text

   stage                 seconds   database SHA-1
   1_synth                    23   e8038a101311aa3e2a1b   (top-14, 06387b3)
   2_floorplan (all)         170   01065f2c46b6e9ade940   (top-14)
   3_3_place_gp              349   076479c4eeb534b71a02   (top-14)
   3_5_place_dp              238   698dcfa7becd873b08fc   (top-14)
   4_1_cts                   424   28ffd6a6296f1825daf8
   5_1_grt                   492   8ea663b92ca70f24486d

The tree stage's repair ended at setup +1.05 ps and hold +10.0 ps, with 5,892
hold buffers (it started at -132.4 ps of hold with the margin, TNS
-49,240 ps). Global routing had no overflow (397,325 um), and its repair ended
at setup +0.47 ps and hold +10.0 ps with 190 hold buffers; the stage's report
read setup +0.75 ps.

Lane sign-off run 16
--------------------

``signoff run signoff/bipred_lane.toml -j 4 --record`` ran in the same clone at
``ee3a2a3`` on ``lane-route-10`` from 11:40 to 12:38, beside the top's tree
stage, global routing and detailed routing, and ended **SIGNOFF PASS**, 28
checks passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record. Bench 16 of 16, gatesim 24 of 24, slack 42 of 42, clocks 16 of 16,
mutants and coverage passed. ``--record`` wrote its 17 figures to
runs/signoff.csv and left the file unchanged: setup +4.8 ps at SS, hold
+2.4 ps at FF, 41.048 mW and 8,558.3 um2 of cells, as in lane sign-off runs 14
and 15.

CI (``ci-trial-27``)
--------------------

.ci/run ran on a clean clone of ``ee3a2a3`` with an empty HOME, at low
priority beside the lane's sign-off and the top's detailed routing: 11 steps
passed and none failed in 79 minutes.
