Release 1.8: twin clock repeaters
=================================

Release 1.7 put a repeater on each clock net whose far inputs read over the
constraints' clock-path slew limit less 0.03 ns, and every pin of both trees
came within 0.3 ns. It also raised the core skew at the slow corner, with
the pins that the timing ECO delays left out, from release 1.6's 0.222 ns to
0.298 ns, on all four levels (``make check-clock``):

.. code-block:: text

   FAIL pse func slow_1p08V_125C core_clk skew 0.298 ns over the bound of 0.150 ns, from u_pass_sequencer.stall_cycles[16]$_DFF_PP0_/CLK to u_config_regs.g_position[4].position_bits[1]$_DFF_PP0_/CLK

The cause
---------

The repeater took only the far loads of a leaf-top net and the loads nearer
their centroid than the driver. The leaves behind it waited for its delay,
and the leaves left on the driver lost load and arrived sooner. The trim
that follows evens the leaves of a branch by their buffers' sizes, which step
by 0.01 to 0.05 ns, and brings each branch's mean to the clock's mean by its
chain; neither could close a gap of about 0.2 ns inside one branch. On
release 1.7's base, after the trim, by the timing ECO's extraction
(``build/flow/closure/clock_nodes_trimmed.tsv`` of run w1):

.. list-table::
   :header-rows: 1

   * - Leaf top
     - Leaves on the driver, ns
     - Leaves behind the repeater, ns
     - Branch spread, ns
   * - ``clock_leaf_48`` (position 4)
     - 1.644 to 1.680
     - 1.854 to 1.864
     - 0.220
   * - ``clock_leaf_27`` (matches)
     - 1.589 to 1.644
     - 1.792 to 1.801
     - 0.212
   * - ``clock_leaf_21`` (stall counter)
     - 1.578 to 1.641
     - 1.758 to 1.773
     - 0.195

Without these three branches the core's sinks spanned 1.595 to 1.812 ns
(0.217 ns) on the same extraction. So the skew rose only through the split
branches: position 4's far leaves became the latest pins and the stall
counter's near leaves the earliest.

The mend
--------

Commit 0793ce4 gives every net that takes a clock repeater a twin for the
loads left on the driver (``flow/clock_slews.tcl``; ``doc/plan.rst``, Clock
tree, Slew on the routed wires). The twin stands halfway from the driver to
the centroid of those loads and is sized by their load as the repeater is,
so every load of the net waits behind one cell. The round is then routed
and read again: each twin takes the buffer size, ``sg13g2_buf_2`` to
``_16`` within the tree's slew, that brings the mean arrival of its registers
nearest to the far repeater's, and each branch that the round split takes
one change to its chain back to its mean before the round
(``clock_balance::adjust`` takes targets per branch for this). Both rounds
of repeaters, the one before the trim and the last one after the timing
repair, run the same steps. No net is named: a net takes the steps when one
of its inputs reads over the target.

``flow/clock_balance.tcl`` is an input of the clock tree stage, so the
change reran that stage, but it changes nothing there: ``make final`` in a
checkout of release 1.7's commit 0e961da (run t5, on the machine of run t4)
gave the placed design, the tree stage's database and the routed design
before the timing ECO (``3_place.odb``, ``4_cts.odb``,
``5_route_repaired.odb``) byte for byte as run t4 did. The two flows part in
the timing ECO, where the repeaters are placed.

Trials
------

Run t1: ``make final`` from the stages after placement in a folder of its
own, then sign-off's extraction of the base (``signoff run signoff/pse.toml
--only parasitics,electrical,clocks``) and ``make check-clock``. The same
three nets took repeaters, now each with a twin:

.. code-block:: text

   clock_slews.tcl: clock_repeater_1192083 loads arrive at 1.840 ns, clock_repeater_1_twin192084 loads at 1.774 ns, twin sg13g2_buf_8 to sg13g2_buf_4
   clock_slews.tcl: clock_repeater_2192085 loads arrive at 1.739 ns, clock_repeater_2_twin192086 loads at 1.775 ns, twin sg13g2_buf_8 to sg13g2_buf_16
   clock_slews.tcl: clock_repeater_3192087 loads arrive at 1.791 ns, clock_repeater_3_twin192088 loads at 1.846 ns, twin sg13g2_buf_8 to sg13g2_buf_16
   closure.tcl: clock_repeater, 3 twins resized, 3 of 3 split branches changed, largest error 0.137 ns
   clock_branches.tcl: trimmed core_clk: 4880 sinks in 130 branches, insertion min 1.595 mean 1.701 max 1.812 ns, skew 0.217 ns; branch means 1.636 (u_class_lookup.u_table_gate.u_cell_clone_1) to 1.780 ns (clock_core_clk_free_5), widest spread in a branch 0.146 ns
   closure.tcl: after the repairs, clock slew at most 0.253 ns at clock_leaf_59_leaf_1/A, 0 input pins over the target of 0.270 ns on 1655 clock nets

After the trim the three branches span 0.037 ns (position 4, 1.700 to
1.736 ns), 0.061 ns (matches) and 0.070 ns (stall counter), inside the rest
of the clock. ``make check-clock`` read the core skew at 0.222 ns in both
modes at the slow corner, from counter 5's ``stored_max[7]`` to counter 4's
``stored_position[2]``, the pair of release 1.6, and the worst transition of
either tree 0.261 ns at ``clock_leaf_59_leaf_1/A``, within 0.3 ns at every
corner and mode. The timing ECO's extraction read setup +0.077 ns after the
repairs (release 1.7: +0.085 ns), 771,149 um2 of cells and 112 lent clocks
(release 1.7: 109).

Run t3, a probe of the same flow with ``CLOCK_SLEW_MARGIN=0.05`` (a target
of 0.25 ns), not kept: five nets took a repeater and a twin, the two more
being ``clock_leaf_59`` and ``clock_leaf_70``; one twin kept its size and
four were resized. The trim again left the core's sinks at 1.595 to
1.812 ns (0.217 ns) and every clock input at 0.248 ns at most, so the steps
hold on nets other than release 1.7's three. In neither run did the last
round find a pin over its target, so its steps ran on no layout.

Run t2, the first record run of commit 0793ce4, on another machine of the
same kind, built the four layouts and passed the sign-off of three levels
with the figures of run t4 below before it was cut off during the fourth.
It left no records, and run t4 repeats it in full.

The layout
----------

Run t4: a clean checkout of commit 0793ce4 beside the locked limits, with
its build folder empty, ``make final eco metal-fix eco-metal-fix`` (9
minutes) and then ``make signoff``. Against release 1.7's record run
(run w1, ``runs/19-release-1-7.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (w1)
     - Release 1.8 (t4)
   * - ``core_clk`` skew at the slow corner, lent pins left out
     - 0.298 ns, 109 left out
     - 0.222 ns, 112 left out
   * - Worst transition of either tree, any corner and mode
     - 0.259 ns at ``clock_leaf_59_leaf_1/A``
     - 0.261 ns at ``clock_leaf_59_leaf_1/A``
   * - ``core_clk`` mean insertion, slow corner
     - 1.704 ns
     - 1.704 ns
   * - Clock repeaters
     - 3
     - 6 (3 and their twins)
   * - Base setup, hold
     - +0.141 ns, +0.104 ns
     - +0.132 ns, +0.104 ns
   * - Base cells, of them buffers and inverters
     - 50,809, 19,920
     - 50,815, 19,927
   * - Base standard-cell area
     - 770,978 um2
     - 771,149 um2
   * - Base power, clock network's power, on the workload
     - 12.735 mW, 4.950 mW
     - 12.753 mW, 4.968 mW
   * - ECO revision setup, hold, area, power
     - +0.141 ns, +0.105 ns, 775,890 um2, 12.745 mW
     - +0.132 ns, +0.105 ns, 776,061 um2, 12.764 mW
   * - Base metal fix setup, hold, power
     - +0.138 ns, +0.104 ns, 12.737 mW
     - +0.132 ns, +0.104 ns, 12.756 mW
   * - ECO metal fix setup, hold, power
     - +0.138 ns, +0.105 ns, 12.748 mW
     - +0.132 ns, +0.105 ns, 12.766 mW
   * - Sign-off verdicts
     - PASS on all four levels
     - PASS on all four levels

The base's worst setup path is still the state update's recurrence, from
``live_state[31]`` to ``live_state[26]``, now at +0.132 ns:

.. code-block:: text

   setup          pass  0.13158 ns (at least 0), u_nfa_update.live_state[31]$_DFF_PP0_/Q to u_nfa_update.live_state[26]$_DFF_PP0_/D

It lost 0.009 ns, and the timing ECO's extraction read it at +0.077 ns
after the repairs (release 1.7: +0.085 ns). The base grew by 171 um2 and
six cells (the three twins, three more lent clocks and the sizes that the
evening chose), and its power by 0.018 mW, all of it in the clock network. The metal fixes' read data path, from ``address[0]`` to
``read_data[1]``, now reads +0.141 ns on the base's metal fix (release 1.7:
+0.138 ns, then the worst), so the recurrence is the worst path of every
level. The ECO revision took its 208 repeaters and one antenna diode on the
report wires as before. The base's metal fix used the same 49 spares as
release 1.7's flow does (``make metal-fix`` in run t5's checkout of 0e961da
gave the same spares of each kind, and the same spare for each of the 18
gates on late paths), among them
``spare_c85_ao21_5`` with 170 um of wire and ``spare_c73_ao21_1`` with
275 um on the read data's late nets.

The clock check
---------------

``make check-clock`` read every pin of both trees in both modes at the three
corners on each level's sign-off extraction. On all four levels the worst
transition is 0.261 ns at ``clock_leaf_59_leaf_1/A`` at the slow corner,
under the 0.3 ns limit, and the core's skew at the slow corner, with the 112
lent clock pins left out, is 0.222 ns in both modes:

.. code-block:: text

   pse func slow_1p08V_125C core_clk: 4760 registers and 8 macros, 112 listed pins left out, insertion min 1.601 mean 1.704 (at most 1.879) max 1.824 ns, skew 0.222 ns (at most 0.150), earliest u_config_regs.g_counter[5].stored_max[7]$_DFF_PP0_/CLK, latest u_config_regs.g_counter[4].stored_position[2]$_DFF_PP0_/CLK, worst transition 0.261 ns (at most 0.300) at clock_leaf_59_leaf_1/A of 8068 pins
   FAIL pse func slow_1p08V_125C core_clk skew 0.222 ns over the bound of 0.150 ns, from u_config_regs.g_counter[5].stored_max[7]$_DFF_PP0_/CLK to u_config_regs.g_counter[4].stored_position[2]$_DFF_PP0_/CLK

That is the test of this release: at most 0.222 ns on every level, with
every pin of both trees within 0.3 ns. The ends are release 1.6's pair, in
the configuration block, away from the three split branches. The bound of
0.15 ns stays open (``signoff/pending``, row ``core_clk_skew``). The ring
reads 0.081 ns and a mean of 1.136 ns, the core's mean 1.704 ns, within
their bounds. ``make check-clock-bad`` failed on each damaged input as it
must, the weak leaf-top driver among them:

.. code-block:: text

   FAIL pse func slow_1p08V_125C core_clk transition 1.128 ns at clock_leaf_59_leaf_1/A over the bound of 0.300 ns, 8 pins over

The sign-off run
----------------

``make signoff`` (run t4) took 102 minutes. The four layouts had been built
just before it in the same build folder, so its layout steps found nothing
to do; each level's sign-off took 22 to 28 minutes, and the project's own
checks 2 minutes. Its summary, from ``build/signoff/logs/summary.txt``,
shortened:

.. code-block:: text

   layout of pse-metal-fix, pse-eco-metal-fix   PASS
   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF PASS pse-metal-fix: 31 passed
   pse-eco-metal-fix    SIGNOFF PASS pse-eco-metal-fix: 30 passed
   check-clock          FAIL on all four levels (core_clk skew 0.222 ns)
   every other own check and unit test PASS, with its failing case where it has one

The DRC check ran the kit's extra rules on every level and passed. The lock
check passed in every run. The mutant draw caught 28 of 30 and 19 of 20,
with the three survivors of release 1.4, and the RTL check rests 15 of
17,712 compare points of the base on random cycles, as before. Excerpts:
``runs/signoff-*.txt`` and ``runs/reports-*.txt``.

Hand-off
--------

``make views views-eco views-metal-fix views-eco-metal-fix views-check
pin-tables`` ran in the same checkout beside the sign-off runs, and ``make
reports views-compare`` after them; every target passed. ``views-check``
read every revision's views and constraints back within 0.00 ps, and
``views-compare`` held all 184 port group comparisons within 30.9 ps of
sign-off (``report_ready`` setup of the ECO revision at the slow corner),
with the 8 groups hidden as listed. The views' latencies at the slow corner
are 1.648 ns for ``core_clk`` and 1.083 ns for ``ring_clk`` (fast corner
0.733 and 0.498 ns), as on release 1.7, the pin tables and the supply feed
points did not change, and the layout pictures in ``doc/`` are of this run.

Release runs
------------

After the record runs, ``signoff run --release``, each run with an output
folder of its own, judged all four levels on run t4's layouts, one after
another in the record runs' checkout with this release's records
(``runs/signoff.csv``, as committed in b783a0f) in it:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - Base
     - ``SIGNOFF PASS pse: 31 passed`` in 12 minutes
   * - ECO revision
     - ``SIGNOFF PASS pse-eco: 31 passed`` in 10 minutes
   * - Base metal fix
     - ``SIGNOFF PASS pse-metal-fix: 32 passed`` in 11 minutes
   * - ECO metal fix
     - ``SIGNOFF PASS pse-eco-metal-fix: 31 passed`` in 10 minutes

Each passed its record check against the new records (19 of 19 items). The
release runs' DRC check leaves the kit's extra rules out at this size:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 576 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

The record runs of ``make signoff`` ran those rules on every level and
passed. ``make ci`` passed in a fresh clone with an empty HOME at commit
b783a0f, in 365 s.

Not run or left open
--------------------

- The core skew bound of 0.15 ns: 0.222 ns, open (``signoff/pending``).
- The last round of clock repeaters found no pin over its target in any
  run, so its twin and evening steps have run on no layout.
- Magic's full rules, which did not finish on release 1.4's layout
  (``runs/16-release-1-4.rst``, Density and Magic's rules), and the density
  rules on the block alone, which fail without fill.
