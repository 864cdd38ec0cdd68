Seventh pass: the views' parasitics, the Vt ECO's port-register reading and the top's sink slew
================================================================================================

This pass found the cause of flat timing's hold miss at the lanes' inputs, and
made the Vt ECO read port-register latency as sign-off does. The lane's ECO,
finishing stage and views were run again on the router's output of
``lane-route-7`` (``lane-route-8``, below). The top was not rebuilt on the new
views in this pass: ``top-route-8`` was started at ``e1d2e1d`` and stopped after
placement's resizing step, to leave the cores to the lane's sign-off and CI, so no top figure here comes from the new
views, and flat timing was not run again.

Lane views timed without wires
------------------------------

Flat timing (sign-off runs 9 and 7) missed hold at FF by 4.6 ps at
``u_bcast.bus_data[136]`` to ``u_lane0/u_control.port_word[128]``, while the
top's own run read the same input with 20 ps or more to spare. The lane's fast
view of ``lane-route-7`` was written again in four sessions on the routed lane
(``view-trial-1``, OpenROAD with the FF libraries and the views' SDC), and the
hold constraint at ``bus_data[136]`` read:

.. code-block:: text

   parasitics in the session                  pin cap (fF)   hold, fall (ps)   mean clock arrival (ps)
   sign-off's FF SPEF, read_spef              1.024          170.4             219.0
   same, test controls free                   1.024          170.4             -
   extract_parasitics in the session          0.577          136.6             164.3
   same, without the platform's RC settings   0.577          136.6             164.3
   extract_parasitics, write_spef, read_spef  1.024          170.4             219.0

Straight from ``extract_parasitics`` the timer saw none of the extracted wires:
the view carried the pin's capacitance alone and a clock arrival 55 ps short at
FF. The views of every earlier pass were written that way (flow/lane/views.tcl,
flow/top/views.tcl), and the top's clock tree and hold repair were built on
them. Both scripts now write the SPEF and read it back (``cf88ec0``). The lane's
fast view of ``lane-route-8`` gives 1.024 fF at ``bus_data[136]``; its hold
constraint there is 166.3 ps (rise), against 129.4 ps in the view of
``lane-route-7``. Whether flat timing then passes is open until the top is
built on these views.

The Vt ECO's port-register reading
----------------------------------

Lane sign-off run 9 read the port registers 52.5 ps from the mean clock
arrival at SS (``u_control.port_word[34]``), where the Vt ECO had read 33.6 ps.
The ECO took the late arrival and the mean of its own set of 272 port
registers. Sign-off takes, at each corner, each register's latency midway
between early and late (the SDC helper's ``::clock_arrival`` procedures, which
the constraints already source), the mean of every register of the clock
except the macros', and as port registers the endpoints of timed paths from
the inputs and the startpoints of the outputs' fan-in, in the func mode. The
ECO now reads the same way, at SS, on SPEF read back (``cf88ec0``). Where a
port register's leaf buffer has no flavour left, the buffers up to three levels
above it are tried. A swap stays if the register comes nearer the mean, no port
register within the threshold leaves it, the farthest grows by 1 ps at most,
and neither worst slack gets worse.

.. code-block:: text

   run                              port regs   mean (ps)   farthest (ps)            swaps   setup / hold (ps)
   sign-off run 9 (lane-route-7)    278         369.0       52.5 (after 7 swaps)     -       +4.0 / +5.5
   ECO reading, router's output     278         368.9       60.3 (before swaps)      -       +4.03 / +5.50
   vt-eco-trial-3 (copy), 44 ps     278         369.2       42.4                     8       +4.03 / +5.50
   lane-route-8 (cf88ec0), 44 ps    278         369.2       42.4                     8       +4.03 / +5.50

A first form of the acceptance rule, which refused any growth of the farthest
register, turned down a parent buffer that brought ``port_word[229]`` 18 ps
nearer the mean for 0.1 ps of growth at another early register still to come,
and stopped at 51.9 ps. VT_ECO_PORT_SKEW is now 44 ps.

Lane sign-off run 10 on ``lane-route-8`` (``e1d2e1d``) ends **SIGNOFF PASS**,
28 checks passed: port skew 42.4 ps at SS (``u_control.port_word[34]`` at
326.8 ps, mean 369.2 ps, 0 of 278 over), the same figure as the ECO's reading;
setup +4.0 ps, hold +5.5 ps, clock slew 35.3 ps, static drop 0.292%, power
42.14 mW.

The top's clock sink slew
-------------------------

Top sign-off run 7 read 78.8 ps of clock slew at TT at ``u_bcast.bus_addr[0]``
(limit 60 ps). The routed top shows the register at x = 160.8 um on the leaf
``clkbuf_leaf_20_u_bcast.centre_clk``, whose ten other sinks lie at x = 28 to
48 um. On top-route-7's tree stage, timed at SS on estimated wires, it was the
only register clock pin over 60 ps (100.7 ps). The top now takes the lane's
repair that puts a clock buffer beside each such pin after the tree, without
the long-wire repair, whose buffers would land on the lanes (``4784e8f``). Not
yet built.

Not done in this pass
---------------------

- ``scan_in[0]``'s slew (0.537 ns at ``wire10336/A``): its port sits at the
  south edge at x = 237.36 um and its first buffer at (199.5, 220.6) um, about
  220 um of wire through the centre channel, which holds no rows. The other 35
  south pins' nets pass on the same wide-wire rule. Not analysed further; the
  global router has no per-net layer range to keep the net on M6 and M7.
- The top's hold miss at ``u_lane7/slot_free`` (-2.3 ps): the path's launch is
  the lane's clock-to-output from the view, which was timed without wires; it is
  judged again once the top is built on the new views.
- Release 1.0 and the hand-off views: not built in this pass.
