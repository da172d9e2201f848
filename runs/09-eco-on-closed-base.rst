ECO revision on the closed base
===============================

The ECO round (``make eco``) ran again on run n, the closed base of release
1.0, inside the same ``make signoff`` from a clean checkout. It moved the 42
report pins to the north edge, x 805 to 884 um, and gave each report wire a
chain of ``sg13g2_buf_8`` repeaters up the east strip and along the north
band, as on run j. ``report_ready`` got a new antenna diode beside the first
repeater behind its north pin, since the base's diode now stands behind that
repeater.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Repeaters on the report wires
     - 209
   * - Antenna diode of ``report_ready``
     - 1
   * - Base cells resized, moved or removed
     - 0
   * - Total, against the limit of 1,500
     - 210

The round rerouted 251 nets. The sign-off's frozen comparison with the base
DEF passes: ports, logic, clock tree, placement, pins, pin order and outline
are those of the base, but for the report stream. It counts 209 cells added
(the antenna diode is not among them), none removed, resized or moved, and
252 nets rerouted.

Port paths
----------

The changed ports, timed by the round itself on the router's extraction at
its own scale (``build/eco/reports/eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Slow setup ns
     - Slow hold ns
     - Fast setup ns
     - Fast hold ns
   * - ``fill_data``, ``fill_valid`` at 4.0 ns
     - +0.365
     - +0.832
     - +1.954
     - +0.312
   * - ``report_record``, ``report_valid`` at 3.6 ns
     - +1.452
     - +1.150
     - +2.602
     - +0.464
   * - ``report_ready`` at 3.3 ns
     - +1.045
     - +1.049
     - +2.600
     - +0.420

The sign-off figures of the port groups are in the README's targets table.

The wires across the north band
-------------------------------

The north band has rows only east of the macro columns (from x 1,699 um),
so the last repeater of each report wire stands where they begin, and the
wire crosses the band alone to its pin. ``scripts/port_wires.tcl`` measured
each of these wires on the sign-off run's layout and parasitics (``make
reports``, ``build/reports/eco/port_wires_*.txt``):

.. list-table::
   :header-rows: 1

   * - Wires
     - Length um
     - Corner
     - Wire delay ps, worst
     - Slew at the port ps, worst
   * - 41 outputs
     - 862 to 949
     - slow
     - 116.6 (``report_record[33]``)
     - 304.9 (``report_record[33]``)
   * - 41 outputs
     - 862 to 949
     - fast
     - 88.2 (``report_record[33]``)
     - 176.5 (``report_record[33]``)
   * - ``report_ready``
     - 860
     - slow
     - 37.5
     - 240.3 at the repeater's input
   * - ``report_ready``
     - 860
     - fast
     - 29.2
     - 94.6 at the repeater's input

The figures of every pin at both corners are in ``runs/reports-eco.txt``.
The input's slew is that of the top's driver that the constraints assume
(``sg13g2_buf_4``) over the whole wire.

The worst slew, 0.305 ns, is within the 0.5 ns that the flow holds data
slews to and far within the slow library's limit of 2.51 ns, and the worst
wire delay, 0.117 ns, is a small part of the report group's slack of
+0.957 ns at sign-off, so the wires need no repeater in the band. A repeater there would also need rows that the
macros' halo and the north blockage leave out.
