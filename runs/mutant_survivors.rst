Surviving mutants: new tests and equivalents
============================================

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

New tests
---------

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

Equivalent mutants
------------------

These change no output under any input that the interface allows. Each one is now proved with
the equivalence checker by ``make mutant-proof-<name>``, and ``make mutant-proofs`` runs all five.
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
   * - ``rtl/walker.sv:467``, ``post_event_delimiter`` reset to 1 (top),
       ``walker_post_event_delimiter``
     - ``boundary_harness`` with the extra delimiter event, as below (mode reset)
     - proved for the boundary unit; the step from the walker is reasoning
   * - ``rtl/boundary_unit.sv:276``, reset lost on ``quoted[1]`` to ``quoted[3]`` (top),
       ``boundary_unit_quoted_reset``
     - ``boundary_harness`` (mode reset)
     - proved
   * - ``rtl/boundary_unit.sv:146``, the mode term of ``delimiter_end`` stuck at 1 (top),
       ``boundary_unit_delimiter_end``
     - ``boundary_unit`` with every input free (mode reset)
     - proved

All five passed in ``make mutant-proofs`` on commit b5d5b57, in 148 s on four threads with
synthesis. The two checker jobs took 111 s for the walker mutant, 15 s for the table port, 14 s
for the crossbar, and 2 s and 1 s for the boundary unit mutants. ``make mutant-proof-bad`` runs the boundary harness on ``quoted_now`` stuck
at 0 (``rtl/boundary_unit.sv:80``, which ``test=joint_reset`` kills) and got NOT-EQUIVALENT
(exit 1) on the same commit, with the mutant's netlist still proved equal to its own RTL. It is
part of ``make checks-bad``, and CI runs ``make mutant-proofs`` as a step of its own.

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
- ``post_event_delimiter`` (walker). The register drives only the boundary unit's
  ``event_delimiter``, and reset to 1 it is high in every cycle after a reset edge, where the plain
  one is low. The harness parameter ``EXTRA_DELIMITER`` adds exactly that event to the frozen
  boundary unit. The extra event lands on a slot that holds no context, and the slot's load
  replaces its whole state. That the patched walker is the frozen walker with this event is read
  from the RTL, not proved: a proof of the whole walker, patched against frozen, found no register
  relation and ended without an answer (exit 2 after 486 s, a run of the same checker job on the
  patches of commit b5d5b57, outside the make target and not kept).
- ``quoted[1]`` to ``quoted[3]`` (boundary unit). The ring clears within four edges of a reset, so
  after a reset of 16 cycles the two units hold the same state. In between, the walker sends the
  unit nothing and reads nothing of it.
- ``delimiter_end`` (boundary unit). ``delimiter_end`` is read only inside the branch that already
  requires ``byte_valid`` and the delimiter mode, so the change is combinational and needs no
  harness. This replaces the earlier equivalence run that was not kept.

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

Left open
---------

- The test-mode check covers a table write answered before ``test_mode`` rises, which is the case
  that the rule defines. A table access with ``test_mode`` high is left undefined and not tested.
- The record merge's alternation between the rows is stated, but a test at the ports cannot see
  which row a record came from, so no test checks it.
- All five equivalences are proved at their unit. The walker mutant is proved as the event that
  it adds at the boundary unit, and the step from the walker's register to that event rests on
  reading the RTL. The harnesses' rules on the walker and on the table bridge are read from the
  RTL and are not proved.
- The new runs passed on the final netlists of the last whole runs (the partition's netlist with
  the top's RTL, and the top's netlist with the partition's RTL) in the simulator from an unknown
  start. The sign-off command's gate-level runs were not made.
