==========================
Match engine design review
==========================

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it and recomputing its budgets. A second review followed once the formats, the walk rules
and the reset rules were fixed. Every finding below was shown with its failing case, and every one
but R37, R39, R43 and R46, which the documents state as limitations, was fixed without easing a
requirement. Findings R1 to R14 come from the first review and S1 to S5
from the second. R15 was found by the throughput model after both reviews and changed the
architecture (per-macro arbitration). R16 came from the partition's first layouts and changed its
port budgets. Both changes were then reviewed by a reviewer who had only the requirements and the
plan, which gave R17 and R18. R19 came from the partition's sign-off and changed the item hop.
R20 to R24 came from a review of release 1.1's hop budget and partition clock feeds by a reviewer
who had only the requirements, the plan and the change. R25 to R27 came from a review of the 1.6 GHz grade (the budgets at
625 ps, the clock and reset structure, no RTL change) by a reviewer who had only the
requirements, the specification and the change, before the grade's layouts were signed off.
R28 to R32 came from a review of the control clock's pulse gate and the state macros' scaling to
each corner, and R33 to R39 from a review of the boundary unit's mended rules, each by a reviewer
who had only the requirements, the specification and the change, before their layouts. R40 was
found at the ports of release 1.4, and R41 to R46 came from a review of its mend by a reviewer who
had only the requirements, the specification and the change, before its layouts.

The testbench runs are named by their ``+test=`` argument, and the seeds are those of the bench's
run list. A phase runs after the test of its run, in the same simulation, and is named with it
(``boundary_space`` of ``+test=directed``). A run named here passes when every record and state
return it checks matches the reference model. Layout figures come from the run records and are
estimates where they rest on the macro's typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With both resets low the divider is held, so ``control_clk`` has no edge, no control register
       resets, and a stale pending-write flag can broadcast a table write after release.
     - serious
     - The control domain's reset is stretched for four core cycles after the divider restarts,
       whichever reset is released first.
     - ``test=joint_reset``, seeds 1 and 2 (from a random start, then in mid-traffic with the core
       reset released first, the control reset first and both at once; a write held through each
       reset must end with OKAY, and no AXI ready or valid may show in the stretch), and the
       four-state reset simulation
   * - R2
     - With the divider phase set inside the block, a master on the other phase has 0.4 ps of its
       690 ps, and a request seen on two core edges is taken twice.
     - serious
     - The ``control_phase`` output gives the phase, and the core side takes control requests only
       in that cycle.
     - every run (the bench's AXI master runs on the phase that ``control_phase`` gives, and a
       response with nothing outstanding fails), ``test=protocol`` (``TABLE_ADDRESS`` steps by one
       per write), and the assertions ``control_reset_on_control_edges`` and
       ``control_phase_before_edge``. No run or assertion yet checks directly that a request is
       taken once.
   * - R3
     - A dense short keyword makes the west partition emit 4/3 records a cycle, and strict upstream
       priority gives the middle and east partitions no state return for millions of cycles.
     - serious
     - Merges weighted by ``column_index``, so each partition gets a third of its row, and a record
       merge that alternates between the rows.
     - ``test=backpressure``, seeds 1 and 2 (a dense keyword flood with ``record_ready`` at 33%;
       every ordinary flow's state return must come within 4,000 cycles of its last beat)
   * - R4
     - A core reset during a broadcast write leaves five partitions with the new word and one with
       the old, and a control reset during a readback returns stale data as the next read's answer.
     - serious
     - One table access is outstanding and completes when every addressed partition answers. A
       core reset ends it with SLVERR, a control reset drops its answers, and the reset lengths
       cover the longest access.
     - ``test=reset_sweep`` (a core, a control and a joint reset in every core cycle of a table write
       and of a readback; SLVERR or the written word, equal words in all partitions after a control
       reset, no stale answer to the next readback), and ``test=core_reset`` and
       ``test=control_reset`` (a write and a readback cut in mid-traffic)
   * - R5
     - Three walkers per partition give at most 18 bytes per cycle with no conflicts, below the 20
       required.
     - serious
     - ``WALKERS`` is set to 4 or 5 only, and a lower count corrects the planned cell size instead.
     - ``test=workload`` (0.9295 bytes per walker per cycle and 22.309 bytes per cycle, both held
       to their goals in the bench and in the limits)
   * - R6
     - A two-beat segment's first beat goes to a context with one free slot, and its second beat
       waits about 120 cycles while ``segment_ready`` blocks every context.
     - serious
     - A first beat that is not the last goes only to a context with two free slots, and the
       per-segment turns are counted in the throughput estimate.
     - ``test=workload`` (2,389 segments of 64 bytes), and the segment and empty-buffer losses in
       *Throughput and state-to-macro mapping*
   * - R7
     - A segment that ends in "From:" never reads the final word, so its record is lost or follows
       the state return, and after "Reply-To:" a failure step to "To:" emits To: twice.
     - serious
     - Output only after entry by a labeled transition or the first-byte map, and one extra fetch
       without a byte at a segment end in a state just entered.
     - ``test=directed`` (keywords at the very end of segments and across segment ends, overlapping
       keywords, a keyword record, a boundary record and the state return from one byte), checked
       against the model
   * - R8
     - "Re" has four children (Received, Reply-To, Return-Path, References), so with two labels
       per word Return-Path is never matched, and case variants double the fan-out.
     - serious
     - Continuation words through the failure link, ASCII case folding before the compare and the
       map, raw bytes to the boundary unit, 2,048 states counted as words.
     - ``test=directed`` (a node with five children, mixed case, misses through the continuation
       words) and the model's self-test of the compiled image against a plain string search
       (``python3 model/selftest.py``)
   * - R9
     - The delimiter restarts inside "------=_Part_0_1234", so the hash covers only the tail and
       never matches the stack.
     - minor
     - The delimiter is CR LF followed by two dashes, and events are ignored while a hash is in
       progress.
     - ``test=directed`` (nested dash-led boundaries) and ``test=workload`` (multipart bodies nested
       up to four deep with dash-led boundaries)
   * - R10
     - A second beat that arrives first after a core reset lands in a stale context, a fifth
       boundary push has no outcome, and a 64-bit state leaves only about 9 bits per hash.
     - minor
     - Beats are dropped and counted until a first beat, a fifth push gives an overflow record,
       and the saved-state layout states the false-match rate.
     - ``test=core_reset`` and ``test=protocol`` (a core reset between the beats of a segment, then
       a stray second beat that must be dropped and counted), and ``test=directed`` (five nested
       boundaries, the fifth overflows)
   * - R11
     - 96 macros at 2.0 mW give about 4 W/mm2 in the macro bands, and bumps 50 um apart read 2.7%
       at 1.6 W/mm2, far over a top share of 1.5%.
     - serious
     - Shares of 0.5% to the partition and 2.5% to the top, bumps modeled as pads, wider M8 and M9
       straps over the macro bands, M7 straps over the partitions.
     - the top's drop on the first floorplan (2.19% on VDD, 2.03% on VSS, an estimate) in run record
       *Top level: first floorplan, drop estimate and placement*. The sign-off IR check has not run
       at either level yet.
   * - R12
     - The outer bank's pin channel opens onto the inner row, and carrying both banks' 548 nets
       through the inner channel overflows its roughly 390 usable tracks.
     - serious
     - The outer bank's nets rise to M5 over the inner pair, both banks' read data leave at the
       channel mouth (to the return mux, which took over the depth muxes in R15), blockages keep
       cells out of the channels, and the extra 22 um is in the read cycle.
     - run record *Partition: first layouts at full size* (global route with no overflow, the outer
       banks' read path with 132 ps to spare once routed)
   * - R13
     - 310 ps out of one partition and 276 ps into the next leave 359.6 + 393.6 ps inside, against
       669.6 ps for the whole hop.
     - minor
     - Ports registered at the pins, about 420 ps outside each in the partition's constraints, and
       minimum budgets for hold across the skew.
     - flat timing across the hierarchy on the final layouts: every chain hop and table path meets
       setup and hold at every corner and mode (worst +29.9 ps setup, +17.9 ps hold). The port
       budgets changed since (findings R16, R19).
   * - R14
     - With 28 ps of clock OCV and the 5% data derate the read path has about 330 ps, not 375, and
       the worst walker sits about 190 um from an outer bank.
     - minor
     - The read cycle counts 330 ps and 190 um, and the clock plan has a skew target between the
       macro clock pins and the walker word registers.
     - run record *Partition: first layouts at full size* (the read path at the slow corner, macros
       clocked within -9.9 to +17.7 ps of the word registers' mean)
   * - R15
     - The throughput model, with one arbiter per bank of two macros (eight banks) and header names
       matched anywhere, lost 10% of requests to conflicts and gave 0.800 bytes per walker per cycle
       (19.2 bytes per cycle), under the 0.83 and 20 required.
     - serious
     - Each of the 16 macros is arbitrated on its own: macro ``ID[3:0]`` (bank pair ``ID[2:0]``,
       half ``ID[3]``), address ``ID[10:4]``. Sixteen arbiters merge equal IDs, rotate priority
       and let a table access take a cycle of one macro. Each walker's return mux selects one of
       16 macros with registered selects. On the same keywords the model then lost 3.8% and gave
       0.837. The workload compiles header names at the start of a header line, and the model then
       gives 0.918.
     - ``test=workload`` (0.9295 and 22.309 measured, both held to their goals), every traffic run
       (records and state returns against the model), and the partition's loop-bound assertion in
       every run
   * - R16
     - The partition's ports had -60 ps minimum outside delays for hold. Hold repair on
       ``beat_in_data[5]`` needed 100 ps of cells at the fast corner, which take 235 ps at the slow
       corner where setup left 192 ps, so 1,201 ends missed setup after routing.
     - minor
     - A minimum of -30 ps on every partition port. The two sides of a hop cover 60 ps of skew
       between the registers of two partitions, which the top's tree is built to. The block's
       120 ps skew limit still stands.
     - run record *Partition: first layouts at full size* (before and after), and flat timing across
       the hierarchy on the final layouts (every hop meets hold, worst +17.9 ps)
   * - R17
     - A review of R15 and R16 found that -30 ps on each side of a hop covers only about 60 ps
       in all, while the plan allows 60 ps of skew inside a partition plus 10 ps between the
       top's taps and about 24 ps of clock variation at the fast corner. A hop between the east
       port registers of one partition and the west ones of the next would then need about
       114 ps of path.
     - serious
     - The specification now gives the hop's hold budget and the skew it leaves (about 15 ps
       between the west and east port registers of a partition). The built tree spreads all
       sinks of the partition over 19.3 ps. Not yet closed: the port registers are not a skew
       group of their own in the tree.
     - flat timing across the hierarchy on the final layouts: every chain hop meets hold at every
       corner and mode, the worst by 17.9 ps (``beat_in`` of partition 3)
   * - R18
     - The requirements speak of eight state banks and a state-to-bank mapping, which after R15
       no longer describe what is arbitrated.
     - minor
     - The specification and the throughput note say that the eight banks of the requirements
       became sixteen arbitrated macros, and give both the macro and the bank-pair mapping.
     - review of the documents
   * - R19
     - The routed partition missed by 4.5 ps of setup and 4.6 ps of hold, every miss on a port
       path. ``item_in_valid``, ``item_in_kind``, ``item_in_data`` and ``item_out_ready`` drove the
       97-bit load enables of the item skid buffers through a shared tree, which needed about 77 ps
       of path at the fast corner and had about 195 ps at the slow one, and ``beat_in_valid``
       enabled the beat input clock gate, whose clock arrives about 140 ps early. The item and beat
       ports were not registered at their pins, as R13 assumed.
     - minor
     - Each input of the beat and item chains drives one flop with no logic before it. The beat
       input register loads every cycle without a gate. Ready on the item hop is a registered
       may-send flag: the sender registers it at its pin and sends only on it, and the receiver
       registers the item at its pins into a five-entry FIFO whose ready counts the grants of the
       last three cycles. The record merge takes its two rows the same way.
     - every traffic run (the hop's own assertions were later dropped, since they fired from a
       random power-up state before reset), ``test=workload`` for the throughput, and the
       partition's sign-off run on its final layout (setup +1.6 ps, hold +2.8 ps)
   * - S1
     - Under a state with many children every byte that passes a continuation word without a match
       costs a turn without a byte, more than the 3% that the throughput estimate allows for
       failure steps.
     - serious
     - Fixed. The filter of 8 entries is in the RTL and in the model's turn count, and an entry may
       name a continuation word.
     - ``test=workload`` (throughput with the filter in place) and ``test=directed`` (results
       against the model). No run yet compares the filter-skip counter with the model's count.
   * - S2
     - The 64-bit saved state had no layout, so the model and the RTL could not agree on a resumed
       flow's stack, and the false-match rate of its short hashes was unknown.
     - serious
     - Fixed. The saved-state layout has 9-bit hashes, a stated false-match rate of about d/511,
       and zero in every field out of use.
     - every traffic run (each state return checked bit for bit against the model, and each flow's
       next segment sent with the returned state), ``test=workload`` and ``test=directed`` among
       them
   * - S3
     - A core reset in mid-traffic would clear the first-byte map, so every context stayed at the
       root and found no keyword until software reloaded the tables.
     - serious
     - Fixed. The first-byte map and the filter are kept out of the core reset, and writes to them
       are refused while the partition is in reset.
     - ``test=core_reset``, seeds 1 and 2 (traffic after five core resets without a reload, a beat
       and a readback in the first cycle after a reset, the map read back at the end)
   * - S4
     - A delimiter or boundary parameter that ends inside a longer keyword's path is reached in a
       state whose own word has no flag, so the event and the boundary are lost.
     - serious
     - Fixed. The compiler ORs both flags along the failure chain, as it merges the outputs.
     - the model's self-test against a plain string search (``python3 model/selftest.py``), and
       ``test=directed`` (the delimiter inside longer keywords)
   * - S5
     - While the divider is held in a joint reset the AXI ready registers keep their value, so at
       the first control edge after the restart a stale high ready accepts a request while the
       control domain is still in reset.
     - serious
     - Fixed. Every AXI ready and valid output is ANDed low by the core-domain ``control_reset``.
     - ``test=joint_reset``, seeds 1 and 2 (a write held through the reset, no ready or valid in the
       stretch) and the four-state reset simulation
   * - R20
     - With the first 1.1 minimums (0 ps on outputs, +20 ps on inputs) an output whose register
       shares its clock path with the reference register gets the reference's late-to-early spread
       back as clock pessimism (22.9 ps on ``beat_out_data[10]`` at the fast corner), so it
       guarantees data only 10 ps past the early reference while the next partition counts on
       20 ps. Every west-to-east beat and item hop and every east-to-west credit hop then rested on
       the cells' own delay, not on the budget.
     - serious
     - The minimums are -20 ps on outputs and +15 ps on inputs, which compose to 15 ps for the
       top's pin skew and variation whatever the output shares (specification, section I/O
       budgets).
     - flat timing across the hierarchy on the release 1.1 layouts (every chain hop group at
       every corner and mode), and the clock tree check's partition clock pin line
   * - R21
     - The top's ECO round can still move a column's pins after the tree: its table-bus step puts
       a 12.6 ps BUFx2 in front of a tap whose requests have under 25 ps of setup, and its tap
       balancing works at the slow corner with a 10 ps tolerance, which a tap early by wire keeps
       at the fast corner.
     - serious
     - Partly fixed. The clock tree check fails a layout whose six partition clock pins stand more
       than 8 ps apart at any corner, so such a layout fails sign-off instead of passing it. The
       ECO's tap steps stay. On the release 1.1 layout the table-bus step did not fire (the
       requests kept 111.9 to 185.6 ps of setup there).
     - the clock tree check at every corner (``make check-clock-tree``)
   * - R22
     - The top pads the paths that it takes from a partition against the partition's timing view,
       which read 16.9 ps more hold than flat timing on the table responses of ``u_partition_4``
       in the release layout. Without the padding that the old output minimum put inside the
       partition, flat timing there could fall below zero while the top's own check passed.
     - serious
     - The output minimum of -20 ps (R20) puts that padding back inside the partition. The gap
       is explained and not removed. On the release 1.2 layouts it is at most 9.59 ps of hold on
       the table responses (SS; 8.93 ps on ``u_partition_4``) and lies between the partition's
       clock pin and the first top cell: the view folds the output cell and its port wire into
       one arc for a lumped load at the pin, while the net runs on, resistive, on the top's
       side, and flat timing drives both stretches as one network. Over every partition pin
       the views stand -8.79 to +9.59 ps from flat timing on hold and -11.25 to +9.90 ps on
       setup; flat timing, which passes, judges those pins. In release 1.2 the drop-in trial read
       the engine's own view against its netlist and parasitics, and hold at every output
       agreed within 0.32 ps, so no such gap stands at the block's boundary.
     - flat timing groups ``table_response_*``, ``credit_out_*`` and ``item_out_*`` at every
       corner and mode; ``make view-gap`` (``runs/view_gap.rst``); ``make drop-in``
       (``runs/drop_in.rst``)
   * - R23
     - The budget was shown at the fast corner only, where the pin check also stood, while the
       top's variation is larger at the slow corner.
     - minor
     - The derivation holds at every corner with up to 7 ps of the top's variation, and the pin
       check runs at every corner.
     - the clock tree check at SS, TT and FF
   * - R24
     - The 6 ps between column pins named no run and no wire model, and the middle and east feeds
       stand at one point, so the trunk's east branch drives two feed inputs against one.
     - minor
     - The pin arrivals of the release 1.1 layout on extracted wires are in the run record
       *Partition: placed cells cut at their causes*. The feeds are not offset; the pin check
       judges what is left.
     - the clock tree check on the final layouts
   * - R25
     - The ECO's tap round adds an 18 ps cell to a column only when its pair is more than 10 ps
       early, and its table bus step then delays a whole column whose table requests are short of
       setup. With pins at 300.0, 289.6 and 290.2 ps the pins end 17.4 ps apart, and the credit hop
       from column 2 into column 1 keeps 15 - 17.4 - 7 = -9.4 ps of hold. On the first 625 ps
       layout the table bus step fired on column 2 and the check read 21.4 ps at SS.
     - serious
     - The table bus step is gone and the repair closes the table requests. A pair still more
       than 4 ps early takes a weaker tap buffer, one size at a time, and the ECO stops with an
       error when the pins stand more than 8 ps apart.
     - the clock tree check at SS, TT and FF (``make check-clock-tree``); flat timing hold on
       every hop
   * - R26
     - With the control clock's balance cells in front of the divider, an ECO trim there moves the
       control registers in function only, so they stand up to 40 ps early in shift. The test
       branch loop also stopped at its cap of 16 cells with only a message.
     - minor
     - The tree stage keeps the bulk delay in front of the divider. The ECO trims below the
       select again, which moves both modes, and the test branch loop runs to 32 cells and fails
       when the branch stays 10 ps or more ahead.
     - the tree stage's log line for the test branch; shift hold at FF in sign-off and in flat
       timing
   * - R27
     - Comments still said that the divider takes the clock at the pin, the delay in front of
       the divider stood as 150 ps in one file and 180 ps in another, the grade file counted the
       flop's setup in the hop's 85.8 ps where the specification counts it in the input's inside,
       and the specification did not give the partition's frozen outline.
     - minor
     - The comments and the specification give one figure each (about 150 ps; setup inside the
       input's 269.6 ps; a die of 195.372 x 136.350 um).
     - the tree stage's and the floorplan's log lines
   * - R28
     - The state macros' scaling to SS took 1.45 from the LVT cells, but a memory's cells are of
       the SRAM threshold, whose largest TT-to-SS ratio at the smallest index is 1.62 (FF-to-TT
       0.67). With 1.62 the macro's clock to output is 371 ps at SS rather than 332 ps, and the
       worst read path of that layout kept about 3 ps of its 42 ps.
     - serious
     - The delays take the SRAM threshold's 1.62 and 0.66, and the read cycle is restated.
     - sign-off, slack at SS; the read path's slack in the run record
   * - R29
     - The macro's setup checks took the delay ratio, while the kit's flops' setup checks grow by
       up to 1.76 to SS, and its hold checks kept the typical 50 ps, while the flops' grow by 1.87
       to SS and 1.07 to FF. Nothing failed on that layout, but the checks were not conservative.
     - minor
     - Setup checks take 1.76; hold checks take the corner's own ratio in a session of one corner,
       and the fast corner's where several are loaded.
     - sign-off, slack at SS and FF
   * - R30
     - The scaling stood in both partition constraint files and again in the flat timing script,
       so one copy could drift from the others.
     - minor
     - One file, ``constraints/state_macro.tcl``, sourced by all three and inlined in the hand-off.
     - ``make check-flat-timing``; the hand-off check
   * - R31
     - With ``hold`` left out of the pulse gate's enable the control domain is clocked at the core
       rate during a joint reset, on paths timed over two core periods, and every bench run still
       passed.
     - minor
     - Assertion ``no_pulse_while_held`` in ``clock_divider``.
     - ``+test=joint_reset``, ``+test=reset_sweep``
   * - R32
     - The integration notes and the hand-off timing script still said that the divider takes the
       clock through the delay cells and is left out of the sinks, the specification said that no
       arc from ``clk`` reaches the control registers, that every clock gate is transparent in test
       mode, and that a joint reset gives two control edges of reset, where the registers, which
       now sample before the edge as silicon does, take it at three.
     - minor
     - The documents and comments say what is true.
     - ``make check-docs``; the joint reset probe in the run record
   * - R33
     - With blanks hashed inside a delimiter string, a line with text after the boundary and a
       blank, such as ``--b x`` with ``b`` open, gave no record, where it had matched before. RFC
       2046, section 5.1.1, lets a receiver take the boundary in its entirety after the CRLF as
       enough, so a mail client may split the part where the engine does not.
     - serious
     - The match found at the line's first blank is held to the line's end while hashing goes
       on. At CR or LF the whole line's own match wins, and otherwise the held one is used.
     - ``boundary_space`` and ``boundary_contexts`` of ``+test=directed``; the reference model's
       self-test
   * - R34
     - A hash step that maps 0 to 1 collides strings that differ only in the lowest bit of one
       byte (``5_-`` and ``5_,``), so numbered boundaries that share an ID collided far above the
       stated rate.
     - minor
     - A step whose result would be 0 gives the byte itself, or 1 for a NUL byte. The rate is
       about d/511.
     - the reference model's self-test (hash checks); ``boundary_hash`` of ``+test=directed``
   * - R35
     - A padded close delimiter at the very end of a flow, with no line end, leaves the final
       state in the held mode with a match that never completed.
     - minor
     - *Match engine interface*, section Saved state, says what software may read from such a
       final state.
     - the reference model's self-test
   * - R36
     - ``boundary= "b"``, with a blank before the value, counted the value as empty and pushed
       nothing, so no delimiter line of that boundary matched. RFC 822 allows white space
       between the tokens of a structured field.
     - serious
     - In parameter mode a blank is skipped while nothing has been hashed and no quote is open.
     - the reference model's self-test; ``boundary_space`` and ``boundary_contexts`` of
       ``+test=directed``
   * - R37
     - An escaped quote in a quoted value (``"a\"b"``) hashes ``a\``.
     - minor
     - No fix. The specification, section Boundary unit, states it as a limitation.
     - none
   * - R38
     - The design review's S2 still gave d/512, the interface spoke of two hash modes where there
       are three, and the specification said that a string is empty exactly when its hash is 0,
       which is false while dashes are pending.
     - minor
     - The documents say what is true.
     - ``make check-docs``
   * - R39
     - The held mode has no bits left for pending dashes, so a line that ends in ``--`` after a
       held match is never a close: with ``s`` open inside ``s b``, the line ``--s b--`` takes the
       held ``s`` and does not close ``s b``.
     - minor
     - No fix. The specification, section Boundary unit, states it as a limitation.
     - none
   * - R40
     - A boundary that ends in two dashes (``boundary="ab--"``, legal under RFC 2046) never matched
       its delimiter lines: ``--ab--`` and ``--ab--`` with padding were searched only as a close of
       ``ab``, so every part of the message was lost to the gateway.
     - serious
     - With two dashes pending, the stack is searched for the string without them as a close and
       with them as a delimiter, the entry nearest the top winning.
     - ``boundary_dashes`` of ``+test=directed``; the reference model's self-test
   * - R41
     - Two dash steps leave the hashes 9 and 502 unchanged, so with a close winning a tie within
       one entry, every delimiter line of ``ar--`` (hash 502) was taken as a close and its later
       parts were lost.
     - serious
     - A delimiter wins the tie. The close of such a boundary then reads as a delimiter, which the
       next line of an enclosing boundary undoes. The specification states it as a limitation
       (about 2 boundaries in 511).
     - the reference model's self-test (``ar--``); ``boundary_dashes`` of ``+test=directed``
   * - R42
     - The stated false-match rate of ``d/511`` a line held only for a line with one search. Each
       first blank of a run searches too, and two pending dashes double a search: three words
       gave 2.3% at ``d = 4``, against the stated 0.8%.
     - minor
     - *Match engine interface*, section Saved state, gives the rate per search and the number of
       searches of a line.
     - ``make check-docs``
   * - R43
     - The rate holds over boundaries, but a given line matches a given boundary always or never:
       a signature separator line (two dashes and a space) splits every part of a boundary whose
       hash is 32, and ``----`` matches any boundary whose hash is 153.
     - minor
     - Stated in *Match engine interface*, section Saved state. A line that ends in blanks can
       never be a boundary, so its search at the line end could be dropped. That changes the
       unit's rules beyond this release's mend and is left open.
     - none
   * - R44
     - The specification's dash rule did not clear the blank flag, which the reference model and
       the saved-state encoding do, so ``--a -`` and a blank read as ``a  -`` by the text alone.
     - minor
     - The rule says that a dash clears the blank flag.
     - ``make check-docs``; the reference model's self-test
   * - R45
     - The argument that both readings of a line never match in legal mail assumed a stack of
       enclosing boundaries, but a ``boundary=`` inside a part's text also pushes, so ``b`` and
       ``b--`` can stand together.
     - minor
     - The specification limits the argument to such stacks and says that the entry nearer the
       top wins.
     - ``make check-docs``
   * - R46
     - The specification cited RFC 2046's note to implementors only for a boundary followed by a
       blank. The note lets a receiver split wherever a line begins with the whole boundary, so
       ``--bx`` splits in a receiver and not in the unit.
     - minor
     - The specification quotes the note as it stands and states ``--bx`` as a limitation.
       Conforming mail holds no such line.
     - none
