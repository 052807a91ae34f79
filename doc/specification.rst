==========================
Match engine specification
==========================

The match engine scans the segments of every mail flow against one Aho-Corasick automaton that holds
the header keywords and the multipart delimiter, and it follows the open multipart boundaries of
each flow. Software compiles the automaton into an image of up to 2,048 states and loads the same
image into six identical partitions. The engine returns a 96-bit record for every match and, after
the last record of each segment, the flow's updated 64-bit state.

The engine runs at 1.6 GHz (``core_clk``, 625 ps) at the slow corner (SS, 0.63 V, 100 C) of
ASAP7, and its AXI4-Lite control port runs at half that rate. The same layouts serve the
1.45 GHz grade (689.6 ps) of releases 1.0 to 1.2 (section Speed grades). It is one top level
(``match_engine``) over six placements of one hardened partition (``match_partition``). Port
behaviour and every format seen outside the engine are given in *Match engine interface*.

Levels and parameters
=====================

.. list-table::
   :header-rows: 1
   :widths: 15 25 10 20 20

   * - level
     - module
     - count
     - synthesized cells
     - placed cells
   * - top
     - ``match_engine``
     - 1
     - 16,300
     - 27,700
   * - partition
     - ``match_partition``
     - 6
     - 45,800 each
     - 56,700 each

The engine holds about 291,000 synthesized cells and 368,000 placed ones (without taps, fill and
macros), which section Placed size derives. The requirements plan about 300,000 placed cells and
45,000 and 27,000 synthesized ones per level, so the placed total is 23% over the plan.

The sizes are set in the package ``match_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 50

   * - parameter
     - value
     - meaning
   * - ``WALKERS``
     - 4
     - walkers per partition, the sizing parameter (4 or 5)
   * - ``LANES``
     - 4
     - contexts per walker
   * - ``CONTEXTS``
     - 16
     - ``WALKERS`` x ``LANES`` per partition (96 in the engine)
   * - ``BANKS``
     - 8
     - state banks (``state_bank``) per partition, each a pair of macros
   * - ``MACROS``
     - 16
     - state macros per partition, each arbitrated on its own
   * - ``STATE_BITS``
     - 11
     - state ID width (2,048 states)
   * - ``FILTER_ENTRIES``
     - 8
     - continuation filter entries per partition
   * - ``SCAN_CHAINS``
     - 12
     - scan chains per partition
   * - ``TOP_SCAN_CHAINS``
     - 4
     - the top's own chains (three in the core domain, one in the control domain)
   * - ``ALL_SCAN_CHAINS``
     - 76
     - chains on the top's scan ports (6 x 12 + 4)
   * - ``PARTITIONS``
     - 6
     - partitions in the engine

We set ``WALKERS`` after the first synthesis to the count whose placed total comes nearest 300,000
cells, but only to 4 or 5. Three walkers per partition give at most 18 bytes per cycle, below the 20
that the sustained workload needs, so a count that points lower corrects the planned cell size
instead. The partition takes ``WALKERS`` from the package and the top does not override it.

Placed size
-----------

We count the placed cells of each level by class on its final database (``make placed-cells``,
tables in ``runs/``). Per partition, the 45,804 synthesized cells hold 19,766 scan flops, 77 clock
gates and 25,961 cells of logic, and the top's 16,300 hold 4,457 flops. Layout adds the following.
Release 1.0 is commit 8045ac2 and release 1.1 the commit that the README names.

.. list-table:: Cells added in layout, per partition and at the top
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - class
     - partition 1.0
     - partition 1.1
     - top 1.0
     - top 1.1
     - what sets it in 1.1
   * - clock tree
     - 1,509
     - 832
     - 330
     - 288
     - leaves of up to 64 sinks within 60 um, one buffer for each macro
   * - port buffers
     - 1,080
     - 1,081
     - 795
     - 794
     - one on every switching port, which sign-off requires
   * - setup repair
     - 4,230
     - 753
     - 2,220
     - 263
     - the read path and the crossbar; the placer keeps none of its interim buffers
   * - hold buffers on chain hops and ports
     - 2,517
     - 1,192
     - 2,943
     - 1,491
     - the port minimums of section I/O budgets, and at the top the dispatcher's 30 ps lead
   * - hold buffers on scan links
     - 1,112
     - 438
     - 1,854
     - 605
     - links between clock leaves
   * - hold buffers on functional paths
     - 719
     - 515
     - 1,373
     - 1,534
     - at the top mostly the segment inputs into the input buffer, whose minimum is 0 ps
   * - long-wire and slew repeaters
     - 79
     - 2,063
     - 1,379
     - 2,146
     - the scan enable's 19,766 loads (about 630), the crossbar, and the nets that the placer's
       buffers used to serve; at the top the table buses of up to 450 um

With these the engine places 6 x 52,639 + 23,924 = 339,758 cells, against 367,850 in release 1.0.
That is 13% over the plan's 300,000 and 3% over the 330,000 that release 1.1 aimed at. The
synthesized logic alone is 291,124 cells, so layout now adds 48,600 of which 13,000 are clock
tree and port buffers. What limits the rest:

* Full scan makes the flops 43% of a partition's synthesized cells, and each of the 19,766 scan
  enable loads needs its share of a buffer tree.
* A partition input needs about 24 ps of path from its pin at the fast corner (its register's
  late clock against the reference's early one, the hold time and the uncertainty, less the
  15 ps minimum), which is one delay cell. At the top the segment inputs need about 45 ps,
  because the 5% clock variation on the top's tree of about 290 ps at the fast corner counts on
  both sides of their 0 ps minimum.
* The crossbar's request and return nets span the macro rows, and at the top the table buses run
  up to 450 um, so their repeaters stay.

Release 1.2 places 6 x 53,221 + 23,569 = 342,895 cells. Each partition moves the first cell
behind each input to its pin, so that its timing view follows the layout, and feeds its early
macros again on global routes. The placement that follows differs from release 1.1's, and the
partition's repairs add 582 cells (setup repair 969, functional hold 742, clock tree 912). The
top's table in ``runs/placed_cells_match_engine.txt`` now counts the repair round's 419 clock
delay cells with the clock tree, where release 1.1 counted its 277 as synthesized logic.

Release 1.3, at 625 ps, places 6 x 53,967 + 27,880 = 351,682 cells. The top adds 4,311 cells
to 1.2's and each partition 746. Release 1.4 places 6 x 53,849 + 27,377 = 350,471 cells, and
release 1.5, whose boundary units compare a second string, 6 x 54,191 + 26,862 = 352,008. The
classes were not counted on 1.3, 1.4 or 1.5 (``make placed-cells`` was not run).

Five walkers would only add cells, and three cannot reach 20 bytes per cycle, so ``WALKERS`` stays at
4. The counts in the table come from the layouts of release 1.1, which a clean build of its commit
gives exactly.

Data flow
=========

A segment holds 1 to 64 bytes of one flow in one or two 256-bit beats, and its first beat carries
the flow tag and the flow's saved state. The path of a segment is as follows.

* The segment dispatcher gives each segment to one of the 96 contexts and sends its beats on the
  beat bus of that context's row.
* Each row of three partitions is a chain. A beat enters the west partition, and each partition
  keeps the beats addressed to its own column and passes the rest east through registers at its
  pins. The top cannot route east to west over a partition, because it owns only M7 there and M7
  runs north to south, so every east-west bus is a registered feed-through.
* The context's walker steps the automaton one byte per turn, and the walker's boundary unit
  follows the multipart structure of the flow.
* Records and state returns travel east on one item chain per row, so a segment's state return
  cannot overtake its records. The record merge on the east edge joins the two rows and splits the
  items onto the record and state ports. A hop of the item chain has no handshake at the pins: the
  receiver grants sending ahead with a registered ready, and the sender sends only on a grant it
  has registered, so an item that leaves is always taken.
* Each merge on the item chain is weighted by column, so that every partition gets a third of its
  row, and each port of the record merge alternates between the rows. A flood of records from one
  partition then cannot hold back the state returns of the others.
* Freed beat slots travel west to the dispatcher as credits on one credit chain per row. The
  dispatcher sends a beat only to a context that has a free slot, and a segment whose first beat is
  not its last only to a context with two free slots, so the second beat never waits behind a
  context that is still walking.

Units
=====

.. list-table:: Top units
   :header-rows: 1
   :widths: 25 15 60

   * - unit
     - place
     - job
   * - ``segment_dispatcher``
     - west strip
     - input skid buffer, context allocation by credit, one beat bus per row, dropped-beat counter
   * - ``record_merge``
     - east strip
     - joins the two item chains, each through a ``hop_fifo``, and splits them onto the record
       and state ports
   * - ``control_registers``
     - south strip
     - AXI4-Lite slave on ``control_clk``, table load and readback
   * - ``table_bridge``
     - south strip
     - core-domain side of table accesses, broadcast and collection of the partition answers
   * - ``reset_control``
     - south centre
     - reset sampling and pipelines, the stretched control-domain reset
   * - ``clock_divider``, ``clock_mux``, ``clock_gate``
     - south centre
     - wrappers around the clock cells

.. list-table:: Partition units
   :header-rows: 1
   :widths: 25 20 55

   * - unit
     - count
     - job
   * - ``context_buffer``
     - 4 per walker
     - two beat slots (64 bytes) with their flow tags and headers
   * - ``walker``
     - ``WALKERS``
     - four interleaved contexts, one byte per cycle
   * - ``boundary_unit``
     - 1 per walker
     - delimiter and parameter hashing, stack of four open boundaries per context
   * - ``bank_crossbar``
     - 1
     - one arbiter per macro (16), merging, table access stealing and the 16:1 return mux
   * - ``state_bank``
     - 8
     - two ``sram_128x64`` wrappers, each with its own request registers
   * - ``hop_fifo``
     - 1
     - input register at the ``item_in_`` pins and a FIFO of five entries that grants sending ahead
   * - ``item_merge``
     - 1
     - walker item queues and upstream items onto ``item_out_``
   * - ``first_byte_map``
     - 1
     - 256-bit register with one read port per walker
   * - ``table_port``
     - 1
     - table writes and reads, the continuation filter registers, the event counters

State words and banks
=====================

Every state is one 64-bit word, so the 2,048 states count the root and every continuation word.

.. list-table:: State word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [7:0]
     - ``label0``
   * - [18:8]
     - ``next0`` (0 means the slot is unused)
   * - [26:19]
     - ``label1``
   * - [37:27]
     - ``next1`` (0 means the slot is unused)
   * - [48:38]
     - ``failure``, the next word to try when no label matches (0 is the root)
   * - [60:49]
     - output index (0 means no output)
   * - [61]
     - delimiter flag
   * - [62]
     - boundary-parameter flag
   * - [63]
     - spare, written 0

The eight logical banks of the requirements remain as placement pairs of two macros, but each of
the sixteen macros is arbitrated on its own (finding R15), so a bank-pair conflict costs nothing
unless both requests fall in the same macro. A state ID ``s`` maps to macro ``s[3:0]`` and macro
address ``s[10:4]``. The macro index names
the bank pair ``s[2:0]`` and the half ``s[3]`` within it, so bank ``b`` holds macros ``b`` and
``b + 8``, and 16 consecutive IDs fall in 16 different macros. The first-byte state of a folded
byte ``b`` (256 + ``b``) then lies in macro ``b[3:0]``, so the first-byte states spread over all
16 macros. The table address of a state word is its ID. The estimated and the measured conflict
rates of this mapping are given in *Throughput and state-to-macro mapping*.

The compiler follows these rules, and the walker relies on them.

* State 0 is the root and is never fetched. At the root the first-byte map tells whether a byte
  starts a keyword. If it does, the next state is 256 plus the folded byte, and otherwise the
  context stays at the root and makes no bank access. IDs from 256 to 511 that no first byte uses
  (among them the 26 upper-case letters, which folding never produces) hold deeper states.
* ASCII letters (A to Z) are folded to lower case before the label compare and the first-byte map.
  The boundary unit hashes the raw bytes.
* A state with more than two children continues in a further word reached through its
  ``failure`` field, and the last word of that chain holds the real failure. Stepping into a
  continuation word is a failure step.
* The compiler merges each state's output list with those of its failure chain, and the output
  index names the merged list. It also ORs both flags along the failure chain, so an event whose
  keyword ends inside a longer keyword is not lost.
* The multipart delimiter is compiled as CR LF followed by two dashes, so a boundary that starts
  with dashes is hashed whole.
* The children of a state are stored in order of how often a sample of traffic takes them, most
  frequent in the first word. The compiler may move a label forward when that lets a filter entry
  skip the rest of the chain (*Throughput and state-to-macro mapping*, section Placement).

The workload's keyword image compiles each header name at the start of a header line, as CR LF,
the folded name and the colon (for example ``\r\nreceived:``), beside the delimiter and
``boundary=``. The walker does not depend on this convention, and the directed test case keeps
keywords that match anywhere.

A word's output is emitted only when the word is read after the context entered its state by a
labeled transition or through the first-byte map. It is never emitted after a failure step or after
the fetch of a saved state, which would give a record twice.

Walk loop
=========

Each walker runs a four-stage loop with one of its four lanes in each stage. Edges are counted from
the edge ``t`` at which the macro captures a fetch.

.. list-table::
   :header-rows: 1
   :widths: 12 15 73

   * - stage
     - cycle
     - work
   * - read
     - t to t+1
     - macro access and the 16:1 return mux (combinational, selects registered), word registered
       in the walker at t+1
   * - select
     - t+1 to t+2
     - label compare, filter bit, next-state select, record and boundary events, request
       registered at t+2
   * - arbitrate
     - t+2 to t+3
     - macro decode, merging, arbitration and request crossbar, macro address registered at t+3
   * - issue
     - t+3 to t+4
     - macro address register to the macro pins, captured at t+4

A context gets one turn, its select cycle, every four cycles. When the new request wins at once, its
address is captured at the macro pins at edge t+4, which is the loop bound of the requirements and
the same as before the memory change. The next-state select stays within the one select cycle. The
partition carries this as an assertion for every walker and lane.

Turn rules
----------

A context holds its state ``S``, the flag ``entered`` (``S`` was entered by a labeled transition or
by the first-byte map and its output is not yet emitted), the flag ``fetch`` (the word of ``S`` was
requested and is due in this turn), its boundary state and its position in the segment. A turn runs
these steps in order. The reference model follows them exactly, except for timing.

#. With no segment loaded and a beat at the head of the context's buffer, the context loads it. It
   takes ``S`` and the boundary state from the header, and sets ``entered`` to 0 and the position
   to 0. With ``S`` equal to 0 the same turn goes on to step 3 with the first byte. Otherwise the
   context requests the word of ``S`` (the saved-state fetch) and the turn ends.
#. With ``fetch`` set and no word returned, the request lost arbitration. The context requests
   the word again and the turn ends.
#. With the word returned and ``entered`` set, the context emits the word's output (a keyword
   record if the index is not 0) and passes its flags to the boundary unit as a delimiter or
   parameter event. Then ``entered`` is cleared. The record's depth field is the stack depth at
   this point, before the turn's byte. A word with both flags gives the delimiter event first,
   so the parameter event finds a hash in progress and is ignored.
#. With no byte left in the segment, the context emits the state return and the segment ends. A
   segment that ends in a state just entered therefore costs one turn with a fetch and no byte.
#. The next byte ``b`` is taken and folded to ``fb``.

   * With ``S`` equal to 0, a set bit ``fb`` of the first-byte map gives ``S = 256 + fb``,
     ``entered`` set and a request. A clear bit leaves ``S`` at 0 with no request. The byte is
     consumed.
   * With ``S`` not 0 and its word present, ``label0`` equal to ``fb`` and ``next0`` not 0 give
     ``S = next0``,
     ``entered`` set, the byte consumed and a request. Otherwise the same test is made on
     ``label1`` and ``next1``.
   * With no label matching, ``F`` is the word's ``failure``. When the continuation filter has an
     entry for ``S`` whose mask bit ``fb[4:0]`` is 0, ``F`` is the entry's failure instead (a
     filter skip). ``F`` equal to 0 resolves at the root in the same turn, as in the first case,
     and consumes the byte. Any other ``F`` gives ``S = F`` with ``entered`` cleared and a request,
     and the byte is not consumed (a failure step).

#. The boundary unit takes every consumed byte, raw, after any event of step 3.
#. When the consumed byte was the segment's last, no request was made (``S`` is 0) and the turn
   made no keyword record, the state return is emitted in the same turn. Otherwise step 4 emits
   it in the next turn. A keyword record and a boundary record from the last byte would make three
   items in one turn, and the boundary result is not known in the select cycle, so the RTL moves
   the state return after any keyword record. The reference model moves it only when the turn has
   made two records. The items and their order are the same, and only the turn count differs.

A beat slot is credited when its last byte is consumed. A beat ends at its byte
``segment_bytes - 1`` or at its byte 31, whichever comes first, so a count above 32 gives 32 bytes
and a count of 0 gives one byte, and the segment still ends with its state return. A turn makes at
most two items (a keyword record and a boundary record, or a record and the state return). Each
walker's item queue holds eight entries, and a context whose walker queue has fewer than two free
entries at the start of its turn does nothing in that turn. The record fields are given in *Match
engine interface*, section Records.

Macro arbitration
-----------------

Each of the 16 macros has its own arbiter and takes one access a cycle. The crossbar decides the
requests of one cycle for each macro as follows.

* Requests of different walkers for the same ID are merged into one access, and each requester
  gets the word.
* Among requests for different IDs of one macro a rotating priority over the walkers picks one,
  and the pointer moves past the winner. A request that loses is retried in the context's next
  turn, and its byte is not consumed. The walker sees the loss as a missing word in the read stage
  and counts a lost request.
* A table access (a write, or a read of a state word) takes a cycle in which no walker requests
  its macro. After 16 cycles of waiting it takes the macro outright, and the walker requests to
  that macro in that cycle lose. Other macros are not affected.

Each walker's return mux selects one of the 16 macro outputs with a one-hot select registered
from the grant, so the read stage holds only the macro access, the mux and the wire.

This arbitration replaced one arbiter per bank of two macros after the throughput model, with
eight banks, lost 10% of requests (*Match engine design review*, finding R15).

Continuation filter
===================

A state with many children costs a failure step for every continuation word that a byte passes
without a match. The filter lets such a byte skip the words that cannot match. Each of its eight
entries is one 64-bit table word.

.. list-table:: Filter entry
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [10:0]
     - state ID (0 means the entry is unused)
   * - [21:11]
     - real failure ID of the state
   * - [53:22]
     - class mask, bit ``i`` set when some child label ``L`` of the state, in any of its words, has
       ``L[4:0] = i``
   * - [63:54]
     - reserved, written 0

An entry may name a continuation word rather than the state's first word. Its mask then holds the
classes of the labels in that word and in the words after it. The entry's failure may also lie
further along the failure chain, when the mask holds the class of every label that the walk would
try before it.

The walker looks up the entry of ``S`` in the read stage and registers the mask bit for the class of
the turn's byte, so the select cycle only sees one bit. The filter skips only words that cannot
match. It never changes a record or a state return, only the number of turns. The compiler fills
the entries from the keyword image, and the reference model counts the turns with the filter in
place.

The first-byte map and the filter are registers in the partition. They are not cleared by a core
reset, so traffic can go on after one without a reload. They hold no defined value after power-up
or after a scan test, so software writes them, with the state words, before the first segment.

Boundary unit
=============

Each walker has one boundary unit, which holds the boundary state of each of its four lanes (the
hash mode, the running hash, the stack of up to four open boundaries and the small fields of the
modes). The layout, the hash function and the false-match rate are given in *Match engine
interface*, section Saved state. The unit takes the raw bytes that the walker consumes and the
events of step 3. An event is ignored while a hash is in progress (hash mode not none).

No hash step gives 0, so only the empty string hashes to 0, and a parameter value is empty exactly
when its hash is 0. A delimiter string holds up to two dashes back from the hash, so its hash is
also 0 while it holds only one or two dashes.

A parameter event starts the parameter mode with the hash and the quote flag at 0.

* Outside quotes, a space or tab while the hash is 0 is skipped, because white space may stand
  between the tokens of a structured field (RFC 822, section 3.1.4), as in ``boundary= "b"``.
* A ``"`` while the hash is 0 and the quote flag is clear sets the quote flag and is not hashed.
  This is the value's first byte after any skipped blanks. A later ``"`` outside quotes is hashed
  like any other byte.
* In quotes, ``"``, CR or LF ends the value, and other bytes are hashed.
* Outside quotes, CR, LF, ``;``, or a space or tab after the first hashed byte ends the value, and
  other bytes are hashed.
* At the end of an empty value nothing happens. Otherwise the hash is pushed when the stack holds
  fewer than four entries, with a record of kind 2 (boundary opened). A full stack gives an
  overflow record of kind 3 and no push. The mode returns to none.

A delimiter event starts the delimiter mode with the hash and the count of pending dashes at 0.
The string runs to the end of its line, and a blank (space or tab) inside it is hashed like any
other byte, as in a quoted value. Blanks just before the CR or LF are transport padding, and RFC
2046 (section 5.1.1, the note to implementors) lets a receiver split a part wherever a line begins
with the whole boundary. The unit splits where the boundary is followed by the line end or by a
blank. The first blank of a run therefore searches the stack, and a match found there is held to
the end of the line.

* A dash clears the blank flag and raises the pending count up to 2. A dash with two pending
  hashes one dash, and the count stays 2.
* A byte other than a dash, a blank, CR or LF hashes the pending dashes in, then the byte, and
  clears the pending count and the blank flag.
* The first blank of a run (mode 1 with the blank flag clear) makes the search that a CR would
  make at that point and changes nothing in the stack. A match is held as mode 3 with its level
  and close flag. No match sets the blank flag. The pending dashes are then hashed in, then the
  blank. A further blank is hashed in.
* In mode 3 every byte other than CR and LF, dashes included, is hashed in place, and the held
  match is kept.
* CR or LF ends the line, and the line's hash is searched in the stack from the top entry
  (depth - 1) down to entry 0. In mode 1 with one dash pending, the dash is hashed in first. With
  two pending, each entry is compared with the running hash, which makes the line a close
  delimiter, and with the hash that has both dashes hashed in, which makes it a delimiter of a
  boundary that itself ends in two dashes. Within one entry the delimiter wins. In mode 3 the running
  hash is searched as it stands and is never a close. The first match at level ``k`` gives a
  record of kind 1 (delimiter) and leaves the depth at ``k`` for a close delimiter and ``k + 1``
  otherwise. When the search finds nothing in mode 3, the held level and close flag give the
  record in the same way. Otherwise no record is made. The mode returns to none.

With the boundary ``b`` open at level 0 and depth 1, these lines give these results at their CR.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line after CR LF
     - result
   * - ``--b``, ``--b`` and two blanks, ``--b x``
     - kind 1, level 0, depth 1
   * - ``--b--``, ``--b--`` and a blank, ``--b-- x``
     - kind 1, close, level 0, depth 0
   * - ``--b --``
     - kind 1, level 0, depth 1 (held before the dashes)
   * - ``--bx``, ``-- b``
     - no record

With the boundary ``b--`` open in its place, ``--b--`` and ``--b--`` with two blanks give kind 1,
level 0, depth 1, and ``--b----`` gives kind 1, close, level 0, depth 0.

The unit sees one byte of a context per turn, so a blank cannot be known as padding until the line
ends. The held level and close flag take the three bits that hold the pending dashes and the blank
flag in mode 1, so the saved state carries them beside the running hash.

Holding the last two dashes back lets a close delimiter (the boundary followed by two dashes) hash
the same as the boundary, while dashes inside a boundary hash in their place. RFC 2046 allows a
boundary to end in dashes, so a line that ends in two dashes is searched under both readings.
While the stack holds only enclosing boundaries, at most one reading names an open boundary in
legal mail, because RFC 2046 forbids an inner boundary that begins with an enclosing one and an
enclosing boundary's delimiter line inside an inner part. A ``boundary=`` inside a part's text also
pushes an entry, though, so ``b`` and ``b--`` can both be open, and the entry nearer the top then
wins. A delimiter wins a tie within one entry because a missed close is undone by the next line
of an enclosing boundary, which pops the entry, while a false close would drop the boundary and
lose its later parts.

The unit has these known limitations.

* Two dash steps leave the hashes 9 and 502 unchanged, so a boundary with one of these hashes
  (``ar``, ``ar--``) hashes like itself followed by two dashes. Its close delimiter line reads as a
  delimiter and leaves the boundary open. About 2 boundaries in 511 are affected.
* A line where the boundary is followed directly by other text (``--bx``) gives no record,
  although the note to implementors lets a receiver split there. Conforming mail holds no such
  line inside the boundary's parts.
* A backslash in a quoted value is hashed as a plain byte and escapes nothing, so ``"a\"b"`` gives
  the value ``a\``.
* Mode 3 keeps no pending dashes, so its search at the line end is never a close. Where the text
  before a line's first blank is itself an open boundary (``s`` inside ``s b``), the line
  ``--s b--`` gives the held match of ``s`` and does not close ``s b``.

Fields of the boundary state that are out of use are zero, as *Match engine interface*, section
Saved state, lists them, so a saved state has one encoding. A header that breaks this gives
undefined boundary results for its flow but never stops the engine.

Clocks
======

* ``core_clk`` is defined on the port ``clk`` with a period of 625 ps in functional mode. The
  period stands once, in ``constraints/grade.tcl``, which both levels' functional constraints read.
* ``control_clk`` is ``core_clk`` divided by two. A clock gate in ``clock_divider`` passes every
  other pulse of ``clk``, enabled by the divider register, and drives a buffer cell instantiated in
  the same wrapper. The generated clock is defined on that cell's output with the edges 1, 2 and 5
  of ``core_clk``, so it rises with the core clock, stays high for half a core period and has a
  period of 1250 ps. It then passes ``clock_mux``, which selects ``clk`` while ``test_mode`` is
  high. The mux is built from kit gates (an inverter, two AND2 and an OR2) rather than inferred,
  so that with ``test_mode`` at 0 the control registers take the clock only through the gate,
  where the generated clock stops ``core_clk``, and each register sees one clock per mode.
* ``scan_clk`` is defined on ``clk`` in shift mode with a period of 10 ns. The mux then clocks the
  control domain from ``clk`` too, so every register shifts on ``scan_clk``.

Paths between ``core_clk`` and ``control_clk`` are synchronous and timed, and need no synchronizer.
The divider register is an ordinary ``core_clk`` register and reaches no clock pin, so it takes the
clock with the other core registers. The gate is closed only while both resets are asserted, so a
reset of one domain leaves ``control_clk`` running. The gate passes a pulse at each core edge
before which the divider register holds 0 and no joint reset is sampled, which is the edge that
sets the register.

``control_phase`` is a core-domain register output, high in the core cycle that ends on a rising
edge of ``control_clk`` (the inverse of the divider output). While the divider is held it stays
high. It gives the chip's AXI4-Lite master the divided clock's phase at the boundary. The core side
takes a request from the control domain only in a ``control_phase`` cycle, so no request is taken
twice.

``control_reset`` is a core-domain register that loads only in ``control_phase`` cycles, so it
changes only on ``control_clk`` edges. Its paths to the control registers and to the AXI ready and
valid outputs that it gates are therefore timed over a whole control period, by a multicycle path
in the functional constraints. Two assertions in ``reset_control`` prove the premise:
``control_reset_on_control_edges`` (``control_reset`` is stable after a cycle without
``control_phase``) and ``control_phase_before_edge`` (``control_phase`` is the inverse of the
divider state). Both hold from the second clock edge on, from any power-up state.

Resets
======

Both resets (``rst_n`` for the core domain and ``control_rst_n`` for the control domain) are
active low and sampled on ``core_clk``. Every reset inside the engine is synchronous, because the
ASAP7 scan flops have no asynchronous reset. The top samples ``rst_n`` and sends it over a second
stage to the ``rst_n`` pin of each partition, which registers it at the pin and pipelines it over
two more stages. The dispatcher, the record merge, the table bridge and the top's table response
registers take an internal core reset that rises with the second stage and stays high for four
cycles after it falls, until every partition's own pipeline has released. ``STATUS[1]`` shows that
internal reset. The control domain's reset, ``control_reset``, is a core-domain register.

Core reset alone
----------------

* Contexts, beat buffers, item queues, credits, the event counters, the dispatcher (with its
  dropped-beat counter) and the merge clear. Segments in flight are lost, and the sender sends them
  again with their previous state.
* The SRAM words, the first-byte map and the filter survive, so no reload is needed.
* The dispatcher and the record merge gate ``segment_ready``, ``record_valid`` and ``state_valid``
  with their own copies of the internal core reset, which load one edge after the reset sampler.
  The three ports therefore still complete transfers at the first two core edges at which
  ``rst_n`` is low. That is allowed, because the logic behind them is not yet in reset. From the
  third such edge they are low until the internal reset has ended (*Match engine interface*,
  section Resets).
* After the reset the dispatcher expects a first beat, and drops and counts any other.
* The control domain runs on. The table bridge takes the internal reset at the third core edge at
  which ``rst_n`` is low. From that edge it shows an error in place of any completion that the
  slave has not yet taken, answers every request that it sees with an error at once and sends
  nothing to the partitions. A request reaches the bridge five core edges after the access's last
  transfer, and the bridge is in reset up to the sixth core edge after ``rst_n`` rises, so an
  access taken up to the first core edge after the release ends with SLVERR, and one taken later
  completes normally. The outcomes at the ports are given in *Match engine interface*, section
  AXI4-Lite registers.

Control reset alone
-------------------

* The control registers clear, and every AXI ready and valid output is held low while
  ``control_reset`` is asserted. ``control_reset`` rises and falls at the first ``control_clk``
  edge after the sampled input changes, two or three core cycles after the pin.
* Traffic goes on. The core side drops table answers while the control reset is asserted, so a
  stale answer never meets a later read, and it takes no new request until the answers of an
  abandoned access are in.

Joint reset
-----------

While both resets are asserted the divider is held and the pulse gate closed, so ``control_clk``
has no edge and no control register could take its synchronous reset. We therefore keep
``control_reset`` asserted for four core cycles after the divider restarts, whichever reset is
released first, and the control registers take it at three control edges. A
joint reset then resets every control register, and no AXI ready or valid output leaves it with a
stale value, because every one of them is ANDed low by ``control_reset``.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum
     - why it suffices
   * - core
     - 16 core cycles
     - The top's units enter reset two cycles after the pin and the partitions' logic five cycles
       after it, and each stays in reset at least as long as the pin, the top's units four cycles
       longer. Every core register is then held in reset together for 16 cycles, which clears
       every pipeline between them, the eight-entry item queues included. The table bridge is
       then in reset for at least ten control edges and answers every request that it sees with an
       error, so a table access that the reset cuts still gets its response (*Match engine
       interface*, section AXI4-Lite registers, gives which accesses end with SLVERR).
   * - control
     - 64 core cycles
     - The longest table access takes 40 core cycles from the partition's table port to its answer.
       With the two-cycle wait for ``control_phase`` and the four-cycle stretch, 18 cycles remain
       for the reset registers and the table bus registers at both ends (the bridge's request
       register, the partition's pin registers and the top's response register), so every answer of an
       abandoned access is in and dropped before the reset ends, and the first access after it
       finds the bridge idle.
   * - joint
     - each at least its own
     - The divider restarts at the first release, and the stretch gives three control edges with
       ``control_reset`` asserted after it.

The control reset's length rests on the time that a table access takes. Counted in core edges from
the control edge ``t`` that takes the access's last transfer, the access passes these registers.
The partition raises ``table_response_valid`` ``n`` cycles after its pin register takes the
request, with ``n`` at most 40 (*Match engine interface*, section Table address space).

.. list-table:: Table access from the last transfer to the response
   :header-rows: 1
   :widths: 22 78

   * - edge
     - step
   * - ``t``
     - The slave takes the last transfer.
   * - ``t + 2``
     - The slave starts the access at the next control edge.
   * - ``t + 4``
     - The slave raises its table request.
   * - ``t + 6``
     - The bridge's request register takes it, at the first edge that ends a ``control_phase``
       cycle (one cycle of waiting).
   * - ``t + 7``
     - The partition's pin registers take it.
   * - ``t + 7 + n``
     - The partition's response register raises ``table_response_valid``.
   * - ``t + 8 + n``
     - The top's response register takes it.
   * - ``t + 9 + n``
     - The bridge's done register rises after the last answer that it waits for.
   * - ``t + 10 + n`` or ``t + 11 + n``
     - The slave raises ``s_axi_bvalid`` or ``s_axi_rvalid`` at the next control edge, one or two
       cycles later for ``n`` even or odd.

With ``n`` at most 40, ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at most 50 core cycles after
``t``. A first-byte map write, which the partition answers with ``n`` of 2, gives 12.

Modes and scan
==============

The engine has two modes. In ``func`` the core and control clocks run. In ``shift`` ``test_mode``
is high, ``scan_clk`` runs on ``clk``, the control domain takes ``clk`` through the mux, and every
register clock gate (an integrated clock gate behind ``clock_gate``) is transparent, so every
register shifts. The control clock's pulse gate keeps its test enable at 0, since the mux does not
select it in test mode.

Scan is full: every flop is a scan flop. Each chain holds fewer than 2,000 flops. A partition has
12 chains (``SCAN_CHAINS``) on its own ``scan_`` ports, so it holds at most 23,988 flops. The top
has four chains of its own, three for the core domain and one for the control domain, so its
core-domain flops are held to 5,997 and its control-domain flops to 1,999. The top ports carry all
76 chains, in the order given in *Match engine interface*, section Top ports. The top passes the
partition chains between its ports and the partitions only while ``scan_en`` is high, so the long
wires to the south edge carry no functional path. Chains are stitched by location after global
placement, so in the RTL every ``scan_out`` bit is tied low.

A scan test leaves the first-byte map and the filter with the shifted pattern, and test mode without
a shift overwrites them as *Match engine interface*, section Table address space, gives. Software
reloads them after either. The SRAM words are not on a chain and survive.

Floorplan
=========

Top
---

The top is a 2:1 rectangle. The plan gave about 604 x 302 um for partitions of about 180 x 125 um.
The first layouts set the partition at 194.3 x 135.8 um and the die at 636.66 x 318.33 um (run
records *Partition: first layouts at full size* and *Top level: first floorplan, drop estimate and
placement*). The partitions stand in two rows of three with plain channels of just under 12 um.
The west and east strips are equally wide, so the middle column and the clock pin lie on the die's
centre line, and the south strip takes the height that makes the die exactly 2:1.

* The dispatcher lies along the west edge, the record merge along the east edge, and the control
  registers, the table bridge, the divider, the clock mux and the reset pipeline along the south
  edge.
* The top row is placed R0 and the bottom row MX. The partition's south edge (clock, reset, table
  bus, scan) then faces the middle channel in both rows, and the macro bands lie along the die's
  north and south edges.
* Beat, item and credit pins lie on the partition's west and east edges, so each chain hop crosses
  only a 12 um channel. The dispatcher drives only the west partition of each row, not all six.
* The clock pin is at the centre of the south edge. The trunk runs up M7 over the bottom row to the
  middle channel, and an H-tree in the channel reaches the six partition clock pins, which face
  each other in pairs.
* The table bus runs up M7 over the bottom row into the middle channel.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 20 15 65

   * - edge
     - pins
     - ports
   * - west
     - 346
     - ``segment_``
   * - east
     - 180
     - ``record_``, ``state_``
   * - south
     - 272
     - ``s_axi_``, ``clk``, resets, ``control_phase``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``

Pins on the west and east edges are on M4, and pins on the south edge on M5, except ``clk``, which
is on M7 at the centre of the south edge. The pin order is given in *Match engine integration
notes*, section Pin order.

Partition
---------

The partition's die is 195.372 x 136.350 um (497 rows of 3,578 sites), the outline that 62%
utilization gave at the RTL freeze. The floorplan keeps it for later netlists and fails where a
netlist no longer starts within 2% of 62% in it.

The 16 macros (``fakeram7_128x64``, 16.72 x 21.6 um, pins on one vertical edge on M4) stand in two
rows of eight along the partition's outer (north) edge. The two macros of a bank face each other,
placed MY and R0, across a pin channel. A row holds four banks, and the rows and their channels take
a band of 180 x 43.2 um.

* A pin channel is about 10 um wide, which gives about 390 usable vertical tracks on M3 and M5 for
  one bank's 274 nets.
* The inner row's channels open onto the logic band. The outer row's channels open onto the inner
  row, where no cell can stand, so the outer bank's nets rise to M5 and cross the inner pair. The
  macro obstructions stop at M4, which leaves M5 free over them. That adds about 22 um to the
  outer bank's read path, which the read cycle counts.
* The read data of both banks leave through the inner channel's mouth to the return mux in the
  band, and each macro's clock buffer stands at the foot of its pin channel.
* Placement blockages keep cells out of the pin channels.
* The walkers, context buffers and crossbar fill the band between the macros and the south edge.
  Beats enter from the west and items leave east.

.. list-table:: Partition pin edges
   :header-rows: 1
   :widths: 15 15 70

   * - edge
     - pins
     - ports
   * - west
     - 457
     - ``beat_in_``, ``credit_out_``, ``item_in_``
   * - east
     - 457
     - ``beat_out_``, ``credit_in_``, ``item_out_``
   * - south
     - 173
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``column_index``,
       ``table_``

The west and east pins stand on M4 and M6 in the 80 um of edge below the macro band, about 0.35 um
apart on each layer. The south pins stand on M5, with the clock pin at the centre.

Power grid and IR drop
======================

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between the levels, because
their drops add. The partition gets 0.5% (3.15 mV) and the top 2.5% (15.75 mV). The SRAM current is
taken as 2.0 mW per macro, 32 mW per partition and 192 mW in all, most of it in the two macro bands.

* The partition grid uses M1 rails, M2 followpins and M5 and M6 straps, with its supply pins on
  M6, so a partition fed over its M6 pins stays well inside its share.
* The top adds M7 straps over the partitions, with gaps for the clock trunk and the table bus, and
  M8 and M9 straps, wider over the two macro bands.
* The top is fed at modeled bumps, not along every strap. Each bump is a 16 um pad with source
  points on the top straps under it, one every 50 um per rail, with VSS half a pitch off VDD in
  both directions.

The macros alone give about 1 W/mm2 over the die and about 4 W/mm2 in the macro bands, so we
checked the top's drop on the first floorplan, before the outline freezes. That estimate gave
2.19% on VDD and 2.03% on VSS, within the top's 2.5%, with the worst point under the M7 gap for the
clock trunk and the table bus (run record *Top level: first floorplan, drop estimate and
placement*). It rests on estimated partition power and is not a sign-off figure.

Clock plan
==========

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - budget
     - partition
     - top
     - block
   * - ``core_clk`` insertion
     - 380 ps (plan 300)
     - 270 ps to the partition pins
     - 650 ps
   * - ``control_clk`` insertion
     -
     -
     - 765 ps
   * - skew
     - 60 ps
     -
     - 120 ps
   * - macro clock pins to walker word registers
     - 30 ps
     -
     -

The insertion caps balance the block with its neighbours on the chip's clock root. The divided
clock gets 115 ps more for the pulse gate, its buffer and the mux. The top's tree takes the
clock from the pin up an M7 trunk to the middle channel, where each column's pair of partition
clock pins shares one tap. The trunk buffer at the channel's centre drives one feed buffer for
each column, and each feed drives its tap. The outer feeds stand halfway to their taps and the
middle one as far east of the centre, so every tap is reached through the same two cells over the
same length of wire and the pins meet at every corner. A delay cell in front of a tap trims what is
left after extraction. The pulse gate stands beside the pin, and the delay cells that bring the
control registers level with the core registers stand in front of its clock pin (about 150 ps
at the slow corner) rather than below the select. The layout's last round trims what is left
below the select, where it moves the control registers in function and in shift alike. The
divider register and the reset samplers hang on the top's core tree with the other core
registers. The gate's enable, launched by the divider register some 300 ps after the gate takes
its clock, has a core period less that lead to reach the gate's latch. The skew between the macro
clock pins and the walker word registers is the one that the read cycle counts, so it gets its own
target. The partition's tree must clock sixteen macros within its cap, and the top's tree is an
H-tree with equal arms to the six partition pins.

I/O budgets
===========

.. list-table:: Top ports
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - clock
     - outside
     - inside
   * - segment inputs
     - ``core_clk``
     - 276 ps
     - 329 ps
   * - record and state outputs
     - ``core_clk``
     - 310 ps
     - 295 ps
   * - ``s_axi_`` inputs and outputs
     - ``control_clk``
     - 690 ps
     - 540 ps
   * - other inputs and outputs (resets, ``control_phase``)
     - ``core_clk``
     - 276 ps in, 310 ps out
     - as above
   * - every port in shift mode
     - ``scan_clk``
     - 2 ns
     - 8 ns

The inside figure is the period less the outside figure and the 20 ps setup uncertainty. The AXI
ports are timed against ``control_clk``, and ``control_phase`` gives the master that clock's phase.

Partition ports are registered next to their pins. Every input of the beat and item chains drives
exactly one flop with no logic before it, and every output of those chains comes straight from a
flop. The beat input register therefore loads every cycle, without a clock gate, and the item hop
grants sending ahead instead of handshaking at the pins (interface, section Item chain). Because
each port path is one flop, its port buffer and the wire to the pin, its inside is fixed in ps
and the outside takes the rest of the period. The partition's own constraints leave 249.6 ps
inside an output path and 269.6 ps inside an input path, setup included, as at 1.45 GHz. The
input side gets the extra 20 ps because its hold buffers cost setup at the slow corner. At 625 ps
that gives every output 355.4 ps outside and every input 335.4 ps:

.. list-table:: Partition port budgets
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - 625 ps
     - 689.6 ps
     - note
   * - period less the 20 ps setup uncertainty
     - 605.0
     - 669.6
     -
   * - output inside
     - 249.6
     - 249.6
     - fixed
   * - input inside, setup included
     - 269.6
     - 269.6
     - fixed
   * - output outside
     - 355.4
     - 420.0
     - 605.0 - 249.6
   * - input outside
     - 335.4
     - 400.0
     - 605.0 - 269.6
   * - left on a chain hop for the 12 um channel and the skew between its registers
     - 85.8
     - 150.4
     - 605.0 - 249.6 - 269.6

The hop's 85.8 ps hold the channel (about 5 ps) and a skew between the two port registers of up
to 80 ps, against the 60 ps that the partition's tree allows and the 8 ps between partition clock
pins. The hold minimums below do not depend on the period. The top's table
and reset paths close the same way, and the top registers each partition's table response once
more before the bridge, because the far partitions lie more than a cycle of wire from the south
strip.

For hold every partition output has a minimum outside delay of -20 ps and every input one of
+15 ps, both counted from the mean clock arrival inside the partition. An output therefore holds
its data for at least 20 ps more than the 10 ps hold uncertainty past the reference register's
clock, and an input counts on data that comes no earlier than 15 ps past it. Across a hop from
partition P to partition Q the two checks compose as follows, at any corner:

* P's check guarantees its data no earlier than its reference's late arrival plus 30 ps, less the
  clock pessimism that P's launching register shares with the reference. That share is at most
  the reference's own late-to-early spread, so the guarantee is at least the reference's early
  arrival plus 30 ps.
* Q pads every input so that data at its reference's early arrival plus 15 ps meets hold at the
  late arrival of its capturing register.
* In flat timing the launch takes P's pin at its early arrival and the capture Q's pin at its late
  one. The difference is the skew between the two column clock pins plus the variation on the
  top's unshared paths to them (5% each way on two cells and about 200 um of wire, about 5 ps at
  the fast corner and 7 ps at the slow one).

Counting the hold uncertainty once in flat timing and once on each side alone, the hop keeps
10 + 20 - 15 = 15 ps for the pin skew and the top's variation, so the six partition clock pins may
stand up to 8 ps apart at every corner. The clock tree check holds them to that. The top's tree
reaches every tap through a feed buffer over the same length of wire (section Clock plan), which
keeps the pins together at every corner. The top pads its own paths into a partition (the
dispatcher's beats, which leave 30 ps early, the table requests, the reset and the scan enable)
against the partition's timing view, and the paths that it takes from a partition the same way.
Flat timing across the hierarchy judges every hop (``make check-flat-timing``).

Release 1.0 gave every port a minimum of -30 ps, so each hop was padded on both sides for 60 ps of
skew between partitions. On that layout the abutting hops kept 84 ps or more of hold in flat timing
at the fast corner, while the middle column's pins came 28 ps before the outer ones there, and the
port hold buffers were the largest class of cells that layout added (2,517 per partition).

The budget takes the mean arrival as the reference for every port register. A port register that
is clocked late pads its own path inside the partition, so the hop does not rest on how close the
port registers stand to the mean (finding R17), only on the six pins and on flat timing.

The functional constraints hold one timing exception at the top: the multicycle path from
``control_reset`` to ``control_clk`` endpoints described in section Clocks.

Speed grades
============

Releases 1.3 to 1.5 close the engine at 1.6 GHz (625 ps at SS, 0.63 V, 100 C), and releases 1.0
to 1.2 closed it at 1.45 GHz (689.6 ps). One set of layouts serves both grades. It is built and signed
off at 625 ps, and ``make grade-timing`` times the same layouts at 689.6 ps: setup and hold in
both modes at every corner, at the partition, at the top and flat across the hierarchy. The
period comes from ``CORE_PERIOD_PS`` for that run only, and the layouts are always built at the
committed grade.

Every other bar stands in ps and does not move with the grade: the top's port budgets, the
insertion caps and skews, the partition clock pins within 8 ps, the uncertainties and derates,
and the hold minimums. The partition's outsides follow the period, as section I/O budgets shows,
so at 689.6 ps each outside is 64.6 ps longer and each inside is the same. The power and the IR
drop are taken on the 1.6 GHz workload. The workload makes the same transitions per cycle at
either clock, so its dynamic power at 1.45 GHz is 689.6/625 times lower and the 1.6 GHz figures
bound those of the slower grade.

Layers and threshold voltages
=============================

* Partitions route on M1 to M6 and the top on M1 to M7. The top's M7 runs north to south over the
  partitions and carries the clock trunk, the table bus and its straps there.
* M8 and M9 carry power only.
* SLVT cells are at most 35% of the cells. LVT is the default and is unrestricted.

Sizes and margins
=================

Read cycle
----------

The read path runs from the macro clock pin through the macro and the 16:1 return mux to the
word register of a walker that may sit across sixteen macros.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - period
     - 625.0
   * - setup uncertainty
     - -20
   * - macro clock to output (218 ps at TT, scaled by 1.62 to SS with the 5% cell derate)
     - -371
   * - word register setup
     - -25
   * - skew, macro clock pins to walker word registers
     - -30
   * - clock OCV
     - -28
   * - left at the slow corner
     - about 151
   * - nominal delay after the 5% data derate
     - about 144

The 16:1 return mux and up to 190 um of wire must fit in about 144 ps, where the first estimate
gave them 230 ps for a depth mux followed by an 8:1 return mux. The skew and clock OCV items above
are budgets, and the layout's read paths are timed as they stand, so the read path's slack at
sign-off decides. The constraints scale the macro from its typical
view to each corner by the kit's own cells (``constraints/state_macro.tcl``). Its delays take the
SRAM threshold's cells, the slowest flavour to scale: 1.62 is the largest TT-to-SS ratio and 0.66
the smallest FF-to-TT ratio of an inverter, buffer, NAND, NOR or flop arc at the smallest table
index. Its setup checks grow by 1.76 as the kit's flops' do to SS, and its hold checks by 1.87 to
SS and 1.07 to FF. Every figure of the read cycle rests on that scaled typical view, so it is an
estimate.

Throughput
----------

Peak throughput is one byte per walker per cycle, 24 bytes per cycle at four walkers. The input
takes one beat of up to 32 bytes a cycle, so only segments that average fewer than 24 bytes per
beat are limited by the input rather than by the walkers.

The plan estimated the losses as follows.

* With every walker fetching every cycle and requests spread evenly over eight banks, a request
  wins with a probability of 0.83, which would leave no margin.
* The root shortcut and merged requests lower the fetch rate. At 0.6 fetches per walker per cycle
  a request loses with a probability of 0.107, which costs about 6% of the walker's turns.
* Failure steps and continuation words cost about 3% of the turns with the filter in place.
* Each segment costs two to four turns without a byte (the saved-state fetch, the final fetch and
  the credit round trip), 3% to 6% of a 64-byte segment.

That gave 0.86 to 0.88 bytes per walker per cycle. The cycle model then gave only 0.800 with eight
banks, because 10% of requests were lost, so each macro now has its own arbiter, and the workload
compiles header names at the start of a header line. The model estimates 0.918 bytes per walker
per cycle (22.0 bytes per cycle) for that design, and the sustained workload on the RTL measured
0.9318 and 22.363 (test ``workload``, in the top's sign-off bench). The goals are 0.83 bytes per walker per cycle and 20 bytes
per cycle in all, and at four walkers the second is the tighter one (0.834 per walker). The
measured margin is 11.8% over 20 bytes per cycle, above the 3% below which a third beat slot or a
beat pool would be added. The figures and the loss breakdown are given in *Throughput and
state-to-macro mapping*, and the mapping with the measured conflict rate in *State-to-macro mapping
and conflict rate*.

Partition area
--------------

The macro rows fix the partition's width at about 180 um (eight macros of 16.72 um and four pin
channels). The band of 180 x 43.2 um holds the 5,778 um2 of macros and their channels, and the
standard cells fill the rest at 62% utilization. The outline height then follows from the cell
area ``A`` as ``43.2 + A / (0.62 x 180)`` um.

At the planned 180 x 125 um the logic band is 180 x 81.8 um (14,724 um2), which holds 9,129 um2 of
cells at 62%. The planned 45,000 cells fit if their mean area stays under about 0.20 um2. The
outline is set from the first synthesis and frozen with the RTL. The first layout counted every
flop at the size of its scan twin, which the plan had left out, and so came out larger.

.. list-table:: Figures from the first synthesis
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - partition cells
     - 45,275 (16 macros, 78 clock gates)
   * - partition cell area
     - not recorded in the run records
   * - partition flops (at most 23,988)
     - 19,341
   * - partition outline at 62%, scan flops counted
     - 194.3 x 135.8 um
   * - top cells
     - 12,550 (3,267 flops)
   * - top outline
     - 636.66 x 318.33 um
   * - ``WALKERS``
     - 4
