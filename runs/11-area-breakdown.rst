Area of release 1.0 by cell class, region and repair step
=========================================================

Run n, the base layout of release 1.0, holds 832,742 um2 of standard cells
in 56,047 cells, against 752,546 um2 for run e when it was signed off at
its own commit. Run e was built again from that commit for this record
(740,689 um2 after its routed repair; its sign-off figure includes the
closure cells of that time). ``scripts/cell_dump.tcl`` lists every cell of
a saved stage, and ``scripts/area_breakdown.tcl`` compares the lists of one
run's stages. The floorplan stage is the netlist after scan replacement and
tie insertion, before any repair.

.. code-block:: text

   tclsh scripts/area_breakdown.tcl floorplan=2_floorplan.tsv placement=3_3_place_gp.tsv \
     placement_repair=3_4_place_resized.tsv tree_and_repair=4_cts.tsv global_route=5_1_grt.tsv \
     routed_repair=5_route_repaired.tsv closure=5_route.tsv

Area by stage
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run e um2
     - Run n um2
     - Step that adds it
   * - Floorplan
     - 627,338
     - 626,260
     -
   * - Global placement
     - 696,176
     - 694,932
     - timing-driven placement, which buffers and sizes twice
   * - Placement repair
     - 687,917
     - 686,210
     - repair_design at the library's limits, tie cells merged
   * - Clock tree and repair behind it
     - 736,078
     - 820,796
     - repair_design at 0.5 ns and 0.255 pF, then setup and hold repair
   * - Global route
     - 738,267
     - 820,882
     - repair on the global routes
   * - Routed repair
     - 740,689
     - 832,185
     - repair on the extracted routes, at a price of 20
   * - Timing ECO
     -
     - 832,742
     - hold repair on sign-off's parasitics

Nearly all of the difference, 86,400 of the 91,500 um2 after the routed
repair, comes from the stage behind the clock tree. In run n its repair_design found 3,954 slew and 362
load violations against the 0.5 ns and 0.255 pF limits and inserted 5,156
buffers in 4,468 nets. The setup repair that followed worked on 1,420 ends
under its 0.6 ns margin. It removed 8,938 buffers, inserted 11,852 and
resized 30,187 cells (19,570 up), and rebuilt 4,937 cones of logic. Its
second pass, after the shift mode's hold repair, worked on 341 ends. Run e
had the library's limits and the period's target there.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run e cells
     - Run e um2
     - Run n cells
     - Run n um2
   * - Data buffers
     - 6,928
     - 62,374
     - 9,072
     - 92,966
   * - Data inverters
     - 9,216
     - 68,592
     - 14,024
     - 121,568
   * - Hold buffers and delay cells
     - 460
     - 4,948
     - 1,010
     - 10,447
   * - Clock tree buffers, inverters and gates
     - 957
     - 17,807
     - 1,102
     - 18,164
   * - Tie cells
     - 1,648
     - 11,961
     - 1,634
     - 11,859
   * - Antenna diodes
     - 26
     - 142
     - 102
     - 555
   * - Scan flops
     - 5,129
     - 326,728
     - 5,129
     - 328,940
   * - Other logic
     - 24,002
     - 248,139
     - 23,974
     - 248,243

The data buffers and inverters of run n by drive strength, in cells
(um2): buffers 3,502 x1 (25,416), 3,714 x2 (33,693), 1,384 x4 (20,089),
351 x8 (8,279) and 121 x16 (5,489); inverters 5,049 x1 (27,483), 4,140 x2
(30,046), 3,635 x4 (39,572), 1,035 x8 (18,779) and 165 x16 (5,688). Run e
had 4,608 x1 buffers but only 1,606 x2 and 415 x4, and 1,517 x4 inverters
against run n's 3,635. Of the cells that synthesis gave, the repairs of run
n sized 833 inverters, 1,299 gates and 1,747 scan flops up, for 11,189
um2, and 196 cells down. Behind the tree alone the repair added 3,575
rebuilt gates (35,976 um2), 4,862 buffers (50,157 um2) and 8,205 inverters
(74,664 um2). Hold cells came from every stage: 327 behind the tree, 373 on
the global routes, 223 on the extracted routes and 72 in the timing ECO.

The 1,128 tie-low cells of run n all drive one unused test input of an
SRAM each, about 141 a macro, along the macros' pin edges. The 506 tie-high
cells hold the reset pins of flops without a reset and the delay selects of
the SRAMs. Placement had already merged 2,588 ties whose loads a neighbour
serves, but the repairs give each pin of a block its own tie.

Area by region
--------------

.. list-table::
   :header-rows: 1

   * - Region of run n
     - Total um2
     - Data buffers and inverters um2
     - Logic and flops um2
     - Run e total um2
   * - Recurrence fence
     - 382,739
     - 109,978
     - 265,385
     - 346,151
   * - Central channel around it
     - 192,651
     - 55,372
     - 124,212
     - 163,314
   * - Capture rows and channel
     - 71,919
     - 23,163
     - 37,081
     - 53,285
   * - East column (reporter, configuration)
     - 179,170
     - 24,151
     - 146,954
     - 172,852
   * - South band (ring and clocks)
     - 6,263
     - 1,871
     - 3,551
     - 5,086

The fence grew by 36,600 um2 and everything outside it by 55,400 um2, so
the margin and the slew limit cost more outside the recurrence, where they
were not needed, than in it.

Estimates against sign-off
--------------------------

``tools/estimate_gap.tcl`` timed run n's final layout twice at the slow
corner: on the placement estimates that the repair behind the tree reads
(1.27 times the platform's capacitance) and on sign-off's parasitics.
Over the 1,790 ends within 2 ns of the period on both, sign-off read the
state update's 405 ends up to 0.169 ns later than the estimate (5% of them
0.105 ns or more), and the other 1,385 ends at most 0.093 ns later (5% of
them 0.033 ns or more). Most other ends read far better at sign-off (median
0.32 ns), since the estimate overstates long wires. The table read
``class_bits[138]`` read -0.196 ns on the estimate and +0.064 ns at sign-off.

The core clock's skew of 0.312 ns at the slow corner comes from the gated
branches. ``scripts/clock_report.tcl`` splits the sinks: 4,668 of the 4,861
registers stand behind one of 106 clock gates, and those branches' mean
insertion runs from 1.490 ns (``u_reporter.g_slot[5]``) to 1.728 ns
(``u_fill_writer.u_input_gate``). The widest spread within one branch is
0.218 ns, under the gate of ``u_config_regs.g_position[58]``, whose
registers lie far apart. The 193 registers on the free tree span 1.493 to
1.691 ns and the SRAM clock pins 1.498 to 1.630 ns, inside that range.
