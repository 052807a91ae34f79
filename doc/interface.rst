======================
Match engine interface
======================

The engine takes flow segments on a 256-bit valid/ready stream and returns 96-bit match records and
64-bit state returns on two more valid/ready streams. Software loads the automaton and reads the
event counters through an AXI4-Lite slave. Every port except ``s_axi_`` is on ``core_clk``
(625 ps, or 689.6 ps in the 1.45 GHz grade), and the ``s_axi_`` ports are on ``control_clk``, the core clock divided by two. The
design behind these ports, and the timing budgets of each, are given in *Match engine
specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk`` (625 ps) in functional mode, ``scan_clk`` (10 ns) in shift mode
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``control_rst_n``
     - in
     - 1
     - control reset, active low, sampled on ``clk``
   * - ``control_phase``
     - out
     - 1
     - high in the core cycle that ends on a rising edge of ``control_clk``
   * - ``test_mode``
     - in
     - 1
     - high in shift mode (control domain clocked by ``clk``, clock gates transparent)
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 76
     - scan chain inputs, in the order below
   * - ``scan_out``
     - out
     - 76
     - scan chain outputs, in the same order
   * - ``segment_valid``, ``segment_ready``
     - in, out
     - 1
     - segment handshake
   * - ``segment_data``
     - in
     - 256
     - byte ``i`` in bits [8i+7:8i]
   * - ``segment_bytes``
     - in
     - 6
     - valid bytes in the beat (1 to 32), from byte 0
   * - ``segment_first``, ``segment_last``
     - in
     - 1
     - first and last beat of a segment
   * - ``segment_flow``
     - in
     - 16
     - flow tag
   * - ``segment_header``
     - in
     - 64
     - saved state, read with the first beat only
   * - ``record_valid``, ``record_ready``
     - out, in
     - 1
     - record handshake
   * - ``record_data``
     - out
     - 96
     - record (section Records)
   * - ``state_valid``, ``state_ready``
     - out, in
     - 1
     - state return handshake
   * - ``state_data``
     - out
     - 64
     - updated saved state (section Saved state)
   * - ``state_flow``
     - out
     - 16
     - flow tag of the state return
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - read data channel

The segment, record and state ports are streams as in AXI4-Stream. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both high. Once valid is raised, it stays high
and the data stay unchanged until the transfer, and ready may change at any edge. The engine keeps
this on the record and state ports, and the sender keeps it on the segment port, except at a core
reset (section Resets).

The slave has no ``awprot`` or ``arprot``. Bit ``12p + c`` of ``scan_in`` and ``scan_out`` is chain
``c`` of partition ``p`` (``p`` from 0 to 5, ``c`` from 0 to 11). Bits 72 to 74 are the top's
core-domain chains and bit 75 its control-domain chain. Partition ``p`` is ``3 x row + column``
(0 to 2 the top row from west to east, 3 to 5 the bottom row), the same partition that
``TABLE_ADDRESS[18:16]`` names. Bits 0 to 71 pass between the ports and the partitions only while
``scan_en`` is high, so ``scan_out[71:0]`` reads 0 in functional mode. In the RTL ``scan_out`` is
tied low, and the chains exist after scan insertion.

Segments
========

A segment is one or two beats of one flow. The sender keeps these rules.

* A one-beat segment has ``segment_first`` and ``segment_last`` high and 1 to 32 bytes.
* A two-beat segment's first beat has ``segment_first`` high, ``segment_last`` low and exactly 32
  bytes. Its second beat has ``segment_first`` low, ``segment_last`` high and 1 to 32 bytes.
* Both beats carry the same flow. The header is read from the first beat only.
* At most one segment of a flow is in the engine. The sender sends a flow's next segment only after
  that flow's state return, with the returned state as its header. A header of 0 is the state of a
  new flow (the root, an empty stack, no hash in progress).

The engine may give a segment to any context with free beat slots. It handles the cases outside
these rules as follows.

* A beat with ``segment_first`` low while no second beat is expected is dropped and counted in
  ``DROPPED_BEATS``.
* While a second beat is expected, the next accepted beat is taken as that second beat whatever its
  ``segment_first``, and its header is ignored.
* After a core reset the dispatcher expects a first beat, so a second beat that arrives first is
  dropped and counted.

Other violations (``segment_bytes`` of 0 or above 32, a first beat of a two-beat segment with fewer
than 32 bytes, a second beat of a different flow) give an undefined match result for that segment
but never stop the engine. A beat with a count of 0 is walked as one byte and one above 32 as 32
bytes, so the segment still ends with its state return and every later segment is answered. The
sender must not make them.

Records
=======

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - [15:0]
     - flow
   * - [21:16]
     - offset, the index within the segment (0 to 63) of the byte that completed the event
   * - [23:22]
     - kind: 0 keyword, 1 delimiter, 2 boundary opened, 3 boundary overflow
   * - [35:24]
     - output index (kind 0), else 0
   * - [44:36]
     - hash (kinds 1, 2 and 3), else 0
   * - [47:45]
     - stack depth after the event
   * - [49:48]
     - stack level matched (kind 1), else 0
   * - [50]
     - close delimiter (kind 1), else 0
   * - [61:51]
     - state ID whose word gave the output (kind 0), else 0
   * - [95:62]
     - reserved, 0

The offset of a keyword record is that of the byte that entered the state. The offset of a boundary
record (kinds 1 to 3) is that of the byte that ended the string, which for kind 1 is the CR or LF
that ends the delimiter line, also when the match was held from a blank before it. The depth of a
keyword record is the stack depth when the keyword is emitted, that is after the bytes before it
and before the byte of the turn that emits it. The rules that make records are given in *Match
engine specification*, sections Turn rules and Boundary unit.

Records and state returns leave in this order.

* The records of one segment leave in the order in which its walker made them. In a turn that
  makes a keyword record and a boundary record, the keyword record comes first.
* A segment's state return is offered on the state port only after every record of that segment
  has been accepted on the record port.
* The order between different flows is free.

Saved state
===========

The header of a segment's first beat and the data of its state return have this layout.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - [10:0]
     - state ID
   * - [13:11]
     - stack depth, 0 to 4
   * - [15:14]
     - hash mode: 0 none, 1 delimiter string, 2 parameter value, 3 delimiter string with a held
       match
   * - [24:16]
     - running hash
   * - [33:25]
     - stack entry 0 (outermost)
   * - [42:34]
     - stack entry 1
   * - [51:43]
     - stack entry 2
   * - [60:52]
     - stack entry 3
   * - [62:61]
     - pending dashes, 0 to 2 (mode 1), or the held level (mode 3)
   * - [63]
     - in quotes (mode 2), blank flag (mode 1), or the held close flag (mode 3)

Fields out of use are zero: the stack entries at and above the depth, the running hash in mode 0,
bits [63:61] in mode 0 and bits [62:61] in mode 2 and in mode 1 with the blank flag set, so a state
return has one encoding. A header that breaks this, or has a depth above 4, three pending dashes or
mode 3 with a level at or above the depth, gives undefined boundary results for the flow but never
stops the engine.

A boundary is stored as a 9-bit hash of its raw bytes. The hash of a string is built byte by byte,
starting from 0, with ``x = rotl9(h, 2) ^ {1'b0, b}``.

* ``H(h, b) = x`` when ``x`` is not 0.
* ``H(h, b) = {1'b0, b}`` when ``x`` is 0 and ``b`` is not 0.
* ``H(h, b) = 1`` when ``x`` and ``b`` are both 0.

Only the empty string hashes to 0, and every entry in use lies between 1 and 511. Two strings of
one length that differ in one byte, neither of the two bytes being NUL, never hash alike. The stack
holds up to four open boundaries, with entry 0 the outermost and the entries below the depth in
use.

* A boundary parameter pushes its hash and gives a record of kind 2 with the new depth.
* A fifth boundary, with the stack at depth 4, gives a record of kind 3 with its hash and depth 4,
  and the stack is unchanged.
* A delimiter line that matches an open entry gives a record of kind 1. A close delimiter leaves
  the depth at the matched level, and any other leaves it one above the matched level.

A search of the stack for a string that is no open boundary matches one of ``d`` open entries
with a probability of about ``d/511``, 0.8% at ``d = 4``, because the hash of a long string is
close to uniform over 1 to 511. A line that starts with CR LF and two dashes is searched at its
end and at the first blank of each run of blanks, and each of these searches is made twice when
two dashes are pending. A line that is not a boundary therefore matches with a probability of
about its number of searches times ``d/511``, at ``d = 4`` 1.6% for a word followed by two dashes
and 2.3% for three words. The rate is taken over boundaries. For one boundary a given line always
matches or never does, so a signature separator line (two dashes and a space) splits the parts of
every boundary whose hash is 32. The rules of the three hash modes are given in *Match
engine specification*, section Boundary unit.

A state return in mode 1 or 3 holds a delimiter line that had not ended when the segment did. Its
depth and stack are those before the line, and no record has been made for it. Software that
takes the end of a flow as the end of that line applies the line-end rule of *Match engine
specification*, section Boundary unit, to the saved fields. The running hash and, in mode 1, the
pending dashes are searched in the stack as that rule says, and in mode 3 without a match the held
level and close flag stand. A flow that ends in ``--b--`` and a blank,
with ``b`` open at level 0, returns mode 3 with level 0, the close flag set and depth 1, which is a
close of ``b`` that gave no record.

control_phase
=============

``control_phase`` is a core-domain register output. It is high in the core cycle that ends on a
rising edge of ``control_clk``, and low in the other. It stays high while both resets hold the
divider, and the phase may change when the divider restarts after a joint reset. The chip's
AXI4-Lite master runs on the phase that it gives, so that it launches and captures on the rising
edges of ``control_clk``.

AXI4-Lite registers
===================

The registers are 32 bits wide at byte offsets on ``control_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - offset
     - name
     - access
     - contents
   * - 0x0000
     - ``IDENTITY``
     - RO
     - 0x504D_0001
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] table access busy, [1] core in reset, [2] last table access ended in error (below)
   * - 0x0008
     - ``DROPPED_BEATS``
     - RO
     - beats dropped by the dispatcher (a 32-bit core-domain counter that wraps, cleared by a core
       reset). A dropped beat is counted at the core edge after it reaches the head of the
       dispatcher's input buffer, which is the edge after its transfer unless beats taken before it
       still wait there.
   * - 0x0010
     - ``TABLE_ADDRESS``
     - RW
     - [11:0] partition word address, [18:16] partition for readback (0 to 5). The other bits
       read 0 and ignore writes.
   * - 0x0014
     - ``TABLE_DATA_LOW``
     - RW
     - low half of the word to write, held
   * - 0x0018
     - ``TABLE_DATA_HIGH``
     - WO
     - a write broadcasts {high, low} to ``TABLE_ADDRESS[11:0]`` in all six partitions, then adds 1
       to ``TABLE_ADDRESS[11:0]`` if the write ended with OKAY. A read returns 0 with OKAY.
   * - 0x001C
     - ``TABLE_READ_LOW``
     - RO
     - a read reads ``TABLE_ADDRESS[11:0]`` from the selected partition, returns the low half and
       keeps the high half
   * - 0x0020
     - ``TABLE_READ_HIGH``
     - RO
     - high half of the last readback that ended with OKAY
   * - other
     -
     -
     - read 0 with OKAY, write ignored

The macro has no write mask, so a table word is written whole. Software writes the low half to
``TABLE_DATA_LOW`` and then the high half to ``TABLE_DATA_HIGH``, which starts the broadcast. The
address steps by one after each broadcast, so an image loads as a stream of pairs after one
``TABLE_ADDRESS`` write.

* Only the offsets in the table decode, compared on all 16 address bits. Every other address is
  "other", unaligned ones such as 0x0001 or 0x0011 included.
* A write whose ``wstrb`` is not 4'hF completes with SLVERR at every address and changes nothing.
  It starts no table access, so a ``TABLE_DATA_HIGH`` write with a partial strobe leaves the
  tables, ``TABLE_ADDRESS`` and ``STATUS[2]`` as they are. A write with the full strobe to a
  read-only register or to another address is ignored with OKAY.
* The B response of a ``TABLE_DATA_HIGH`` write comes when all six partitions have answered.
* The R response of a ``TABLE_READ_LOW`` read comes when the selected partition has answered. A
  readback partition above 5 gives SLVERR. A readback that ends with SLVERR returns data 0.
* ``s_axi_bvalid`` or ``s_axi_rvalid`` of a table access rises at most 50 core cycles after the
  control edge that takes its last transfer (*Match engine specification*, section Minimum
  lengths, derives the bound).
* An access, to a register or a table, is open from the control edge that takes its last transfer
  (its AR, or the later of its AW and W) until its B or R is accepted. The slave takes no AW, W or
  AR while an access is open.
* When a complete write (AW and W) and a read are both held, which happens only when their last
  transfers are taken at one edge, the write goes first. A read starts at the control edge after
  the one that takes its AR, or, behind a write, at the control edge after the one that accepts
  the write's B. It reads ``STATUS`` and ``DROPPED_BEATS`` as they stand at that edge.
* ``STATUS[0]`` is high while a table access waits for the core side. No read is taken then, so a
  single master reads it as 0, and it exists for debug.
* ``STATUS[1]`` is high while the core is in its internal reset, which ends at the sixth core edge
  after ``rst_n`` rises.
* ``STATUS[2]`` is set by a table access that ends with SLVERR (a readback partition above 5
  included) and cleared by one that ends with OKAY. Register accesses leave it alone.
* After a core reset, software waits for ``STATUS[1]`` to read 0 before a table access or a read
  of ``DROPPED_BEATS``. A read of ``DROPPED_BEATS`` that starts while the core is in its
  internal reset (``STATUS[1]`` high) completes with SLVERR and data 0.
* A core reset ends every table access that it meets with SLVERR. A write that the core side had
  already sent to the partitions may have landed in some of them and not in others, and software
  writes it again. An access whose last transfer is taken at a core edge at which ``rst_n`` is
  low, or at the first edge at which it is high again, completes with SLVERR and writes nothing.
  One taken at a later edge completes normally, even while ``STATUS[1]`` still reads 1. Depending
  on the phase of ``control_clk``, an access taken at the first control edge after the release
  can therefore end either way.
* The core side takes each request from the control domain once, in a ``control_phase`` cycle. It
  drops table answers while the control reset is asserted, and takes no new request until the
  answers of an abandoned access are in.

Table address space
===================

``TABLE_ADDRESS[11:0]`` is a word address in each partition's table space, and the data is one
64-bit word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - address
     - contents
   * - 0x000 to 0x7FF
     - state words, address equal to the state ID (bank and macro from the ID)
   * - 0x800 to 0x803
     - first-byte map, word ``k`` holding map bits [64k+63:64k] (the index is the folded byte)
   * - 0x810 to 0x817
     - continuation filter entries 0 to 7
   * - 0x820
     - bytes consumed (read only)
   * - 0x821
     - records made, keyword and boundary (read only)
   * - 0x822
     - state returns (read only)
   * - 0x823
     - requests that lost arbitration (read only)
   * - 0x824
     - failure steps, continuation words included (read only)
   * - 0x825
     - filter skips (read only)
   * - other
     - reads return 0, writes are ignored, and each still answers

The counters are 32 bits, zero-extended to the word, count the events of their own partition and
wrap. They lag the events by two to three cycles. The events are counted as follows.

* A byte is counted when it is consumed, a record when a walker queues it (keyword and boundary
  records), and a state return when a walker queues it.
* A lost request is a walker request that did not get its macro, to another walker or to a table
  access.
* A failure step is a byte turn in which no label matched and the failure (or the filter entry's
  failure) is a state other than the root, so the byte is not consumed. A failure to the root,
  resolved in the same turn, is not a failure step.
* A filter skip is a byte turn in which no label matched and a filter entry replaced the word's
  failure. It is counted even when the entry's failure is the root.

The layouts of the state word and the filter entry are given in *Match engine specification*,
sections State words and banks and Continuation filter.

* Every request gets exactly one answer within 40 core cycles. A write answers when it is done,
  and a read answers with its data.
* Writes and reads of state words take a cycle of their macro that no walker uses, or take the
  macro after 16 cycles of waiting.
* Reads of the first-byte map and the filter entries return their contents. Writes to the counters
  are ignored.
* The first-byte map and the filter entries are not cleared by a core reset, and hold no defined
  value after power-up or a scan test. The counters clear on a core reset.
* While ``test_mode`` is high and ``scan_en`` is low, the clock gates of the map and the filter are
  open, and at every core edge each map word and filter entry of a partition takes the data word
  of the last table request that the partition answered. After a table write that is the word
  written. The words keep this value when ``test_mode`` falls, so software reloads the map and the
  filter before traffic. A table access made while ``test_mode`` is high has no defined outcome.
* A partition in reset takes no request and answers nothing, so a write to the map or the filter is
  never taken during a core reset.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ports
     - core reset (``rst_n``)
     - control reset (``control_rst_n``)
   * - segment
     - The port still takes beats at the first two core edges at which ``rst_n`` is low, and such
       a beat is lost with the segments in flight. ``segment_ready`` is low at every edge from the
       third of those up to the seventh core edge after ``rst_n`` rises. The next beat must be a
       first beat, and the sender may lower ``segment_valid`` without a transfer to send one.
     - The port is unaffected.
   * - record and state
     - Records and state returns taken at the first two core edges at which ``rst_n`` is low are
       valid. From the third of those edges ``record_valid`` and ``state_valid`` are low, even
       without a transfer, and they rise again only for segments sent after the reset.
     - The ports are unaffected.
   * - AXI4-Lite
     - The registers answer and ``STATUS[1]`` is high. Table accesses and reads of
       ``DROPPED_BEATS`` that meet the reset complete with SLVERR (section AXI4-Lite registers).
     - Every ready and valid output is low, and the control registers clear.
   * - tables
     - The state words, the first-byte map and the filter are kept. The counters and
       ``DROPPED_BEATS`` clear.
     - The tables are kept, and the answers of an abandoned access are dropped.
   * - ``control_clk``
     - It runs.
     - It runs.

While both resets are asserted the divider is held and ``control_clk`` has no edge. The control
domain stays in reset for four core cycles after the divider restarts, in whichever order the two
resets are released, so every AXI ready and valid output is low through a joint reset and its
stretch. The minimum length of each reset is given in *Match engine specification*, section
Minimum lengths.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two walkers fetch the same state in one cycle.
     - The requests are merged into one access, and both walkers get the word.
   * - Two walkers fetch different states of one macro (equal ``ID[3:0]``) in one cycle.
     - A rotating priority picks one. The other retries in its next turn without consuming its
       byte, and counts a lost request.
   * - A table access and a walker fetch meet on one macro.
     - The table access takes a cycle with no walker request for that macro, or takes the macro
       after 16 cycles of waiting. The walker then retries in its next turn.
   * - A table write meets a walker's use of the same state word, map word or filter entry.
     - The order is free, and the walker sees the old contents or the new.
   * - A readback and a table write arrive at once (AR with AW and W).
     - The write is taken first and completed, and then the read. If the read is held before the
       write is complete, the read goes first.
   * - AW arrives before W, or W before AW.
     - Either order is allowed, and the write takes place once, with one B response.
   * - A new AW, W or AR arrives while an access is open.
     - It is not taken until the open access's B or R has been accepted.
   * - A core reset meets a table access.
     - The access completes with SLVERR, whether it started during the reset or was cut by it.
       Whether a cut write lands in a partition is free.
   * - A control reset meets a table access.
     - The access gets no response. The core side drops its answers and takes no new request until
       they are in. A write lands in all six partitions if the core side had taken it, and in none
       otherwise.
   * - Both resets are asserted together and released in any order.
     - The divider restarts at the first release, and the control domain stays in reset for four
       more core cycles.
   * - A beat has ``segment_first`` low while no second beat is expected.
     - It is dropped and counted in ``DROPPED_BEATS``.
   * - A second beat is the first beat after a core reset.
     - It is dropped and counted in ``DROPPED_BEATS``.
   * - A beat arrives while a second beat is expected.
     - It is taken as the second beat whatever its ``segment_first``, and its header is ignored.
   * - Records and the state return of one segment wait at the merge.
     - Every record is accepted before the state return is offered.
   * - Items of different flows wait at the merge.
     - The order is free.
   * - Both rows have an item at the record merge.
     - Each port alternates between the rows whose head item is of its kind, and a row with nothing
       of that kind leaves the turn to the other. A row's state return waits until every record of
       that row ahead of it has been accepted. Which row has the first turn after a core reset is
       free.
   * - A control request is seen on two core edges.
     - It is taken once, in the ``control_phase`` cycle.
   * - An upstream item and an own item wait at a partition's item merge.
     - Upstream gets ``column_index`` grants for each own grant (section Item chain).
   * - An incoming credit and an own freed slot meet at a partition.
     - The incoming credit passes first, and the own slot waits (section Credit chain).
   * - Freed slots of several contexts wait at one partition.
     - The order in which they leave is free.

Partition ports
===============

The partition is hardened once and placed six times. All its ports are on the core domain and are
registered next to their pins. Each input of the beat and item chains (``beat_in_*``,
``item_in_valid``, ``item_in_kind``, ``item_in_data`` and ``item_out_ready``) drives exactly one
flop with no logic before it, and ``beat_out_*``, ``item_out_valid``, ``item_out_kind``,
``item_out_data`` and ``item_in_ready`` come straight from flops. ``item_in_ready`` and
``item_out_ready`` are may-send flags, not handshakes (section Item chain).

A partition registers ``rst_n`` at its pin and over two more stages. Counting the first core edge
at which its ``rst_n`` is high as the first, its logic leaves reset at the third. It takes the beat
and item chain inputs (``beat_in_*``, ``item_in_*`` and ``item_out_ready``) sampled from the third
edge on, and ``credit_in_*`` and ``table_request_*`` from the fourth, and drops what its pins sample
before. At the top every partition gets the same reset, the dispatcher, the record merge and the
table bridge leave their reset one core cycle after the partitions, and a partition's chain and
table outputs stay low until after its own fourth edge, so no input reaches a partition before it
takes it.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - port
     - dir
     - width
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
   * - ``column_index``
     - in
     - 2 (0 west, 1 middle, 2 east, tied at the top)
   * - ``beat_in_valid``, ``beat_in_first``, ``beat_in_last``
     - in
     - 1
   * - ``beat_in_column``
     - in
     - 2
   * - ``beat_in_context``
     - in
     - ``CONTEXT_BITS`` (4 at four walkers, 5 at five)
   * - ``beat_in_data``
     - in
     - 256
   * - ``beat_in_bytes``
     - in
     - 6
   * - ``beat_in_flow``
     - in
     - 16
   * - ``beat_in_header``
     - in
     - 64
   * - ``beat_out_*``
     - out
     - the same set as ``beat_in_*``
   * - ``credit_in_valid``
     - in
     - 1
   * - ``credit_in_column``
     - in
     - 2
   * - ``credit_in_context``
     - in
     - ``CONTEXT_BITS``
   * - ``credit_out_*``
     - out
     - the same set as ``credit_in_*``
   * - ``item_in_valid``, ``item_in_kind``
     - in
     - 1
   * - ``item_in_data``
     - in
     - 96
   * - ``item_in_ready``
     - out
     - 1
   * - ``item_out_valid``, ``item_out_kind``
     - out
     - 1
   * - ``item_out_data``
     - out
     - 96
   * - ``item_out_ready``
     - in
     - 1
   * - ``table_request_valid``, ``table_request_write``
     - in
     - 1
   * - ``table_request_address``
     - in
     - 12
   * - ``table_request_data``
     - in
     - 64
   * - ``table_response_valid``
     - out
     - 1
   * - ``table_response_data``
     - out
     - 64

Beat chain
----------

The beat chain has no backpressure, because the dispatcher sends a beat only to a context with a
free slot. A partition registers ``beat_in_`` at its west pins in a register that loads every
cycle, and the other fields count only while the registered ``beat_in_valid`` is high. A beat whose column equals
``column_index`` goes to context ``beat_in_context``, and every other beat goes out on ``beat_out_``,
registered at the east pins. The dispatcher drives the west partition of each row.

Credit chain
------------

A credit is one freed beat slot of one context, named by column and context, and it travels west.
The partition registers ``credit_in_``. An incoming credit has priority and passes west. The
partition's own freed slots wait in a pending counter per context (0 to 2) and go out in cycles
with no incoming credit. The west partition's ``credit_out_`` feeds the dispatcher, and the east
partition's ``credit_in_valid`` is tied low.

Item chain
----------

Items travel east, and each hop is registered at both ends with no handshake at the pins. The
receiver drives ``item_in_ready`` from a register as a may-send flag. The sender takes
``item_out_ready`` into a register at its pin and raises ``item_out_valid`` in a cycle only if
``item_out_ready`` was high two cycles earlier. Every item sent with ``item_out_valid`` high is
taken, whatever ``item_in_ready`` is in that cycle. An item sent without that grant breaks the
protocol and may be lost. Kind 0 is a record, with the record in ``item_data``. Kind 1 is a state
return, with the state in ``item_data[63:0]``, the flow in ``item_data[79:64]`` and 0 in
``item_data[95:80]``.

The receiver registers ``item_in_valid``, ``item_in_kind`` and ``item_in_data`` at its pins and
writes the item into a FIFO of five entries at the next edge. A grant reaches the FIFO four edges
after it was given:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - step
   * - t
     - the receiver's ready register raises ``item_in_ready``
   * - t + 1
     - the sender's ready register takes it
   * - t + 2
     - the sender's output register launches an item on ``item_out_``
   * - t + 3
     - the receiver's input register takes the item
   * - t + 4
     - the item is written into the FIFO

Each cycle of ``item_in_ready`` may therefore bring one item up to four edges later. At each edge
the receiver raises ``item_in_ready`` only if the items in the FIFO after that edge, plus one for
each of the three cycles before it in which ``item_in_ready`` was high, number at most four. The
five entries then hold every item that can arrive. A stream of one item per cycle keeps one item
in the FIFO and three grants in flight, so ``item_in_ready`` stays high and the hop carries one
item per cycle. ``item_in_ready`` is low during a core reset, and items that arrive during it are
dropped.

An item on the ``item_in_`` pins in cycle c can be merged in cycle c + 2 and leave on the
``item_out_`` pins in cycle c + 3 at the earliest, so each partition adds three cycles to the
chain. The record merge takes each row the same way, with its own five-entry FIFO.

* With both upstream and own items waiting, upstream gets ``column_index`` grants for each own
  grant. The west partition has no upstream, and its ``item_in_valid`` is tied low at the top.
* Own items are taken round-robin over the walkers' queues.
* The items of one context leave in the order in which its walker made them.

Each partition then gets a third of its row: the east partition a third directly, and the west and
middle partitions half each of the middle partition's output, which has two thirds. With the record
merge alternating between the rows, a partition whose items keep waiting gets a sixth of the items
that the engine sends, however many the others make.

Table port
----------

The table bridge raises ``table_request_valid`` for one cycle, in every partition for a write and in
the selected partition for a read, and keeps one request outstanding. The partition answers each
request with ``table_response_valid`` for one cycle within 40 cycles, with the read data in
``table_response_data``. The top registers each partition's response once before the bridge. The address map is the one of section Table address space.

Scan
----

Each partition has 12 chains of fewer than 2,000 flops on ``scan_in`` and ``scan_out``, shifted on
``clk`` while ``test_mode`` and ``scan_en`` are high. The top connects chain ``c`` of partition
``p`` to bit ``12p + c`` of its own scan ports, through a gate that passes it only while
``scan_en`` is high.
