Release 1.6: the read data lent for the metal fixes
===================================================

Both metal fixes of release 1.5 missed setup by 0.080 ns at
``u_config_regs.read_data[1]``, whose new gate the fix of ``ID`` found on a
spare 275 um off the net (``runs/17-release-1-5.rst``, The metal fixes).
Release 1.6 lays the block out again with the read data lent clock time up
to 0.95 ns over the setup margin (``READ_DATA_LEND_TARGET`` in
``flow/flow.mk``, commit 6209e90), the target that run x3 measured on
release 1.5's route. The RTL, the constraints, the floorplan, the ECO
revision and the metal fix's patches are release 1.5's. The metal fixes'
rows left ``signoff/pending`` in the same commit.

The layout
----------

One ``make signoff`` (run v1) in a clean checkout of commit 6209e90,
cloned beside the locked limits, built the four levels and signed them off.
Up to the timing ECO every stage's database is byte for byte release 1.5's,
from the synthesized netlist to the repaired route
(``5_route_repaired.odb``). The ECO then lent 111 registers' clocks
(release 1.5: 106), 8 of them bits of the read data, and the base came out
at the area of run x3 (770,939 um2):

.. code-block:: text

   closure.tcl: u_config_regs.read_data[0]$_DFF_P_/D is 0.256 ns short, with 6.150 ns of room on its paths and 0.203 ns on its hold, so its clock waits behind sg13g2_dlygate4sd2_1 (about 0.33 ns)
   closure.tcl: u_config_regs.read_data[1]$_DFF_P_/D is 0.165 ns short, with 6.131 ns of room on its paths and 0.317 ns on its hold, so its clock waits behind sg13g2_dlygate4sd1_1 (about 0.25 ns)
   closure.tcl: wrote .../5_route.odb with 111 registers' clocks delayed
   closure.tcl: after, func setup 0.080 ns, total 0.000 ns at the slow corner, hold 0.104 ns
   closure.tcl: after, 2 pins over the library's limits in either mode, standard-cell area 770939 um2

The ECO revision took its 208 repeaters and one antenna diode on the
report wires as in release 1.5, and each metal fix found the same spares for
its gates as on release 1.5's base, with the same wire on the read data's
late nets (``build/metal-fix/logs/fix_map_1.log``):

.. code-block:: text

   metal_fix.tcl: _074_ takes spare_c85_ao21_5 (AA1BA2XX) with 170 um of wire on its late net, about 0.022 ns of slack left
   metal_fix.tcl: _073_ takes spare_c73_ao21_1 (AA1BA2XX) with 275 um of wire on its late net, about -0.061 ns of slack left

The map's estimate runs on the timing ECO's own extraction, which reads
harsher than sign-off. Sign-off's slack check read +0.137 ns on the base's
metal fix, whose worst path is now the one that missed on release 1.5, from
``address[0]`` to ``read_data[1]``:

.. code-block:: text

   setup/func/slow_1p08V_125C pass 0.13721 ns (at least 0), u_config_regs.address[0]$_DFFE_PP_/Q to u_config_regs.read_data[1]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ns
     - Hold ns
     - Area um2
     - Power mW
     - Verdict
   * - Base (release 1.5)
     - +0.137
     - +0.104
     - 770,772
     - 12.741
     - PASS
   * - Base metal fix (release 1.5)
     - -0.080
     - +0.104
     - the base's cells
     - 12.744
     - FAIL on slack and goals
   * - Base
     - +0.137
     - +0.104
     - 770,939
     - 12.763
     - PASS
   * - ECO revision
     - +0.137
     - +0.105
     - 775,850
     - 12.773
     - PASS, 208 cells added
   * - Base metal fix
     - +0.137
     - +0.104
     - the base's cells
     - 12.766
     - PASS
   * - ECO metal fix
     - +0.137
     - +0.105
     - the ECO revision's cells
     - 12.776
     - PASS

Against release 1.5, the timing ECO's changes (111 lent clocks for 106)
cost the base 167 um2 and 0.022 mW, all of it in the clock network (4.978
against 4.956 mW), within the goals of release 1.2's area and release 1.3's
power.

The clock check (``make check-clock``) reads the core skew at 0.222 ns on
every level without the 111 lent pins, as on release 1.5, against the
structure's bound of 0.15 ns, so it still fails there. The core's mean
insertion is 1.703 ns, the ring's skew 0.081 ns and its mean 1.136 ns, and
the earliest and latest pins are release 1.5's, both in the configuration
block.

``make signoff`` took 290 minutes. The layouts of the four levels took
about 21 of them and each level's sign-off 56 to 64 minutes, most of it in
the DRC check (56 to 61 minutes). Its summary, from
``build/signoff/logs/summary.txt``:

.. code-block:: text

   layout of pse-metal-fix, pse-eco-metal-fix   PASS
   pse                  SIGNOFF PASS pse: 30 passed
   pse-eco              SIGNOFF PASS pse-eco: 30 passed
   pse-metal-fix        SIGNOFF PASS pse-metal-fix: 31 passed
   pse-eco-metal-fix    SIGNOFF PASS pse-eco-metal-fix: 30 passed
   check-clock          FAIL on all four levels (core_clk skew 0.222 ns)
   every other own check PASS, with its failing case where it has one

The lock check passed in every run. Each level's equivalence check proved
its final netlist equal to its synthesized one, and its RTL check compared
it with the RTL (the metal fixes with the patched copy) by proof, but for 15
of 17,712 compare points on the base, bits of the ``DROPPED`` counter, which
rest on 20,000 random cycles. The mutant draw
caught 28 of 30 and 19 of 20, with the three survivors of release 1.4.

``make ci`` passed in a fresh clone with an empty HOME at commit 82b5590,
which holds these records, in 635 s.

Hand-off
--------

``make handoff`` in the same checkout ran as one command and passed in
338 s. ``views-check`` read every revision's views and constraints back
within 0.00 ps, and ``views-compare`` held all 184 port group comparisons
within 30.6 ps of sign-off (``report_ready`` setup of the ECO revision at
the slow corner), with the 8 groups of release 1.5 hidden as listed. The
views' latencies at the slow corner are 1.647 ns for ``core_clk`` and
1.083 ns for ``ring_clk``, as on release 1.5, and the pin tables did not
change.

Release runs
------------

After the record runs, ``signoff run --release``, each run with an output
folder of its own, judged all four levels on run v1's layouts. The base and
the base's metal fix ran in the record runs' checkout with this release's
records (``runs/signoff.csv``) in it, and printed ``SIGNOFF PASS pse: 31
passed`` in 24 minutes and ``SIGNOFF PASS pse-metal-fix: 32 passed`` in 23
minutes. The ECO revision and its metal fix ran later, in a clean checkout
beside the locked limits with run v1's build linked in:

.. list-table::
   :header-rows: 1

   * - Level and checkout
     - Verdict
   * - ECO revision, commit 6209e90
     - ``SIGNOFF PASS pse-eco: 31 passed`` in 19 minutes: setup +0.137 ns,
       hold +0.105 ns, 775,850 um2, 12.773 mW
   * - ECO metal fix, commit 6209e90
     - ``SIGNOFF FAIL``, on the record check alone (30 passed):
       ``fail setup_slack_ns: 0.13721, recorded as -0.079946``, since that
       commit still holds release 1.5's record of the level
   * - ECO metal fix, commit 108f85c
     - ``SIGNOFF PASS pse-eco-metal-fix: 31 passed`` in 18 minutes: setup
       +0.137 ns, hold +0.105 ns, 775,850 um2, 12.776 mW

Commit 108f85c differs from 6209e90 in the records, the documents and the
unit tests alone, none of which is an input of the layouts, so its run read
the same layout with the records of this release. The release runs' DRC
check leaves the kit's extra rules out at this size:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1080 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The record runs of ``make signoff`` ran those rules on every level and
passed.

The ring reset's unit test
--------------------------

The testbench doesn't read the result register after a ring reset, which
release 1.5 left to a probe that was not kept. Commit 8b83e7f adds a unit
test of the whole block for it (``doc/verification.rst``, Ring reset after a
taken access), outside the layouts' inputs. Its results:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make test-ring-reset``
   * - The RTL of release 1.5 and 1.6
     - PASS, 36 offsets from 1.0 to 102.5 ns, every result read done with
       data 0, every write in ``WINDOW_BASE``
   * - A copy whose acknowledge synchronizer is held in the ring reset
       (``tests/cases/ring_reset_late_ack.patch``)
     - FAIL, 108 errors: at every offset the refused write's outcome
       (status 5) reached the result register after the release
   * - The RTL before release 1.5's mend (commit b9857f6)
     - FAIL, 15 errors: the write lost at every offset from 1.0 to 41.6 ns

A plain write that completes after the release leaves done with data 0 in
the result register, which is also the reset's value, so only the refused
write shows a late outcome. The test was not run in Verilator. CI passed at
commit 8b83e7f in a fresh clone with an empty HOME, in 735 s.

The result read's order
-----------------------

The interface specification placed a result read's answer at the edge
where its word 2 leaves the node, and said that a new access replaces the
result register when it is taken. Read together, a result read followed
with no idle cycle by a write should have returned pending. The ring node
answers one ring cycle earlier, at the edge that sends word 2, and a read or
write taken at that edge replaces the result register at the next edge, so
the host keeps the outcome that it asked for. Commit eeca098 gives the
design's order in the specification (Accesses), and changes no RTL.

A simulation probe of the RTL, not kept, first sent a write of A, then a
result read and a write of B with 0 to 3 idle ring cycles between them, six
times each: every result read returned done with A, and ``WINDOW_BASE``
then read B. Commit 108f85c keeps the check as a unit test
(``doc/verification.rst``, A result read with an access right behind it):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make test-result-read``
   * - The RTL of release 1.6
     - PASS, 96 trials at gaps of 0 to 3 idle cycles and eight phases of
       the core clock, every result read done with A, every second access
       done at once
   * - A copy that answers pending when the edge that sends word 2 takes
       the next access (``tests/cases/result_read_early_replace.patch``)
     - FAIL, 24 errors: every trial with no idle cycle

The ring reset's test moved its ring driver and monitor to
``tests/ring_host.svh`` in the same commit, and prints the same lines as
before. CI passed at commit 108f85c in a fresh clone with an empty HOME, in
694 s.

Not run
-------

- Magic's full rules, which did not finish on release 1.4's layout
  (``runs/16-release-1-4.rst``, Density and Magic's rules), and the density
  rules on the block alone, which fail without fill.
- The earlier attempts at the core skew, on this base.
