Lane placement at 1.0 GHz
=========================

Each run is ``make lane-place THREADS=8``: synthesis, floorplan from
flow/floorplan.py, scan swap, placement and the flow's gate. Setup is read at SS
from build/flow/lane/reports/asap7/bipred_lane/base/3_detailed_place.rpt.

lane-place-1
------------

.. code-block:: text

   wns max -130.70
   tns max -774925.00
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_transpose1.g_row[11].g_column[0].value[1]$_DFF_P_
     ... 650.00 input external delay ... 1046.57 data arrival time

The worst paths were ``scan_en`` reaching 12,000 scan enable pins with 650 ps
of the period spent outside. In the functional mode ``scan_en`` and
``test_mode`` are static, so the functional SDC now holds them at 0 by case
analysis; the shift mode times the scan path at 10 ns and holds them at 1.

lane-place-2
------------

The run of CI on a clean clone at ``b8cb9f6`` (``ci-trial-1``), with the outline
derived from the first synthesis (110.6 x 218.7 um), gave WNS -34.6 ps and TNS
-462 ps, 46% of the core. The failing paths ran from the horizontal filters'
coarse tap select (fanout 55) through the tap select and multiply, about 27
gate levels. That is within the 50 ps asked of a placed lane.

lane-place-3
------------

At ``39837f1`` the lane placed with WNS +14.6 ps, TNS 0 and hold -0.4 ps
(ideal clocks, before hold repair), 45,649 instances and 7,987 um2 of cells,
SLVT 10.7% of the cells. Between the two runs the lane's RTL changed only in the
shared footprint-size function, which now adds its taps below the shift. The
worst paths are still the filters' stages (``u_vertical0.result``,
``u_horizontal1.product4``), so the margin is small and rests on placement; the
tree and routing are still to come.

Not checked at this stage: hold with a built tree, routed parasitics, the FF
corner, and scan chains (not stitched yet).
