Top placement at 1.0 GHz
========================

The top places the eight lanes by their abstract and timing views, written from
the placed lane one corner a session. Runs ``top-place-2`` to ``top-place-10``
used a placement harness on 4 threads with the floorplan of ``top-place-1``
(die 498.5 x 503.6 um); setup at SS from 3_detailed_place.rpt.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - ``top-place-1``
     - first RTL (``cfe6568``)
     - -184.3
     - -8,537
     - ``u_burst_in`` skid flags, from a route queue entry
   * - ``top-place-2``
     - route queue keeps its lane one-hot, per-reference decisions, late selects
     - -150.1
     - -4,880
     - route and credit paths
   * - ``top-place-4``
     - footprint product as a sum tree
     - -158.7
     - -593
     - ``u_desc_in.decode_width``, the footprint size's three adders in series
   * - ``top-place-5``
     - footprint size as one carry-save sum (``39837f1``)
     - -133.0
     - -1,576
     - ``g_collect[1].u_collect.tag_write_pointer``, from ``u_dispatch.tags``
   * - ``top-place-8``
     - registered slot and tag room, registered tag push, take from the one-hot
       choice, late select of ``ref_ready`` (``0c80d96``)
     - +43.9
     - 0
     - ``u_dispatch.prefer[29]``

The cause throughout was depth, not distance: at SS an ASAP7 gate with its load
takes about 50 ps, so 20 levels with the placement buffers fill the period. Each
fix took a decision off the path by registering what it needs from next-state
values or by computing both outcomes and selecting late. The bench matched the
model to the cycle after every step. ``top-place-10`` repeated ``top-place-8``
and gave the same figures.

``top-place-11`` is ``make top-place`` itself at ``0c80d96``, with the floorplan
that flow/floorplan.py now derives from the lane's outline (die 484.7 x 489.5
um): worst setup slack +66.4 ps, TNS 0, 20,408 synthesised cells and 21,466
placed, SLVT 6.7%. The worst path runs from ``u_dispatch.slot_room`` to
``u_dispatch.prefer``.

The descriptor queue head's divide by three (a multiply by 171) feeds the route
queues with nothing registered in between. It had +246 ps in ``top-place-8`` but
-152 ps in ``top-place-9``, where synthesis mapped the dispatcher differently;
it stays a risk for later runs.
