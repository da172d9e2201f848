Integration notes
=================

The pattern search engine is delivered as one hardened block, ``pse``, in two
revisions, each also as a metal fix. The base revision has the report stream
on the east edge. The ECO revision moves the report stream to the north edge
and meets the longer fill and report budgets of the top's revised floorplan.
Each metal fix changes the function of its revision in two registers, with
the same cells in the same places and new wiring on Metal1 to Metal3 alone
(Metal fix revisions, below). All four have the same outline, supply pins,
clock entry, resets and scan chains, and all are built by ``make handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - Base revision (``build/flow/views/handoff/``)
     - ECO revision (``build/eco/views/handoff/``)
   * - Layout
     - ``pse.gds``
     - ``pse_eco.gds``
   * - Abstract
     - ``pse.lef``
     - ``pse_eco.lef``
   * - Timing models
     - ``pse_slow.lib``, ``pse_fast.lib``
     - ``pse_eco_slow.lib``, ``pse_eco_fast.lib``
   * - Port latencies of the timing models
     - ``pse_latency_slow.txt``, ``pse_latency_fast.txt``
     - ``pse_eco_latency_slow.txt``, ``pse_eco_latency_fast.txt``
   * - Netlist
     - ``pse.v``
     - ``pse_eco.v``
   * - Parasitics
     - ``pse_slow.spef``, ``pse_fast.spef``
     - ``pse_eco_slow.spef``, ``pse_eco_fast.spef``
   * - Constraints
     - ``pse_func_slow.sdc``, ``pse_func_fast.sdc``, ``pse_shift_slow.sdc``,
       ``pse_shift_fast.sdc``
     - ``pse_eco_func_slow.sdc``, ``pse_eco_func_fast.sdc``,
       ``pse_eco_shift_slow.sdc``, ``pse_eco_shift_fast.sdc``

The metal fixes' views are named alike with ``pse_metal_fix`` and
``pse_eco_metal_fix`` in place of ``pse`` and ``pse_eco``, in
``build/metal-fix/views/handoff/`` and ``build/eco-metal-fix/views/handoff/``.
The macro in each LEF and the cell in each Liberty file is ``pse``, so you
choose a revision by the files that you read. The timing and IR reports of
each revision's sign-off run are written to ``build/reports/base/``,
``build/reports/eco/``, ``build/reports/metal_fix/`` and
``build/reports/eco_metal_fix/``.

Outline and keep-out
--------------------

The die is 2,137.59 x 1,425.06 um. The southeast corner, x 1,710.07 to
2,137.59 um and y 0 to 356.26 um, is kept free of cells and of Metal1 to
Metal3 for the chip's process monitor and its probe route. The block uses
Metal1 to Metal5 for signals and TopMetal1 for its supply pins. It draws
nothing on TopMetal2, which is the top's.

Pins
----

Signal pins are on Metal2 on the north and south edges and on Metal3 on the
west and east edges. Every bus is in bit order, lowest bit first, from west
to east and from south to north.

.. list-table::
   :header-rows: 1

   * - Pins
     - Base revision
     - ECO revision
   * - ``fill_data[0..63]``, ``fill_valid``, ``fill_ready``
     - West, y 227 to 289 um
     - West, unchanged
   * - ``report_record[0..39]``, ``report_valid``, ``report_ready``
     - East, y 826 to 990 um
     - North, x 805 to 884 um, above the spine
   * - ``ring_*``, ``scan_*``, ``core_clk``, ``core_rst_n``
     - South
     - South, unchanged

The tables below give every pin. They are generated from each revision's
final DEF by ``scripts/pin_table.tcl``, which ``make pin-tables`` runs.

.. include:: pins_base.rst

.. include:: pins_eco.rst

Antenna diodes at the inputs
----------------------------

Every input of the block, 98 in all, has an antenna diode
(``sg13g2_antennanp``) on the net between the pin and its port buffer, or
for ``core_clk`` and ``ring_clk`` the clock root buffer, placed beside that
buffer by the clock tree stage's repair script (``flow/cts.tcl``). In the
ECO revision, ``report_ready`` has a diode beside the first repeater behind
its new north pin (``eco/eco.tcl``). The abstract LEF gives each of these
pins the diode's diffusion area with the gate area and the partial metal
areas behind it, so your router can judge the wire that it brings to the
pin and will find it protected.

Clocks and resets
-----------------

``core_clk`` runs at 137.5 MHz and ``ring_clk`` at 25 MHz, asynchronous to
each other. Both enter on the south edge. Both clocks must run while either
reset is asserted, and each reset must stay low for at least 8 ``ring_clk``
cycles (320 ns). At power-up both resets must be low together, since only
both together clear the ring half of the register bridge. The block releases
each reset through its own synchronizer, so the top may release the pins at
any time.

The insertion delay of each tree, from the clock pin to the clock pins of the
registers and SRAMs, was measured on the final layout of release 1.8's base
by ``scripts/clock_report.tcl`` (``make reports``), at the midpoint of each
sink's early and late arrival, in the functional mode. The ECO revision and
both metal fixes have the same trees.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion min / mean / max ns
     - Skew ns
   * - ``core_clk``
     - slow
     - 4,872 registers (11 of them spare flops), 8 SRAMs
     - 1.601 / 1.708 / 2.096
     - 0.494
   * - ``core_clk``
     - typical
     - 4,872 registers (11 of them spare flops), 8 SRAMs
     - 1.021 / 1.104 / 1.323
     - 0.302
   * - ``core_clk``
     - fast
     - 4,872 registers (11 of them spare flops), 8 SRAMs
     - 0.692 / 0.756 / 0.877
     - 0.186
   * - ``ring_clk``
     - slow
     - 271 registers
     - 1.112 / 1.136 / 1.193
     - 0.081
   * - ``ring_clk``
     - typical
     - 271 registers
     - 0.732 / 0.742 / 0.774
     - 0.042
   * - ``ring_clk``
     - fast
     - 271 registers
     - 0.502 / 0.517 / 0.540
     - 0.038

Both trees are the designed structure of the plan (Clock tree). The port
registers arrive within the bounds that sign-off's clocks check holds them
to. The timing ECO delays 112 registers of ``core_clk`` on purpose, by 0.10
to 0.32 ns, to lend them setup time, and the figures above include them.
Without them the core skew at the slow corner is 0.222 ns (``make
check-clock``), which is over the structure's own bound of 0.15 ns and listed
open. The SRAM clock pins lie at 1.686 to 1.728 ns at the slow corner, near
the mean.

Against release 1.4 the mean insertion of ``core_clk`` fell from 1.781 to
1.708 ns and that of ``ring_clk`` rose from 1.121 to 1.136 ns at the slow
corner (fast corner 0.786 to 0.756 ns and 0.503 to 0.517 ns). Against
release 1.3, whose stock trees read 1.879 and 1.502 ns, the trees are an
interface change. A top balanced to an older release's latency takes the
difference from the port budgets, so balance to the latencies below.

These figures are taken with a ``sg13g2_buf_4`` driving each clock pin, as
sign-off drives it. The Liberty views include the insertion delay from an
ideal edge at the clock pin, without that driver, so your clock tree should
balance to the block's clock pins with the views' latency.

Port budgets
------------

The block meets these delays outside it, counted from the clock arrival at
the register nearest the mean arrival of all registers of the port's clock
(Constraints, below), with a ``sg13g2_buf_4`` driving each input and 20 fF
on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision ns
     - ECO revision ns
   * - ``fill_data``, ``fill_valid`` in
     - 2.9
     - 4.0
   * - ``fill_ready`` out
     - 3.3
     - 3.3
   * - ``report_record``, ``report_valid`` out
     - 2.9
     - 3.6
   * - ``report_ready`` in
     - 3.3
     - 3.3
   * - Ring ports
     - 16
     - 16

``report_ready`` is the one unregistered input: it reaches the output
register's load enable and the FIFO read through two gates.

Constraints
-----------

The hand-off constraints carry the reference pins of the final layout. Each
port budget counts from the clock pin of one register, the one whose clock
arrival is nearest the mean of its clock's registers at the file's corner. It
was chosen on the final layout with the views' parasitics, by the procedures
that the block's own constraints call at sign-off. That register is not the
same at the two corners, so each mode has one file for each corner, and you
must read the file of the corner that you time. The ECO revision's files
contain the base lines that its own constraints build on. Every register is
named in full (``-reference_pin [get_pins {...}]``), so your flow reads the
files with ``read_sdc`` alone and needs none of the sign-off command's
procedures.

.. list-table::
   :header-rows: 1

   * - Revision and corner
     - ``core_clk`` reference pin
     - ``ring_clk`` reference pin
   * - Base, slow
     - ``u_class_lookup.qualifier[53]$_DFF_P_/CLK``
     - ``u_ring_node.stage_data[6]$_DFF_P_/CLK``
   * - Base, fast
     - ``u_config_regs.g_position[24].position_bits[0]$_DFF_PP0_/CLK``
     - ``u_ring_node.result_data[28]$_DFFE_PP0P_/CLK``
   * - ECO, slow
     - ``u_class_lookup.qualifier[53]$_DFF_P_/CLK``
     - ``u_ring_node.stage_data[6]$_DFF_P_/CLK``
   * - ECO, fast
     - ``u_config_regs.g_position[24].position_bits[0]$_DFF_PP0_/CLK``
     - ``u_ring_node.result_data[28]$_DFFE_PP0P_/CLK``

Another register near the mean shares a different part of the tree with the
port registers, so it moves the port slacks. Sign-off's own extraction of the
base revision chose ``u_class_lookup.class_bits[109]$_DFF_P_/CLK`` at the
slow corner, and ``make views-compare`` holds the difference that this makes
at every port group within its 50 ps.

``make views-check`` reads every file in a timing session without the
sign-off command's procedures, on the views' netlist and the SPEF of the
file's corner. It fails if a line gives an error or a warning, if a reference
pin is missing from the netlist, or if a file sources another one. It also
fails if the worst setup slack, or the worst setup or hold slack at the inputs
or at the outputs, differs by more than 1 ps from what the block's own
constraints give on the same netlist and SPEF.

Scan
----

Outside test the top must hold ``scan_en``, ``scan_mode`` and every
``scan_in`` low. In scan mode each domain shifts on its own clock pin at
25 MHz. Chain 0 holds the ring domain (268 flops), chains 1 to 7 the core
domain (694 or 695 flops each, 5,129 scan flops in all). The chains are
stitched by location after placement: the core domain is cut into seven
strips from west to east, and each chain runs north through the west half
of its strip and back south through the east half, so both of its ends lie
near the south edge. No chain ends on a flop that takes its data from the
other clock. ``scan_out`` is 0 outside scan mode.

Power
-----

The supply pins are vertical TopMetal1 straps, 4 um wide at a 75.6 um pitch
for each of VDD and VSS. The top must run TopMetal2 straps east to west
across the block, VDD and VSS alternating, each supply at a pitch of 100 um
or less, the first VDD strap within 50 um of the south edge and the first
VSS strap within 100 um, with a via stack down to TopMetal1 at every crossing
of a supply pin. The block's static drop was judged with its supply fed only
at those crossings: 392 feed points for each rail (``signoff/pse.feeds.toml``,
generated from the final DEF by ``scripts/feed_points.tcl``).

The specification allows 3% of static drop on each rail. The block's own drop
at its feed points is 0.441 mV (0.04%) on VDD and 0.544 mV (0.05%) on
VSS at 12.9 mW in the base revision, and the same in the ECO revision at 12.9 mW, so the top's grid
down to those points must keep within what is left of the 3%.

Fill and density
----------------

The block carries filler cells in every free site but no metal or active
fill, so the kit's density rules are not met on the block alone. ``make
density-report`` runs the kit's density rules on the final GDS and writes
each layer's global density; on release 1.4's base (the layout of the
release run, rebuilt to the byte) it reads:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density on the block alone
     - The kit's bounds
   * - Activ
     - 28.97%
     - 35% to 55%
   * - GatPoly
     - 19.57%
     - at least 15%
   * - Metal1
     - 24.01%
     - 35% to 60%
   * - Metal2
     - 14.87%
     - 35% to 60%
   * - Metal3
     - 22.01%
     - 35% to 60%
   * - Metal4
     - 18.95%
     - 35% to 60%
   * - Metal5
     - 16.05%
     - 35% to 60%
   * - TopMetal1
     - 10.37%
     - 25% to 70%
   * - TopMetal2
     - 0.00% (the block draws none)
     - 25% to 70%

The rules also find 800 x 800 um windows under 25% on Activ and Metal1 to
Metal5. Your fill step must cover the block's area with the rest of the die,
on every layer from Activ to TopMetal2, outside the southeast keep-out.

Parasitics and timing views
---------------------------

Each SPEF holds the router's extraction of the final layout with the kit's
rules, with the capacitance scaled in its unit to what sign-off reads at that
corner: 1.12 x 0.9875 = 1.106 at the slow corner and 0.88 x 0.9875 = 0.869 at
the fast corner, where 0.9875 is the measured ratio of sign-off's extractor
over the router's (``runs/``, Closure of functional setup). Resistance and
vias are at the technology LEF's values. Each Liberty view was written from
that SPEF in a session with its own corner's cell and SRAM libraries only, in
the functional mode, without the clock's source latency. Its constraints were
the functional constraints of its corner read without the driving cells,
which name the slow library, with their reference pins chosen on that read
(``pse_views_slow.sdc`` and ``pse_views_fast.sdc``, in the ECO revision
``pse_eco_views_slow.sdc`` and ``pse_eco_views_fast.sdc``). Without the
drivers the register nearest the mean clock arrival can differ from the one
that the functional file names: on the base metal fix of run c14
(``runs/``, Release 1.4) it was an SRAM clock pin, and a copy of the
functional file without its driving cells read output hold 21.6 ps apart
from the constraints read without them. The figures of the block itself are those of the sign-off reports, which come from
sign-off's own extraction at the same scales.

Timing views at the top
-----------------------

A Liberty view counts its arcs from an ideal clock edge at the block's clock
pin. The port budgets count from the clock arrival at the reference register
of the hand-off constraints, so the registers outside that face the block's
ports must stand later than the edge at the block's clock pin by that
register's latency as the view counts it. Each view has its latencies beside
it in ``pse_latency_slow.txt`` and ``pse_latency_fast.txt``, one line for
each mode and clock with the latency in ns and the reference register. The
views' session measures them on the final layout, at the midpoint of the
register's early and late arrival. In the base revision they are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner ns
     - Fast corner ns
     - Change against release 1.3, slow / fast ns
   * - ``core_clk``
     - 1.648
     - 0.733
     - -0.128 / -0.029
   * - ``ring_clk``
     - 1.083
     - 0.498
     - -0.383 / -0.125

The other revisions are within 1 ps of these, and each mode has the same
figures. They are lower than the insertion delays in Clocks and resets
because the views leave out the driver of the clock pin.

Derate the latency as the block's constraints derate their cells, late by
1.05 for setup and early by 0.95 for hold. You can give the outside registers
that latency in your own tree, or add it to the port budgets in a top whose
outside registers are clocked at the edge of the block's clock pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - ``-max`` delay
     - ``-min`` delay
   * - Inputs
     - budget + 1.05 x latency
     - 0 + 0.95 x latency
   * - Outputs
     - budget - 1.05 x latency
     - 0 - 0.95 x latency

``make views-compare`` checks this on every revision. It reads each view in
a small top that holds the block as one cell, in both modes at the slow and
fast corners, with the block's clocks, uncertainty, derates, drivers and
loads as sign-off read them, and port delays written from the latencies as
above. The block's clock pins stand at the clock's edge. The worst setup and
hold slack of each port group is compared with the worst path that sign-off
lists for the group's ports, and every one must agree within 50 ps. On
release 1.8 the largest of the 184 differences is 30.9 ps (``report_ready``
setup of the ECO revision at the slow corner). The check also prints each
clock's latency against release 1.3's. The check fails on a missing
view or latency file, a line that it cannot parse, or a larger difference.
In the ECO revisions a worse path inside the block hides every hold path
from ``report_ready`` at both corners, so sign-off lists no figure for that
group, and ``scripts/views_compare.causes`` names it.

The views cover the functional mode only. In the shift mode the check reads
the same views with the shift constraints and latencies, and agrees as
closely. Agreement of the LEF abstract with the GDS at the top, and
simulation or equivalence of the netlist written with the views, were not
checked. Sign-off checked its own export of the same layouts.

Metal fix revisions
-------------------

The metal fix of each revision makes ``DROPPED`` hold at 65,535 and ``ID``
read version 2 (``doc/interface.rst``). It is drawn on the revision's spare
cells (``doc/plan.rst``, Spare cells), which stay on the die in the
revision itself as unconnected cells with tied inputs. Against its revision,
a metal fix changes only these masks:

.. list-table::
   :header-rows: 1

   * - Layers
     - Metal fix against its revision
   * - Front end, Cont, Metal4, Via3, Via4, Metal5, TopVia1, TopMetal1,
       TopVia2, TopMetal2
     - unchanged, checked by sign-off's frozen comparison
   * - Metal1, Via1, Metal2, Via2, Metal3
     - changed

The pins, their shapes, the clock tree, the supply grid and the outline are
those of the revision, so the abstract and the pin tables of the revision
serve for its metal fix. The timing views differ only in the paths through
``DROPPED`` and the read data. Read ``ID`` bits 7:0 to tell the dies apart:
1 for the base and ECO revisions, 2 for their metal fixes. The spares that
each metal fix used and those left of each kind are listed in the run record
of release 1.2 in ``runs/``.
