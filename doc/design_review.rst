Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
fault below was shown with a failing case. The plan and the specification
carry each fix, and the last column names the testbench run (``+test=NAME``)
or the layout run that covers it. A second review of the plan added the cases
R1 to R4.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A registered ``report_ready`` learns of a taken record one cycle
       late, so the record is sent twice, or a gap after every record halves
       the throughput.
     - High
     - ``report_ready`` drives the output register's load enable and the
       FIFO read directly, the one unregistered port. Its budget is 3.75 ns.
     - ``backpressure`` (ready toggling every cycle and held low), the
       ``workload`` throughput figure, ``report_ready`` paths in sign-off
       timing of both revisions
   * - Back-to-back ring writes during a table load find the bridge busy and
       are lost, and writes during a core reset vanish without a mark.
     - High
     - Every frame for the node returns a status (done, pending, busy, core
       in reset, refused). One access at a time, its outcome kept in a
       node-local result register. Commands are idempotent, so a retry is
       safe.
     - ``config`` (back-to-back writes with retries), ``reset_core``
       (writes during core reset)
   * - A reset of one domain during a bridge transfer returns 0 as a done
       read, or writes 0 to address 0.
     - High
     - The held address, write data and read data have no reset. A core
       reset clears the core half of the handshake, and an access that the
       core has answered completes with that answer. A ring reset clears
       the frame state and leaves the ring half to finish an access already
       taken. The minimum reset length covers the handshake's return to
       idle.
     - ``reset_core``, ``reset_ring``, ``reset_both`` (assertion swept across
       every cycle of a transfer, minimum length, random start state, access
       in the first cycle after reset)
   * - ``A B{2,3}`` with an accepting counted ``B`` reports a match after one
       ``B``.
     - High
     - A counted position accepts only with its new count within
       [min, max]. Each counter's in-range flag is registered per lane at S5
       and qualifies the accept at S6.
     - ``counters`` (counts below min, at min, at max, above max, accepting
       counted steps)
   * - ``B? C`` with an optional first step never matches ``X C``.
     - Medium
     - The start vector has a bit for every position and passes through the
       skip closure like an active predecessor.
     - ``counters`` (expressions that begin with optional steps), random
       programs
   * - A start during a full-rate fill writes accepted words into the banks
       while the pass reads them, and words 1,025 and 1,026 wrap onto words
       0 and 1.
     - High
     - ``fill_ready`` falls ahead of the window end and as soon as a start
       is pending. The pass waits for the fill write pipeline. The capture
       never wraps.
     - ``fill_pass`` (start during a full-rate fill, fill to the window end)
   * - A stop after a long stall with a full FIFO either blocks the host,
       withdraws ``report_valid``, or resumes stale rows under a new program.
     - Medium
     - A stop clears S0 to S6, the hit register and the FIFO, keeps the
       output register until it is taken and counts the dropped records.
       Configuration writes are refused while a pass is active.
     - ``fill_pass`` (stop during a long stall, stop mid-pass, start after
       stop)
   * - The recurrence misses the period at the slow corner once scan-flop
       setup, OCV and the wire of a placed cluster are counted.
     - High
     - Counter flags from registered distances, pre-decoded configuration,
       a parallel-prefix closure, and the recurrence placed as one compact
       cluster. A placed trial comes first.
     - Placed trial of ``nfa_update`` at the slow corner, then the placed
       block (run records)
   * - Utilization was divided by the core less the keep-out, and the flop
       estimate of 4,100 was low.
     - Medium
     - One definition (the flow's, over the whole core), measured on the
       floorplan database. About 5,500 flops and a core of about
       2,127 x 1,418 um.
     - First synthesis cell and flop counts, the floorplan check in CI
   * - R1. A ring read of a capture bank or class table during a stalled
       pass replaces the SRAM's held read data, and a capture access during
       fill collides with an accepted word.
     - High
     - Every table and capture read is refused while a pass is active, and
       capture accesses also while the fill is open or a word is being
       written.
     - ``config`` (reads in each pass state), ``fill_pass``
   * - R2. A start on a partly filled window searches stale rows of the
       previous window.
     - High
     - A pass reads exactly the words accepted since the last rearm
       (``FILL_COUNT``). The fill stays closed until the next rearm.
     - ``fill_pass`` (partial window after a full one)
   * - R3. A core reset cannot clear the class tables, so stale rows enter
       positions after a new program is loaded.
     - High
     - SRAM content is undefined after a core reset, and the host rewrites
       every class table row and the capture before the next start.
     - ``reset_core`` (random SRAM content, full rewrite, no stale match)
   * - R4. A configuration write refused during a pass is reported as done.
     - High
     - The bridge returns a refused flag with the acknowledge, and refused
       is a frame and result status.
     - ``config`` (a write in each pass state)

Spare cells and the metal fix
-----------------------------

The plan for release 1.2, which adds spare cells to the base layout and makes
one functional change by metal only in each revision, was reviewed once more
with the block as released in 1.1. These cases were shown:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1. Spare flops are scan flops, and the own scan checks count every
       ``sg13g2_sdf`` cell, so unchained spares fail the scan shift check on
       every netlist and the floorplan check at placement. Spares made
       before stitching would be chained.
     - High
     - The spares are made after the chains are stitched, under the prefix
       ``spare_``, which the scan checks leave out of their coverage and
       nothing else.
     - ``check-scan`` and ``check-floorplan`` on every revision, with their
       failing cases; ``check-spares`` and its failing case
   * - S2. The bench already has twelve runs, and ``DROPPED`` rises by at
       most 31 a stop, so reaching 65,535 takes over 2,000 ring writes, too
       long for gate-level runs.
     - Medium
     - The top-level bench checks the new ``ID`` and ``DROPPED`` below its
       limit. A unit test of the configuration registers reaches the
       saturation and one more stop.
     - ``test-config-regs``, and ``test-config-regs-bad`` on the base RTL and
       two mutants of the saturation; the patched bench in CI and at sign-off
   * - S3. Spare flops on the ungated clock and a better balanced tree add
       power, while release 1.1 stood only 0.25 mW under its goal.
     - Medium
     - The power goal adds the spares' own power on the workload, and where
       skew and power pull apart the power goal stands.
     - Sign-off power with its goal in each of the four configurations
   * - S4. A ``dont_touch`` spare flop stops the clock tree builder.
     - Medium
     - Only the spare gates and ties are ``dont_touch``. The spare flops are
       free, and the repairs leave them alone by their prefix.
     - The clock tree stage of the first run with spares
   * - S5. A Liberty view timed at a top with ideal clocks moves every port
       group by the mean insertion delay, about 2 ns at the slow corner.
     - Low
     - The outside registers' clocks get the corner's mean insertion delay as
       latency, and the comparison is made with sign-off's figures from the
       same run.
     - ``views-compare`` at both corners on every revision

Release 1.3 closure
-------------------

The plan for release 1.3, which closes release 1.2's open items on one new
base layout, was reviewed before the work began. These cases were shown:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1. A carry lookahead over the late increment is not early, so a fix
       built on it still waits for the popcount.
     - High
     - Bits 5 to 15 take the register's own ``&dropped[15:5]``, which is
       early, and only bits 0 to 4 take the carry into bit 5.
     - The fix's arrival table (``doc/plan.rst``, Metal fix) and sign-off's
       setup on both metal fixes
   * - T2. The router and sign-off extract with the same rules, so a change
       of the layers' RC would not explain 207 nets against 3, and would
       move the placement and its measured margins.
     - High
     - The two lists are compared net by net, with the limit, mode and
       corner each side applies, before any net is mended.
     - The comparison in ``runs/`` (Release 1.3) and sign-off's electrical
       check on all four levels
   * - T3. Spare area and power added on top of the goals would loosen
       release 1.2's bars.
     - Medium
     - The goals stand, and the spares, the write data distribution and the
       repeaters fit inside them.
     - Sign-off's goals on all four levels
   * - T4. The configuration write data carries the worst hold slack of
       every level, so a distribution planned for setup alone would move
       the hold miss.
     - Medium
     - The distribution is derived at both corners, with its hold padding.
     - Both corners in ``runs/`` (Release 1.3) and sign-off's hold
   * - T5. Changes decided one after another would make two new bases and
       a stale arrival table.
     - Medium
     - Every change is settled on release 1.2's routed database first, and
       one new base carries all of them. The fix's arrival table is read
       again on it.
     - The runs table (Release 1.3)

Release 1.4 clock structure
---------------------------

The plan for release 1.4, which replaces the tree builder's stock trees with
a designed structure for both clocks, was reviewed before the work began.
These cases were shown:

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - T6. Branches balanced on placement estimates drift once routed
       (release 1.1: 0.136 ns placed, 0.292 ns on the global routes,
       0.353 ns routed), by more than the whole bound.
     - High
     - The trunk carries a non-default rule and is routed first, and the
       branches are measured again on sign-off's extraction after routing
       and their balance cells swapped in place before the timing ECO.
     - The branch latencies at each stage in ``runs/`` (Release 1.4) and the
       clock check in ``make signoff``
   * - T7. Registers on no gate, tapped off the trunk, skip a gate stage of
       0.22 to 0.5 ns, which breaks the bound and sign-off's check of port
       registers.
     - High
     - They are grouped by region into branches of their own, each behind a
       tap, and balanced like the gated branches.
     - The clock check over every sink, and sign-off's clocks check
   * - T8. Cloning the state update's gate takes 0.04 to 0.08 ns of common
       clock path off the worst recurrence paths, out of 0.091 ns over the
       goal.
     - High
     - The state update's gate is never cloned and hangs from the trunk's
       centre, so every recurrence path shares the path down to its leaves.
     - Sign-off's setup on all four levels
   * - T9. Balance delay above the gates switches every cycle and would cost
       0.24 to 0.48 mW.
     - Medium
     - Every balance cell stands below its branch's root, so behind a gate it
       switches only while the gate is open.
     - Sign-off's power goals and the clock network's power line in
       ``runs/`` (Release 1.4)
   * - T10. The latencies handed to the top move, and a top that kept
       release 1.3's would lose input budget and hold on ``ring_out``.
     - Medium
     - The integration notes give the new clock table and state the change
       against release 1.3 as an interface change.
     - ``make views-compare`` on all four revisions
   * - T11. The state update's branch spreads by about 0.2 ns on the routed
       design, and the recurrence keeps its setup through that spread: its
       state registers launch early and the counters' ``entered_last``
       registers end its paths late. Fitting every sink into the bound takes
       that setup away.
     - High
     - Seen after the release runs: the clock window after the trim met the
       bound only with +0.014 ns of setup at best, so the release flow runs
       none of it and the core skew stays open in ``signoff/pending``.
     - Runs d1 to d13 in ``runs/`` (Release 1.4, The clock window), and the
       clock check in ``make signoff``, which fails on the core skew
   * - T12. A schedule of the clock arrivals that meets the bound exists
       for the register pairs (a window of 0.12 ns allows +0.048 ns of setup
       on the timing ECO's extraction), but the clock cells below the branch
       roots can't set a leaf's arrival finely enough to build it, and on
       both runs where it was measured a move of the core's clocks moved
       the metal fixes' margin, which their spare mapping reads from the
       base.
     - High
     - Seen after the release runs: the clock schedule's best run read
       0.206 ns with the base metal fix at +0.033 ns, and with the fix's
       registers held the fix mapped another spare and missed by 0.548 ns,
       so the release flow runs none of it and the core skew stays open.
     - Runs s1 to s21 in ``runs/`` (Release 1.4, The clock schedule), with
       sign-off's slack and power checks alone on s14 and s20, and the clock
       check in ``make signoff``, which fails on the core skew

Release 1.5
-----------

This case was found after release 1.4, when the reset sweep's allowance for a
lost write was removed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1. A ring reset that falls after the edge sampling a frame's fifth
       word, and before the core's request synchronizer has seen the
       request, loses the access: the node's decode falls with its stage
       flags before the bridge loads the request, and the ring reset drops
       the request at once.
     - High
     - The node registers the take at that edge in a flag without reset,
       and the bridge's ring half has a reset synchronizer of its own that
       asserts only while both reset pins are low.
     - ``reset_ring`` (the write across a transfer must reach the engine
       whenever the reset falls after the take), at 13 ring phases, and
       ``make test-ring-reset`` (the result register after the release)
