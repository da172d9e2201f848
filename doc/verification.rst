Verification
============

The testbench (``tb/``) drives the block at its ports only and checks every
record, status and register read against the reference model
(``tb/pse_model.sv``), which is written from the specification in
``doc/interface.rst``. Each run is selected by ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. All twelve runs take about 13 s in the
sign-off's Verilator build.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Sustained passes over full windows: 550.1 Msymbol/s, a window in
       1,024 cycles, match latency 7 cycles, and the activity for power
   * - ``backpressure``
     - ``report_ready`` held low, toggling and in bursts, hit pairs, and the
       largest pass (16 records in every row, 16,384 in all)
   * - ``counters``
     - Hand-worked searches, every step flag, and repeat counts around each
       counter's bounds, entered from every lane
   * - ``config``
     - Every register of the map, unmapped addresses, refusals in each pass
       state, register isolation, table and capture access
   * - ``ring``
     - Ring framing: other nodes' frames, cut and stray words, busy frames
   * - ``fill_pass``
     - Fill at full rate, partial windows, stop and start in every state
   * - ``reset_core``, ``reset_ring``, ``reset_both``
     - Each reset alone and both together at the minimum length, in
       mid-traffic and in each cycle of a transfer between the clocks, with
       an access in the first cycle after the reset ends. A write whose
       fifth word was sampled before a ring reset must reach the engine.
   * - ``random`` (seeds 1 to 3)
     - Random programs, data, ready and fill patterns

Register map coverage
---------------------

Every register that the map names is read or written, and each value is
checked against the specification. "Every pass run" is every run but
``ring``.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Runs
   * - ID
     - 0x0000
     - Read, write ignored
     - Every run at start-up, ``config`` after writes
   * - CONTROL
     - 0x0001
     - Write, reads 0
     - Every pass run (start, rearm), ``fill_pass`` (stop, stop with
       start), ``config`` (refused rearm, start during a pass, read)
   * - STATUS
     - 0x0002
     - Read
     - Every pass run after every pass, the reset runs after reset
   * - FILL_COUNT
     - 0x0003
     - Read
     - ``workload``, ``fill_pass``, ``config``, the reset runs
   * - ROWS_DONE
     - 0x0004
     - Read
     - Every pass run, ``fill_pass`` after stops, the reset runs
   * - MATCHES_SENT
     - 0x0005
     - Read
     - Every pass run, 16,384 in ``backpressure``, the reset runs
   * - STALL_CYCLES
     - 0x0006
     - Read
     - ``workload`` (0), ``backpressure`` (exact and bounded), the reset
       runs
   * - DROPPED
     - 0x0007
     - Read
     - ``fill_pass`` after stops, ``config``, the reset runs
   * - WINDOW_BASE
     - 0x0008
     - Read and write
     - ``config``, ``ring``, the reset runs, and in every record
   * - STATUS_MASK
     - 0x0009
     - Read and write
     - ``config``, ``ring``, the reset runs, used by ``workload``,
       ``counters`` and ``random``
   * - POSITION[p]
     - 0x0100 to 0x013F
     - Read and write
     - ``config`` (all 64), the reset runs, every pass run
   * - COUNTER[c]
     - 0x0200 to 0x0207
     - Read and write
     - ``config`` (all 8), ``reset_core``, ``reset_both``
   * - CLASS[l][v]
     - 0x1000 to 0x17FF
     - Read and write
     - ``config`` (all values, reads in every lane), every pass run
   * - CAPTURE[w]
     - 0x4000 to 0x47FF
     - Read and write
     - Every pass run, ``fill_pass`` (reads), ``config`` (words 0, 3 and
       1,023 in both halves)

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. The
testbench catches 28 of the first and 19 of the second. The three that
survive change nothing that the ports can show under any stimulus that the
specification allows. A comparison of every change of every output, over all
twelve runs and five more random start states, was the same with and without
each of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports can see it
   * - The clock of the POSITION[31] clock gate inverted
     - The register then loads at the falling edge inside the decode cycle
       of its ring write, half a cycle before the rising edge, with the same
       data. At that rising edge only three groups of registers read
       POSITION[31]: the register read data, which a write never returns;
       the class lookup's qualifiers, which reload on every idle cycle; and
       the state update's span registers, which load only at a pass clear
       or on a valid row. A write is refused unless the pass is idle, so no
       row is in the pipeline, and from the next edge on both designs hold
       the same state.
   * - Bit 17 of MATCHES_SENT's increment stuck at 0
     - A start or a core reset clears MATCHES_SENT, and one pass sends at
       most 16 records a row over 1,024 rows, which is 16,384 (2^14). Bits 15
       to 31 are never set. ``backpressure`` checks the count of the largest
       pass.
   * - ``row_valid`` of the capture store without its reset
     - While the core is in reset, the pipeline advance is held high and the
       stop flush low, so the first core clock edge of a reset clears
       ``row_valid``, and both clocks must run for at least 8 ring cycles of
       every reset. Before that edge, ``row_valid`` reaches only a register
       that is held in reset and a table read whose data the next read
       replaces.

Ring reset after a taken access
-------------------------------

The testbench checks that a write taken before a ring reset reaches the
engine, but it never reads the result register after the reset. A unit test
of the whole block (``tests/ring_reset_tb.sv``) does, with a ring driver and
a monitor in the place of the next node (``tests/ring_host.svh``). At 36 offsets, from
1.0 to 102.5 ns after the edge that samples the fifth word in steps of
2.9 ns (0.4 of a core period), it sends a write, asserts ``ring_rst_n`` for
320 ns with the core reset high, and sends three result reads from the first
cycle after the release.

.. list-table::
   :header-rows: 1

   * - Access before the reset
     - What must be read after the release
   * - A capture write while the fill is open, which the core refuses
     - Three result reads done with data 0, so the refusal did not reach
       the result register after the release
   * - A write of a new value to ``WINDOW_BASE``
     - Three result reads done with data 0, then a read of ``WINDOW_BASE``
       taken at once, done or pending, with the new value
   * - The end of the sweep
     - ``WINDOW_BASE`` holds the last value and ``STATUS_MASK`` its own

Every frame must come back 8 ring cycles after it entered, with words 0 and
1 unchanged, and ``ring_out_valid`` and ``ring_out_first`` must stay low in
the reset. The refused write is there because a write that completes late
leaves done with data 0 in the result register, the reset's own value, so
only a refusal shows an outcome that arrives after the release.

``make test-ring-reset`` runs the test and passes when it prints ``ring
reset: PASS``. ``make test-ring-reset-bad`` runs it on a copy of the RTL
whose acknowledge synchronizer is held in the ring reset
(``tests/cases/ring_reset_late_ack.patch``), where the access completes
after the release, and passes only if the test fails on the result
register. Both run in CI and take about a second. On the RTL before the
mend of the ring reset, the test fails with the write lost at the 15
offsets from 1.0 to 41.6 ns.

A result read with an access right behind it
--------------------------------------------

The Accesses section of the interface specification fixes a result read's
answer at the edge that sends its word 2, and a read or write right behind
the result read is taken at that edge at the earliest. A unit test of the
whole block (``tests/result_read_tb.sv``), with the ring driver and monitor
that it shares with the ring reset test, checks that such an access never
changes the answer. After both resets are released together at power-up,
each trial writes a fresh value A to ``WINDOW_BASE`` and follows it to done. It then sends a
result read and a second access with 0 to 3 idle ring cycles between the
frames. With no idle cycle, the second frame's fifth word is sampled at the
edge that sends the result read's word 2, so the access is taken at that
edge.

Each gap runs with each second access in 8 trials. Before a trial the test
waits four or five idle ring cycles, alternately, and stretches one low
phase of the ring clock by less than a core period, so that the result
read's first word is sampled 0.5 to 7.5 eighths of a core period after a
rising core edge. A probe of the RTL, not kept, saw the first words land at
those eight phases, and the second access's outcome reach the result
register 4 or 5 ring cycles after it was taken, depending on the phase.

.. list-table::
   :header-rows: 1

   * - Second access
     - What must be read
   * - A write of a fresh value B to ``WINDOW_BASE``
     - The result read done with A in words 2 and 3. The write ends done
       with B, and a read of ``WINDOW_BASE`` then gives B.
   * - A read of ``ID``
     - The result read done with A. The read ends done with the ``ID`` read
       after power-up, whose bits 31:16 are ``0x5053``.
   * - A read of ``WINDOW_BASE``
     - The result read done with A. The read ends done with A.

A second access that leaves pending is followed with result reads to its
outcome, and must leave words 2 and 3 unchanged. Busy or core in reset is
counted as an error, because the previous access is long done, and the frame
is sent again. Every frame must come back 8 ring cycles after it entered,
with words 0 and 1 unchanged. The test prints one line for each gap and
second access, with the number of result reads done with A and how each
second access ended. On the RTL every second access leaves done at once,
since its outcome arrives by the edge that sends its own word 2, so the
test never follows a second access from pending.

``make test-result-read`` runs the test and passes when it prints ``result
read: PASS``. ``make test-result-read-bad`` runs it on a copy of the RTL
whose ring node answers a result read with pending when the edge that sends
its word 2 takes a read or write (``tests/cases/result_read_early_replace.patch``),
and passes only if the test fails on the answer of a result read. On that
copy the 24 trials with no idle cycle fail and the 72 with one to three
pass. The run simulates 161 us. Both targets run in CI and in the unit
checks of ``make signoff``, and take about a second. The test was not run
in Verilator.

Metal fix
---------

The metal fix of both revisions holds ``DROPPED`` at 65,535 and reads
version 2 in ``ID``. Its RTL and testbench are copies of ``rtl/`` and
``tb/`` that ``make metal-fix-sources`` patches in ``build/metal-fix/`` from
``eco/metal_fix/``, and makes again whenever a source or a patch changes.
The testbench patch changes only the reference model, so the same twelve runs
check the new ``ID`` at every start-up and in ``config``, and ``DROPPED``
after every stop in ``fill_pass``, in ``config`` and after the resets. Their
time is that of the base revisions. You run them on the patched RTL with
``make metal-fix-bench``, and coverage and mutants with
``make metal-fix-function``.

No run of the testbench comes near the limit, since a stop drops at most 31
records and the limit takes over 2,000 stops. The limit is tested at the unit
level instead. ``tests/config_regs_tb.sv`` drives the ``flush`` and
``flush_dropped`` ports of ``config_regs`` directly and reads the registers
through its bridge port.

.. list-table::
   :header-rows: 1

   * - Step
     - What must be read
   * - Core reset
     - ``ID`` is ``0x5053`` with the number of counters and version 2,
       ``DROPPED`` is 0
   * - Stops of 31 records up to 65,534, then a stop of none
     - 65,534
   * - A stop of one record
     - 65,535
   * - Stops of 31 records and of none
     - 65,535
   * - Core reset, stops up to 65,534, then a stop of 17 records
     - 65,535
   * - A stop of one record
     - 65,535

``make test-config-regs`` runs the test on the patched RTL and passes when
it prints ``config regs: PASS``. ``make test-config-regs-bad`` runs it on
the base RTL, where it must fail with ``DROPPED`` wrapped to 15 after the
stop past the limit and with version 1 in ``ID``. It then runs it on two
mutants of the saturation (``tests/cases/``), which must fail too. Both
targets run in CI and take about a second.

The mutant draw of the metal fix's configuration catches 28 of 30 and 19 of
20, with the three survivors listed above, and draws nothing in the
saturation. The two mutants below were made by hand in the draw's form and
applied to the patched RTL. All twelve runs of the testbench pass with each
of them, and the unit test fails.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the unit test reads
   * - The saturation's condition (``dropped_sum[16]``) stuck at 0
     - ``DROPPED`` wraps, 30 after one more stop at the limit and 15 after
       the stop past it
   * - Bit 0 of the held value (``16'hFFFF``) inverted
     - ``DROPPED`` holds at 65,534 after every stop that would carry it past
       65,535
