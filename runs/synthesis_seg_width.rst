Synthesis cell count against the segment width
===============================================

The crossbar segment width ``SEG_WIDTH`` may be 16 or 32 with the
256 x 64 schedule SRAMs, and the value whose cell count comes nearer the
planned 26,000 cells per partition is kept. Both were synthesized from the
same RTL with the partition's constraints at the slow corner, with LVT, RVT
and SLVT cells, register names kept and the SRAMs as macros.

.. list-table::
   :header-rows: 1

   * - ``SEG_WIDTH``
     - Cells
     - Registers
     - Area, SRAMs included
     - SLVT cells
   * - 16
     - 16,108
     - 4,409
     - 5,040.2 um2
     - 65 (0.4%)
   * - 32
     - 12,487
     - 4,153
     - 4,678.1 um2
     - 61 (0.5%)

Both meet the 943 ps clock by the synthesis estimate. Width 16 is nearer
26,000 and stays the default. Neither count is near the plan. At width 16
the partition has 38% fewer cells than planned, so the planned size in the
specification is to be corrected to about 16,000 synthesized cells. After
the scan swap, placement and repair the same partition holds 22,691 cells,
of which about 4,400 are tie cells on the unstitched scan inputs.

The counts were made with ``make lane_module-synth`` and, for width 32,
``make lane_module-synth LANE_PARAMS=SEG_WIDTH=32 BUILD=build/seg32``.
Width 32 was not placed.
