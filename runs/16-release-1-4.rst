Release 1.4: a designed clock structure
=======================================

Release 1.3's clock trees were the tree builder's stock result, with core
skew of 0.508 ns at the slow corner against the tree's own bound of 0.15 ns.
This record covers the designed structure of both clocks
(``doc/plan.rst``, Clock tree): the trials that shaped it on release 1.3's
placement, and the flow runs that carried it.

Trials on release 1.3's placement
---------------------------------

Each trial built the structure on run b7's placed database in a session of
its own, ran the tree builder on the branches, and measured every branch
as the mean clock arrival at its registers on the placement estimates at the
slow corner. Trials c1 and later used the flow's estimates, which price the
slow corner's wires at 1.27 times the platform's values (as sign-off reads
them once routed); the earlier ones used the platform's values and read
about 0.2 ns early.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Branches
     - Branch means ns (before balance)
     - Result
   * - t1
     - bisection from a centroid, clones within 400 um
     - 489
     - stack overflow
     - the spine was placed at the wrong x; 329 clones, many of one register
   * - t2
     - clones within 600 um, groups of under 4 joined to their neighbours,
       channel drivers fed from the centre
     - 236
     - 1.18 to 1.88
     - wires doubled back across macro rows from centroid drivers
   * - t3
     - channels below the central one fed from the spine on the way up,
       branches of over 64 registers from the centre
     - 236
     - 0.69 to 1.86
     - the centre drove 9 loads and long wires (0.43 ns a stage)
   * - t5
     - fishbone across the central channel: a rib for each quarter, taps at
       the centre of up to 8 branch roots
     - 236
     - 0.69 to 1.73 (ring 0.51 to 1.08)
     - kept; balanced to 0.153 ns core skew, 0.094 ns ring
   * - t14 (0.15 ns leaf slew)
     - flow estimates, new placement
     - 218
     - target 2.03
     - balanced: core 0.147 ns skew, mean 2.027 ns; ring mean 1.294 ns
   * - t14 (0.10 ns leaf slew)
     - sharper leaves
     - 218
     - target 1.94
     - balanced: core 0.172 ns, mean 1.934 ns; ring 0.138 ns, mean 1.252 ns

The balance first chose chains from nominal delays. With a delay cell
driving two ``sg13g2_buf_16`` leaf roots the chain ran 0.24 ns late and the
rounds oscillated, so the rounds now predict each change from the cells'
delays at their measured loads.

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage (slow corner, flow estimates)
     - Result
   * - c1
     - the structure in the flow, the constraints' clock slew bound of
       0.3 ns as the builder's aim
     - core target 2.43 ns, widest branch 0.21 ns
     - stopped: the builder aimed its leaves at 0.3 ns
   * - c2
     - leaves aimed at 0.10 ns
     - before repair: core 2.64 ns target, branch spread 0.39 ns; after
       the repairs 0.60 ns
     - stopped: the repairs behind the tree resized and rebuffered the
       clock network, and the flow cloned every leaf inverter beside each
       register
   * - c3
     - the clock network kept from the repairs (dont_touch)
     - as c2 before the repairs
     - stopped: each register still had an inverter of its own
   * - c4
     - leaves of buffers alone
     - core mean 1.944 ns, skew 0.203 ns; ring mean 1.232 ns, skew
       0.049 ns; setup after the tree's repair -0.572 ns (b7: -0.416 ns)
     - carried to the final layout below

Run c4 to the final layout
--------------------------

Run c4 (commit of this record) carried the structure through routing and
the timing ECO. Sign-off was run with ``--only slack,electrical,clocks``
on its final layout, and ``make check-clock`` read that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ns
     - Hold ns
     - Area um2
   * - Tree stage after repair (flow estimates)
     - -0.552 (b7: -0.310)
     - 0.080
     -
   * - Routed repair
     - -0.154 (b7: -0.043)
     - 0.124
     - 818,129
   * - Timing ECO
     - -0.154
     - 0.100
     - 818,186
   * - Sign-off, slack only
     - -0.177
     - -0.049
     -

The timing ECO's trim swapped 73 balance cells in place, which took hold
from 0.100 to 0.038 ns, so its guard refused the trim. The session then
held the refused change, and the clock lending and timing repair rounds
were skipped. Sign-off's setup miss is the state update's counter flags
into the reporter's hits (``in_range[2]`` to ``hits[8]``), and the hold
misses are the fill inputs (``fill_data`` to ``u_fill_writer.input_data``),
whose budget counts from the clock's mean arrival. Electrical and clocks
passed.

The clock check on the final layout, at the slow corner in both modes:

.. code-block:: text

   core_clk: 4873 registers and 8 macros, insertion min 1.456 mean 1.790
     (at most 1.879) max 2.004 ns, skew 0.548 ns (at most 0.150)
   ring_clk: 268 registers, insertion min 0.981 mean 1.031 (at most 1.200)
     max 1.103 ns, skew 0.121 ns (at most 0.150)
   FAIL core_clk skew 0.548 ns, from u_config_regs.read_data[20] to
     u_class_lookup.qualifier[133]

Transition passed at every pin, corner and mode against 0.3 ns. Between the
tree stage and sign-off the core mean fell from 1.944 to 1.790 ns and the
skew rose from 0.203 to 0.548 ns: the routed trunk and ribs are faster than
their estimates, the long arms most, as release 1.1 saw (design review T6).
The area is 29,673 um2 over the goal of 788,513 um2. The clones (95), the
balance cells (460 on the final layout) and the trunk explain about
12,000 um2; the rest went to the repairs behind the tree, which fought the
larger setup miss.

Not run
-------

The ECO revision and both metal fixes were not built on the new structure,
and no whole sign-off ran on it. Release 1.4 was not signed off, and the
release checkout, the ``--release`` runs and ``make handoff`` were not run.
The metal fix's tap on the read data's last gate still names pin B.
