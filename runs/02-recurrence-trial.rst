Placed trial of the state update
================================

The state update (``nfa_update`` with its repeat counters) was synthesized
alone, placed as one compact block, given a clock tree and repaired, then
timed at the slow corner with scan flops, clock gates, 5% OCV and 0.218 ns of
setup uncertainty (``make trial-nfa``). Its inputs start at a scan flop's
clock edge and its outputs get half the period.

.. list-table::
   :header-rows: 1

   * - Run
     - Counters
     - Cells
     - Worst setup ns
     - TNS ns
   * - First RTL
     - 16
     - 36,657
     - -1.078
     -
   * - Second RTL
     - 16
     - 26,115
     - -0.503
     - -72.2
   * - Second RTL
     - 8
     - 16,096
     - +0.001
     - 0.0

The first RTL spread every counter's flags for the counts 1 to 4 and count+1
to count+4 over all 64 positions of every lane, which cost area and put the
position masks in the lane chain. The second keeps each counter's flags at
the counter and applies a lane's own entry only at the lane just before, and
the saturating distances to min and max are stepped by four each row.

With 16 counters the worst path ran from ``live_state`` through four lane
closures into a counter's distance register (53 cells, 6.60 ns of cells).
With 8 counters the worst path is ``live_state`` to the lane-3 state register,
40 cells and 6.23 ns of cell delay, with 0.06 ns of wire delay over 1.4 mm of
wire, and the trial meets the period. The review's rule (a miss of more than
5% bounds the skip chain) does not apply, so the specification puts no bound
on skip chains. The RTL keeps the parameter ``SKIP_LEVELS`` at its unbounded
default of 6.

Not measured here: the wire from the table edges and to the reporter in the
full floorplan, which the placed block shows.
