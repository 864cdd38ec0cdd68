Withdrawn window macro in the run-time kit
==========================================

The memory release withdrew ``fakeram_256x128``. ``make kit`` runs
scripts/kit_setup.py, which copies the platform from
``$FLOW_HOME/platforms/asap7`` to build/platform/asap7, leaves out every view of
the withdrawn macro, drops any configuration line that names it, and then reads
every file of the copy, compressed or not, and fails if one still names it. The
flow (``PLATFORM_DIR``) and the signoff configurations' ``[[macro]]`` entries use
the copy only.

.. code-block:: text

   kit_setup: removed lef/fakeram_256x128.lef
   kit_setup: removed lib/NLDM/fakeram_256x128.lib
   kit_setup: removed verilog/fakeram_256x128.v
   kit_setup: build/platform/asap7 holds no view of fakeram_256x128

The stock platform names the macro in no configuration line, so no line was
edited.

Run
---

A small design in build/flow/withdrawn (one ``fakeram_256x128`` instance with
its ports wired to the module's ports, a 1 ns clock) was synthesised twice with
the flow's ``synth`` target, with every ``fakeram_*`` view of the platform in
``ADDITIONAL_LEFS`` and ``ADDITIONAL_LIBS``. The first run used the stock
platform, the second the run-time copy (``PLATFORM_DIR=build/platform/asap7``).

.. list-table::
   :header-rows: 1

   * - platform
     - result
   * - stock
     - passed, one ``fakeram_256x128`` in the synthesis report
   * - run-time copy
     - failed in Yosys, exit status 2

The run on the copy stopped at elaboration:

.. code-block:: text

   ERROR: Module `\fakeram_256x128' referenced in module `\window_demo' in cell `\u_ram' is not part of the design.
   make[1]: *** [Makefile:273: do-yosys-canonicalize] Error 1

Any design that still names the withdrawn macro therefore fails its first
build. The check covers the views that the flow reads (LEF, Liberty, Verilog);
the platform ships no GDS for fakeram macros, so there was none to remove.
