Release 1.7: clock repeaters on the long leaf-top nets
=====================================================

On release 1.6's base two leaf-buffer inputs of ``clock_leaf_48``,
``clock_leaf_48_leaf_1/A`` and ``clock_leaf_48_leaf_2/A``, read 0.3126 and
0.3075 ns at the slow corner in both modes, over the constraints' clock-path
limit of 0.3 ns (``set_max_transition 0.3 -clock_path``), and the ECO
revision and both metal fixes carry the same tree. Sign-off's electrical
check passed all four levels, since it does not hold the inputs inside the
tree to that limit, and the project's clock check missed them too: its trace
of the network listed the clock pins and the cells' outputs but not the
cells' inputs, and it reported 0.189 ns as the tree's worst.

The cause
---------

``clock_leaf_48`` is the ``sg13g2_buf_16`` leaf top of position gate 4's
branch, beside its branch root at x = 1,390 um. Two of its five leaves sit
1.23 and 0.97 mm to the west, and the wire's resistance slows the edge there
whatever the driver's size: 0.131 ns at the driver's output, 0.313 ns at the
far leaf. The tree builder's and the balance's sizes judge an edge by the
load alone. The timing ECO's own extraction read the two pins at 0.3056 and
0.3004 ns, and they were the 2 pins that its report counted over the
library's limits on release 1.6.

The fix
-------

Commit 109ffe2 mends the clock check's trace, so that it reads the input and
output of every cell of the tree, and adds a failing case: ``weak`` turns the
leaf top whose far buffer input reads the highest slew into a
``sg13g2_buf_2``. On release 1.6's layout the mended check read 0.3056 ns at
``clock_leaf_48_leaf_1/A`` on the flow's extraction.

Commit 0e961da adds the clock repeaters to the timing ECO
(``flow/clock_slews.tcl``; ``doc/plan.rst``, Clock tree, Slew on the routed
wires). After the limit repair it reads every input of both clock networks at
the slow corner on sign-off's extraction; a net with inputs over the limit
less 0.03 ns gets a repeater halfway to the centroid of its far loads, which
takes those loads and every other load nearer that centroid than the driver.
The trim then runs as before, and a last round after the timing repair takes
what is left. On the base (run w1):

.. code-block:: text

   closure.tcl: before the clock repeaters, clock slew at most 0.306 ns at clock_leaf_48_leaf_1/A, 7 input pins over the target of 0.270 ns on 1536 clock nets
   clock_slews.tcl: clock_repeater_1 sg13g2_buf_16 at 811.1 984.6 um drives 2 of the 5 loads of clock_leaf_48_out, worst 0.306 ns at clock_leaf_48_leaf_1/A, 1158 um from the driver
   clock_slews.tcl: clock_repeater_2 sg13g2_buf_8 at 1028.9 277.9 um drives 3 of the 8 loads of clock_leaf_27_out, worst 0.295 ns at clock_leaf_27_leaf_1/A, 604 um from the driver
   clock_slews.tcl: clock_repeater_3 sg13g2_buf_8 at 954.3 281.6 um drives 3 of the 8 loads of clock_leaf_21_out, worst 0.279 ns at clock_leaf_21_leaf_1/A, 704 um from the driver
   closure.tcl: clock_repeater, clock slew at most 0.252 ns at clock_leaf_59_leaf_1/A, 0 input pins over the target of 0.270 ns on 1539 clock nets
   closure.tcl: after the repairs, clock slew at most 0.252 ns at clock_leaf_70_leaf_1/A, 0 input pins over the target of 0.270 ns on 1650 clock nets
   closure.tcl: after, func setup 0.085 ns, total 0.000 ns at the slow corner, hold 0.104 ns
   closure.tcl: after, 0 pins over the library's limits in either mode, standard-cell area 770978 um2

The layout holds the three repeaters as ``clock_repeater_1192083``,
``clock_repeater_2192084`` and ``clock_repeater_3192085``: the insertion
appends a number of its own to the name that it is given, which the log
lines above leave out. The last round found nothing to do, and the timing ECO
lent 109 registers' clocks (release 1.6: 111). The stages before the timing
ECO have release 1.6's inputs. The ECO revision took its 208 repeaters and
one antenna diode on the report wires, and each metal fix found the same
spares for the read data's gates as on release 1.6, with the same wire on
their late nets (``spare_c85_ao21_5``, 170 um, and ``spare_c73_ao21_1``,
275 um).

The layout
----------

One ``make signoff`` (run w1), in a checkout of commit 0e961da beside the
locked limits, built the four levels and signed them off; the records and
documents of this release changed in the checkout beside the run, none of
them an input of the layouts. Every level printed SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ns
     - Hold ns
     - Area um2
     - Power mW
     - Verdict
   * - Base (release 1.6)
     - +0.137
     - +0.104
     - 770,939
     - 12.763
     - PASS
   * - Base
     - +0.141
     - +0.104
     - 770,978
     - 12.735
     - PASS
   * - ECO revision
     - +0.141
     - +0.105
     - 775,890
     - 12.745
     - PASS, 208 cells added
   * - Base metal fix
     - +0.138
     - +0.104
     - the base's cells
     - 12.737
     - PASS
   * - ECO metal fix
     - +0.138
     - +0.105
     - the ECO revision's cells
     - 12.748
     - PASS

The base's worst setup path is the state update's recurrence, from
``live_state[31]`` to ``live_state[26]``, and the metal fixes' the read
data's, from ``address[0]`` to ``read_data[1]``:

.. code-block:: text

   setup/func/slow_1p08V_125C pass 0.14097 ns (at least 0), u_nfa_update.live_state[31]$_DFF_PP0_/Q to u_nfa_update.live_state[26]$_DFF_PP0_/D
   setup/func/slow_1p08V_125C pass 0.13787 ns (at least 0), u_config_regs.address[0]$_DFFE_PP_/Q to u_config_regs.read_data[1]$_DFF_P_/D

Against release 1.6 the three repeaters and the two fewer lent clocks cost
the base 39 um2, and its power fell by 0.028 mW, all of it in the clock
network (4.950 against 4.978 mW).

The clock check
---------------

The mended clock check (``make check-clock``) reads every pin of both trees
in both modes at the three corners on each level's sign-off extraction. The
worst transition is 0.259 ns at ``clock_leaf_59_leaf_1/A`` at the slow
corner, in both modes and on all four levels, under the 0.3 ns limit; the
two inputs of ``clock_leaf_48`` no longer lead. ``make check-clock-bad``
failed on each damaged input as it must; the new case's lines:

.. code-block:: text

   clock_damage.tcl: clock_leaf_59 now sg13g2_buf_2, its far input read 0.259 ns before
   FAIL pse func slow_1p08V_125C core_clk transition 1.122 ns at clock_leaf_59_leaf_1/A over the bound of 0.300 ns, 8 pins over

The check still fails on the core skew, on every level:

.. code-block:: text

   FAIL pse func slow_1p08V_125C core_clk skew 0.298 ns over the bound of 0.150 ns, from u_pass_sequencer.stall_cycles[16]$_DFF_PP0_/CLK to u_config_regs.g_position[4].position_bits[1]$_DFF_PP0_/CLK

Release 1.6 read 0.222 ns. The repeaters moved both ends, by a probe of the
base's late arrivals at the slow corner on sign-off's extraction, not kept:
the bits of position 4 behind the repeater on ``clock_leaf_48`` arrive at
1.958 to 1.968 ns, about 0.05 ns after counter 4's stored positions
(1.914 ns), which were the latest pins on release 1.6; and the stall
counter's bit 16, on a leaf of ``clock_leaf_21``, whose net handed three
far leaves to a repeater, arrives at 1.655 ns, 0.026 ns before counter 5's
stored bounds (1.681 ns), the earliest pins on release 1.6. The trim's two
rounds that follow the repeaters left a largest branch error of 0.103 ns.
The core's mean insertion is 1.704 ns, the ring's skew 0.081 ns and its mean
1.136 ns, all within their bounds.

``make signoff`` took 204 minutes. The four layouts had been built just
before it in the same build folder, in 20 minutes from an empty one
(``make final eco metal-fix eco-metal-fix``), so its layout steps found
nothing to do, and each
level's sign-off took 35 to 59 minutes, most of it in the DRC check with the
kit's extra rules (45 to 56 minutes). Its summary, from
``build/signoff/logs/summary.txt``:

.. code-block:: text

   layout of pse-metal-fix, pse-eco-metal-fix   PASS
   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF PASS pse-metal-fix: 31 passed
   pse-eco-metal-fix    SIGNOFF PASS pse-eco-metal-fix: 30 passed
   check-clock          FAIL on all four levels (core_clk skew 0.298 ns)
   every other own check PASS, with its failing case where it has one

The lock check passed in every run. The mutant draw caught 28 of 30 and 19
of 20, with the three survivors of release 1.4, and the RTL check rests 15
of 17,712 compare points of the base on random cycles, as on release 1.6.

Hand-off
--------

``make handoff`` in the same checkout passed. ``views-check`` read every
revision's views and constraints back within 0.00 ps, and ``views-compare``
held all 184 port group comparisons within 30.8 ps of sign-off
(``report_ready`` setup of the ECO revision at the slow corner), with the 8
groups of release 1.6 hidden as listed. The views' latencies at the slow
corner are 1.648 ns for ``core_clk`` and 1.083 ns for ``ring_clk``
(release 1.6: 1.647 and 1.083 ns), and the pin tables did not change.

Release runs
------------

After the record runs, ``signoff run --release``, each run with an output
folder of its own, judged all four levels on run w1's layouts, one after
another in the record runs' checkout with this release's records
(``runs/signoff.csv``, as committed in f6f2254) in it:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - Base
     - ``SIGNOFF PASS pse: 31 passed`` in 24 minutes
   * - ECO revision
     - ``SIGNOFF PASS pse-eco: 31 passed`` in 23 minutes
   * - Base metal fix
     - ``SIGNOFF PASS pse-metal-fix: 32 passed`` in 22 minutes
   * - ECO metal fix
     - ``SIGNOFF PASS pse-eco-metal-fix: 31 passed`` in 21 minutes

The release runs' DRC check leaves the kit's extra rules out at this size:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1203 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked

The record runs of ``make signoff`` ran those rules on every level and
passed. ``make ci`` passed in a fresh clone with an empty HOME at commit
f6f2254, in 687 s.

Not run
-------

- Magic's full rules, which did not finish on release 1.4's layout
  (``runs/16-release-1-4.rst``, Density and Magic's rules), and the density
  rules on the block alone, which fail without fill.
- Any attempt at the core skew on this base, which the repeaters raised from
  0.222 to 0.298 ns.
