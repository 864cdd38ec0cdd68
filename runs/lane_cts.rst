First clock tree of the lane
============================

Run ``lane-cts-1`` took the placed lane of ``lane-place-3`` (RTL of ``0c80d96``,
identical for the lane) through the flow's ``cts`` step on 6 threads, with
``SKIP_CTS_REPAIR_TIMING = 1`` and flow/common/post_cts.tcl, which reads the SDC
again with ``::clock_tree_built`` set and then repairs. It is the first step of the
full pass and has not been taken further; nothing of it is in the README's
table.

The tree builder made 121 buffers for ``clk`` (four on every path) and 52 for the
smaller trees. The repair after the tree ended at:

.. code-block:: text

   final |  1 |  110 |  3 |  0 |  7 | +0.0% |  0.203 | -32853.6 |  0.0 |  0 | u_vertical0.result\[14\]$_DFF_P_/D
   [INFO RSZ-0046] Found 884 endpoints with hold violations.
   final |  0 | 3391 |  0 | +2.1% |  8.484 |  0.000 | u_output.credit_port$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 3391 hold buffers.

So setup met by 0.2 ps and hold by 8.5 ps, 1.5 ps short of the 10 ps margin, at
the cost of 3,391 hold buffers, most of them on the bus port registers.

The stage's own final report (4_cts_final.rpt) reads quite differently:

.. code-block:: text

   wns max -360.07
   tns max -8133.46
    554.99 source latency u_output.hold$_SDFF_PN0_/CLK ^
   -235.93 target latency u_row_align0.u_row_gate.u_icg/CLK ^
    349.05 setup skew
   Startpoint: u_control.slot_free$_SDFF_PN0_
   Endpoint: slot_free (output port clocked by clk)
                                -360.07   slack (VIOLATED)

The worst paths there are port paths: the output register's clock arrives 552
ps late and the output's 650 ps outside budget is counted from the ideal clock.
The report session reads the SDC without ``::clock_tree_built``, so
``at_mean_arrival`` gives no reference pin there, while the repair above saw the
budgets counted from the tree. The report is therefore not a sign-off figure;
``signoff`` times the ports from the mean arrival itself.

What follows for the full pass: the flow's report and later stages must read the
SDC with the tree marked as built; the tree's insertion of 236 to 555 ps is near
twice the 300 ps that an M5 wire setting and a BUFx12 tree gave on a block of this
size, so the clock wires' RC setting comes next; and the port registers take most
of the hold buffers, which the lane's 35% port budget and the insertion delay
explain.
