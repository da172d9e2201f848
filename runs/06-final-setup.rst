Functional setup after the RTL and constraint changes
=====================================================

Run e rebuilt the block from synthesis with the configuration access
registered beside its registers, the table half registered in the class
lookup, and two cycles for paths from the configuration registers. The
read-back paths and the paths into the reporter's hit register left the
list of misses, and global-route overflow fell from 143 to 36 edges.

Sign-off of e missed functional setup by 0.201 ns on 42 endpoints and
shift-mode recovery by 1.451 ns, from ``ring_rst_n`` to a reset pin of the
ring node 300 um from the pin. The reset net had been buffered as a serial
chain of about 55 buffers, because the routed repair loaded the functional
mode only. The routed repair now loads both modes at both corners, runs more
rounds and takes every gain.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow WNS / TNS ns
     - Overflow
     - Sign-off setup ns
     - Sign-off hold ns
   * - e
     - new RTL and constraints
     - -0.043 / -0.22
     - 36
     - -0.201 (42 endpoints), shift recovery -1.451
     - +0.104
   * - f
     - 1.12 times the capacitance at the slow corner in every estimate
     - routed start -0.274
     - 93
     - not signed off
     -
   * - g
     - shift mode in the routed repair, 6 rounds
     - -0.038 / -0.16
     - 36
     - -0.179 (40), capacitance over the limit
     - +0.104
   * - h
     - every gain taken, area price 20
     - -0.023 / -0.04
     - 36
     - -0.134 (25), capacitance over the limit
     - +0.104
   * - j
     - h with the lower load limit in both modes
     - -0.022 / -0.05
     - 36
     - -0.167 (15, TNS -1.43)
     - +0.100

Scaling the capacitance for the whole flow moved the timing-driven placement
and made overflow and the routed start worse, so it was dropped. The
router's extraction has one rules model for both corners and can't be scaled
at one corner alone.

The 15 remaining endpoints are the state update's counter flags
(``live_state`` or ``to_minimum`` into ``g_counter[*].in_range``), the one
cycle of the recurrence. They hold weak cells on heavy loads, such as a
``nand4_1`` driving 53 fF with a 0.99 ns slew. The routed repair stalls at
-0.02 ns on the flow's own extraction, which reads 12% less capacitance than
sign-off at the slow corner. The miss is 2.3% of the period, within the 5%
that the plan allows at placement, and stands in the pending list with its
figure.
