Release 1.3: electrical limits, write data, the metal fix for timing
===================================================================

Release 1.3 closes release 1.2's open items on one new base layout. Each
change was first settled on release 1.2's routed database (run r4a), and
then one base flow carried all of them. Runs b1 to b7 are those bases, with
the ECO revision and both metal fixes made on each by the same scripts.

The three wires over the load limit
-----------------------------------

Sign-off's electrical check failed on r4a, and on every revision built from
it, on three routed wires of the scan distribution. Each is driven by a
size-1 cell and crosses a row of SRAMs, which block Metal1 to Metal4, so the
global router took each about 750 um east to the channel between the macro
columns and back. Cell names are r4a's:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Function
     - Box, routed length, layers
     - Load, sink slew (shift, slow)
   * - ``net6726`` (``rebuffer6726``, inv_1)
     - the scan enable's branch to the west core registers (``SCE`` of
       ``u_fill_writer.input_data`` and the capture store's west word)
     - 228 um, 2,188 um: Metal5 1,603, Metal4 372, Metal3 207
     - 434 fF, 2.788 ns
   * - ``net6724`` (``rebuffer6724``, buf_1)
     - the scan enable's branch to the ring domain
       (``u_ring_node.stage_data``)
     - 435 um, 2,016 um: Metal5 1,485, Metal4 420, Metal3 107
     - 417 fF, 2.733 ns
   * - ``net124233`` (``max_cap156271``, buf_1)
     - scan chain 7's input from the ``scan_in[7]`` port buffer
     - 341 um, 1,905 um: Metal5 850, Metal3 743, Metal2 223
     - 419 fF, 2.707 ns

The tree stage left the three drivers at inv_2, buf_4 and buf_2 across a
macro row. The global-route stage's repairs read only the functional mode,
which holds ``scan_en`` and ``scan_in`` at 0, and sized all three down to
size 1 (RSZ-9702 names such ports). The global routes already held the
detours. Sign-off leaves constant pins out of the load check, so the loads
fail only in the shift mode, while the slews fail in both. Nothing after
those repairs checked the library's limits in the shift mode: the timing
ECO repaired timing only, and its guard refused its whole result on r4a
for 0.001 ns of setup.

The timing ECO's count of 418 broken limits, against sign-off's 9 pins,
came from the limit each side applied, not from the extraction. Read with
sign-off's own SPEF in both modes:

.. list-table::
   :header-rows: 1

   * - Pins over 255 fF, shift mode, slow corner
     - Count
   * - under a 600 fF limit (size 2)
     - 128
   * - under a 1,200 fF limit (size 4, and the inputs driven as buf_4)
     - 41
   * - under a 2,400 fF limit (size 8)
     - 27
   * - under a 4,800 fF limit (size 16)
     - 11
   * - over the pin's own library limit (sign-off's list)
     - 3

201 of the 210 are over in both modes and 9 in the shift mode alone, the 3
among them, and sign-off's 3 are over at every corner. With each pin held
to its library limit the router reads exactly sign-off's 3 loads and 6
slews.

The timing ECO (``flow/closure.tcl``) now counts limits at each pin's
library limit in both modes, and runs a limit repair in the shift mode 15%
under those limits ahead of its timing round, kept on its own. Given
sign-off's timing folder (``CLOSURE_SIGNOFF_LIMITS``) it mends only the nets
of sign-off's own limit reports. On r4a's routed design with sign-off's list
it resized the three drivers (+44 um2), the reroute took the wires up the
strip at the die's west edge (440, 466 and 390 um), and the loads fell to
66 to 110 fF. Sign-off's electrical items all passed there, with setup
+0.144 ns, hold +0.037 ns and recovery +3.612 ns. A repair on the global
routes was tried first and dropped: the estimates read these wires at 0.55
to 0.60 of sign-off's loads, so the three drivers were sized up in one trial
and left in the next, and 50 to 332 buffers went in elsewhere.

On every new base the limit repair found nothing to do (0 pins over in
either mode before it), since the sizes of the scan distribution now come
out of the tree stage unchanged, and sign-off's electrical check passed on
all four levels.

The configuration write data
----------------------------

In r2 the write data to capture bank 0 ran through 28 buffers. The repair
behind the tree stops without progress: it goes by the worst end, the state
update's ``in_range[3]``, which needs a period of 7.764 ns, and once its
steps there gain less than they cost at the area price it ends (RSZ-9933),
leaving every other end short of its margin (RSZ-9945, 306 ends on r4a). The
miss is over 4% of the period, so the closing at higher prices never runs
(RSZ-9962). Room was not short (860,000 um2 free), and neither iterations
nor passes limited it. The write data ends were in the set left behind.

``flow/write_data_tree.tcl`` now builds the distribution once after the
tree and before the repairs (``doc/plan.rst``, Write data distribution). Its
first form sized every driver one step up (buf_2 to buf_8), and on r4a's
placement at global route it raised the capture banks' setup from +0.36 to
0.88 ns to +3.59 to 4.05 ns and the tables' hold from +0.113 to +0.157 ns.
On the first new base (b1) that form spent 9,380 um2 on 338 buf_8, 177
buf_4, 128 buf_2 and 278 delay cells, the base came to 792,203 um2, over the
goal, and setup read -0.032 ns. From b2 on the trees use buf_1 to buf_4, the
smallest sizes whose slews stay under 1 ns, and need fewer pads: 1,270 um2
and 121 delay cells.

Worst write data slack, ns, from each sign-off run:

.. list-table::
   :header-rows: 1

   * - Path
     - r4a (release 1.2)
     - release 1.3
   * - Setup, slow corner, capture banks
     - +0.885
     - +1.693
   * - Setup, slow corner, class tables
     - +2.663
     - +4.794
   * - Hold, fast corner, class tables
     - +0.037
     - +0.161
   * - Hold, fast corner, capture banks
     - +0.102
     - +0.162

The metal fix for timing
------------------------

Release 1.2's fix built the wrap of ``DROPPED`` from the sum's late top bit
and missed by 2.768 ns. The new delta takes the register's own
``&dropped[15:5]`` (``doc/plan.rst``, Metal fix, with the arrival table at
the slow corner): bits 15 to 5 take ``sum | high`` and bits 4 to 0 take
``sum | (high & !sum[5])``. Each late sum bit passes one gate, and the reach
that its slack leaves is 145 um for bit 15 and about 200 um from bit 13
down. Within 200 um of the ``DROPPED`` flops r4a held 3 clusters with 21
gates, 3 of them MUX2, the only kind there that makes an OR in one gate,
against the 63 gates that the delta needs in r4a's kinds.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Functional setup, slow corner
   * - Release 1.2's delta on r4a (sign-off)
     - -2.768 ns
   * - Early-term delta, late bits mapped first, r4a
     - -2.085 ns
   * - Early-term delta, shared term mapped first, r4a
     - -0.970 ns
   * - The same on the register clusters of the new base (b3)
     - -0.375 ns
   * - ID bit 1 taken ahead of its last gate, decode gates at their
       registers (b3)
     - -0.025 ns
   * - Clock time lent to ends up to 0.07 ns over the ECO's margin (b4)
     - -0.001 ns
   * - The same up to 0.12 ns (b5)
     - +0.002 ns
   * - The spare plan's registers lent up to 0.25 ns (b6)
     - +0.003 ns
   * - The spare plan's registers lent up to 0.47 ns, keeping that margin
       on the paths they start into the plan's registers (b7)
     - +0.070 ns

The spare plan therefore adds clusters of seven AND-OR gates within 200 um
of every register of eight bits or more in the configuration block, the pass
sequencer and the reporter's control, and keeps a flop in every sixth
lattice cluster (12 in place of 23, since neither fix used one). On b3 the
wrap met its budget (bit 15 +1.4 ns through the fix), and the misses moved
to the ends that the fix shares with the base's own late paths:

- ``read_data[1]``, whose base path kept 0.12 ns and took the ID's OR after
  its last gate (-0.375 ns). Its last gate is a NAND2B with the late path on
  A_N and 1.26 ns of slack on B, so the delta now clears B at ID, which sets
  the output there and leaves the late input alone. The metal-fix script
  taps a driver's input pin for that.
- ``read_data[2]`` and ``read_data[5]``, which the fix does not change but
  whose paths start at the address registers that the ID decode loads: the
  decode added 26 fF to ``address[5]``'s output and 0.14 ns to the read
  mux. The decode's gates now stand at the registers they read.
- ``read_data[0]``, whose AND gate after the base's last NAND2 costs
  0.2 ns, and ``DROPPED`` bits 0 to 3, whose wrap gates were mapped 300 um
  away once bits 5 to 15 had taken the AND-OR spares. The mapping now ranks
  gates by the slack their path leaves, and the wrap of bits 0 to 4 goes
  before bits 8 to 5.

The base's timing ECO then lends clock time (below) to the registers that
the spare plan serves, up to 0.25 ns over its margin, since a one-gate fix
costs a gate and two legs there.

The spacing faults
------------------

The three faults of release 1.2's fixes came from the fix's own scripts.
Where a net that reaches above Metal3 keeps its old wire as a held twin and
gets a new branch, the old via pads are 5 nm wider than the wire, and the
branch joined 0.175 um (Metal2, ``address[8]``) and 0.145 um (Metal3, the
read data net of ``read_data[0]``) from them, which leaves a notch under
the 0.21 um rule once both halves are one net. The router reported both
against the twin, and the route script drops every violation between a net
and its twin. The splice now fills each gap narrower than the layer's
spacing between new and old shapes of such a net. The third (M1.b) was a
via pushed one track off a pin beside a neighbouring spare, whose
obstruction stayed when the retry barred the neighbour. A fault on no used
spare now bars the nearest spare on the fix's own nets. On r4a both fixes
then passed sign-off's routing and drc checks with no marker, and on the
new base every fix run reported 0 routing violations.

Views at a top
--------------

Release 1.2 gave the cause of the views' ring misses as each port group
counting from its own port registers. Sign-off's table shows one reference
register for each clock instead, the one nearest the tree's mean
(``u_ring_node.stage_data[118]`` at 1.272 ns for the ring on r4a). The gap
was one of time frames. The Liberty arcs count from an ideal edge at the
block's clock pin, while sign-off and the integration notes' insertion table
drive the clock pins with ``sg13g2_buf_4``, which puts the trees about
0.12 ns (core) and 0.19 ns (ring) later at the slow corner. The top then
placed the outside registers at sign-off's mean, in the other frame, and did
not derate that latency. A driver put back on the clock ports of the views'
session left the written model unchanged, and a mean over each group's own
port registers fitted ``ring_in`` but left the core groups 100 to 200 ps off.

The views' session now measures each mode's reference-register latency as
the model counts it and writes it beside the views
(``pse_latency_slow.txt`` and ``pse_latency_fast.txt``). The integration
notes derate it late by 1.05 for setup and early by 0.95 for hold, and
``make views-compare`` builds the top's port delays from those files,
compares func and shift at the slow and fast corners, and allows no
expected difference. On r4a's four revisions 34 comparisons had been over
50 ps. After the change the worst was 34.2 ps, and on release 1.3's four
revisions every one of the 184 comparisons that sign-off gives a figure for
is within 24.7 ps. The ECO revisions' ``report_ready`` hold has no path in
sign-off's table, and those 8 stay uncompared.

New bases and the timing ECO
----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Area um2
     - Setup ns (sign-off extraction)
     - Hold ns
     - Result
   * - b1
     - every release 1.3 change, write data trees buf_2 to buf_8
     - 792,203
     - -0.032
     - +0.091
     - failed: area over 788,513, state update's counters
   * - b2
     - write data trees buf_1 to buf_4
     - 778,383
     - +0.021
     - +0.116
     - setup under +0.050 on two ``in_range[3]`` ends
   * - b3
     - timing ECO lends clock time to late ends
     - 778,456
     - +0.101
     - +0.099
     - sign-off passed every check but the record
   * - b4
     - ends up to 0.07 ns over the ECO's margin lent time
     - 778,711
     - +0.092
     - +0.117
     - base metal fix -0.001 ns
   * - b5
     - ends up to 0.12 ns over the margin lent time
     - 778,911
     - +0.095
     - +0.117
     - base metal fix +0.002 ns
   * - b6
     - the spare plan's registers lent up to 0.25 ns
     - 778,940
     - +0.141
     - +0.118
     - base metal fix +0.003 ns, ``DROPPED[15]`` and ``read_data[0]``
   * - b7
     - the spare plan's registers lent up to 0.47 ns
     - 779,020
     - +0.141
     - +0.119
     - release 1.3, base metal fix +0.070 ns

b1 is the failed new base. Its write data trees were sized for speed the
paths did not need, and the faster trees needed more hold padding. Its
functional setup missed on the state update's counter ends
(``g_counter[*].u_counter.in_range[3]``), 46-gate recurrence paths that had
read +0.144 ns on r4a and sit at the edge of what the placement gives.

On b2 the same ends read +0.021 and +0.047 ns, and the timing ECO's setup
repair found no move (RSZ-9933 at an area price of 69% for 1% of the
period, with -area_per_period 81 and high effort, with and without cell
moves). Those registers start paths with over 0.5 ns to spare and keep over
0.1 ns of hold, so the ECO now lends them clock time: a buf_1 ahead of the
clock pin of each late register whose own paths keep 0.15 ns beyond the
margin and whose hold keeps 0.06 ns, and the result is kept only if no
figure got worse. On b2's routed design it delayed 10 registers and raised
the ECO's reading from -0.042 to +0.062 ns.

b4 to b7 change only the timing ECO, on b2's routed design (b6 and b7 ran
the placement again for the spare plan's register class, which moved to
the shared mix file, and it came out the same). The base's own figures
hardly moved, and each step was aimed at the metal fix's misses, read on
the fix's layout with sign-off's extraction. On b5 the last miss was
``read_data[0]``, whose AND gate after the base's last NAND2 cost 0.3 ns
with the register not lent, since its base slack was over the lending
target. On b6 the spare plan's registers were lent up to 0.25 ns, but
``u_reporter.hits[14]``, lent for its own margin, launched the ``DROPPED``
sum 0.1 ns later, and bit 15's gate on a spare 67 um away costs about 0.5
ns. From b7 the target for those registers is the cost of a one-gate fix
with a spare 100 um away, and a register lent for a fix's margin alone keeps
that margin on the paths it starts into the plan's registers. b7 delayed 71
registers.

The fix's arrival table read again on b7, slow corner, at the ``DROPPED``
flops before the fix:

.. list-table::
   :header-rows: 1

   * - Bit
     - 15
     - 14
     - 13
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4 to 0
   * - Sum arrives, ns
     - 7.747
     - 7.684
     - 7.555
     - 7.393
     - 7.283
     - 7.015
     - 6.877
     - 6.687
     - 6.663
     - 6.338
     - 6.217
     - 4.845 to 5.971
   * - Slack, ns
     - 0.709
     - 0.769
     - 0.920
     - 1.080
     - 1.193
     - 1.450
     - 1.587
     - 1.767
     - 1.804
     - 2.128
     - 2.250
     - 2.481 to 3.603

Within 200 um of the 16 flops (centre 1,778, 658 um) lie three lattice
clusters with 21 gates, 3 of them MUX2, and 9 AND-OR spares of the register
clusters, so 12 spares that give an OR in one gate, where r4a had 3. The fix
put bits 15 to 10 on one register cluster 67 to 108 um from their flops and
bit 9 at 116 um, and bits 8 to 0, which keep 1.77 ns or more, at 169 to
288 um. It used 49 spares (a21o 14, a21oi 8, buf 3, inv 1, mux2 5, nand2 8,
nor2 9, xor2 1) and no flop.

Release runs
------------

One ``make signoff`` in a clean checkout of commit 2f08ac2 built the base,
the ECO revision and both metal fixes in 97 minutes, signed off all four and
ran every own check. The layouts matched those of the working tree exactly
(the same DEFs), and all four printed SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup ns
     - Hold ns
     - Area um2
     - Power mW
     - Verdict
   * - Base
     - +0.141
     - +0.119
     - 779,020
     - 12.810
     - PASS (29 passed)
   * - ECO revision
     - +0.141
     - +0.119
     - 783,955
     - 12.821
     - PASS (29 passed)
   * - Base metal fix
     - +0.070
     - +0.121
     - 779,020
     - 12.816
     - PASS (30 passed)
   * - ECO metal fix
     - +0.070
     - +0.121
     - 783,955
     - 12.826
     - PASS (30 passed)

Against release 1.2's base, the write data trees and the lighter spare flops
took 0.39 mW off the workload power, and the area fell by 2,204 um2 with
1,463 um2 more spares. The ECO round added 210 cells (209 repeaters and one
antenna diode) and moved none. The first three runs found no locked limits
beside the checkout and showed the lock check as not applicable; the fourth
ran it and passed, as did CI (``make ci`` in 307 s at the same commit).
Density rules on the block alone and Magic's full rules were not run.

The four ``--release`` runs followed in the same checkout and printed
SIGNOFF PASS (31, 31, 32 and 31 checks passed), with the lock and the record
checked. At a release of over 10,000 cells sign-off leaves out the kit's
extra DRC rules, which the first runs had passed. The figures in the README
were compared with the reports of these runs.
