Release 1.5: an access kept through a ring reset
================================================

A ring reset that fell just after the edge sampling a frame's fifth word
could withdraw the access that the node had taken. The interface
specification places the take at that edge (Configuration ring, Accesses),
and a ring reset after it must let the core complete the access (Resets).
Release 1.5 mends the ring node and the bridge and lays the block out again.
Every other input of the layouts is release 1.4's.

The fault
---------

The reset sweep of the testbench (``reset_ring``, the write across a
transfer) asserts ``ring_rst_n`` at one offset after the take for each core
cycle of the transfer, holds it for the minimum 320 ns, and then reads
``WINDOW_BASE``. The testbench accepted a lost write up to one ring period
plus three core periods after the take. With that allowance removed, the
run failed on release 1.4's RTL (commit b9857f6, seed 1):

.. code-block:: text

   ERROR 294609437: ring reset 5.4 ns after the take: write lost, 01234567
   ...
   ERROR 321449437: ring reset 41.8 ns after the take: write lost, 01234567
   2 passes, 2048 records checked, 6 errors

Two things let the reset withdraw the access:

- The node decoded the frame combinationally from its stage flags after the
  edge that samples word 4, and the bridge loaded the request and the held
  address and data one ring edge later. The reset cleared the flags (through
  ``tail_valid``) at once, so the decode fell before that edge.
- The bridge's ring half cleared ``request`` asynchronously with the ring
  reset. A request raised and withdrawn before the core's request
  synchronizer had sampled it was never seen, which stretched the loss past
  the next ring edge by up to one core period.

The mend
--------

- The node decodes the frame from its stages and the ring input pins ahead
  of the edge that samples word 4 and registers the decode in
  ``frame_here``, which has no reset. That edge takes the access, and a
  later reset can't withdraw it. In a cycle that no reset meets, the flag
  equals the old decode.
- The bridge's ring half (``ring_state``, ``request`` and the acknowledge
  and core-reset synchronizers, 7 registers) has a reset synchronizer of its
  own, ``u_bridge_reset_sync``, whose input is high while either reset pin
  is. A ring reset alone therefore leaves the ring half to hold the request
  until the core answers and then return to idle; the node's result
  register, which the ring reset clears, loses the outcome. A core reset
  still ends the access through the synchronized core reset. Both resets
  must be low together at power-up, as the testbench's start-up and the
  four-state reset check already do.

The testbench doesn't read the result register after a ring reset, so a
probe, a monitor of the bridge added to the simulation and not kept, checked
that every access whose handshake a ring reset met completed while that
reset was still asserted. On ``reset_ring`` at seeds 1 to 13, 49 or 50
accesses a run met the reset and all completed inside it, so the result
register reads done with data 0 after the release, as the specification
says. On ``reset_both`` none did, since both resets together clear the ring
half.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit b9857f6 (before)
     - Commit b94d5f0 (after)
   * - ``reset_ring``, seed 1
     - FAIL, 6 writes lost at 5.4 to 41.8 ns after the take
     - PASS, 74 offsets: 49 done, 100 lost with the ring
   * - ``reset_ring``, ``reset_both``, ``reset_core``, ``ring``, seeds 2
       to 13 (12 ring phases)
     -
     - PASS, all 48
   * - The twelve runs of ``design.json``
     -
     - PASS
   * - ``make metal-fix-bench`` (sign-off's bench on the patched RTL)
     -
     - PASS, 16 of 16

"Lost with the ring" counts frames whose own answer the reset cut off, not
accesses: every write after the take reached ``WINDOW_BASE``.

The layout
----------

One ``make signoff`` in a clean checkout of commit b94d5f0, cloned beside
the locked limits, built the base, the ECO revision and both metal fixes
and signed off all four. The flow and its settings are release 1.4's, so
the changed netlist (33,279 cells after synthesis against 33,126) alone
moved the placement. The timing ECO lent 106 registers' clocks (release
1.4: 86), and gave three address registers the size-2 flop:

.. code-block:: text

   closure.tcl: before, func setup -0.049 ns, total -0.140 ns at the slow corner, hold 0.113 ns
   closure.tcl: skew, func setup 0.032 ns, total 0.000 ns at the slow corner, hold 0.104 ns
   closure.tcl: wrote .../5_route.odb with 106 registers' clocks delayed
   closure.tcl: after, func setup 0.080 ns, total 0.000 ns at the slow corner, hold 0.104 ns
   closure.tcl: after, 2 pins over the library's limits in either mode, standard-cell area 770772 um2

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ns
     - Hold ns
     - Area um2
     - Power mW
     - Verdict
   * - Base (release 1.4)
     - +0.094
     - +0.100
     - 787,346
     - 12.653
     - PASS
   * - Base
     - +0.137
     - +0.104
     - 770,772
     - 12.741
     - PASS
   * - ECO revision
     - +0.137
     - +0.105
     - 775,683
     - 12.752
     - PASS, 208 cells added
   * - Base metal fix
     - -0.080
     - +0.104
     - the base's cells
     - 12.744
     - FAIL on slack and goals
   * - ECO metal fix
     - -0.080
     - +0.105
     - the ECO revision's cells
     - 12.754
     - FAIL on slack and goals

The base has 1,704 fewer buffers and inverters than release 1.4's (19,908
against 21,612) and 6% less wire (4.957 against 5.248 m), and its setup
rose from +0.094 to +0.137 ns. Its clock network takes 4.956 mW against
4.905 mW, and the whole base 12.741 mW against 12.653 mW, still under
release 1.3's 12.810 mW.

The clock check (``make check-clock``) reads the core skew at 0.222 ns on
every level without the 106 lent pins, against release 1.4's 0.233 ns and
the structure's bound of 0.15 ns, so it still fails there. The core's mean
insertion is 1.703 ns, the ring's skew 0.081 ns and its mean 1.136 ns, and
every clock pin's transition is at most 0.189 ns. The earliest pin is a
stored bound of counter 5, the latest a stored position of counter 4, both
in the configuration block. The five attempts of release 1.4 were not
repeated on this base.

``make signoff`` took 266 minutes. The layouts of the four levels took
about 26 of them and each level's sign-off about an hour, 56 to 66 minutes
of it in the DRC check (release 1.4's took 23 minutes on the machine of
that release). Its summary, from ``build/signoff/logs/summary.txt``:

.. code-block:: text

   layout of pse-metal-fix, pse-eco-metal-fix   PASS
   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF FAIL pse-metal-fix (not signed off): 29 passed; failed: slack, goals
   pse-eco-metal-fix    SIGNOFF FAIL pse-eco-metal-fix (not signed off): 28 passed; failed: slack, goals
   check-clock          FAIL on all four levels (core_clk skew 0.222 ns)
   every other own check PASS, with its failing case where it has one

The lock check passed in every run. Each level's equivalence check proved
its final netlist equal to its synthesized one, and its RTL check compared
it with the mended RTL (the metal fixes with the patched copy) by proof, but
for a few compare points of the ``DROPPED`` counter that rest on 20,000
random cycles (15 of 17,712 on the base). The mutant draw caught 28 of 30
and 19 of 20, with the three survivors of release 1.4.

The metal fixes
---------------

Both metal fixes miss setup on release 1.5's base, at the read data that
the fix of ``ID`` changes. The fix's map put the gates of ``read_data[0]``
and ``read_data[1]`` on AND-OR spares of register clusters, the best free
spares for them, with 170 and 275 um of wire more on their late nets
(``build/metal-fix/logs/fix_map_1.log``):

.. code-block:: text

   metal_fix.tcl: _074_ is spliced into read_next[0], 0.670 ns of setup slack at its pin
   metal_fix.tcl: _073_ is spliced into read_last_b[1], 0.680 ns of setup slack at its pin
   metal_fix.tcl: _074_ takes spare_c85_ao21_5 (AA1BA2XX) with 170 um of wire on its late net, about -0.035 ns of slack left
   metal_fix.tcl: _073_ takes spare_c73_ao21_1 (AA1BA2XX) with 275 um of wire on its late net, about -0.254 ns of slack left

Sign-off's slack check on the base's metal fix (``--only slack``, run m1)
then read -0.080 ns at ``read_data[1]``, from ``address[0]`` through the
read multiplexer, the spare and its wire, and -0.007 ns at
``read_data[0]``. The timing ECO lends the read data time only up to 0.72 ns
over its margin, a target set on release 1.4's first base, where the nearest
spare for that fix lay within 150 um. On this base ``read_data[1]`` kept more
than that and was lent nothing, and ``read_data[0]`` was lent 0.10 ns.

Two more closure stages on the same route, each followed by both metal
fixes, tried a larger target for the read data alone. A first version of x2
(x1) that counted every spare gate kind lent the same and was stopped before
its metal fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Read data target
     - Lent
     - Metal fixes, sign-off's slack check
   * - m1 (release 1.5)
     - 0.72 ns
     - ``read_data[0]`` 0.10 ns, ``[1]`` none; 106 registers
     - base and ECO -0.080 ns at ``read_data[1]``
   * - x2
     - from the distance to the nearest MUX2 or AND-OR spare
     - ``read_data[0]`` and ``[1]`` 0.10 ns, and 9 ``hits`` bits; 108
     - base -0.007 ns at ``read_data[0]``, +0.017 ns at ``[1]``
   * - x3
     - 0.95 ns
     - ``read_data[0]`` 0.33 ns, ``[1]`` 0.25 ns, six other bits; 111
     - base +0.137 ns and ECO +0.137 ns (the design's own worst path);
       ``read_data[1]`` +0.137 ns and ``[0]`` +0.277 ns on the base's fix

Run x2's distance was too short a guide, most likely because the nearer
spares went to gates that the map places first, such as the address decode
of ``ID``; this was not checked spare by spare. Run x3 also kept sign-off's power
checks within the goals: 12.763 mW on the base and 12.766 and 12.776 mW on
the two metal fixes. Its ECO revision's power, and every other check of run
x3, were not run. The setting ``READ_DATA_LEND_TARGET`` (``flow/flow.mk``)
holds the target, at 0.72 ns by default, and at that value the closure
stage rebuilt release 1.5's base to the byte (run y1, DEF and netlist
compared). Release 1.5 keeps 0.72 ns, since a whole sign-off of the four
levels of run x3 takes about four hours on this machine (each level's DRC
check took 56 to 66 minutes) and did not fit. The next base should take
0.95 ns.

Hand-off
--------

``make handoff`` in the same checkout first stopped in ``views-compare`` on
the ECO revision at the fast corner: sign-off's table lists no hold path
from ``report_ready`` there on this layout, where on release 1.4's it listed
one. With the list of hidden groups (``scripts/views_compare.causes``)
widened to both corners, ``make handoff`` ran again as one command and
passed. ``views-check`` read every revision's views and constraints back
within 0.00 ps, and ``views-compare`` held all 184 port group comparisons
within 30.9 ps of sign-off (``report_ready`` setup of the ECO revision at
the slow corner), with 8 more hidden as listed. The views' latencies at the
slow corner are 1.647 ns for ``core_clk`` and 1.083 ns for ``ring_clk``. The
pin tables did not change.

Not run
-------

- The four ``--release`` runs. Each level's sign-off took about an hour on
  this machine, and the record runs of ``make signoff`` filled the time.
- A whole sign-off of run x3, its ECO revision's power and its own checks.
- Magic's full rules, which did not finish on release 1.4's layout
  (``runs/16-release-1-4.rst``, Density and Magic's rules), and the density
  rules on the block alone, which fail without fill.
- The earlier attempts at the core skew, on this base.
