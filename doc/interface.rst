Pattern search engine interface
===============================

The pattern search engine (``pse``) holds one capture window of 4,096 decoded
symbols and searches it for up to four expressions at once. You fill the
window over the fill stream, load a program over the configuration ring,
start a pass, and take one 40-bit match record for every match from the report
stream. This page gives everything that is seen at the ports and in the ring
registers, in enough detail to build a testbench from.

Ports
-----

Every port is registered at the block edge except ``report_ready``, which
drives the output register's load enable and the FIFO read directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 137.5 MHz (7.272 ns)
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 25 MHz (40 ns), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``fill_data``
     - in
     - 64
     - core_clk
     - Four symbols, lane 0 in bits 15:0 up to lane 3 in bits 63:48
   * - ``fill_valid``
     - in
     - 1
     - core_clk
     - A word is offered
   * - ``fill_ready``
     - out
     - 1
     - core_clk
     - The window takes a word at the next rising edge
   * - ``report_record``
     - out
     - 40
     - core_clk
     - Match record
   * - ``report_valid``
     - out
     - 1
     - core_clk
     - ``report_record`` holds a record
   * - ``report_ready``
     - in
     - 1
     - core_clk
     - The sink takes the record at the next rising edge
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - Ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ``ring_in_data`` holds a word
   * - ``ring_in_first``
     - in
     - 1
     - ring_clk
     - First word of a frame
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - Ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ``ring_out_data`` holds a word
   * - ``ring_out_first``
     - out
     - 1
     - ring_clk
     - First word of a frame
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - Scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - Scan chain outputs

Both streams use the usual valid/ready rule. A transfer takes place at a
rising edge of ``core_clk`` at which valid and ready are both high. A valid
word or record stays on the port, unchanged, until it is taken.

Symbols and records
-------------------

A symbol is 16 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Value
   * - 11:8
     - Kind (field kind from the protocol decoder)
   * - 15:12
     - Status flags from the protocol decoder

Fill word ``k`` of a window (counted from 0 since the last rearm) holds
symbols ``4k`` to ``4k+3``, lane ``i`` in bits ``16i+15:16i``. The symbol
index within the window is therefore ``4k + i``, and word ``k`` is called
row ``k`` during a pass.

A match record is 40 bits wide.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:14
     - ``WINDOW_BASE`` register (26 bits)
   * - 13:4
     - Row (fill word) of the matching symbol
   * - 3:2
     - Lane of the matching symbol
   * - 1:0
     - Expression number

Bits 39:2 together form the absolute symbol index
``WINDOW_BASE * 4096 + 4 * row + lane``.

Search function
---------------

The program is a 64-position NFA. Each position ``p`` belongs to one
expression, and the positions of one expression form a contiguous range. Each
position has the configuration bits of the ``POSITION`` register below:
advance (``adv``), self-loop (``self``), optional-skip (``skip``), start
(``start``), accept (``acc``), its expression number and a 16-bit kind mask.
The class tables map an 8-bit value to the set of positions that the value
may enter.

Symbols are consumed in index order, lane 0 to lane 3 within a row, one
symbol at a time. At the start of a pass the state ``s`` is all zero and
every counter is idle. For each symbol with value ``v``, kind ``k`` and status
``f``:

1. ``e[p] = class[v][p] AND kindmask[p][k] AND ((f AND STATUS_MASK) == 0)``
   is the enable of position ``p``.
2. ``t[p] = start[p] OR (adv[p] AND live[p-1]) OR (adv[p] AND skip[p-1] AND
   t[p-1])``, with ``live[-1] = t[-1] = 0``. A token may enter ``p`` from an
   active predecessor, from the start bit, or by skipping an optional
   predecessor that it could have entered.
3. ``cont[p] = self[p] AND s[p] AND below[p]``: an active position may stay.
4. ``n[p] = e[p] AND (t[p] OR cont[p])`` is the new state.
5. For each expression ``x`` a match is reported at this symbol if some
   position ``p`` of ``x`` has ``acc[p] AND n[p] AND inrange_new[p]``.
6. ``s = n`` for the next symbol.

For a position without a counter, ``live[p] = s[p]`` and ``below[p]`` and
``inrange_new[p]`` are 1.

Repeat counters
~~~~~~~~~~~~~~~

A counter ``c`` with bounds ``min`` and ``max`` is given to one position
``p`` (its ``COUNTER`` register). It holds the count of consecutive symbols
that the live instance at ``p`` has matched.

- When ``n[p]`` is set through ``t[p]`` (a new entry) the count becomes 1.
  A new entry takes precedence over a continuation in the same step.
- When ``n[p]`` is set only through ``cont[p]`` the count increments.
- ``below[p]`` is ``count < max``: the instance may stay only while its count
  is below ``max``.
- ``live[p] = s[p] AND min <= count <= max``: the instance may leave ``p`` only
  with its count in range.
- ``inrange_new[p]`` is ``min <= count' <= max`` for the count ``count'``
  after this step: ``p`` may accept only with its new count in range.

The compiler gives a counter only to a step that can hold one live instance.
If that rule is broken, the hardware still does exactly the above, so a
second instance restarts the count of the first. If two enabled counters name
the same position, the conditions of both apply (their flags are ANDed). A
counter whose position has no self-loop counts to 1 at most. ``max`` is at
most 255, so the count never exceeds 255.

Example: ``A B{2,3} C`` compiles to positions 0 (``A``, start), 1 (``B``,
adv, self, counter with min 2 and max 3) and 2 (``C``, adv, accept). The
input ``A B C`` gives no match, ``A B B C`` and ``A B B B C`` match at ``C``,
and ``A B B B B C`` does not match, because the fourth ``B`` finds position 1
at its maximum.

Fill
----

``FILL_COUNT`` counts the words accepted since the last rearm. Word ``k``
goes to capture bank ``k mod 4``, row ``k / 4``. The window holds 1,024 words
and never wraps.

- After a core reset the fill is closed and ``fill_ready`` is low.
- A ``CONTROL.rearm`` command opens the fill and clears ``FILL_COUNT``.
  ``fill_ready`` rises within two cycles. A word accepted while the rearm
  takes effect belongs to no window and is dropped. Rearm only a closed fill
  to avoid that.
- ``fill_ready`` is registered. It is high only while the window has room
  for every word that can be accepted before it falls, so at most 1,024 words
  are accepted, and a source that keeps ``fill_valid`` high fills all 1,024
  without a gap. With 1,023 words accepted and none offered it is low every
  other cycle, and a word offered is taken within two cycles.
- When ``FILL_COUNT`` reaches 1,024 the fill closes.
- A ``CONTROL.start`` command closes the fill. Words accepted up to the edge
  after which ``fill_ready`` stays low belong to the window and are searched.
  A rearm and a start in one write on a closed fill leave a window of 0
  words.
- A closed fill stays closed until the next rearm. Passes do not reopen it.

Passes
------

A pass reads rows 0 to ``FILL_COUNT - 1``, one row a cycle, and searches
their symbols in order. A pass on a window of 0 words ends at once with no
records.

.. list-table:: Pass state (``STATUS.state``)
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - idle
     - No pass
   * - 1
     - pending
     - A start waits for the fill write pipeline to empty
   * - 2
     - running
     - Rows are being read
   * - 3
     - draining
     - The last row has been read, records are still in the pipeline,
       the FIFO or the output register

A pass returns to idle when its last record has been taken by the sink.

Timing of a pass
~~~~~~~~~~~~~~~~

- When a start closes an open fill, call ``E`` the rising edge after which
  ``fill_ready`` stays low. A word offered before ``E`` can still be
  accepted at ``E``. The pass presents row 0 to the capture store at edge
  ``E + 3``, and row ``r`` at edge ``E + 3 + r`` as long as it is not
  stalled. A start that finds the fill closed presents row 0 at the second
  edge after it takes effect, one cycle sooner than a start that closes the
  fill.
- The record of a match in row ``r`` is on ``report_record``, with
  ``report_valid`` high, from the seventh edge after the edge that presented
  row ``r``, if the FIFO is empty and the output register is empty or being
  taken at that edge. This is the match latency of 7 cycles. The limit is 8.
- The engine sends at most one record a cycle. A row whose symbols give more
  than one record stalls the pass for one cycle for every further record.
  A pass also stalls while the FIFO is nearly full. With at most one record a
  row and ``report_ready`` high, a pass of ``N`` rows presents its last row
  ``N - 1`` cycles after its first.
- Records leave in symbol order, and for one symbol in expression order.
  No record is ever dropped or duplicated, whatever ``report_ready`` does,
  except by a stop or a core reset.

Stop
~~~~

``CONTROL.stop`` ends a pending, running or draining pass at once. It clears
the pipeline, the pending hits and the FIFO, and adds to ``DROPPED`` the
records that were in the hit register and the FIFO. Matches of rows still in
the earlier pipeline stages are discarded and not counted. The FIFO holds 16
records, and a pass stalls while a hit is pending and 15 or more records wait
in the FIFO. The output register keeps its record until the sink takes
it, so ``report_valid`` is never withdrawn. The pass state is idle from the
next cycle. A stop while idle has no effect. The fill stays closed.

Configuration ring
------------------

The ring is 16 bits wide and runs on ``ring_clk``. Every word that enters at
``ring_in_*`` leaves at ``ring_out_*`` exactly 8 ring cycles later, with its
valid and first flags, whatever it holds. The node never stalls the ring and
never inserts or removes a word. It changes only words 2, 3 and 4 of frames
addressed to it.

Frames
~~~~~~

A frame is five consecutive valid words, the first with ``first`` set.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:8
     - Node address. This node answers ``0x3C``.
   * - 0
     - 7:6
     - Operation: 0 no-op, 1 read, 2 write, 3 result read
   * - 0
     - 5:0
     - Reserved, forwarded unchanged
   * - 1
     - 15:0
     - Register address
   * - 2
     - 15:0
     - Data bits 31:16
   * - 3
     - 15:0
     - Data bits 15:0
   * - 4
     - 15:0
     - Status, sent as 0 by the host and written by the node

A frame that is cut short (a word with ``first`` set, or a cycle without
``valid``, before its fifth word) is malformed. Malformed frames and frames
for other addresses pass unchanged, and nothing is done for them. A word
with ``first`` set always begins a new frame.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 1
     - done
     - The access is complete. A read frame carries the data in words 2
       and 3, and a write frame leaves them unchanged.
   * - 2
     - pending
     - The access was taken and is not complete yet. Its outcome goes to
       the result register.
   * - 3
     - busy
     - The previous access is still in progress. The frame was not taken.
   * - 4
     - core in reset
     - The core is in reset. The frame was not taken, or the access was cut
       short by a core reset (result register only).
   * - 5
     - refused
     - The core refused the access. Nothing was changed.

Word 4 of a frame for this node leaves as ``16'h0000 | status``. A no-op
frame gets done in every state, also while an access is in progress or the
core is in reset. A read, write or result read with a status other than done
leaves words 2 and 3 unchanged.

Accesses
~~~~~~~~

The node takes a read or write when the frame's fifth word arrives, if no
access is in progress and the core is not in reset. Only one access is in
progress at a time. An access stays in progress until the bridge is idle
again, 3 ring cycles after its outcome reaches the result register. A read
or write whose fifth word arrives before then gets busy. The access crosses
to the core and back through the register bridge. The node sends a frame's
word 2 onto ``ring_out_*`` at the ring edge five ring cycles after the
frame's fifth word arrives, one ring cycle before that word leaves the node.
At that edge the node decides between done and pending for a read or write
that it took: if the outcome reaches the result register at that edge or
earlier, the frame leaves with done or refused (and, for a read, the data).
Otherwise it leaves with pending. Both outcomes are normal, and the host
must accept either.

Every taken access writes its outcome to the node's result register when it
completes: status done, refused, or core in reset, and the data of a read or
of a write that ends done. Until then the result register reads pending. A
result read (operation 3) never crosses to the core. It returns the result
register (data in words 2 and 3, status in word 4) as it stands after the
edge that sends its word 2, and is never busy and never core in reset. A new
access replaces the result register's content one ring cycle after it is
taken. A read or write right behind a result read is taken at the earliest
at the edge that sends the result read's word 2, so it does not change that
answer, and the host gets the outcome that it asked for.

After a ring reset the result register reads done with data 0. When a read
or write finds the core in reset and an access in progress at once, it gets
core in reset.

Commands are idempotent, so a host that sees busy or core in reset simply
sends the frame again. A host that sees pending sends result reads until the
status is no longer pending.

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. Unused bits read 0.
Addresses not listed read 0. While no pass is active, a write to an address
not listed or to a read-only register is ignored, with status done.

While a pass is pending, running or draining, every write to any address
other than ``CONTROL`` is refused, and so is every read of a class table or
of the capture. Capture reads and writes are also refused while the fill is
open or an accepted word is still being written.
A refused access changes nothing and returns status refused.

The metal fix of the base or ECO revision differs from it only in ``ID`` and
``DROPPED``, as the table gives.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - R
     - 31:16 ``0x5053``, 15:8 number of counters, 7:0 version (1 in the
       base and ECO revisions, 2 in their metal fixes)
   * - 0x0001
     - ``CONTROL``
     - W
     - 0 start, 1 stop, 2 rearm (write 1 to act, reads 0)
   * - 0x0002
     - ``STATUS``
     - R
     - 1:0 pass state, 2 fill open, 3 window full (``FILL_COUNT`` is 1,024)
   * - 0x0003
     - ``FILL_COUNT``
     - R
     - 10:0 words accepted since the last rearm
   * - 0x0004
     - ``ROWS_DONE``
     - R
     - 10:0 rows read by the current or last pass
   * - 0x0005
     - ``MATCHES_SENT``
     - R
     - 31:0 records taken by the sink since the last start
   * - 0x0006
     - ``STALL_CYCLES``
     - R
     - 31:0 cycles of the current or last pass in which the pipeline was
       held, from its first row read to its last. The cycles for a row's
       second and later records count only if the pass has at least seven
       rows after that row.
   * - 0x0007
     - ``DROPPED``
     - R
     - 15:0 records dropped by stops since the core reset. The base and
       ECO revisions wrap modulo 65,536. Their metal fixes hold at 65,535,
       so a stop that would carry the count past 65,535 leaves 65,535.
   * - 0x0008
     - ``WINDOW_BASE``
     - RW
     - 25:0 window number, placed in every record
   * - 0x0009
     - ``STATUS_MASK``
     - RW
     - 3:0 a symbol with any of these status flags set enables no position
   * - 0x0100 + p
     - ``POSITION[p]``, p = 0 to 63
     - RW
     - 0 adv, 1 self, 2 skip, 3 start, 4 acc, 6:5 expression, 31:16 kind
       mask (bit k set: kind k may enter)
   * - 0x0200 + c
     - ``COUNTER[c]``, c = 0 to counters - 1
     - RW
     - 7:0 min, 15:8 max, 21:16 position, 31 enable
   * - 0x1000 + 0x200 l + 2 v + h
     - ``CLASS[l][v]``, lane l, value v, half h
     - RW
     - Positions ``32h+31`` to ``32h`` that value ``v`` may enter. A write
       goes to all four lanes' tables, whatever ``l`` is. A read returns
       lane ``l``'s table.
   * - 0x4000 + 2 w + h
     - ``CAPTURE[w]``, word w = 0 to 1023, half h
     - RW
     - Bits ``32h+31`` to ``32h`` of capture word ``w``

The ``CONTROL`` commands have these outcomes. Each returns status done unless
the table says refused.

.. list-table::
   :header-rows: 1

   * - Command
     - Idle
     - Pending, running or draining
   * - start
     - Closes the fill, clears ``ROWS_DONE``, ``MATCHES_SENT`` and
       ``STALL_CYCLES`` and starts a pass
     - No effect
   * - stop
     - No effect
     - Stops the pass (see Stop)
   * - rearm
     - Opens the fill and clears ``FILL_COUNT``
     - Refused, unless the same write sets stop

Bits set together in one write act in the order stop, rearm, start.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Both clocks run at their rated frequencies, within 1%, at any phase
to each other. Both clocks must run while a reset is low, and ``ring_clk``
may stop at other times while no access is in progress.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 8 ``ring_clk`` cycles (320 ns)
     - Every core register: configuration, window base, status, counts,
       pipeline, FIFO, output register, fill state, the core half of the
       bridge handshake
     - The capture banks and class tables, whose content is undefined
       after a core reset
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (320 ns)
     - The ring node's frame state, forwarding pipeline and result register
     - The bridge's held address, write data and read data, and the ring
       half of the bridge handshake, which completes an access already
       taken and returns to idle

The ring half of the bridge handshake is cleared only while both resets are
low together, so both must be asserted together at power-up.

While ``core_rst_n`` is low, and until the first rising edge of
``core_clk`` after its release, ``fill_ready`` and ``report_valid`` are low.
After a core reset the fill is closed and the host must rewrite every
register it uses, every class table row that a program may reach and the
capture before the next start.

While ``ring_rst_n`` is low ``ring_out_valid`` and ``ring_out_first`` are low
and ``ring_in_*`` are ignored. Words that enter in the first cycle after
the release are forwarded as usual, 8 cycles later.

A reset of one domain alone leaves the other domain working:

- A core reset during a ring access ends it with core in reset, unless the
  core had already answered, in which case it ends with the core's answer.
  A write so cut short may or may not have reached a class table or the
  capture. Reads and writes for this node that arrive while the core is in
  reset get core in reset.
- A ring reset that falls after an access was taken, from the edge that
  samples the frame's fifth word on, lets the core complete it once with the
  address and data that were sent. The outcome is lost with the result
  register.
- After either reset the bridge is idle in both domains before any new
  access is taken. Nothing is repeated and no access is invented.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A start while the fill streams
     - ``fill_ready`` falls, the words already accepted are written, then
       the pass begins. No word is lost or overwritten.
   * - A start and the last word of the window in the same cycle
     - The word is accepted and searched.
   * - A stop while the pass is stalled by ``report_ready``
     - The pass stops, the output register's record is still delivered,
       and the records of the hit register and the FIFO are counted in
       ``DROPPED``.
   * - A stop and a start in one write
     - The stop acts first, then the start begins a new pass.
   * - A read or write frame while an access is in progress
     - Busy. The host retries.
   * - A configuration write while a pass is active
     - Refused. The old value stays.
   * - A capture or table read while a pass is active
     - Refused, so the pipeline's read data is never disturbed.
   * - A capture access while the fill is open
     - Refused, so no accepted word waits for the bank.
   * - Several matches in one row
     - One record for each symbol and expression, in symbol order and then
       expression order, one a cycle, with the pass stalled meanwhile.
   * - A position with two enabled counters
     - Both counters' conditions apply.
   * - A core reset and a ring access
     - See Resets.
