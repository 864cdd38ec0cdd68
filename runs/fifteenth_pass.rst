Fifteenth pass: the top's routing ECO
=====================================

This pass runs the routing ECO of ``b5377ba`` to its end on the top of the
repaired RTL, from ``top-route-14``'s router output, to mend the 28 register
clock pins over the clock-slew limit in top sign-off run 15
(fourteenth_pass.rst).

Touched nets alone (``top-route-16``)
-------------------------------------

``make top-final THREADS=14`` ran at ``cb59a25`` (whose flow files are
``b5377ba``'s) in a clone whose build folder holds copies of
``top-route-14``'s stages up to the router's output (5_3_fillcell.odb), from
17:41. The ECO's first steps gave what ``top-route-15`` gave: 29 register clock
pins buffered, every one of run 15's 28 among them, 393 hold buffers from 406
endpoints under the flow's 10 ps margin, 422 new instances (at most 11.2 um
moved in legalisation) and 803 nets to route again.

The router's first pass took 30 minutes (6 h 24 min of CPU time) and left
1,633 violations, the second 33 minutes and 815, both as in ``top-route-15``.
Five minutes into the third it stopped:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 40% with 808 violations.
   [ERROR DRT-1231] Pin g_collect\[7\].u_collect.g_tag\[1\].value\[5\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 145 DRT-1231

That register is not one the ECO touched. The lane's ECO met the same stop
(lane-route-5) and routes every net again on its guide (``ECO_ROUTE_ALL = 1``
in flow/lane/config.mk). ``50a9a70`` sets the same for the top.
