Hand-off trial 1: views of lane-route-7 and top-route-7
=======================================================

``handoff-trial-1`` ran ``make handoff-lane THREADS=4`` on the routed
databases of ``lane-route-7`` and ``top-route-7``, taken as they stand. The lane's
views were written again by ``make lane-views`` (three sessions), and the top's by
``make top-views``, which needed a typical Liberty list in flow/top/config.mk
(``TYPICAL_LIB_FILES``) that it had never been run without. Each session ran on
4 threads.

The lane's read-back equals lane sign-off run 9 in every mode and corner. That
run's report.json was replaced by a new lane sign-off run during the trial, so
its figures were typed into a report of the same form and given as
``SIGNOFF_DIR``:

======  =======  =====  ==============  ==============
mode    corner   check  read-back (ns)  sign-off (ns)
======  =======  =====  ==============  ==============
func    SS       setup  0.004026        0.004026
func    SS       hold   0.020074        0.020074
func    TT       setup  0.149329        0.149329
func    TT       hold   0.013540        0.013540
func    FF       setup  0.187675        0.187675
func    FF       hold   0.005495        0.005495
shift   SS       setup  0.990970        0.990970
shift   SS       hold   0.020074        0.020074
shift   TT       setup  0.994296        0.994296
shift   TT       hold   0.013540        0.013540
shift   FF       setup  0.995821        0.995821
shift   FF       hold   0.005495        0.005495
======  =======  =====  ==============  ==============

Two first tries failed before the read-back. The parasitics session stopped with
``ORD-0013`` (command units uninitialised), since the wire settings need a
library's units, and now reads the slow corner's libraries first. The read-back
then stopped in every session on ``get_nets -of_objects`` of a port, which sta
does not take, and the table above came after that was mended. Both show that a
session that cannot run fails its figures: all 12 read FAIL with no value.

Resolving the reference register with the wrong arrival was caught on the way.
With the early arrival taken for an output's ``-max``, hold to ``scan_out[3]``
read 5.58 ps against sign-off's 58.8 ps, and with the kit's own clock gate views
the timer picked another reference register and read 17.76 ps of hold at SS
against 20.074 ps.

A bad input fails the comparison. With the clock period of
bipred_lane_func_slow.sdc changed from 1000 to 990 ps in a copy
(``--sdc``, ``--modes func --corners slow``)::

    bipred_lane  func   slow     setup   -0.005974   0.004026  -10.000 ps  FAIL
    bipred_lane  func   slow     hold     0.020074   0.020074    0.000 ps  PASS
    handoff bipred_lane: FAIL, 1 of 2 figures within 0.5 ps of sign-off

Not run or open
---------------

The top's hand-off (``make handoff-top``: its SPEF, SDCs and read-back) was not
run, so no top figure has been compared. The top's views were written.

The lane Liberty written again in this trial differs from the views that the top
of ``top-route-7`` was built and signed off on, from the same database and the
same constraints (``bipred_lane_slow.lib``: a pin capacitance of 0.5065 against
0.6303 fF and a constraint of 199.9 against 237.0 ps). The top's read-back,
which reads the handed-off lane Liberty, can therefore differ from top sign-off
run 7 until the cause is found.
