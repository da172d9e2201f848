ECO revision
============

The ECO round (``make eco``, ``eco/eco.tcl``) ran on the routed base of run j.
It moved the 42 report pins to the north edge above the spine, x 805 to
884 um, in the same bit order, and gave each report wire a chain of
``sg13g2_buf_8`` repeaters up the east strip and along the north band. The
fill and report ports are timed against 4.0 and 3.6 ns.

A first version let the repair route the report wires through the central
channel and the spine. That moved about 370 base nets and made the base's
worst setup 0.09 ns worse, so the wires were held to the east strip and the
north band, which carry few cells and wires.

.. list-table::
   :header-rows: 1

   * - Path
     - Slow, router ns
     - Slow, sign-off ns
     - Fast, router ns
     - Fast, sign-off ns
   * - ``report_record``, ``report_valid`` setup
     - 1.557
     - 1.602
     - 2.626
     - 2.729
   * - ``report_record``, ``report_valid`` hold
     - 1.013
     - 1.171
     - 0.419
     - 0.455
   * - ``report_ready`` setup
     - 0.821
     - 0.780
     - 2.530
     - 2.561
   * - ``fill_data``, ``fill_valid`` setup
     - 1.769
     - 1.759
     - 2.529
     - 2.526
   * - ``fill_data``, ``fill_valid`` hold
     - 0.455
     - 0.457
     - 0.139
     - 0.142

The router figures and the sign-off figures of this table are from the round
on the layout of run e; the whole sign-off of the round on run j
(``runs/signoff-eco.txt``) gives a worst report path slack of +1.603 ns and SIGNOFF OPEN, with the base setup miss as its only open item.
The frozen check counted 221 cells added and none resized, moved or
removed, 267 nets rerouted, and 0 router violations. Setup of the frozen
base still misses by 0.167 ns on the same 15 endpoints, which the ECO may
not touch.
