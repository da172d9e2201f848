Scan mode, hold and the flow's parasitics
=========================================

The first whole sign-off (record *First route and whole sign-off*) left
shift-mode setup, hold on scan data pins, port buffers on the scan inputs
and an unknown ``scan_out`` after reset. Runs a to d took them up on the
layout of run G.

Causes and fixes
----------------

- Shift setup. Cutting the cross-clock pairings through ``scan_en`` fixed
  setup but left paths between the clocks without any bound, which the
  ``constrained`` check fails. No bound of one core period can be met,
  because the input delay of ``scan_en`` alone is 16 ns. The tester drives
  both clock pins from one generator in shift mode, so the shift constraints
  now time the two clocks together over the 40 ns shift period and cut only
  the hold check between them.
- Hold. The flow repaired against the functional constraints only. The clock
  tree hook now also reads the shift constraints and repairs hold in both
  modes. The larger part of the gap was via resistance: the platform sets
  every via to 2 ohm, a tenth of the 20 ohm in the LEF that sign-off uses.
  The flow's parasitics now take the LEF's values, and the router's hold then
  agreed with sign-off within about 10 ps.
- Port buffers. Buffers inserted by hand at the scan inputs were removed by
  the repair, so they are now kept.
- ``scan_out``. Six chains ended on registers without reset, so their outputs
  were unknown after reset in functional mode. Each ``scan_out`` now leaves
  through an AND gate with ``scan_mode``, which makes it 0 outside test, as
  the RTL ties it.
- Capacitance. Sign-off reads 12% more capacitance at the slow corner than the
  flow, which failed the electrical check until the flow repaired against a
  lower limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow WNS / TNS ns
     - Flow hold ns
     - Overflow
     - Sign-off setup ns
     - Sign-off hold ns
   * - G
     - start
     - +0.046 / 0
     - +0.113
     - 21
     - -0.473 (239 endpoints)
     - -0.043 (shift)
   * - a
     - port buffers, gated ``scan_out``, shift hold repair
     - -0.125 / -0.89
     - +0.101
     - 70
     - -0.472
     - -0.034
   * - c
     - LEF via resistance, hold margin 0.08, setup margin 0.3
     - -0.205 / -6.21
     - +0.069
     - 155
     - -0.672
     - +0.069
   * - d
     - plain repair_design
     - -0.211 / -3.12
     - +0.060
     - 143
     - -0.683 (244, TNS -32.5)
     - +0.039

After run d every item of the timing and electrical groups passed in both
modes and at every corner except functional setup at the slow corner. Its
worst paths were the configuration read-back into the answer register and
paths from the configuration registers into the reporter's hit register.
The first class was removed in the RTL (each access is registered beside the
configuration registers, and the table half is registered in the class
lookup). The second starts at registers that change only while no pass is
active, so those paths got a two-cycle multicycle, with assertions in the
RTL that check its conditions in every testbench run. A planted fault that
lets configuration writes through during a pass fires the assertion.
