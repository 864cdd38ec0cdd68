Thirteenth pass: the core reset's port readies
==============================================

This pass repairs the core reset at the ports and starts the layout of the
repair. It does not finish it: the top of this RTL is not laid out and not
signed off.

Fault and repair (``390c5bf``)
------------------------------

With ``rst_n`` low from cycle c, the internal core reset is 1 from c+2.
``desc_ready`` and ``ref_ready`` are registers, and were loaded at the end of
c+1 from the queues while the core reset was still 0; they were 1 in c+2 when
the queues had room, so a descriptor or burst offered in c+2 was taken and then
lost when the reset cleared the port registers at the end of that cycle.

reset_sync now brings out its first plain stage, ``retime1_n``, 0 one cycle
ahead of ``reset``, and desc_in and burst_in clear their ready registers also
while it is 0. Both readies are 0 from c+2 to c+len+4; the release is as
before. The output port names the flip-flop's own net. The lane leaves it
open, and its synthesis at this RTL gives the same 1_synth.odb, byte for byte,
as at ``1fa9f86``; two other forms of the output were tried first and changed
the lane's netlist (an output assigned from ``retime1_n`` renamed the net; one
assigned from ``!retime1_n`` changed 378 cells).

The bench checks ``desc_ready`` and ``ref_ready`` from c+2 and ``out_valid``
from c+3 to c+len+4 of every core reset. An ``R`` record may give a hold, the
cycles from the reset's start for which both links go on driving. The
``core_reset`` run gains a second reset, once the unit is idle, with a hold of
four cycles, which starts two cycles before a cycle in which both links would
transfer, so that each offers a transfer in c+2. The run count stays at 12,
the bench's limit. The model clears its ready registers from the
synchroniser's first stage, as the RTL does, in place of masking ready and
``out_valid`` with the core reset; every other case file regenerates unchanged.

On ``1fa9f86``'s RTL the new bench fails three runs: ``core_reset`` ("cycle
448: core in reset, expected desc_ready 0 ref_ready 0, seen 1 1"),
``ring_core_reset`` and ``ring_reset``. On ``390c5bf`` it passes 16 of 16 at
both levels, and lock, design, bench, coverage and mutants pass at both levels
(``signoff run --only``). The case generator's own check, that each link
transfers only in c and c+1 from the new reset, fails when the model's early
clear is removed (transfers in c, c+1 and c+2).

Lane (``lane-route-10``)
------------------------

``make lane-views THREADS=10`` ran from an empty build folder in a clone of
``1fa9f86`` from 05:29. A clone of ``06387b3`` synthesised the lane in its own
build folder; its 1_synth.odb and 1_synth.sdc equal the first clone's, so the
first clone's lane stages were copied into the second's build folder and used
as they are. Stage times on this machine, and the first 20 digits of each
stage database's SHA-1 as the flow prints them:

.. code-block:: text

   stage                 seconds   database SHA-1
   1_synth                    34   03fea8f09fdde545dba4
   2_floorplan (all)         154   e8bf4adb5a84563384c5
   3_3_place_gp              877   5806734a6d438226a7a1
   3_5_place_dp              340   2583dedc649df2c60ece
   4_1_cts                   796   6bce63bec64d0fcc7050
   5_1_grt                   829   52cfd6f3203c8afb5668
   5_2_route              13,572   91566718b152cf5bd76c   (3 h 46 min, 22.9 GB, 0 violations)
   5_3_fillcell               20   cbe2dd0e0f5fd8108789
   6_1_fill                   22   a59d7acbf0c46e32b842

Detailed routing took 3 h 46 min here at 10 threads, with 127,579 s of CPU
time, where release 1.3's took 1 h 27 min on the machine of that session. The
Vt ECO read the routed lane at setup +0.66 ps and hold -0.57 ps, and made 2
swaps (release 1.3's made 12), for setup +4.78 ps and hold +2.38 ps:

.. code-block:: text

   vt_eco: port budgets of clk count from u_transpose0.g_row[18].g_column[2].value[5]$_DFF_P_/CLK, off the mean by slow -0.03 ps, fast +0.07 ps
   vt_eco: port budgets of ring_clk count from u_ring_node.ring_out[0]$_SDFF_PN0_/CLK, off the mean by slow +0.05 ps, fast -0.00 ps
   vt_eco: routed: setup 0.66 ps (0 endpoints miss), hold -0.57 ps (1 endpoints miss)
   vt_eco: round 1, 2 swaps: setup 4.78 ps (0 endpoints miss), hold 2.38 ps (0 endpoints miss)

So this lane is a layout of its own from the same synthesised database, not a
copy of release 1.3's: the swap lists differ. Release 1.3's files are not on
this machine, so its routed database was not compared.

Lane sign-off run 15
--------------------

``signoff run signoff/bipred_lane.toml -j 12 --record`` ran in the clone of
``06387b3`` from 10:33 to 10:56 and ended **SIGNOFF PASS**, 28 checks passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record. Bench 16 of
16 and gatesim 24 of 24 on this RTL; mutants, coverage, equiv and rtl passed.
Setup +4.8 ps at SS, hold +2.4 ps at FF, clock slew 39.2 ps at TT, port skew
43.9 ps at SS, static drop 0.292% (VDD), power 41.048 mW, cell area
8,558.3 um2, wire length 358,460 um. ``--record`` wrote its 17 figures to
runs/signoff.csv and left the file unchanged: they are release 1.3's lane
figures.

Top
---

``make top-final THREADS=3`` ran in the same clone at low priority beside the
lane's sign-off, from 10:33. Synthesis gave 20,463 cells (20,364 in release
1.3). After detailed placement the flow read the worst setup slack at
+17.54 ps. The tree stage then stopped with RSZ-0060, the buffer limit of
``REPAIR_MAX_BUFFER_PERCENT = 30``:

.. code-block:: text

   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0046] Found 1910 endpoints with hold violations.
   ...
       final |       0 |    7499 |            0 |    +0.3% | -13.142 | -105.624 | g_collect[7].u_collect.sample_data[5]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7499 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Earlier tops took about 5,000 hold buffers at this stage (5,052 on
``top-route-9``, eighth_pass.rst). The hold repair started from -228.9 ps
(TNS -83,787 ps) at ``u_burst_in.port_data[36]$_DFF_P_/D``, an input
register of the burst port behind its clock gate, and its first iterations
stayed on those registers; the misses left at the end are at the collectors'
sample registers, which the lanes' outputs feed, and at the burst port's scan
inputs. The setup repair before it ended at +1.05 ps. The cause was not looked for in this session: the stage ended 29
minutes before the session had to land. What differs from release 1.3's top
is the RTL of ``390c5bf``, the views of ``lane-route-10`` and the thread count
(3 here, 10 in release 1.3); none of these has been shown to be the cause. The
top was not routed, and no top sign-off, flat timing, own check or handoff ran
on this RTL.

What is open
------------

- The top of ``390c5bf`` is not laid out: its tree stage stops with RSZ-0060
  (above), and its cause is not known. The top is therefore not signed off on
  this RTL, and flat timing, ``make checks`` and ``make handoff`` were not run
  on it. Release 1.3 stays the last release signed off at both levels.
- The layout of this repair was planned as a new run. On this machine the
  lane's detailed routing alone took 3 h 46 min, so the whole chain did not fit
  in the session.
