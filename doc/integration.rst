Integration notes
=================

The pattern search engine is delivered as one hardened block, ``pse``, with
its GDS, LEF, Liberty views at the slow and fast corners, the final netlist,
SPEF and the constraints of both modes. ``make views`` builds them into
``build/flow/views/handoff/``. This page lists what the chip top must provide
and what it can rely on.

Outline and keep-out
--------------------

The die is 2,137.59 x 1,425.06 um. The southeast corner, x 1,710.07 to
2,137.59 um and y 0 to 356.26 um, is kept free of cells and of Metal1 to
Metal3 for the chip's process monitor and its probe route. The block uses
Metal1 to Metal5 for signals and TopMetal1 for its supply pins. It draws
nothing on TopMetal2, which is the top's.

Pins
----

Pins are placed in bit order, lowest bit first, from south to north on the
west and east edges and from west to east on the south edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``fill_data[0..63]``, ``fill_valid``, ``fill_ready``
     - West
     - Metal3
     - Spread over the capture channel, y 227 to 289 um
   * - ``report_record[0..39]``, ``report_valid``, ``report_ready``
     - East
     - Metal3
     - 4 um apart, centred on the central channel (y about 826 to 990 um)
   * - ``ring_in_*``, ``ring_out_*``
     - South
     - Metal2
     - 4 um apart from x 40 um
   * - ``ring_clk``, ``ring_rst_n``
     - South
     - Metal2
     - x 200 and 210 um
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - South
     - Metal2
     - 4 um apart from x 250 um
   * - ``core_rst_n``, ``core_clk``
     - South
     - Metal2
     - At the foot of the spine, x about 824 and 844 um

The final pin coordinates are in the LEF view. In the ECO revision the 42
report pins move to the north edge on Metal2, 1.92 um apart between x 805 and
884 um, above the spine, in the same bit order from west to east
(``eco/pins.tcl``). Every other pin stays where it is.

Clocks and resets
-----------------

``core_clk`` runs at 137.5 MHz and ``ring_clk`` at 25 MHz, asynchronous to each
other. Both must run while either reset is asserted. Each reset must stay low
for at least 8 ``ring_clk`` cycles (320 ns). The block releases each reset
through its own synchronizer, so the top may release the pins at any time.
The core clock tree has about 1.8 to 2.0 ns of insertion delay at the slow
corner, which the Liberty views include.

Port budgets
------------

The block meets these delays outside it, counted from the mean clock arrival
at its port registers, with a ``sg13g2_buf_4`` driving each input and 20 fF
on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``fill_data``, ``fill_valid`` in
     - 2.9 ns
     - 4.0 ns
   * - ``fill_ready`` out
     - 3.3 ns
     - 3.3 ns
   * - ``report_record``, ``report_valid`` out
     - 2.9 ns
     - 3.6 ns
   * - ``report_ready`` in
     - 3.3 ns
     - 3.3 ns
   * - Ring ports
     - 16 ns
     - 16 ns

``report_ready`` is the one unregistered input: it reaches the output
register's load enable and the FIFO read through two gates.

Scan
----

Outside test the top must hold ``scan_en``, ``scan_mode`` and every
``scan_in`` low. In scan mode each domain shifts on its own clock pin at
25 MHz. Chain 0 holds the ring domain (268 flops), chains 1 to 7 the core
domain (694 or 695 flops each, 5,129 scan flops in all, in the layout of run j). ``scan_out`` is 0 outside scan mode.

Power
-----

The supply pins are vertical TopMetal1 straps, 4 um wide at a 75.6 um pitch
for each of VDD and VSS. The top must run TopMetal2 straps east to west across
the block, VDD and VSS alternating, each supply at a pitch of 100 um or less,
the first VDD strap within 50 um of the south edge and the first VSS strap
within 100 um, with a via stack at every crossing of a TopMetal1 pin. The
block's static drop is judged with its supply fed only at those crossings.

The specification allows 3% of static drop on each rail. The block's own drop
is measured at its feed points, so the top's grid down to those points must
keep within what is left of the 3%.
