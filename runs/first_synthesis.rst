First synthesis against the planned sizes
=========================================

The first synthesis of each level with the flow's settings (``make lane-synth``,
``make top-synth``, Yosys with ``read_slang``, ASAP7 LVT, RVT and SLVT, no ABC)
gave these counts. The lane figure is from run ``ci-trial-1`` at commit
``b8cb9f6`` (build/flow/lane/reports/asap7/bipred_lane/base/synth_stat.txt);
the top figure from run ``top-place-1`` on the RTL of commit ``cfe6568``.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesised cells
     - flip-flops
     - cell area (um2, without macros)
   * - ``bipred_lane``
     - 26,000
     - 42,193
     - 12,120
     - 6,815
   * - ``bipred`` (lanes as blocks)
     - 16,000
     - 19,174
     - 6,551
     - not recorded

The lane is 62% over the plan's estimate, and its flip-flops (12,120 against
about 7,000) explain most of it. The fixed structures alone hold about 11,000:
the two transpose buffers 6,144, the write buffers 1,976, the word buffers and
filter input registers 1,320, and the port registers about 510. The plan's
estimate had left out the 16-bit transpose entries of both references and the
four-burst write buffers. No function was cut or added to move the count; the
plan's floorplan section now derives the lane outline from these figures. The
locked limits hold 52,000 cells for the lane and 32,000 for the top, so the size
check allows 78,000 and 48,000.

Eight lanes are kept, as the plan requires.
