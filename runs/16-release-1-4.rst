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

The flow runs start from a placement of their own. The constraints' new
clock slew bound is read by the placement stage's repair, so the placed
design differs from run b7's in its buffering (71 lattice and 17 register
spare clusters, where b7 had 69 and 19), although synthesis gave the same
netlist. The trials above were on b7's placement.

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

Later runs, with c8's settings unless named:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final layout
   * - c9
     - leaf clusters of at most 300 um, stronger leaf sizes
     - setup -0.115 ns, 795,039 um2: each position gate drove the wire to
       a leaf driver standing 350 um away at the centre of its leaves, with
       a 0.59 ns edge, and the repairs behind the tree moved those branches
       by up to 0.33 ns
   * - c10
     - the leaf driver beside its branch root, c8's leaf sizes
     - setup +0.063 ns, hold +0.114 ns, 12.570 mW (clock network 4.822
       mW), 786,606 um2; core skew 0.235 ns, mean 1.777 ns; ring skew
       0.116 ns, mean 1.121 ns; kept
   * - c11
     - a third trim round, the level above the leaves evened too
     - core skew 0.224 ns, but setup -0.046 ns
   * - c12
     - spare-plan registers lent a delay cell where one buffer is short
     - read_data[2] and [3] took 0.291 and 0.211 ns, read_data[0] and [1]
       had no hold room for a delay cell; the base's timing ECO ended
       0.018 ns worse and the base metal fix still missed by 0.378 ns, so
       the change was dropped

Branch latencies of run c10 at the slow corner, each clock's sinks:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``core_clk`` min / mean / max, skew ns
     - ``ring_clk`` min / mean / max, skew ns
   * - Tree stage, before balance (estimates)
     - 0.626 / 1.669 / 2.060, 1.434
     - 0.64 / 1.08 / 1.27, 0.63
   * - Tree stage, balanced (estimates)
     - 1.801 / 1.930 / 2.025, 0.224
     - 1.29 / 1.33 / 1.36, 0.07
   * - Timing ECO, trimmed (sign-off's extraction)
     - 1.670 / 1.772 / 1.895, 0.225
     - 1.069 / 1.125 / 1.184, 0.115
   * - Final layout, clock check (72 lent pins left out)
     - 1.674 / 1.777 / 1.908, 0.235
     - 1.066 / 1.121 / 1.182, 0.116

The clock network's power on the workload fell from release 1.3's
4.992 mW to 4.822 mW on c10 (``scripts/clock_power.tcl``), with the leaves
at 2.6 mW, the trunk at 1.3 mW, the gates at 0.3 mW and the balance cells
at 0.3 mW. The whole base reads 12.570 mW against release 1.3's 12.810 mW.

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

The metal fix
-------------

On c10 the base metal fix missed setup by 0.389 ns at ``read_data[1]``
(sign-off, slack only). Its delta clears an input of the bit's last gate,
now a NAND2 of another name, and the script took input ``A``, which had
1.196 ns of slack on the base. The spare MUX2 that carries the change stands
in cluster c17, and the NOR3 ahead of it, a size-1 cell, drives the wire there
with a 0.78 ns edge: the fix costs about 1.1 ns on that input, and the decode
of ``ID`` adds load on the address registers that start it. Bit 0 missed by
0.216 ns, and a path from ``address[12]`` to a counter's clock gate enable by
0.002 ns. Release 1.3's fix passed with 0.070 ns on a base whose read data
kept more slack. Taking input ``B`` instead, the one with less slack, missed by
1.245 ns. The spares, the delta and the lending target are those of
release 1.3, and they were not reworked for the new base in the first
release run below.

The metal fix reworked
----------------------

After the first release run the causes were read on its databases with
sign-off's extraction, and each was given its own change:

- ``read_data[1]``: the mapping put the bit's gate at the mean of its
  connections, which the early decode of ``ID`` pulled west; the one near
  MUX2 (cluster c28, 33 um from the NOR3) went to bit 0, which mapped first.
- ``read_data[0]``: the base kept 0.426 ns there, and the nearest MUX2 lies
  89 um from the flop, so the fix cost 0.64 ns. The timing ECO had lent the
  register one ``sg13g2_buf_1`` (0.105 ns), 0.24 ns short of the plan's
  target of 0.47 ns, and run c12's delay cell found no hold room. The room
  was set by the scan input's hold, 0.13 ns at the fast corner, with 6.7 ns
  of setup behind it; the data input kept 0.35 ns.
- ``address[12]`` to a counter's clock gate: the decode of ``ID`` hung 40 fF
  on the size-1 flop's output (19 fF before) and cost the path 0.23 ns of the
  0.19 ns it kept. No spare that gives a NOR2 lies within 130 um of the
  address registers.
- The placement estimates that the mapping read put these paths 0.3 to
  0.75 ns more optimistic than sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - c13
     - lending by delay cells up to each register's need, the scan input
       left to the hold padding, the read data lent up to 0.72 ns; the fix's
       spliced gates mapped first, midway between driver and load, late
       input on a MUX2 data pin
     - base setup +0.108 ns, hold +0.099 ns, 12.652 mW, 86 lent registers;
       base metal fix: ``read_data`` passes, setup -0.002 ns at
       ``address[12]`` to the counter gate (slack, electrical, clocks and
       power run alone)
   * - c14
     - c13, the address registers at size 2, the fix timed on sign-off's
       extraction with the decode's gates mapped by the slack of the
       address outputs
     - base setup +0.094 ns, hold +0.100 ns, 12.653 mW; base metal fix
       setup +0.060 ns, 12.659 mW; ECO metal fix setup +0.062 ns (same
       checks alone); kept

On c14 the read data's lent cells are ``sg13g2_dlygate4sd3_1`` on
``read_data[0]`` (0.575 ns) and ``sg13g2_dlygate4sd2_1`` on ``read_data[1]``
(0.297 ns). The hold padding that follows put two buffers (0.22 ns at the
slow corner) on ``read_data[0]``'s data input, where the fast corner then
reads 0.213 ns of hold, so the bit gains 0.24 ns, not 0.5 ns: a weakness of
the padding, which pads a data input that had room. The fix put bit 1's gate
on the MUX2 of cluster c18 (181 um more wire), bit 0's on c28's, and the
decode's first gates 128 to 284 um from their address registers. The core
skew read 0.233 ns on c14's base (check-clock on its slack run), against the
bound of 0.15 ns.

First release run
-----------------

One ``make signoff`` in a clean checkout of commit 041a87e, cloned beside
the locked limits, rebuilt all four levels in 104.5 minutes (run c10's
scripts). Its summary, from ``build/signoff/logs/summary.txt``:

.. code-block:: text

   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF FAIL (not signed off): 29 passed; failed: slack, goals
   pse-eco-metal-fix    SIGNOFF FAIL (not signed off): 28 passed; failed: slack, goals
   check-clock          FAIL on all four revisions (core_clk skew 0.235 ns)
   check-spares-bad     FAIL (base)
   every other own check PASS

The lock check passed in every run. ``check-spares-bad`` failed on its
damaged case, not on the layout: removing a spare flop stopped on the
clock net that the structure keeps dont_touch (ODB-0372). Commit 6571444
frees the nets of the removed spare's pins, and the check then passed on the
same checkout's base. The metal fixes miss setup as in The metal fix above:
-0.389 ns on the base metal fix and -0.364 ns on the ECO metal fix, both at
``read_data[1]``.

The ``--release`` runs of the base and the ECO revision followed in the same
checkout; the metal fixes' were not run, since their first runs failed.
``make handoff`` ran there as one command and stopped at ``views-check``:
the base metal fix's views constraints read output setup 1.2101 ns against
1.2268 ns with the full constraints, 16.7 ps apart, where the base and the
ECO revision agree within 0.02 ps. Run again with ``make -k``, the rest
passed. ``make views-compare`` first stopped on sign-off's new line for the
clock slew bound (``set_max_transition -clock_path``), which commit 5235846
passes over; it then held all 184 port groups of the four revisions within
33.9 ps of sign-off and printed the latency change against release 1.3:
``core_clk`` -0.058 ns and ``ring_clk`` -0.394 ns at the slow corner,
-0.000 and -0.139 ns at the fast one. The records in ``runs/`` are cut
from these runs (``runs/signoff-*.txt``, ``runs/reports-*.txt``,
``runs/signoff.csv``).

Second release run
------------------

One ``make signoff`` in a clean checkout of commit 6d5aa1a (run c14's
scripts), cloned beside the locked limits, rebuilt all four levels in 109.5
minutes. The synthesis, placement, tree and first routing matched the first
release run's to the figure (routing before the timing ECO: setup -0.048 ns,
total -0.232 ns, hold 0.127 ns in both). Its summary, from
``build/signoff/logs/summary.txt``:

.. code-block:: text

   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF PASS pse-metal-fix: 31 passed
   pse-eco-metal-fix    SIGNOFF PASS pse-eco-metal-fix: 30 passed
   check-clock          FAIL on all four revisions (core_clk skew 0.233 ns)
   every other own check PASS (24 of 28), both metal-fix layouts PASS

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ns
     - Hold ns
     - Area um2
     - Power mW
   * - pse
     - +0.094
     - +0.100
     - 787,346
     - 12.653
   * - pse-eco
     - +0.094
     - +0.100
     - 792,281
     - 12.664
   * - pse-metal-fix
     - +0.060
     - +0.100
     - 787,346
     - 12.659
   * - pse-eco-metal-fix
     - +0.062
     - +0.100
     - 792,281
     - 12.670

The lock check passed in every run, and the frozen checks of the ECO
revision and both metal fixes passed. The clock check read ``core_clk``
skew 0.233 ns with 86 lent pins left out, mean insertion 1.777 ns (at most
1.879), and ``ring_clk`` skew 0.116 ns and mean 1.121 ns (at most 1.2), with
every clock pin's transition within 0.3 ns, on all four revisions.

The four ``--release`` runs followed in the same checkout, one at a time,
and printed SIGNOFF PASS with the record checked (31, 31, 32 and 31 items).
``make handoff`` then ran there as one command, after a fast-forward to
commit aafd659 (the views' constraints resolved without the driving cells).
It stopped at ``views-compare`` on the ECO revision: sign-off now lists one
hold path from ``report_ready`` at the fast corner, where
``scripts/views_compare.causes`` called the group hidden at every corner.
With that list narrowed to the slow corner (commit f252009), ``make
handoff`` ran again as one command and passed in 2.8 minutes, the views
being built already. ``views-check`` read every revision's views and
constraints back within 0.00 ps. ``views-compare`` held all 204 port group
comparisons of the four revisions within 33.9 ps of sign-off
(``report_ready`` setup of the ECO revision at the slow corner), with 4 more
hidden as listed, and printed the latency change against release 1.3:
``core_clk`` -0.056 ns and ``ring_clk`` -0.394 ns at the slow corner,
+0.001 and -0.139 ns at the fast one. The clock network draws 4.905 mW on
the workload (4.910 and 4.911 mW on the metal fixes), against 4.822 mW on
the first release run and 4.992 mW on release 1.3: of the 86 lending cells
(72 buffers before), 47 are ``sg13g2_buf_1`` and 39 delay cells (26
``dlygate4sd1``, 7 ``dlygate4sd2``, 6 ``dlygate4sd3``), and they cost
0.083 mW more.

The records in ``runs/`` are cut from these runs (``runs/signoff-*.txt``,
``runs/reports-*.txt``, ``runs/signoff.csv``), and ``doc/layout.png`` and
``doc/clock.png`` were drawn from this checkout's base (``make picture
picture-clock``).

The clock window
----------------

A fourth attempt at the core skew, after the second release run, on that
run's routed base (run c14's placement, tree and routes; only the timing
ECO ran again). The clock window (``flow/clock_trim.tcl``) follows the two
trim rounds: it places one window over every sink where they need the least
moving, and plans each branch from its root down, so that a clock cell whose
sinks leave the window on one side alone takes a new size, loses a balance
cell or gains a cell ahead of it. Each run took about 2.5 minutes: the timing
ECO, ``make timing-check`` (sign-off's extraction, which read +0.093 ns on the
released base against sign-off's +0.094 ns), and the clock check's session
in the functional mode at the slow corner on that extraction, with the lent
pins left out as in ``make check-clock`` (0.233 ns on the released base, as
in the release run). "Trimmed" is the trim's own reading before the lending,
"final" the clock check on the final layout. The 31 runs in all are cut to
those that decided something:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core skew ns
     - Setup ns
   * - d1
     - the highest cells whose sinks all lie outside a 0.13 ns window, one
       change each, guard 0.15 ns on the setup of the moved registers
     - 0.233 trimmed
     - not read
   * - d2
     - every cell with its sinks off one side, from the root down, guards of
       0.10 ns (paths started) and 0.05 ns (paths ended)
     - 0.230 trimmed
     - +0.055
   * - d3
     - no guards
     - 0.199 trimmed
     - +0.009
   * - d4
     - guards of 0, an end that starts with room left to the lending
     - 0.234 final
     - +0.132
   * - d5
     - guards of -0.03 ns
     - 0.219 final
     - +0.060
   * - d6
     - d5 with the branch move: each change of a cell that carries the whole
       branch tried with the plan of its parts
     - 0.153 final
     - +0.046
   * - d7
     - d6 with a window of 0.14 ns
     - 0.144 final
     - +0.010
   * - d8
     - d6 with guards of 0
     - 0.229 final
     - +0.112
   * - d9
     - d6 with every register pair under 0.3 ns (64 paths to an end) kept
       from losing slack below 0
     - 0.209 final
     - +0.084
   * - d10
     - d6 with a second timing repair round after the first
     - 0.153 final
     - +0.058
   * - d11
     - no register guards, pairs under 0.1 ns may lose 0.06 ns, the
       critical pairs' registers weighing ten times in the window's place
     - 0.150 final
     - +0.014
   * - d12
     - no guards, the lending's 0.05 ns safety taken off
     - 0.141 final
     - -0.023
   * - d13
     - d10 with the weights of d11; the committed settings
       (``CLOCK_WINDOW_ROUNDS=4``)
     - 0.151 final
     - +0.038

The branch move cured the position gates' far leaves. On run c14 the
registers of ``g_position[3]`` sit at both ends of the central channel,
1,270 um west and 480 um east of their gate, and span 1.729 to 1.909 ns, wider
than the window: d6 took its balance cell from ``dlygate4sd2`` to ``buf_4``
(about -0.19 ns) and put a ``buf_1`` ahead of each east leaf (about +0.15
ns). Resizing the far leaves did not: on d1 a larger far leaf loaded the long
leaf net and arrived later, by up to 0.04 ns, and any change of a load reroutes
the whole leaf net, which moved its other far leaves by 0.03 ns.

The state update's branch decides the trade. On run c14 its registers
spread from 1.691 to 1.907 ns with the lent pins left out, and that spread
carries the recurrence's setup: the state registers that launch its worst
paths arrive early (``live_state[41]`` and ``[42]`` at 1.721 ns), the
counters' ``entered_last`` registers that end them late (up to 1.907 ns), and
sign-off keeps 0.152 ns on those paths and 0.145 ns on the paths back from
``entered_last``. Every run that brought the core under 0.155 ns moved these
registers toward each other and lost setup on the recurrence (d7:
``live_state[3]`` to ``live_state[30]``, 0.087 ns of skew against it; d13:
``live_state[3]`` to ``g_counter[0]``'s ``entered_last``, 0.020 ns against it). The lending cannot give it back: before the
repairs ``entered_last`` is 0.09 to 0.24 ns short with 0.04 to 0.09 ns of room
on the paths that it starts, under the 0.15 ns that the smallest lending cell
needs (its 0.10 ns and the lending's 0.05 ns of safety); without the safety,
d10's settings kept +0.038 ns, not +0.058 ns. Over all 31 runs, every run that met the bound of 0.15 ns
kept +0.014 ns of setup at best, the best at 0.153 ns kept +0.058 ns, and
every run with setup over +0.08 ns kept a core skew of 0.198 ns or more. The metal fixes keep 0.010 and 0.012 ns over their target on the
released base, so a base at +0.058 ns would leave them none.

A probe of the lending found one more cause, left as it is. The timing ECO
reads its own extraction of the routed design, and on the released layout it
reads ``g_counter[4]``'s ``entered_last`` at +0.020 ns where ``make
timing-check`` reads +0.093 ns (its worst path arrives 0.065 ns later), so the
ECO's lending and its keep-or-refuse steps judge the recurrence about 0.07 ns
more harshly than sign-off. A second lending round after the timing repair
(not committed) lent 16 more registers on the released base and left setup at
+0.093 ns, and ``entered_last`` still showed no room in it.

The release flow therefore runs no round of the window
(``CLOCK_WINDOW_ROUNDS`` defaults to 0), and a closure stage at these
settings rebuilt run c14's base to the byte (the same DEF and netlist,
setup +0.093 ns at ``make timing-check``, 86 lent pins). The core skew stays
open at 0.233 ns.

The clock schedule
------------------

A fifth attempt at the core skew, on the same routed base as the clock
window (only the timing ECO ran again, with ``make timing-check`` and the
clock check's session after it, as above). The window had shown what a single
cut of the tree costs; the schedule asks first whether any set of clock
arrivals meets the bound. After the timing repair, ``flow/clock_schedule.tcl``
reads every register pair of both modes with less than 0.5 ns of setup
(8,900 pairs on the released base) and less than 0.4 ns of hold (6,700),
takes each group of sinks that one clock cell drives as one unknown (927
groups), and solves the pairs' difference constraints for the highest setup
floor that a window of a given width allows, by halving and a longest-path
relaxation. The paths into the spare plan's registers keep the lending's
target for them. The plan's changes are then built top-down with the clock
cells below the branch roots (new sizes, a cell ahead, a balance cell
removed), by the fitted lines of the window. The rounds are set by
``CLOCK_SCHEDULE_ROUNDS`` as direction:width, each kept only where no figure
got worse, and a timing repair follows them. Core skew here is the clock
check's on the final layout (86 lent pins left out); the schedule's own
reading on the ECO's extraction is given as "planned". Runs s1 to s19 used
earlier states of the script as it grew, each row naming its change; s20 and
s21 used the committed one, and s22, at commit b2599a2, repeated s21 to the
figure.

On the released base a window of 0.12 ns allows a floor of +0.048 ns on the
ECO's extraction, where the design keeps +0.020 ns, so the register pairs do
leave room for the bound: the recurrence's spread is not what stops it. With
the metal fix's registers held to their side (s20, s21), windows of 0.12,
0.13 and 0.14 ns allow +0.025, +0.035 and +0.045 ns. What stops it is
building the plan. A leaf buffer's sizes step by about 0.01 and
0.05 ns, a cell ahead adds at least 0.13 ns, and each change lands up to
tens of picoseconds off the fitted lines once the wires are rerouted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core skew ns
     - Setup ns
   * - s1 to s4
     - delays alone: the SRAM clock pins held, then free, where the address
       registers' paths to the counters' clock gates held the window's low
       edge
     - no floor
     -
   * - s5
     - advances within 0.12 ns, the round and its repair kept or refused
       together: refused on setup and the limit count
     - 0.233
     - +0.093
   * - s6
     - s5 with the repair kept apart from the round
     - 0.225
     - +0.083
   * - s7 (s14 the same)
     - advances within 0.12 ns, then delays within 0.14 ns, then the
       repair; planned 0.228, 0.217, 0.208
     - 0.206
     - +0.134
   * - s8
     - s7 with two more rounds
     - 0.206
     - +0.108
   * - s9
     - s7 with a tolerance of 8 ps
     - 0.208
     - +0.071
   * - s10, s11
     - one search over all of a branch's choices at once
     - 0.235
     - +0.080
   * - s12
     - s7 with a branch wider than the window moved whole
     - 0.240
     - +0.131
   * - s15
     - s7 with the metal fix's registers and their groups held
     - no floor
     -
   * - s16, s17
     - s15's holds, both directions in one round, windows of 0.12 to 0.14
       ns
     - 0.232, 0.231
     - +0.113, +0.127
   * - s18, s19
     - the address registers never delayed, the far registers never
       advanced, one direction a round
     - no floor
     -
   * - s20
     - s18's holds, both directions in one round, window 0.13 ns, twice
     - 0.232
     - +0.127
   * - s21
     - s20 with windows of 0.12 and 0.14 ns
     - 0.216
     - +0.123

Run s7 (made with the script before the holds on the metal fix's
registers) reached 0.206 ns and +0.134 ns of setup, hold +0.111 ns. Sign-off's
slack and power checks alone on run s14, the same run again, read the base at
+0.135 ns and 12.705 mW, but the base metal fix at +0.033 ns, under the goal
of +0.050 ns: the plan delayed ``address[2]`` by 0.028 ns, and the fix's
path from it to ``read_data[0]`` lost as much. That path runs through the
fix's decode, which the base doesn't have, and ``read_data[0]`` has too many
starts for the pairs' query to see ``address[2]`` among them. Holding the
groups of those registers (s15) left no floor at all, since their groups span
1.745 to 1.853 ns with the registers beside them. Holding only the side
that the fix needs (s20, s21) kept ``address[2]`` in place, but the fix's
mapping chooses its spares by the base's slack: on s20 bit 1's gate went to
the MUX2 of cluster c29, and both metal fixes missed by 0.548 and 0.549 ns
(sign-off's slack check alone), with the base at +0.127 ns and 12.652 mW.

The extremes that no round moved are the ones that the window met only with
its branch move: the far leaves of the position gates (``g_position[3]`` and
``[4]``, 1.897 to 1.900 ns, driven by ``sg13g2_buf_16`` and ``buf_8`` leaves
at the west end of the channel) and the early leaves of the class lookup's
stage gate clone and of ``g_position[40]`` (1.692 ns). The branch move (s12)
and the search over whole branches (s10, s11) planned changes of up to 0.47
ns in opposite directions that cancel on the lines; on the wires they
missed by up to 0.38 ns.

The release flow therefore runs no round of the schedule
(``CLOCK_SCHEDULE_ROUNDS`` is empty), and a closure stage at that setting
rebuilt the released base to the byte at commit b2599a2 (the same DEF and
netlist as the second release run). The core skew stays open at 0.233 ns.
Meeting it needs a tree whose cells can place a leaf's arrival within about
10 ps, and a metal fix whose margin does not hang on the base's clock
arrivals. Lifting the early sinks one by one with a cell ahead of each clock
pin, as the lending does, would take 1,137 cells for a window of 0.15 ns
under the latest sink (counted on the clock arrivals of release 1.4's base,
as the clock check reads them), where the area goal leaves room
for about 160 size-1 buffers (1,167 um2), and the state registers among them
start paths with 0.14 to 0.25 ns.

A clean rebuild after the schedule
----------------------------------

One ``make signoff`` in a clean checkout of commit 8a8ca37, cloned beside
the locked limits, rebuilt all four levels in 98.7 minutes with the schedule
off. The DEFs of the base, the ECO revision and both metal fixes matched the
second release run's to the byte. Its summary, from
``build/signoff/logs/summary.txt``:

.. code-block:: text

   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF PASS pse-metal-fix: 31 passed
   pse-eco-metal-fix    SIGNOFF PASS pse-eco-metal-fix: 30 passed
   check-clock          FAIL on all four revisions (core_clk skew 0.233 ns)
   every other own check PASS, both metal-fix layouts PASS

The figures were release 1.4's: setup +0.094, +0.094, +0.060 and +0.062 ns,
hold +0.100 ns, and 12.653, 12.664, 12.659 and 12.670 mW. The lock check
passed in every run.

Density and Magic's rules
-------------------------

Both ran after the clock window on release 1.4's base GDS, the layout of the
second release run.

- ``make density-report`` ran the kit's density rules in 7 minutes. The
  block carries no fill, so they fail on it alone, as they must: Metal2 reads
  14.87% of a minimum of 35%, and the 800 x 800 um windows of Activ and
  Metal1 to Metal5 read under 25%. The table of every layer is in the
  integration notes (Fill and density).
- Magic's full rules (the kit's Magic technology, style ``drc(full)``) did not
  finish: the whole layout stopped at its 2-hour limit, and twelve tiles of
  about 540 x 480 um, run side by side, each stopped at its 100-minute
  limit, none with a count. After the clock schedule, one tile of 60 x 60 um
  in the state update's fence (x 700 to 760 um, y 600 to 660 um) also
  stopped at its 20-minute limit without a count; at that rate the die's
  some 850 such tiles would take over 280 core-hours. Magic's rules are not
  judged.
