First synthesis and the counter count
=====================================

The whole RTL was synthesized at the slow corner with the project's synthesis
script (``make synth``) at the planned 16 repeat counters, and again with
``NUM_COUNTERS`` = 8, the low end of the accepted range.

.. list-table::
   :header-rows: 1

   * - ``NUM_COUNTERS``
     - Cells
     - Registers
     - Area with SRAMs um2
   * - 16
     - 47,447
     - 5,323
     - 1,403,491
   * - 8
     - 33,063
     - 4,963
     - 1,262,448

Each counter costs about 1,800 cells across the design. Every counter must
reach all 64 positions, so its flags are spread over every position of each
lane, and the reporter gathers each counter's in-range flag again for every
position. Eight counters give the count nearest the planned 32,000 cells
(3% over), so the RTL sets ``NUM_COUNTERS`` to 8 and the planned size stays at
32,000. Sixteen counters would have put the block at 47,000 cells, 48% over
the plan and still under the ceiling of 64,000.

The register count (4,963) is 10% under the plan's estimate of 5,500, and the
outline is derived from the synthesized area, so the floorplan follows it.
