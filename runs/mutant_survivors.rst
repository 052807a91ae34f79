Surviving mutants: new tests and equivalents
============================================

The boundary unit's mended rules (commit 98b3f8f) changed its RTL, so the sign-off command drew
new mutants there. The whole mutant runs on commit ffee93d left four survivors in the partition,
one of them in the boundary unit, and three at the top, two of them in the boundary unit. The runs
were repeated on commit 65b7710, which holds the new tests and the same RTL. Each mutant that a new
test aims at was first applied by hand to a copy of the RTL, in every walker in turn, and the bench
was run on it with the simulator. The mutant runs of the sign-off command then confirmed the
result. Their folders under ``/tmp`` were not kept.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - commit ffee93d
     - commit 65b7710
   * - partition
     - all
     - 29 of 30
     - 29 of 30
   * - partition
     - control
     - 17 of 20
     - 17 of 20
   * - top
     - all
     - 27 of 30
     - 28 of 30
   * - top
     - control
     - 19 of 20
     - 19 of 20

The top's run on commit 65b7710 also replaced two mutants as proved equivalent (numbers 11 and
18), as the run on ffee93d did. Its verdict on the mutant that the new test catches:

::

    0,all,caught,"test=directed,period_ns=0.625","rtl/boundary_unit.sv:218: u_partition_0.
        gen_walker[2].u_walker.u_boundary_unit.held stuck at 0 in 'whole_found || held', ..."

Every survivor of the runs on commit 65b7710 has a proof or a stated reason.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - partition 102 and top 27, ``rtl/boundary_unit.sv:333``, the reset of the flag ring's last
       register
     - proof ``boundary_unit_flag_reset``
   * - partition 5, ``rtl/table_port.sv:221``
     - proof ``table_port_write_data``
   * - partition 107, ``rtl/bank_crossbar.sv:80``
     - proof ``bank_crossbar_table_wait``
   * - top 30, ``rtl/record_merge.sv:107``
     - not told apart by the specification
   * - top 94, ``rtl/match_partition.sv:238``
     - not told apart by the specification
   * - partition 96, ``rtl/first_byte_map.sv:44``
     - not told apart by the specification

New tests
---------

- ``rtl/boundary_unit.sv:218``, ``held`` stuck at 0 in ``whole_found || held`` in
  ``u_partition_0`` walker 2 (top). The match held from a delimiter line's first blank is then
  never used, so a line with text after the boundary and a blank (``--b x``) gives no record. The
  boundary tests send each flow alone, and none of them reached that walker. The new phase
  ``boundary_contexts`` sends two texts, each on 96 flows of one 64-byte segment, at once. The
  dispatcher gives a two-beat segment only to a context with both beat slots free, and a context
  frees them only after walking its 64 bytes, so every context walks both texts. The texts hold a
  blank before a quoted value, an unquoted value ended by a semicolon, the lines ``--ab y`` and
  ``--ab-- z`` (held part and close at level 1), padded lines and ``--s b x`` of the boundary
  ``s b``. The reference model gives every record and state return. The mutant applied by hand to
  each of the 24 walkers in turn failed ``test=directed`` every time, with four to eight failures
  in the new phase.
- ``rtl/boundary_unit.sv:333``, reported as ``'flag[index] <= flag[index-1]' stuck at 1`` (partition
  walker 3, and top in ``u_partition_5`` walker 2). The mutated bit is the write enable of
  ``flag[3]``, the ring's last register, so ``flag[3]`` loads ``flag[2]`` during a reset as well,
  where it should clear. No test at the ports can catch it (see the proof below). The report's
  words also fit every flag reading 1 after the first lane. That mutant, applied by hand to each
  walker in turn, fails ``test=directed`` before its boundary phases, so it is not the one drawn.
- The ``space`` group of the boundary tests gained six flows, each sent alone with its records
  checked field by field: the lines ``--b x`` and ``--b-- x`` of the specification's table,
  unquoted values ended by a semicolon and by a blank with delimiter lines padded by blanks or
  text, a blank before a quoted value, and a boundary with two blanks in a row. The last reaches
  the one branch that no run had reached on commit 65b7710, a blank of a delimiter line after a
  first blank that matched nothing (``rtl/boundary_unit.sv:272``).

The generator in ``tests/cases/boundaries`` takes every expected record from the reference model
and checks the hand-written fields and offsets of each group against it.

Bench runs and phases
---------------------

The sign-off's design check allows twelve bench runs, so the four tests added last now run
as phases after a test's own checks, in the same simulation: ``access_order`` after
``protocol``, ``bad_length`` after ``quiet``, and ``boundary_hash``, ``boundary_space`` and
``boundary_contexts`` after ``directed``. A phase starts with a power-up reset of both domains,
the driver's defaults and random numbers drawn from its own name, and loads its own table. Any
failure of the test or of a phase fails the run. The phases print the same records and cycle
counts as the runs of their own did on commit ffee93d, shifted by the cycle at which they start,
and ``boundary_space`` then goes on with its new flows.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - simulation time (sign-off, Verilator)
     - commit
   * - top
     - 16
     - 27.9 s
     - ffee93d
   * - partition
     - 16
     - 26.0 s
     - ffee93d
   * - top
     - 12
     - 16.9 s
     - 65b7710
   * - partition
     - 12
     - 21.7 s
     - 65b7710
   * - top
     - 12
     - 17.9 s
     - 38e8604
   * - partition
     - 12
     - 20.5 s
     - 38e8604

The figures vary with the machine's load by more than the phases add. In a separate Verilator
build on commit 65b7710 the longest run was ``workload`` (4.2 s), then ``backpressure`` seed 2
(3.3 s) and ``directed`` with its three phases (3.2 s). With the simulator on four threads the
twelve runs took 36 s together, compiling from its cache.

On commit 38e8604 the sign-off's coverage reached 100% of lines and branches at both levels:
1,129 lines and 397 branches at the top, 730 lines and 254 branches in the partition. On commit
65b7710 the branch above was the one left out (99.82% of lines and 99.75% of branches at the top).

Equivalent mutants
------------------

These change no output under any input that the interface allows. Each one is proved with the
equivalence checker by ``make mutant-proof-<name>``, and ``make mutant-proofs`` runs all four.
make copies ``rtl/`` under ``build/mutants/<name>``, applies the patch
``tests/cases/mutants/<name>.patch`` there, synthesizes the mutated unit, proves that netlist
equal to the mutant's RTL and then to the frozen RTL. Every proof starts with the unit held in
reset for 16 cycles, the specification's shortest core reset. Where the reasoning needs more, a
harness in ``tests/cases/mutants`` gives the unit exactly the inputs that its neighbours can
give, and compares only what they read.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit proved, assumptions
     - result
   * - ``rtl/table_port.sv:221``, the load of ``write_data`` made unconditional (partition),
       ``table_port_write_data``
     - ``table_port_harness``: no request reaches the port while its reset is asserted. The
       frozen RTL may power up as serves (mode replace).
     - proved
   * - ``rtl/bank_crossbar.sv:80``, ``table_wait[2]`` inverted at the register output (partition),
       ``bank_crossbar_table_wait``
     - ``bank_crossbar`` with every input free, both designs powering up alike (mode reset)
     - proved
   * - ``rtl/walker.sv:474``, ``post_event_delimiter`` reset to 1, ``walker_post_event_delimiter``
     - ``boundary_harness`` with the extra delimiter event, as below (mode reset)
     - proved for the boundary unit; the step from the walker is reasoning
   * - ``rtl/boundary_unit.sv:333``, ``flag[3]`` loading ``flag[2]`` during a reset (partition and
       top), ``boundary_unit_flag_reset``
     - ``boundary_harness`` (mode reset)
     - proved

All four passed in ``make mutant-proofs`` on commit f8d9f5a, in 124 s on four threads with
synthesis. The two checker jobs took 60 s for the walker mutant, 20 s for the table port, 18 s
for the crossbar and 21 s for the flag ring. ``make mutant-proof-bad`` runs the boundary harness
with the quote flag read as 0 (``quoted`` at ``rtl/boundary_unit.sv:127``), which
``test=joint_reset``, ``test=directed`` and ``test=workload`` kill when it is applied by hand, and
got NOT-EQUIVALENT (exit 1) on the same commit, with the mutant's netlist still proved equal to
its own RTL. It is part of ``make checks-bad``, and CI runs ``make mutant-proofs`` as a step of
its own.

The reasons, and what each proof assumes:

- ``write_data`` (table port). ``held_data`` changes only on the edge that enters ``DECODE``,
  and ``write_data`` takes it on the next edge in both versions, so the two agree from the first
  table request on. Before it the mutant's ``write_data`` holds the power-up value of
  ``held_data``, which the frozen RTL could also have powered up with, so the proof lets the frozen
  RTL's power-up be chosen (mode replace). With the same power-up in both (mode reset) the checker
  finds the expected difference before the first request. The harness ANDs ``request_valid`` with
  the reset. Without that, the checker showed a request in a reset cycle loading ``held_data``
  without ``DECODE``, and the mutant's ``write_data`` then takes a request that was never
  answered, which the map and filter show while ``test_mode`` is high. No such request occurs in
  the engine: the partition's request register clears with its reset, and the table bridge is in
  reset from three edges before the partition's logic. At the partition's own pins this is an
  assumption on the top.
- ``table_wait[2]`` (crossbar). Only bit 4 is read. The mutated counter steps through 0, 5, 2, 7,
  4, 1, 6, 3, 8, 13, 10, 15, 12, 9, 14, 11 and reaches 16 after 16 increments, as the plain one
  does. Both clear on a reset and on a grant and hold once bit 4 is set. The proof needs no
  assumption past the first reset.
- ``table_wait[2]`` (crossbar). Only bit 4 is read. The mutated counter steps through 0, 5, 2, 7,
  4, 1, 6, 3, 8, 13, 10, 15, 12, 9, 14, 11 and reaches 16 after 16 increments, as the plain one
  does. Both clear on a reset and on a grant and hold once bit 4 is set. The proof needs no
  assumption past the first reset.
- ``post_event_delimiter`` (walker). The register drives only the boundary unit's
  ``event_delimiter``, and reset to 1 it is high in every cycle after a reset edge, where the plain
  one is low. The harness parameter ``EXTRA_DELIMITER`` adds exactly that event to the frozen
  boundary unit. The extra event lands on a slot that holds no context, and the slot's load
  replaces its whole state. That the patched walker is the frozen walker with this event is read
  from the RTL, not proved: a proof of the whole walker, patched against frozen, found no register
  relation and ended without an answer (exit 2 after 486 s, a run of the same checker job on the
  patches of commit b5d5b57, outside the make target and not kept).
- ``flag[3]`` (boundary unit). ``flag[2]`` clears at the first reset edge, so the mutant's
  ``flag[3]`` holds 0 from the second and both units hold the same state after any reset of two
  cycles or more. In between, the walker sends the unit nothing and reads nothing of it. Only a
  core reset of one cycle could show the difference, and the specification's shortest is 16.

``boundary_harness`` holds the walker's side of the boundary unit, as read from
``rtl/walker.sv`` with ``test_mode`` low:

- Every reset lasts at least 16 cycles, the specification's minimum.
- In the cycle after a reset edge the walker's item stage registers are clear, so the unit gets
  no load, byte or event, and the record flag is not read.
- The item stage serves one ring slot a cycle in turn from the reset. A slot gets a byte or an
  event only in its load cycle or once it has been loaded since the reset.
- The record flag is read in every other cycle. The depth, the record fields and the next state
  are read only for a slot in its load cycle or loaded since the reset.

While ``test_mode`` is high every item queue entry loads in every cycle, so the last rule does not
hold. The interface defines no record or state return then.

Retired proofs
--------------

The mended boundary unit keeps the quote flag and the blank flag in one ring, and ends a string
without the term ``delimiter_end``, so the sign-off command no longer draws the two boundary unit
mutants of the round before. Their proofs and patches were removed from ``make mutant-proofs``:

- ``boundary_unit_quoted_reset``, the reset lost on ``quoted[1]`` to ``quoted[3]``. The ring
  cleared within four edges of a reset. ``boundary_unit_flag_reset`` now proves the same kind of
  mutant on the flag ring.
- ``boundary_unit_delimiter_end``, the mode term of ``delimiter_end`` stuck at 1. The term was
  read only inside a branch that already required the delimiter mode.

Both passed on commit b5d5b57. The failing proof of ``make mutant-proof-bad`` was ported from
``quoted_now`` stuck at 0 to the quote flag read as 0, the same fault in the new code.

Not told apart by the specification
-----------------------------------

These change what the engine does, but only where the specification leaves the outcome free, so
no test written from it can tell them apart. We weighed a rule that fixes each outcome and kept all
three free, for the reasons below. *Match engine interface*, section Where requests meet, now says
that each is free. Each mutant was applied by hand to a copy of the RTL in every instance (for the
filter, in every entry), and the twelve bench runs passed on it in the simulator. A probe in
another copy, not kept, counted how often the bench reaches each case.

- ``rtl/record_merge.sv:107``, ``record_last_row`` reset to 1 (top). The record port then gives its
  first turn after a reset to row 0 instead of row 1. That matters only when the first records of
  both rows after a reset reach the merge in the same cycle, which the probe saw in 6 of the 12
  runs, and it then swaps two records of different flows. A record does not name its row, and the
  engine may give a segment to any context, so a test at the ports can neither tell which row a
  record came from nor make two rows' records meet. A rule for the first turn could only be
  checked by a test that copies the dispatcher's allocation and the chain timing from the RTL.
- ``rtl/match_partition.sv:238``, ``own_credit`` inverted as the enable of ``credit_mask``
  (partition, and top in ``u_partition_3``). Own credits then leave lowest context first instead of
  in rotating order. The order does change in practice: in the workload run every partition had
  several own credits waiting in 62 to 112 cycles. A credit names a context, which no port shows,
  and the dispatcher takes credits in any order, so the change shows only as timing and as the
  order between flows. The workload run took 11,651 cycles with the mutant and 11,666 without. A
  fixed order guards no result, and it would bind the hardened partition to an order that its only
  consumer does not need.
- ``rtl/first_byte_map.sv:44``, ``!reset`` lost in the clock-gate enable of filter entry 2
  (partition). A filter write decoded in the last cycle before the partition's reset then lands,
  where the RTL drops it. The bench never cuts a map or filter write in that cycle (the probe
  counted none). Such a write completes with SLVERR and software writes it again, so whether it
  landed is of no use to software. A rule would fix the edge at which the reset pipeline meets the
  table port's decode, which the interface gives nowhere else and which a change to either moves.

The test-mode check of ``test=protocol`` followed the implementation, because the specification
said only that the map and filter hold no defined value after a scan test. *Match engine
interface*, section Table address space, now gives what they take while ``test_mode`` is high, and
the check expects exactly that.

Earlier rounds
--------------

The last whole runs left six survivors in the partition (commit b9fcf9d) and seven at the top
(commit 4db8a6c). The sign-off command draws its mutants from the text of each expression, and
the RTL has not changed since, so the runs below met the same mutants. Each mutant that a new
test aims at was first applied by hand to a copy of the RTL, in the instance that the draw names
or in a wider set, and the bench was run on it with the simulator. The mutant runs of the sign-off
command then confirmed the result.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before (whole run)
     - after
     - run
   * - partition
     - all
     - 28 of 30
     - 29 of 30
     - ``build/so_mut_part_1``, commit 5d358bc
   * - partition
     - control
     - 16 of 20
     - 17 of 20
     - ``build/so_mut_part_1``, commit 5d358bc
   * - top
     - all
     - 28 of 30
     - 29 of 30
     - ``build/so_mut_top_1``, commit f2d9f33
   * - top
     - control
     - 15 of 20
     - 16 of 20
     - ``build/so_mut_top_1``, commit f2d9f33

The runs' verdicts on the four mutants that the new tests catch:

::

    8,all,caught,test=protocol,rtl/clock_gate.sv:9: ... test_enable stuck at 0 at pin SE of
        u_first_byte_map.gen_map[2].u_clock_gate.u_cell
    107,control,caught,test=quiet,rtl/walker.sv:391: gen_walker[2].u_walker.to_root stuck at 0 ...
    31,all,caught,test=quiet,rtl/match_partition.sv:199: u_partition_3.credit_pending[26] stuck at 0 ...
    102,control,caught,"test=backpressure,seed=2",rtl/walker.sv:480: '!stall' stuck at 1, in the
        logic of u_partition_4.gen_walker[0].u_walker.post_event_parameter

Every kill is in the main bench, so it also counts at a release, which leaves extra benches out.

- ``rtl/match_partition.sv:199``, ``credit_pending[26]`` stuck at 0 in ``u_partition_3`` (top).
  Context 13 then keeps one freed slot without a credit for good and never takes a two-beat
  segment again. The new run ``test=quiet`` sends random bytes with the first-byte map cleared,
  so that every byte costs exactly one turn, and then one two-beat segment per context into the
  idle engine. The burst must end within 496 cycles: 192 input cycles, 256 cycles to walk 64 bytes
  and the pipeline. The RTL takes 462 cycles, and the hand-applied mutant took 536 and 542 after
  earlier traffic.
- ``rtl/walker.sv:480``, ``!stall`` stuck at 1 for ``post_event_parameter`` in
  ``u_partition_4`` walker 0 (top). A stalled turn then passes the parameter event early. That
  changes a result only for a word with both flags, where the delimiter event must come first.
  The compiler never sets both flags, so the new case ``flags`` (with its generator beside it)
  sets them by hand on the word of ``#=`` and sends it after a run of keyword records with the
  record port ready in half the cycles, so the item queues stay full. ``test=backpressure`` runs
  it after the dense case. The mutant turns the delimiter record into a boundary-opened record.
- ``rtl/clock_gate.sv:9``, ``test_enable`` stuck at 0 at the clock gate of map word 2
  (partition). With ``test_mode`` high every clock gate must be open. ``test=protocol`` now
  writes a pattern to an unmapped table address before its read with ``test_mode`` high, and
  afterwards reads every map word and filter entry of every partition, which must hold the
  pattern from the table port's write data register.
- ``rtl/walker.sv:391``, ``to_root`` stuck at 0 in ``step_request`` of walker 2 (partition).
  The walker then fetches the root word on every byte that stays at the root. In ``test=quiet``
  no context may fetch, so 24 table writes to a word of the root word's macro during one-beat
  traffic must leave the lost-request counter of every partition at 0. The hand-applied mutant
  left 9 in each partition that it was applied to.

This round changed no RTL or bench file, and its mutant runs caught the same mutants as the runs
above.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - run
   * - partition
     - all
     - 29 of 30
     - ``build/so_mut_part_1``, commit c78a60a
   * - partition
     - control
     - 17 of 20
     - ``build/so_mut_part_1``, commit c78a60a
   * - top
     - all
     - 29 of 30
     - ``build/so_mut_top_1``, commit 6758822
   * - top
     - control
     - 16 of 20
     - ``build/so_mut_top_1``, commit 6758822

Coverage stayed at 100% of lines and branches at both levels on commit 1c8c340: 1,108 lines and
379 branches at the top (``build/so_cov_top_1``), 709 lines and 236 branches in the partition
(``build/so_cov_part_1``). The bench's twelve runs passed and took 13.2 s together in the sign-off
bench run ``build/so_bench_1`` on the same commit, against 11.9 s on commit 62b5667.

Release 1.5
-----------

The boundary unit's second compare for lines that end in two dashes (commit 7e8d204) moved the
flag ring's reset from line 333 to line 348, and the draw took the same mutants there. The mutant
runs of the sign-off command on commit 8e946fb, which holds the RTL and the bench of release 1.5,
gave:

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
   * - partition
     - all
     - 29 of 30
   * - partition
     - control
     - 17 of 20
   * - top
     - all
     - 27 of 30
   * - top
     - control
     - 19 of 20

Every survivor of release 1.4 survived again with its answer above (the flag ring's at
``rtl/boundary_unit.sv:348``). One more survived at the top:

- ``rtl/hop_fifo.sv:63``, bit 0 of ``read_pointer`` stuck at 0 in the compare that wraps the read
  pointer of partition 4's item input (top 11). The pointer counts from 0 to 4, and 4 is the only
  value in that range with bit 2 set, so the compare never needs bit 0. The runs of release 1.4
  replaced this mutant as proved equivalent. Here its proof was still undecided after the minute
  that the sign-off command gives it, with layout runs loading the machine, so it stayed a
  survivor. Proof ``hop_fifo_read_wrap`` (``make mutant-proofs``) checks a formal miter of the
  frozen FIFO and the mutant after a 16-cycle reset from any power-up state, with PDR, and passed.
  The early wrap at 3 fails the same miter (``make checks-bad``).

The twelve bench runs passed, and coverage stayed at 100% of lines and branches at both levels.

Left open
---------

- The test-mode check covers a table write answered before ``test_mode`` rises, which is the case
  that the rule defines. A table access with ``test_mode`` high is left undefined and not tested.
- The record merge's alternation between the rows is stated, but a test at the ports cannot see
  which row a record came from, so no test checks it.
- All four equivalences are proved at their unit. The walker mutant is proved as the event that
  it adds at the boundary unit, and the step from the walker's register to that event rests on
  reading the RTL. The harnesses' rules on the walker and on the table bridge are read from the
  RTL and are not proved.
- That every context walks every text of ``boundary_contexts`` rests on the dispatcher's credit
  rule and the walk time, and is shown by the hand-applied mutants in each walker. The bench does
  not check where a segment went, because no port shows it.
- The phases and the new flows ran in RTL only. The sign-off command's gate-level runs were not
  made, and no netlist was simulated with them.
