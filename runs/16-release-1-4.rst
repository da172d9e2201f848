Release 1.4: a designed clock structure
=======================================

Release 1.3's clock trees were the tree builder's stock result, with core
skew of 0.508 ns at the slow corner against the tree's own bound of 0.15 ns.
This record covers the designed structure of both clocks
(``doc/plan.rst``, Clock tree): the trials that shaped it on release 1.3's
placement, and the flow runs that carried it to the final layout. Release
1.3's clock network took 4.992 mW of the base's 12.810 mW on the workload
(``scripts/clock_power.tcl`` on run b7's sign-off).

Branch latencies are the mean clock arrival at each branch's registers and
SRAM pins at the slow corner: at the tree stage on the flow's estimates
(which price the slow corner's wires at 1.27 times the platform's values),
after the timing ECO's trim on sign-off's extraction, and on the final
layout by the clock check.

Trials on release 1.3's placement
---------------------------------

Each trial built the structure on run b7's placed database in a session of
its own, ran the leaves, and balanced the branches. Trials t1 to t5 used the
platform's wire values, which read about 0.2 ns early against the flow's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Branches
     - Result
   * - t1
     - bisection from a centroid, clones within 400 um
     - 489
     - stopped: the spine was placed at the wrong x; 329 clones, many of one
       register
   * - t2
     - clones within 600 um, groups of under 4 joined to their neighbours
     - 236
     - branch means 1.18 to 1.88 ns: wires doubled back across macro rows
       from centroid drivers
   * - t3
     - channels below the central one fed from the spine on the way up
     - 236
     - 0.69 to 1.86 ns: the centre drove 9 loads and long wires (0.43 ns a
       stage)
   * - t5
     - fishbone across the central channel, a rib for each quarter
     - 236
     - 0.69 to 1.73 ns, balanced to 0.153 ns core skew; kept
   * - t14, A to G
     - the tree builder's leaves at leaf slews of 0.10 to 0.16 ns, buffer
       lists and cluster diameters of 80 to 250 um
     - 218
     - clock network 49,000 to 75,000 um2 against 23,651 um2 for release
       1.3's; the builder balanced levels within each branch with buffers
       of its own
   * - tl
     - leaves built by the trunk's halving, one driver below each root
     - 218
     - 31,000 um2, target 1.84 ns, balanced to 0.197 ns

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Final layout
   * - c1
     - the structure in the flow, with the constraints' clock slew bound
       of 0.3 ns as the builder's aim
     - core target 2.43 ns
     - stopped
   * - c2, c3
     - leaves aimed at 0.10 ns; then the clock network kept from the
       repairs
     - branch spread 0.39 ns, 0.60 ns after the repairs
     - stopped: the flow cloned every leaf inverter beside each register
   * - c4
     - leaves of buffers alone
     - core mean 1.944 ns, skew 0.203 ns
     - sign-off setup -0.177 ns, hold -0.049 ns, core skew 0.548 ns,
       818,186 um2: the trim was refused and the area went to leaves
   * - c5, c6
     - own leaves with a driver below each root, leaves evened, repair kept
       off the clock nets, two trim rounds on the routed design; c6 with
       distinct net names
     - core mean 1.842 ns, skew 0.166 ns
     - setup +0.142 ns, hold +0.096 ns, 782,651 um2, trimmed core skew
       0.179 ns, but 13.380 mW (clock network 5.685 mW) and clock pin slew
       165 ps at the typical corner
   * - c7
     - clones within 900 um (44), trunk and leaf sizes for the slew limits
     - core mean 1.968 ns
     - setup +0.049 ns, 13.002 mW (clock network 5.234 mW), trimmed skew
       0.244 ns
   * - c8
     - gates of up to 64 registers never cloned (3 clones)
     - core mean 1.94 ns
     - setup +0.010 ns, 12.648 mW, 785,167 um2, clock pin slew 225 ps: the
       position gates' leaves ran 1,500 um across the channel

Run c5's first pass stopped twice in the timing ECO: the trim's new balance
cells took names that the base already used, and a resized balance cell
could not be legalized with its neighbours locked. The names are now found
free, and the trim places a new or resized cell in the nearest gap itself.

Run c4's sign-off read setup 0.116 ns worse than ``make timing-check`` on the
same layout. Its clock cells and their output nets had the same names, which
the netlist that sign-off reads cannot hold, so sign-off's parasitics fell
on the wrong nets (the root's 48.7 fF showed on a leaf buffer). Every net of
the structure now ends in ``_out``.

The estimates cannot foresee the routed trunk. On c4 sign-off read the
branches 0.159 ns earlier on average than the tree stage, and the far ones
up to 0.34 ns earlier, about 0.1 ns a millimetre of trunk (residual spread
0.062 ns). Estimates on the global routes were further off (0.42 ns earlier,
0.29 without the flow's scaling), so the balance is finished on the routed
design with sign-off's extraction.
