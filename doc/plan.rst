Pattern search engine plan
==========================

The pattern search engine (``pse``) searches a stored capture of 4,096
decoded symbols for up to four expressions at once. Host software compiles
the expressions into a 64-position NFA and loads it over the configuration
ring. The engine reads the capture four symbols a cycle, runs them through the
NFA and sends a 40-bit record for every match. It is one flat level in IHP
SG13G2 with about 32,000 standard cells and eight 256x64 single-port SRAMs,
clocked at 137.5 MHz.

This page is the specification of the block's structure: units, pipeline,
clocks, resets, floorplan, power grid and clock tree, with the budgets that
follow from the targets. What is seen at the ports and in the registers is in
the interface specification, *Pattern search engine interface*.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 137.5 MHz (7.272 ns), slow corner 1.08 V 125 C with 5% OCV
   * - Ring clock and scan shift
     - 25 MHz (40 ns)
   * - Uncertainty
     - Setup 3% of each period, hold 50 ps
   * - Throughput
     - Four symbols a cycle, 550 Msymbol/s; a window of 1,024 rows in 1,024 cycles
   * - Match latency
     - At most 8 cycles from the capture row read to the record, FIFO empty
   * - Fill stream
     - ``fill_data`` and ``fill_valid`` input delay 2.9 ns, ``fill_ready`` output delay 3.3 ns
   * - Report stream
     - ``report_record`` and ``report_valid`` output delay 2.9 ns, ``report_ready`` input delay 3.3 ns
   * - Ring ports
     - 16 ns in and out
   * - Size
     - About 32,000 cells; 64,000 is the ceiling
   * - Floorplan
     - 3:2 rectangle, 46% starting utilization, southeast keep-out
   * - Routing
     - Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2
   * - Static IR drop
     - At most 3% on each rail

Units
-----

The units are listed in the order in which data flows through them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Fill writer
     - ``fill_writer``
     - Fill input register, round-robin bank select, capture write port,
       ``fill_ready`` and ``FILL_COUNT``
   * - Capture store
     - ``capture_store``
     - Four banks ``u_capture_bank0`` to ``u_capture_bank3`` and the S1 column registers
   * - Pass sequencer
     - ``pass_sequencer``
     - Pass state, row counter, read address, pass clear and stop flush
   * - Class lookup
     - ``class_lookup``
     - Four class tables ``u_class_table0`` to ``u_class_table3`` (one per lane),
       the kind and status qualification, the S2 to S4 registers
   * - State update
     - ``nfa_update``
     - The one-cycle recurrence over four lanes and 64 positions, with
       ``NUM_COUNTERS`` instances of ``repeat_counter``
   * - Reporter
     - ``reporter``
     - Accept per expression, hit register, serializer, 16-entry FIFO,
       output register and the pipeline ``advance`` enable
   * - Configuration
     - ``config_regs``
     - Ring registers, refusals, table and capture access
   * - Register bridge
     - ``ring_bridge``
     - Four-phase request and acknowledge between the two clocks
   * - Ring node
     - ``ring_node``
     - Frame decode, 8-cycle forwarding, status insertion, result register

Clock gates, synchronizers, reset synchronizers and SRAMs are instantiated
only through the wrappers ``clock_gate``, ``sync_cell``, ``reset_sync`` and
``sram_256x64``.

Pipeline
--------

A row holds four 16-bit symbols. The SRAMs give read data 5.2 ns after their
clock at the slow corner, so every SRAM output goes straight into a register
at the macro edge, with at most a 2:1 mux ahead of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - S0
     - read
     - The capture bank samples the row address and read enable
   * - S1
     - column
     - Each macro column registers the read data of its two banks
   * - S2
     - lookup
     - Column mux and lane split; each lane's value addresses its class table;
       kind and status are registered
   * - S3
     - table
     - Table read data registered at the macro edge; kind qualifier per lane
   * - S4
     - gather
     - ``enter = table AND qualifier`` registered at the recurrence's inputs
   * - S5
     - update
     - The recurrence, four lane steps; state, lane states and counter flags
       registered
   * - S6
     - accept
     - Sixteen hits (four lanes by four expressions) and the row registered
   * - S7
     - report
     - The lowest pending hit goes to the output register or to the FIFO

From the S0 edge to the S7 edge are seven cycles, which is the match latency
with the FIFO empty. One cycle of the limit of 8 is held back for fixes found
in layout.

The stall is a single ``advance`` enable, computed in the reporter from
registers only. It gates the clocks of S1 to S6 and the SRAM read enables,
and the SRAMs hold their read data between reads, so a stalled pass resumes
with the right rows.

Recurrence budget
~~~~~~~~~~~~~~~~~

S5 is one cycle by architecture. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.272
   * - Setup uncertainty (3%)
     - -0.218
   * - Clock-to-Q of a scan flop, derated
     - -0.47
   * - Setup of a scan flop
     - -0.36
   * - Left for four lane steps, logic and wire
     - 6.22

That is about 1.55 ns for each lane step. A step needs at least seven levels
(six of the parallel prefix over 64 positions, one to combine). Everything
that does not depend on the state is computed earlier: the skip propagate
terms, one-hot counter ownership and each counter's flags for the counts that
a row can reach, kept as distances to min and max so that no add or compare
sits in the lane chain.

A placed trial of the state update alone, with scan flops, clock gates, OCV
and uncertainty at the slow corner, met the period with eight counters
(40 cells on the worst path, 6.23 ns of cell delay). A miss of more than 5%
would have bounded the length of a skip chain. It did not, so skip chains
are unbounded.

Parasitics and margins
~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed design with the kit's rules and reads the
capacitance at 1.12 times its value at the slow corner and 0.88 times at the
fast corner. On the same nets its extractor reads 0.9875 times the router's
capacitance in total. The flow times the design at the slow corner as
sign-off will read it, at every stage after placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics at the slow corner
     - Setup margin ns
   * - Repair behind the clock tree and on the global routes
     - placement estimates at 1.27 times the platform's capacitance, the
       ratio of sign-off's routed reading to the estimate on the same nets
     - 0.1, with 0.5 more at the state update's registers and 0.4 more at
       the capture banks
   * - Repair on the extracted routes
     - the kit's rules with every capacitance at 1.12 x 0.9875 = 1.106
     - 0.05
   * - Timing ECO on the routed design
     - the router's extraction at 1.106 (slow) and 0.869 (fast)
     - 0.08

The margins behind the tree come from timing one layout both ways. On the
final layout of release 1.0, sign-off read every end outside the state
update at most 0.09 ns later than the scaled estimates, and the state
update's ends up to 0.17 ns later. The rest of the 0.6 ns that the state
update keeps is for what routing and the later repairs change on its long
paths: with 0.3 ns there it missed sign-off by 0.08 ns. The capture banks'
inputs, whose paths are padded for the banks' hold time of up to 0.5 ns at
the fast corner, read up to 0.47 ns later at sign-off than on the estimates.
The extra margins are setup uncertainties on those registers' and macros'
clock pins, which only the repairs read; sign-off and the views read the
specification's uncertainty. The repairs also read the ECO revision's port
budgets (fill 4.0 ns, report 3.6 ns), since the ECO round adds only
repeaters to the report wires and leaves the logic behind every port as the
base has it. Placement keeps the platform's estimates, since scaled
estimates there moved the timing-driven placement and made it worse.

The single extraction model of the routed repair serves both corners, so
the fast corner reads more capacitance there than sign-off does, and hold
looks about 0.04 ns better than it is. The hold margin of 0.08 ns covers
that, and the timing ECO repairs hold on the fast corner's own scale.

Sign-off holds data slews to the slow library's limit of 2.507 ns and loads
to 0.3 pF. The repairs keep data slews under 1.0 ns: the library's delay and
constraint tables step from 1.263 ns straight to 2.507 ns, and the limit
keeps every arc below that step with a fifth in hand, since the repair's
reading of a slew can be that much under sign-off's. Loads are kept 15%
under 0.3 pF, since sign-off reads 1.106 times the router's capacitance. A
limit of 0.5 ns, which release 1.0 used, put 5,156 buffers into 4,468 nets
behind the tree and changed nothing at sign-off.

Timing ECO
~~~~~~~~~~

The timing ECO on the routed design (``flow/closure.tcl``) reads sign-off's
extraction and scales and runs three rounds, each kept only if no figure of
either mode gets worse. The first repairs loads and slews in the shift mode,
15% under each pin's own library limit, since the functional mode holds the
scan inputs constant and its repairs pass over them. Between the first and
the second, the clock repeaters and the trim change the clock network on
the routed wires (section Clock tree, Balance and Slew on the routed
wires). The second lends clock time. The state update's recurrence ends are sized to their limit, so a late
end there can only wait: a cell ahead of a register's clock pin delays its
capture. The cells and their delays at the slow and the fast corner:

.. list-table::
   :header-rows: 1

   * - Lending cell
     - Slow ns
     - Fast ns
   * - ``sg13g2_buf_1``
     - 0.10
     - 0.04
   * - ``sg13g2_dlygate4sd1_1``
     - 0.25
     - 0.11
   * - ``sg13g2_dlygate4sd2_1``
     - 0.33
     - 0.15
   * - ``sg13g2_dlygate4sd3_1``
     - 0.62
     - 0.29

A register takes the smallest cell that covers its miss, or else the largest
that its room allows. The paths that it starts must keep the cell's slow
delay plus 0.05 ns beyond the margin, and its hold the cell's fast delay plus
0.02 ns. An input whose paths keep 1 ns of setup in both modes sets no bound
on the hold room, since the round pads its hold after the lending; that is
the scan input, whose hold at the fast corner (about 0.13 ns) bounded the
lending of release 1.4's first base.

A register is lent time when its end is within 0.12 ns over the ECO's setup
margin of 0.08 ns, or within 0.47 ns where it is one of the spare plan's
registers, since a one-gate fix with a spare 100 um away costs 0.54 ns
(section Metal fix). The four registers that the register clusters leave out
of reach (``matches_sent``, ``read_data``, ``stall_cycles`` and ``hits``,
section Spare cells) find their gates only in the lattice, up to about 150 um
away, which adds 0.718 ns, so they are lent time within 0.72 ns. On release
1.4's first base the fix of ``ID`` cost ``read_data[0]`` 0.64 ns with its gate
on the nearest MUX2 spare, 89 um from the flop, where the base kept 0.43 ns.
When only the fix's margin asks for the time, each path that the register
starts must keep its own end's target.

Before the third round the configuration's address registers take the size-2
flop (``sg13g2_sdfrbpq_2``). They start the read multiplexer's paths and the
enables of the counters' clock gates, and any metal fix of the read data
decodes them: on release 1.4's first base the decode of ``ID`` hung about
40 fF on ``address[12]``, a size-1 flop, which cost its path to a counter's
clock gate 0.23 ns of the 0.19 ns that it kept. The third round sizes and
buffers the remaining late paths and pads hold.

The targets of 0.47 ns and 0.72 ns were chosen on the one metal fix at hand:
the runs that set them were judged on that fix's misses alone. A fix on other
registers, or one that puts more than one gate on a path, has not been tried
against them. The read data take a target of their own
(``READ_DATA_LEND_TARGET``), 0.95 ns, since the fix of ``ID`` can find its
gates for ``read_data[0]`` and ``read_data[1]`` on spares 170 and 275 um off
their nets. At 0.72 ns both metal fixes missed setup there by up to
0.08 ns. At 0.95 ns the two bits are lent 0.295 and 0.222 ns at the slow corner,
and both metal fixes keep +0.137 ns.

The lent registers are the clock tree's only deliberate offsets. The timing
ECO writes each lent clock pin with its delay at the slow corner to
``clock_offsets.txt`` in its report folder, and the clock check leaves those
pins out of the skew and prints them.

Port budgets
~~~~~~~~~~~~

Each port delay counts from the mean clock arrival at the registers. What is
left inside the block, before OCV:

.. list-table::
   :header-rows: 1

   * - Path
     - Base revision ns
     - ECO revision ns
   * - ``fill_data``, ``fill_valid`` to the fill input register
     - 7.272 - 2.9 - 0.218 = 4.15
     - 7.272 - 4.0 - 0.218 = 3.05
   * - ``fill_ready`` register to port
     - 7.272 - 3.3 - 0.218 = 3.75
     - 3.75
   * - Output register to ``report_record``, ``report_valid``
     - 7.272 - 2.9 - 0.218 = 4.15
     - 7.272 - 3.6 - 0.218 = 3.45
   * - ``report_ready`` to the output register enable and FIFO read
     - 7.272 - 3.3 - 0.218 = 3.75
     - 3.75

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 7.272 ns
     - Everything except the ring node and the ring half of the bridge
   * - ``ring_clk``
     - 40 ns, asynchronous to ``core_clk``
     - Ring node and the ring half of the bridge

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Clocks
     - Case analysis
   * - ``func``
     - ``constraints/pse_func.sdc``
     - core_clk 7.272 ns, ring_clk 40 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - ``constraints/pse_shift.sdc``
     - both 40 ns
     - ``scan_mode`` 1; ``scan_en`` is timed as an input

Each reset is asserted asynchronously and released through a two-stage reset
synchronizer in its own domain. In scan mode the synchronizer is bypassed.
Each domain learns of the other's reset through a synchronizer, so a reset of
one domain leaves the bridge idle on both sides. The minimum lengths and the
effects are in the interface specification.

Crossings between the clocks are the bridge's request and acknowledge (two-
stage synchronizers), its held address and data (qualified by the request and
acknowledge), and the synchronized core reset, which tells the ring half that
the core is in reset. The ring half learns of nothing else. The node takes
an access at the edge that samples the frame's fifth word, into a flag
without reset, and the ring half of the handshake has a reset synchronizer
of its own that asserts only while both reset pins are low. A ring reset
alone therefore lets the ring half hold the request until the core answers
and then return to idle, and a core reset ends the access through the
synchronized core reset. Each crossing is bounded to one core period by a maximum delay. The core
half copies the held address and data into core flops one cycle before it
decodes them, and the configuration registers answer from flops, so the read
mux and the wire back each get a whole cycle.

In scan shift each domain shifts on its own clock port. Chain 0 holds the ring
domain, chains 1 to 7 the core domain, balanced by flop count, so no chain
crosses a domain and no lockup latch is needed.

Floorplan
---------

The floorplan follows the data flow from west to east and from the capture
up to the tables. The SRAM pins lie on one long edge, on Metal2, and the
macros block Metal1 to Metal4, so vertical traffic uses the spine between the
macro columns and the ends of the rows.

Utilization has the flow's definition: standard-cell area after scan
replacement plus macro area, over the whole core area. The plan's first
estimate was 5,500 scan flops and 26,500 other cells. The first synthesis at
eight counters gave 33,063 cells and 4,963 flops, which is 625,805 um2 of
standard cells once every flop counts at its scan twin's area, and the eight
macros of 784.48 x 118.78 um add 745,444 um2. From these figures the outline
was chosen as the 3:2 die whose whole core comes nearest to 46%, on whole
rows: 377 rows. The floorplan script now states that outline as fixed, and
the floorplan check measures the utilization and holds it to 46% within half
a point. At the frozen RTL, synthesis gives 628,323 um2 of standard cells,
which is 46.00%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,137.59 x 1,425.06 um (3.046 mm2), 3:2
   * - Core
     - 2,118.24 x 1,409.94 um, 9.6 um and 7.56 um inside the die
   * - Starting utilization
     - 46.00% (45.91% at the first synthesis)
   * - Keep-out
     - x 1,710.07 to 2,137.59 um, y 0 to 356.26 um (a fifth of the die
       width by a quarter of its height)

.. list-table::
   :header-rows: 1

   * - Band (from south)
     - y um
     - Contents
   * - South band
     - 0 to 83
     - Ring node, reset synchronizers, clock entry, scan ports; keep-out in
       the southeast corner
   * - Capture row A
     - 83 to 202
     - Banks 0 (west) and 1 (east), pins up (MX)
   * - Capture channel
     - 202 to 314
     - Fill writer, bank read registers; fill pins on the west edge
   * - Capture row B
     - 314 to 433
     - Banks 2 (west) and 3 (east), pins down (R0)
   * - Back-to-back gap
     - 433 to 454
     - Power only
   * - Table row A
     - 454 to 572
     - Tables 2 and 3, pins up (MX)
   * - Central channel
     - 572 to 1,244
     - Table read registers, kind qualifiers, the recurrence in a fence
       beside the spine, configuration, reporter; report pins on the east
       edge
   * - Table row B
     - 1,244 to 1,362
     - Tables 0 and 1, pins down (R0)
   * - North band
     - 1,362 to 1,425
     - No cells (a soft blockage); open for the ECO revision's report route

The first floorplan used the estimated band heights (south 140, capture
channel 140, central channel 520, north 121 um). Global routing then
overflowed where cells of the north band and the capture channel reached the
central channel across the macro rows, which block every vertical layer. The
south band, the capture channel and the north band hold little logic, so
their height went to the central channel, which now holds nearly all the
standard cells.

The outline was fixed at RTL freeze (commit e569c93): a die of 2,137.59 x
1,425.06 um, 3.046 mm2 at 3:2, which gives a starting utilization of 46.00%
at the frozen RTL.
``doc/placed.png`` shows the placed block and ``doc/layout.png`` the routed
one.

Each row holds a west macro at x 10 to 794 um and an east macro at x 894 to
1,679 um. The 100 um spine between them runs from the south band to the north
edge and carries the row data, the core clock trunk and, in the ECO revision,
the report stream. The east column with its 20 um halo ends at x 1,699 um,
clear of the keep-out, which has no cells and no Metal1 to Metal3.

Power grid
----------

Metal1 rails follow the rows. Vertical TopMetal1 straps, 4 um wide at a
75.6 um pitch, are the block's supply pins, which the top joins from
TopMetal2. Each SRAM's Metal4 supply pins are crossed by Metal5 stripes of a
macro grid, which connect up to TopMetal1. The core has no Metal5 straps:
Metal5 is the only horizontal layer that crosses the macros, so it is kept
for signals, and straps there would block the rails' via stacks to
TopMetal1. Nothing is drawn on TopMetal2, and no strap is 5 um wide or more.

The static drop is judged with feed points only where the top's TopMetal2
straps would cross the TopMetal1 pins: a strap every 100 um for each supply,
as the integration notes require of the top. The feed points are generated
from the final DEF by ``scripts/feed_points.tcl``.

Clock tree
----------

The block is one flat level, so there is no hierarchy to time flat, and
its sign-off timing is its whole timing. ``scan_en`` has a buffer tree of its
own with a fanout of 8 at most. The clock structure of both clocks is built
by ``flow/clock_tree.tcl`` in the clock tree stage, ahead of the tree
builder, which then keeps it and only propagates the clocks.
``flow/clock_balance.tcl`` balances the branches behind the tree, and the
timing ECO trims them on the routed design (``flow/clock_trim.tcl``).

Sinks
~~~~~

Both clocks enter at the south edge: ``core_clk`` at the bottom of the spine
(x 844 um) and ``ring_clk`` at x 200 um. Every sink is found by query: the
clock gates are the cells with a gated clock output, the registers and SRAMs
are the other loads of the clock port and of the gates.

.. list-table::
   :header-rows: 1

   * - Sinks
     - ``core_clk``
     - ``ring_clk``
   * - Clock gates
     - 106
     - 4
   * - Registers behind gates
     - 4,668
     - 109
   * - Registers on no gate
     - 204 (among them 11 spare flops)
     - 162
   * - SRAM clock pins
     - 8
     - 0
   * - Channels with sinks
     - south band, capture channel, central channel with the east column
     - south band, central channel (west end)

The ring's registers lie in two places: beside its pins in the south band
and at the west end of the central channel, where the placement keeps the
ring node beside the bridge. The spine is the only way up past the west
macro column, so the ring's trunk runs east along the south band, up the
spine and west along the central channel, about 2,080 um.

Structure
~~~~~~~~~

Each clock has these levels, from the port:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Placed at
   * - Root
     - ``sg13g2_buf_16``
     - beside the clock pin
   * - Spine repeaters
     - ``sg13g2_buf_16`` every 1,100 um of trunk
     - along the spine
   * - Channel drivers
     - sized for their wire
     - in the spine at the middle of each channel below the central one,
       fed from the root's net
   * - Centre
     - ``sg13g2_buf_16``
     - in the spine at the middle of the central channel (``core_clk``)
   * - Ribs
     - sized for their wire
     - beside the centre, one for each quarter of the central channel (west
       or east of the spine, south or north of the middle line), at most 8
       taps each
   * - Taps
     - sized for their wire
     - at the centre of up to 8 branch roots
   * - Branch roots
     - clock gates and their clones, ``sg13g2_buf_4`` taps of the registers
       on no gate, one ``sg13g2_buf_4`` beside each SRAM clock pin
     - at the centre of their registers
   * - Balance cells
     - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       and ``sg13g2_buf_2`` or ``sg13g2_dlygate4sd3_1`` where needed
     - beside the branch root, below it
   * - Leaf driver
     - sized for its wire
     - beside the branch root, its only load or that of its chain
   * - Leaves
     - ``sg13g2_buf_2`` to ``_16``, sized for their wire, at most 8 sinks
       each within 300 um
     - at the centre of their sinks: clusters of 300 um, each halved by
       count along the longer side, with levels of buffers above them

A trunk buffer is the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` that
drives its estimated load (1.2 times the half perimeter of the net at
0.18 fF/um, plus the pins) within 50, 130 or any fF, and a leaf buffer the
smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` within 25, 60, 130
or any fF. These limits keep each edge under about 0.15 ns at the slow
corner, so that the clock pins keep sign-off's 150 ps at the typical corner,
and every resize in the balance keeps its cell's edge under 0.18 ns. The leaves are built by
the same halving as the trunk, not by the tree builder: its leaves on these
branches took 49,000 to 60,000 um2 in the trials of ``runs/`` (Release 1.4),
against 20,000 um2 for release 1.3's whole tree, because it balanced the
levels within each branch with buffers of its own. A clock gate drives like
the smallest buffer, so each branch root drives one leaf driver, or the
first cell of its balance chain, and nothing else. The leaf driver stands
beside the root: placed at the centre of its leaves, up to 350 um from a
position gate, it left the gate driving that wire with a 0.59 ns edge. A ``sg13g2_buf_16``
drives 1,100 um of double-spaced Metal4 or Metal5 (about 0.2 pF) in about
0.22 ns at the slow corner with an edge of 0.1 ns, so the spine needs one
repeater for the ring and none for the core. The state update's gate
(1,077 registers) is never cloned: it hangs from the centre, which stands at
the middle of the recurrence fence, so every recurrence path shares the
clock path down to the gate's leaves. The other branches hang from the
ribs, whose drivers stand beside the centre and run out to their quarter, so
no trunk wire doubles back.

A gate of more than 64 registers (more than two leaf levels) whose registers
span more than 900 um in x or y is cloned by region: its registers are
split by channel, then halved along the longer side until each group spans
900 um or less, and groups of under 4 registers join the nearest group of
their channel. Each clone is the wrapper's cell with the gate's enable and
scan enable, and stands at the centre of its group. On the placement of
release 1.3 this clones the class lookup's stage gate three times. The
smaller gates are not cloned: the configuration block's 64 position gates,
whose 23 registers each span up to 1,800 um of the central channel, are
open only while the block is configured, and a clone's clock input and tap
switch every cycle. Cloning them (95 clones within 600 um, or 44 within
900 um) cost 0.4 and 0.35 mW on the workload (``runs/``, Release 1.4). Their
registers are reached by leaf clusters of at most 300 um instead. The
registers on no gate are grouped the same way within 500 um, each group
behind a tap of its own.

Nets from the root to the branch roots carry the non-default rule
``clock_trunk``, twice the spacing on Metal3 to Metal5, and the detailed
router takes them first (``flow/clock_routes.tcl``).

Balance
~~~~~~~

Each branch is measured at the slow corner as the mean clock arrival at its
registers and SRAM pins. First the leaves are evened within each branch: a
leaf buffer whose registers arrive more than 12 ps off the branch's mean
takes the size, ``sg13g2_buf_2``, ``_4`` or ``_8``, that brings them
nearest to it. The target of each clock is then the mean of its latest
branch, and every other branch gets a chain of cells right below its root,
so that behind a clock gate the balance delay switches only while the gate
is open. The chain is chosen from the cells' delays at their estimated
loads, and up to six rounds make one change a branch (a chain cell resized,
added or taken out, or the leaf driver or a tap resized) where a branch is
more than 12 ps off. The clock network is then kept from the repairs
(dont_touch on its cells and nets).

The placement estimates cannot foresee the routed trunk. On run c4 sign-off
read the branches 0.159 ns earlier on average than the tree stage did, and
the far ones up to 0.34 ns earlier (0.1 ns a millimetre of trunk), so the
balance is finished on the routed design. The timing ECO measures every
branch on sign-off's extraction, evens the leaves and brings each branch to
its clock's mean insertion by the same changes, legalized beside their old
places and routed again, in two rounds. Both rounds are kept whatever they
do to the data paths, which the ECO's later rounds repair.

Slew on the routed wires
~~~~~~~~~~~~~~~~~~~~~~~~

The leaf driver stands beside its branch root, so a branch whose leaves lie
across the central channel, such as a position gate's, runs up to 1.3 mm of
wire from one ``sg13g2_buf_16`` to its far leaves. Its resistance slows the edge at the far end whatever the
driver's size: on release 1.6's base the driver of ``clock_leaf_48`` gave
0.131 ns at its output and sign-off's extraction 0.313 ns at its leaf
1.23 mm away, over the constraints' clock-path limit of 0.3 ns. The sizes of
the tree builder and of the balance judge an edge by the load alone, so
only the routed wires tell.

The timing ECO therefore reads every input pin of both clock networks at the
slow corner on sign-off's extraction, right after the limit repair and
before the trim (``flow/clock_slews.tcl``). Where a pin reads over the
constraints' limit less 0.03 ns (``CLOCK_SLEW_MARGIN``), its net gets a
repeater that drives the pins over that target and every other load nearer
to their centroid than to the driver. The repeater stands at the free point
nearest halfway along either L-shaped run from the driver to that centroid,
off the macros and their 20 um halo, so that each run is about half as long,
and is a ``sg13g2_buf_8``, or a ``sg13g2_buf_16`` above 0.13 pF of load by
the trunk's sizing. The loads left on the driver get a twin of it, sized
and placed the same way halfway to their own centroid, so that every load of
the net waits behind one cell. A repeater on the far loads alone would hold
them about 0.2 ns behind the loads left on the driver, which also arrive
sooner for the load they lose, and a leaf buffer's sizes step by 0.01 to
0.05 ns.

The round is then read again on the routed wires. Each twin takes the
buffer size, ``sg13g2_buf_2`` to ``_16`` within the tree's slew, that brings
the mean arrival of its registers nearest to that of the far repeater's; the
far repeater keeps the size that its long wires need. Each branch that the
round split then takes one change to its chain (Balance, above) back to its
mean before the round, and the changes are routed. The round is kept
whatever it does to the data paths, as the trim's are, and the trim then
evens out what is left. The margin covers the ECO's extraction, which read
the far input 0.007 ns under sign-off's at 0.31 ns, and the changes of the
later rounds. After the timing repair a last round of the same kind takes
any pin that those rounds left over the target, and is kept only where no
figure got worse.

On release 1.8's base (run t4) seven inputs on three nets read over the target, each
net took a repeater and a twin, and the twins came to ``sg13g2_buf_4``,
``_16`` and ``_16``. The worst clock input reads 0.253 ns on the ECO's
extraction and 0.261 ns on sign-off's, the last round finds nothing to do,
and each of the three branches spans 0.04 to 0.07 ns after the trim, inside
the clock's spread (Bounds, below).

Bounds
~~~~~~

The clock check (``make check-clock``, part of ``make signoff`` on all four
revisions) measures these on the final layout in both modes at the slow,
typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_clk``
     - ``ring_clk``
   * - Skew at the slow corner over every register and SRAM clock pin, less
       the listed offsets
     - 0.15 ns
     - 0.15 ns
   * - Mean insertion at the slow corner
     - 1.879 ns
     - 1.2 ns
   * - Transition at every pin of the tree (the clock pins, and the input
       and output of every cell on the way), every corner and mode
     - 0.3 ns
     - 0.3 ns
   * - Deliberate offsets
     - the registers that the timing ECO delays (section Timing ECO)
     - none

The skew bound of 0.15 ns is shared out as 0.06 ns for the spread within a
branch, 0.03 ns for the balance step (the rounds stop within 12 ps on the
estimates and 20 ps on the routed wires, and a cell changes a branch by 20 to
80 ps) and 0.06 ns for what the routed wires leave after the trim. The
routed trunk reads faster than its estimates by about 0.1 ns a millimetre,
with 0.06 ns of spread around that, which is why the trim runs on sign-off's
extraction. On the final layout of release 1.8's base (run t4) the core reads
0.222 ns, from a stored bound of counter 5 to a stored position of counter 4
in the configuration block; the branches that the clock repeaters split lie
inside that spread. On release 1.4's base it read 0.233 ns: the
branch means lay within 0.16 ns of each other after the trim, and the state
update's branch of 1,077 registers spread by 0.15 ns over its 984 x 560 um
fence. That is over the bound and listed open in ``signoff/pending``. The
ring reads 0.081 ns.

That spread is where the recurrence's setup lies today. The state registers
that launch its worst paths arrive early and the counters' ``entered_last``
registers that end them late, and the paths back from ``entered_last`` keep
about the same slack. The clock window (``flow/clock_trim.tcl``), a fourth attempt after the trim,
brought every sink into one window of 0.13 or 0.14 ns: each branch planned
from its root down, a branch wider than the window moved whole and its near
leaves moved back, which cured the position gates' far leaves. Every run
within the bound kept +0.014 ns of setup at best, against sign-off's
+0.05 ns, and every run over +0.08 ns read 0.198 ns or more (runs, Release
1.4, The clock window). So the release flow runs no round of it
(``CLOCK_WINDOW_ROUNDS`` is 0).

The clock schedule (``flow/clock_schedule.tcl``), a fifth attempt, showed
that the register pairs themselves leave room. It solves every pair's setup
and hold, as difference constraints on the clock arrival of each group of
sinks that one clock cell drives, for the best setup floor within one
window: on release 1.4's base a window of 0.12 ns allows +0.048 ns on the
timing ECO's extraction, where the design keeps +0.020 ns. The loop can
close if the other sinks move instead. The tree's cells could not build that
plan: a leaf buffer's sizes step by about 0.01 and 0.05 ns, a cell ahead adds
at least 0.13 ns, and a change lands up to tens of picoseconds off the fitted
lines. The best run read 0.206 ns with +0.134 ns of setup. Both runs whose
metal fixes were measured moved the fixes' margin, from +0.060 to +0.033 ns
or, where the fix's mapping took another spare, to -0.548 ns (runs,
Release 1.4, The clock schedule). The release flow runs none of it
(``CLOCK_SCHEDULE_ROUNDS`` is empty). Meeting 0.15 ns needs leaves whose
arrival a cell can set within about 10 ps, and a metal fix whose margin does
not hang on the base's clock arrivals.

The core's mean is set by its latest branch at the tree stage, a position
gate of the configuration block at the east end of the central channel, at
1.93 ns on the estimates. The routed trunk is faster, and the trim holds the
clock's mean, so sign-off reads 1.704 ns on release 1.8's base (run t4), under
release 1.3's 1.879 ns. The ring's latest branch reads 1.33 ns at the tree
stage and the ring's mean 1.136 ns at sign-off, under 1.2 ns: root, one spine repeater, a gate or tap,
the leaf driver and the leaves over 2,080 um of trunk. The transition bound
is in both modes' constraints (``set_max_transition -clock_path``). Sign-off's
electrical check does not hold the inputs inside the tree to it: it passed
release 1.6's base with two far leaf inputs at 0.313 and 0.308 ns. The clock
check therefore reads every pin of the tree itself.

The integration notes give each tree's insertion delay and skew as measured
on the final layout.

Reset distribution
------------------

The core and ring resets each leave their scan-mode mux through a buffer
tree that ``flow/reset_tree.tcl`` builds once, after global placement, and that the
later repairs leave alone. The core reset reaches 1,980 pins (register
resets and a few data pins), the ring reset 54, and the reset of the
bridge's ring half 7, which the repairs buffer. With the library's fanout
limit of 8, the core tree needs ceil(log8 1,980) = 4 levels: 248 leaf
buffers, 31, 4 and one at the top. The sinks are halved along the longer side
of their box until each group holds 8 at most, so every level is filled
evenly, and each buffer stands at the centre of its group. The top buffer
stands beside the mux, which then drives one short wire. A wire of over
300 um gets a ``sg13g2_buf_8`` repeater every 300 um, since one driver on
1.5 mm of wire at the slow corner takes over a nanosecond. Each buffer is
sized for its estimated load, up to ``sg13g2_buf_16``.

The tree's delay is set by the distance from the mux, near the ring node in
the south band, to the farthest register. At the slow corner the path from the
synchronizer's clock pin to that register's reset pin is about 0.33 ns of
clock to output, 0.24 ns of mux, four levels of 0.16 to 0.42 ns and up to
four repeaters of about 0.2 ns: 2.3 ns on run r1's layout. Against a period
of 7.272 ns, less 0.218 ns of uncertainty and 0.25 ns of recovery time, that
leaves about 4 ns. The target is at least 3.0 ns at the slow corner in the
functional mode.

Write data distribution
-----------------------

Each bit of the configuration write data (``u_config_regs.write_data``)
reaches ten loads on the SRAM side: ``A_DIN[i]`` and ``A_DIN[i+32]`` on each of the
four class tables, and the two capture multiplexers that choose between fill
data and write data for bank inputs ``i`` and ``i+32``. Each multiplexer
then drives the same input on all four capture banks. Left to the repairs,
these nets became long chains: on run r2 one bit reached bank 0 through 28
buffers and 4.5 mm of route for 0.8 mm of distance. The flow therefore
rebuilds them once, behind the clock tree and ahead of the repairs, in
``flow/write_data_tree.tcl``, and the later repairs leave them alone. The
other loads of each register, the configuration registers, stay with the
repairs. The address, mask and write enable pins are left as they are: on
release 1.2 sign-off read at least 1.13 ns of setup slack on them at the slow
corner and 0.12 ns of hold slack at the fast corner.

The trees follow the macro rows:

.. list-table::
   :header-rows: 1

   * - Level
     - Write data tree (fanout 4)
     - Capture tree (fanout 2)
   * - Top
     - beside the register, in the central channel
     - an inverter and a buffer beside the multiplexer, which is moved into
       the capture channel beside its west column's pins
   * - Leaves
     - one on the edge of table row A (tables 2 and 3), one on the edge of
       table row B (tables 0 and 1), and one in the spine at the height of
       the capture channel for the two multiplexers
     - one between the bank 0 and bank 2 pins, one between the bank 1 and
       bank 3 pins
   * - Sinks a leaf
     - 4 table pins, or 2 multiplexers
     - 2 bank pins, 112 um apart

A leaf never serves pins on both sides of a macro row, since the rows block
every vertical layer. The wire to the capture channel comes down the spine
for the same reason. A wire of over 600 um gets a repeater every 600 um,
and each driver is sized for its wires and pins at 0.15 fF/um and 5 fF a pin
(``sg13g2_buf_1`` to 50 fF, ``sg13g2_buf_2`` to 120 fF, ``sg13g2_buf_4``
above). The sizes are the smallest whose slew stays under 1 ns at the slow
corner, since the paths have over 2 ns to spare and a faster tree needs
more hold padding: with one size larger at each step the first new base
(run b1) spent 9,380 um2 on the trees and 278 delay cells, against 1,270
um2 and 121 delay cells with these sizes (run b2). The multiplexers, the
tree cells and the padding are held in place once legalized.

Setup is checked at the slow corner. From the register's clock pin the
write data takes about 0.5 ns of clock to output, three or four buffers of
0.2 to 0.6 ns, 0.5 ns of multiplexer and three more stages of about 0.2 ns
in the capture tree. The SRAM's setup time is 0.76 ns, the uncertainty
0.218 ns, and the banks' clock arrives up to 0.4 ns before the register's.
Against the period of 7.272 ns this leaves at least 2 ns at the capture
banks and more at the tables, so the path meets the target of 0.05 ns with
room for the 0.1 ns by which the layout moves from one placement to the next.
The fill data shares the capture tree and keeps its own slack, since the
multiplexer stands at the tree's top.

Hold is checked at the fast corner, where the SRAM's hold time is 0.35 ns
and the tables' clock arrives up to 0.12 ns after the register's. With the
hold uncertainty of 0.05 ns the data must leave the register's clock edge
at least 0.52 ns behind, and clock to output with three buffers gives about
0.45 ns. The flow therefore pads each table pin and multiplexer input whose
hold slack on the placement estimates is under 0.3 ns with a
``sg13g2_dlygate4sd3_1`` beside the pin, in up to three rounds. On release
1.2 sign-off read the worst table pin 0.09 ns below its global route
estimate (0.037 ns against 0.130 ns). A target of 0.2 ns left 0.109 ns at
global routing, which would not keep that gap, and 0.3 ns leaves at least
0.157 ns. The padding costs about 0.75 ns of setup at the slow corner, which
the paths have.

Spare cells
-----------

The base layout holds clusters of spare cells, so that a functional fix can
be made in the metal layers alone. The ECO revision is made from the base's
routed database, so it holds the same spares. There are two kinds of
cluster. A lattice cluster is placed everywhere within reach of the logic and
holds one gate of each general kind. A register cluster is placed over the
registers of the configuration block, the pass sequencer and the reporter's
control, and holds AND-OR gates for a fix of one gate a bit. Both mixes are
defined once in ``flow/spare_mix.tcl``, which the placement and the spare
report read.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Lattice cluster
     - Register cluster
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
     - 0
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - 0
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 1
     - 0
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 1
     - 0
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 0
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 0
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 0
   * - ``ao21``
     - ``sg13g2_a21o_1``
     - 0
     - 7
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1 in every sixth cluster
     - 0
   * - ``tie_low``
     - ``sg13g2_tielo``
     - one for every eight inputs
     - 3
   * - ``tie_high``
     - ``sg13g2_tiehi``
     - 1
     - 1

NAND2 and NOR2 each build any function, the AOI gate takes a sum of
products in one level, the mux a select, the XOR a compare or a count step,
the inverter and the buffer polarity and drive, and the flop a register bit.
The AND-OR gate is the one non-inverting kind that gives a late data bit
exactly one gate for an OR (A2 high), an AND (B1 low) or an AND-OR term, so
it serves the commonest fix, one gate a bit on a 16-bit register, whatever
the term is. A fix that needs several gates of one kind takes them from
neighbouring clusters, and a gate of one kind can stand in for another with
an input tied (a NAND2 with one input high is an inverter, a MUX2 with A1 high
is an OR2). Each low tie drives eight inputs at most, which is the library's
fanout limit. The high tie is left open for a fix that needs a constant one.

Cluster NN is named ``spare_cNN_``, the lattice clusters first, and its
members are named by kind and index (``spare_c07_nand2_0``,
``spare_c07_tie_low_1``). Every input of a cluster is on one of its low ties,
and every output is left open. The flop is clocked from ``core_clk``, so the
clock tree balances it with the design's registers, and it is held in reset
and in no scan chain. The gates, the ties and the tie nets are dont_touch,
which the database also enforces on a change of their pins: a metal fix must
clear the flag on the cells and the tie net that it rewires. The flops are
left free, since the tree builder must connect them. A repair finds no path
through a spare, because its inputs are constant and its outputs open, and
the area recovery behind the tree skips cells with the ``spare_`` prefix. The
timing repair behind the tree legalizes the cells around the registers that
it moves, though, and with the spares free it carried one cluster 174 um
across a macro row. The spares are therefore fixed in place once the tree is
built, before any repair.

Lattice
~~~~~~~

The spares are created in the placement stage after global placement and
scan stitching, and the detailed placer legalizes them. Every logic cell
must lie within 150 um of a lattice cluster's centre, measured in a straight
line between centres, so that a fix can reach a spare anywhere on short
wires. The sites are chosen 10 um inside that limit, at 140 um, for the cells
that legalization and the later stages move or add. They must reach the
placed logic and also the free rows, because the later repairs put buffers on
long nets where global placement left no logic. Macros, their halos, the
keep-out and the soft blockages count as closed.

A triangular lattice of sites 140 um times the square root of 3 (242 um)
apart leaves no point farther than 140 um from a site. Each site moves onto
the nearest logic or free row. Sites are added where points are still out of
reach and dropped where their points are in reach of other sites, and the
lattice offset that needs the fewest sites is used. The placed logic covers
nearly the whole core, so the reach binds everywhere and the clusters are
spread evenly, and the density decides only where each site settles. The
recurrence fence is 492 um wide on each side of the spine, so cells at its
centre lie 246 um from its edge, and the fence takes the clusters that fall
inside it as members until it is lifted before detailed placement.

The reach sets the number of lattice clusters: 69 on the placement of
release 1.2. About 1% of the 51,540 cells that release 1.1 had after layout is
515, so each lattice cluster holds one gate of each of seven kinds. On run r3
the 69 spare flops on the ungated clock took 0.40 mW themselves, and the
clock tree that reached them 0.84 mW more. Run r4a had a flop in every third
cluster (23 flops, 0.133 mW, about 6 uW each), and neither metal fix of
release 1.2 used one, so only every sixth cluster now holds a flop.

Register clusters
~~~~~~~~~~~~~~~~~

A fix of one gate a bit puts a gate between each bit's next-state net and its
flop. The late data pass that gate and two legs of wire, from the net's
driver to the spare and from the spare to the flop, so the slack of the bit
at the slow corner sets how far the spare may lie. The section Metal fix
derives that reach: 145 um for the tightest bit of ``DROPPED`` (0.759 ns of
slack) and about 240 um for bits with 1.1 ns. Every register of the three
classes must find a distinct AND-OR or MUX2 spare within its bit's reach for
each of 16 bits, with the reach counted in Manhattan distance and capped at
300 um. On run r4a these registers lie in two regions:

.. list-table::
   :header-rows: 1

   * - Registers
     - Register centres on r4a (um)
     - Worst data slack ns
   * - ``u_config_regs``: ``dropped``, ``matches_sent``, ``window_base``
     - x 1,650 to 1,900, y 480 to 700
     - 0.759, 0.899, 1.583
   * - ``u_config_regs.g_position[*].position_kinds`` and
       ``position_bits``
     - x 1,700 to 2,050, y 740 to 1,260
     - 1.247, 1.118
   * - ``u_pass_sequencer``: ``rows_done``, ``stall_cycles``
     - x 1,750 to 1,850, y 500 to 600
     - 4.176, 0.944
   * - ``u_reporter``: ``hits``, ``hit_row``, ``count``, pointers
     - x 1,680 to 1,920, y 470 to 800
     - 0.399 (``hits``), 1.285 or more
   * - ``u_config_regs``: ``address``, ``write_data``, counter bounds
     - x 110 to 720, y 560 to 830
     - 1.313 or more

The lattice gives such a register its MUX2 spares alone, one a cluster about
240 um apart, so only 2 of the 90 registers of 8 bits or more found 16 within
reach on r4a. The register clusters are laid as a second covering of the
flops of these classes at a reach of 200 um, with the same procedures as the
lattice (sites added at the centroid of the flops out of reach, then those
that serve no flop alone dropped). The reporter's slots and output record are
data and are left out. On r4a's placement this gives 19 register clusters of
seven AND-OR gates (133 gates), and 86 of the 90 registers find their 16
gates within reach. The four left are ``matches_sent``, ``read_data``,
``stall_cycles`` and ``hits``, whose tightest bits have 0.2 to 0.94 ns of
slack: a fix on them needs its gates at the flops. A cluster of seven
gates needs three low ties (21 inputs) and one high tie.

.. list-table::
   :header-rows: 1

   * - Spare cells, r4a's placement
     - Release 1.2 (r4a)
     - This plan
   * - Lattice clusters, gates
     - 69, 483 cells, 5,384 um2
     - 71, 497 cells, 5,540 um2
   * - Flops
     - 23, 1,461 um2
     - 12, 762 um2
   * - Register clusters
     - none
     - 19, 133 AND-OR gates, 1,689 um2
   * - Ties
     - 230, 1,669 um2
     - 301, 2,185 um2
   * - Total
     - 8,513 um2
     - 10,175 um2
   * - Flop and tree power on the workload
     - 0.133 mW
     - about 0.069 mW

The spares may take 10,513 um2 (the budget of the area target keeps 8,513 um2
for them plus 2,000 um2), and the plan needs 10,175 um2 with 71 lattice
clusters, so about three more lattice clusters fit on another placement.
The gates draw leakage alone (about 0.1 uW for the AND-OR gates), and the
eleven flops fewer save about 0.064 mW, so the power target gains margin.

``make check-spares`` reports every cluster with its centre and members, the
spares by kind, whether each is still open, and the farthest logic cell. It
fails on a layout without spares, on a cluster whose members differ from its
mix, on a logic cell more than 150 um from a cluster and on a spare that is
connected outside its cluster. The spares that a fix uses are listed in
``SPARES_USED`` (instance names), and the report then counts them as used and
gives the open spares of each kind. The scan checks leave out a flop that is
named as a spare only while all inputs except its clock are tied low and
nothing reads it. A flop that is named as a spare but is wired into the logic
must lie on a chain, as any other scan flop must.

ECO revision
------------

The ECO revision is made by a script from the routed base database. The fill
input delay becomes 4.0 ns and the report output delay 3.6 ns. The 42 report
pins move to the north edge, west half, above the spine, in the same bit
order. The RTL, the clock network, the macros, the keep-out and every other
pin stay as they are, and at most 1,500 standard cells are added, resized or
moved. The base floorplan keeps the spine and the north band open for that
route, and the report output registers sit within about 1 mm of both pin
sites.

Metal fix
---------

The metal fix changes two registers of the configuration block on both
revisions in the metal layers alone: ``DROPPED`` holds at 65,535 instead of
wrapping, and ``ID`` reads version 2. The patched RTL is the reference, and
the change is the delta logic in ``eco/metal_fix_delta.sv``, built from the
spare kinds between the registers' existing pins.

The increment ``flush_dropped`` is the reporter's count of the dropped
records, at most 31, and it arrives late: its paths start at
``u_reporter.hits`` and run through the count and the adder's carry. The
fix is therefore built around the arrival of each term. The figures below
are from r4a's routed base with sign-off's extraction and
``constraints/pse_func.sdc`` at the slow corner. The required time at the
``DROPPED`` flops is about 8.77 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Arrival ns
     - Slack at the flop ns
     - Gates it passes in the fix
   * - ``dropped[15:5]`` (register outputs)
     - 2.60 to 2.65
     - not an end
     - the AND of ``high``
   * - ``dropped_sum[15]``
     - 8.025
     - 0.759
     - 1
   * - ``dropped_sum[14]``
     - 7.916
     - 0.877
     - 1
   * - ``dropped_sum[13]``
     - 7.811
     - 0.978
     - 1
   * - ``dropped_sum[12]``
     - 7.648
     - 1.139
     - 1
   * - ``dropped_sum[11]``
     - 7.453
     - 1.333
     - 1
   * - ``dropped_sum[10]``
     - 7.329
     - 1.453
     - 1
   * - ``dropped_sum[9]``
     - 7.103
     - 1.684
     - 1
   * - ``dropped_sum[8]``
     - 6.983
     - 1.797
     - 1
   * - ``dropped_sum[7]``
     - 6.735
     - 2.052
     - 1
   * - ``dropped_sum[6]``
     - 6.610
     - 2.167
     - 1
   * - ``dropped_sum[5]``
     - 6.375
     - 2.401
     - 1 to its own flop, 2 to bits 4 to 0
   * - ``dropped_sum[4:0]``
     - 4.990 to 6.133
     - 2.642 to 3.778
     - 2

Because the increment is at most 31, the sum can wrap only while bits 15 to 5
of the register are all set (``high``), which the register's own outputs
give early. Bits 15 to 5 of the result are then set whether a carry comes or
not, so each of them takes ``dropped_sum | high``. With ``high`` set, bit 5 of
the sum is clear exactly when a carry entered it, so bits 4 to 0 take
``dropped_sum | (high & !dropped_sum[5])``. Every late sum bit passes one gate
to its flop, and nothing waits for the top bit of the sum.

A bit's budget is its slack less the 0.050 ns that the setup target keeps.
Its gate sits on a spare, so the sum's driver (a size-1 XNOR2 or XOR2) drives
a leg of wire to the spare, and the spare drives a leg back to the flop. Each
leg is taken as 1.25 times the Manhattan distance between the spare and the
flop, on Metal2 and Metal3 at the kit's mean of 0.176 fF/um and 2.0 ohm/um,
times sign-off's factor of 1.12 on capacitance, and the cells get the 5% late
derate. An AND-OR spare (``sg13g2_a21o_1``, B1 to X) then adds:

.. list-table::
   :header-rows: 1

   * - Spare to flop, um
     - 0
     - 50
     - 100
     - 150
     - 200
     - 250
     - 300
   * - Delay added, ns
     - 0.148
     - 0.349
     - 0.540
     - 0.718
     - 0.894
     - 1.073
     - 1.248

Bit 15 (0.709 ns of budget) must find its spare within 145 um, bit 14 within
180 um and bit 13 within 205 um, and a bit with 1.1 ns within 240 um. The
gates of ``high`` must stay within the clusters nearest the flops as well,
because a chain of them through clusters 300 um apart takes the 5 ns by
which ``high`` leads. The mapping onto the spares (``eco/metal_fix.tcl``)
therefore places first the gates whose wires lie on late paths, timed on the
routed base with sign-off's extraction at the slow corner: each gate spliced
into a late net (a DROPPED bit's gate between the sum and its flop, the read
data's gates) and each gate that reads a register output that starts a late
path (the decode of ``ID`` on the address registers), where that slack is
under 1.5 ns. The tightest goes first and takes the free spare that leaves it
the most slack, by a gate delay of 0.33 ns and 2.2 ps for each micron of wire
beyond the net's own way, or 1.5 ps for each micron that a register's output
gains; then any two of them swap spares where that raises the lesser slack
of the two. These figures come from release 1.4's first base, where the fix
of ``ID`` lost 0.64 ns on ``read_data[0]`` with 136 um more wire, 1.02 ns on
``read_data[1]`` with 256 um more, and 0.23 ns on ``address[12]`` with about
40 fF. A spliced gate takes a MUX2's data pin for its late input, since the
select is slower. The other gates follow their rank: the shared term first,
then each bit's gate on the free spare nearest its flop from bit 8 down, with
the wrap of bits 4 to 0 (two gates and a buffer behind ``dropped_sum[5]``)
ranked between bits 9 and 8. A spliced gate stands midway between the net's
driver and the pin that the net fed, and a gate that reads a register's
output stands at that register, so that the output, which also starts the
base's own paths, gains as little wire as it can.

``ID`` changes bits 0 and 1 of the read data, whose paths from the address
registers through the read multiplexer keep about 0.1 to 0.3 ns. Bit 1 rises
at ``ID``. The delta sets it by clearing an input of its last gate that
forces the gate's output high when low (``read_last_b``), which leaves the
other input alone. The script reads the gate's Liberty function, takes of
such inputs the one with the most setup slack at the slow corner on sign-off's
extraction of the routed base, and taps it; the proof of the fixed layout
against the patched RTL covers the choice. In release 1.3's base the last
gate was a NAND2B whose late path ran on ``A_N``, and the fix took ``B``. On
release 1.4's base the repairs had made it a NAND2 of another name, and the
fix took ``A``, with 0.816 ns of slack there against 0.815 ns at ``B``. Bit 0
falls at ``ID`` behind the last gate (a NAND2 on release 1.3's base, an OR4 on
release 1.4's), which no single input can force low, so it takes an AND gate
after the last gate. The decode of
``ID`` loads the 16 address registers, whose outputs start the read
multiplexer's paths and the counters' clock gate enables; the nearest
spares that give a NOR2 lie 130 to 280 um from them.

The base's timing ECO keeps room for such a fix: it lends clock time to the
registers that the spare plan serves up to 0.47 ns over its setup margin, and
to the read data and the other registers that no register cluster serves up
to 0.72 ns, where their hold and the paths they start allow, and it gives
the address registers the size-2 flop (section Timing ECO).

On r4a the 16 flops lie within 62 um of their centre at (1,779, 658) um.
Within 200 um of the nearest of them lie three clusters (``spare_c34`` at
138 um, ``spare_c33`` at 150 um and ``spare_c45`` at 199 um), with 21 gates
and three MUX2, the only kind there that gives an OR in one gate. The delta
logic takes 63 of r4a's kinds (an OR is a NOR2 and an inverter there), so
most of it must lie beyond reach, and the fix on r4a cannot meet the target.
With the register clusters of the section Spare cells, bits 15 to 9 find
AND-OR spares 65 to 110 um from their flops on r4a's placement, and the
delay above leaves at least 0.35 ns of slack on each bit. On the release
1.3 base the fix put bits 15 to 10 on one register cluster 67 to 108 um from
their flops, and sign-off read +0.070 ns of functional setup on both metal
fixes (``runs/``, Release 1.3).
