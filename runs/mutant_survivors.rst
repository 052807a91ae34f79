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

These change no output under any input that the interface allows, for the reasons given.

- ``rtl/table_port.sv:221``, the load of ``write_data`` made unconditional (partition).
  ``held_data`` changes only on the edge that enters ``DECODE``, and ``write_data`` takes it on
  the next edge in both versions, so the two agree in every cycle after the first table request.
  Before it, ``write_data`` is read only with ``test_mode`` high, and the map and filter then hold
  no defined value, because the partition has had no table request. From a start of zeros they
  agree from the first cycle.
- ``rtl/bank_crossbar.sv:80``, ``table_wait[2]`` inverted at the register output (partition).
  Only bit 4 is read. The mutated counter steps through 0, 5, 2, 7, 4, 1, 6, 3, 8, 13, 10, 15,
  12, 9, 14, 11 and reaches 16 after 16 increments, as the plain one does, and both clear on a
  reset and on a grant and hold once bit 4 is set.
- ``rtl/walker.sv:467``, ``post_event_delimiter`` reset to 1 (top). The extra delimiter event
  reaches the boundary unit in the first cycle after the reset, on a lane that holds no segment.
  An empty lane makes no record or state return, and its load replaces the lane's whole boundary
  state with the header's.
- ``rtl/boundary_unit.sv:276``, reset lost on ``quoted[1]`` to ``quoted[3]`` (top). The ring
  clears within three cycles of a reset of 16 or more, and the lanes are empty until their next
  load, which replaces the flag.
- ``rtl/boundary_unit.sv:146``, the mode term of ``delimiter_end`` stuck at 1 (top).
  ``delimiter_end`` is read only inside the branch that already requires ``byte_valid`` and the
  delimiter mode. A Yosys equivalence run of the two boundary units (``equiv_make``, ``equiv_simple``,
  ``equiv_induct``), made by hand and not kept, proved every output equal. The only unproven pair
  was the mutated wire itself.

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
- Of the equivalences, only that of the ``delimiter_end`` term was proved. The others rest on the
  reasoning above.
- The new runs passed on the final netlists of the last whole runs (the partition's netlist with
  the top's RTL, and the top's netlist with the partition's RTL) in the simulator from an unknown
  start. The sign-off command's gate-level runs were not made.
