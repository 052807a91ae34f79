Release 1.3: the 1.6 GHz grade (625 ps at SS)
==============================================

Release 1.2 closed the engine at 689.6 ps. This round closes it at 625 ps on the frozen RTL of
release 1.0, with the period taken from ``constraints/grade.tcl``, and shows that the same layouts
hold at 689.6 ps (``make grade-timing``). Every figure below is at SS for setup and FF for hold, on
extracted wires, from the flow's own repair round where the sign-off command had not run. Paths
through the state macros rest on their typical-only view, so every figure is an estimate.

What failed first
-----------------

The first layouts at 625 ps took only the new constraints: the period, and the partition's port
outsides derived for 625 ps with their insides kept (specification, section I/O budgets). The
partition's floorplan derived its outline from the new netlist's area, which came out 0.3%
larger, so the die grew past the RTL freeze's 26,700 um2 and the top's grid no longer met the
partition's supply pin pieces. The outline is now the RTL freeze's.

.. list-table:: First 625 ps layouts, worst endpoint of each class
   :header-rows: 1
   :widths: 28 16 56

   * - class
     - slack (ps)
     - path
   * - partition, all
     - +4.9 (flow), +26.0 (sign-off)
     - ``beat_out_data[206]``, a port register clocked 49 ps after the reference, behind two hold
       buffers; sign-off hold +5.4 ps
   * - top, divider and reset sampling
     - -307.4
     - ``core_sample`` to ``u_clock_divider.divider_state``: the gate that joins the two samplers
       stood in the middle channel, 300 um from both, and the divider took the clock at the pin
   * - top, strip resets
     - -53.8
     - ``core_sample`` to ``u_segment_dispatcher.reset`` through a gate at the east edge, pulled there
       by the reset unit's counters
   * - top, control phase
     - -46.6
     - ``core_sample`` to ``u_reset_control.control_phase``
   * - top, table bus
     - -25.1
     - ``u_table_bridge.table_request_address[1]`` to ``u_partition_2``, 400 um through BUFx3 cells
   * - top, record merge
     - -5.7
     - ``record_ready`` to the record buffer's ``out_data``
   * - top, control phase port
     - -2.9
     - ``control_phase`` register, 174 um from its pin

The walker logic, the hop paths, the read cycle through the crossbar, the dispatcher's counters,
the AXI4-Lite ports and the scan ports in functional mode all met 625 ps in these layouts, so no
RTL change was needed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - commit
     - what changed
     - what it gained
   * - fada4ee
     - The control clock's balance cells stand in front of the divider, which then takes the clock
       about 150 ps after the pin. The gates between the reset samplers and their registers stand
       beside the samplers.
     - top from -307.4 to +10.5 ps in the flow and +10.3 ps at sign-off (hold +4.8 ps); placed
       timing from -352.2 to -137.2 ps. Flat timing found the ``control_phase`` output 15.8 ps
       short, and the clock tree check the partition pins 21.4 ps apart at SS
   * - 231f6f9
     - The reset unit's other registers stand beside the samplers; the control phase register keeps
       the lead; open partition outputs are held from repair; the ECO trims the control clock below
       the select (finding R26), trims the partition taps by tap size, drops its table bus tap step
       (finding R25) and repairs on routes with 30 ps of setup margin
     - partition pins 3.2 ps apart at the ECO; the ECO at +25.9 ps, but sign-off read the record
       inputs at -0.5 ps
   * - b6185da
     - The ECO reads the constraints again after its clock balance, so the port delays count from
       the moved mean arrival (the stale reference stood 18 ps early)
     - top sign-off +14.0 ps setup and +8.7 ps hold; flat timing +13.7 ps setup, +3.8 ps hold; the
       clocks check found one chain's last register 31.4 ps before the mean (limit 31.25 ps)
   * - 237ce78
     - Each core scan chain ends on a register clocked at the mean
     - top sign-off +20.4 ps setup and +2.5 ps hold, clocks check passing; flat timing found the
       state outputs 13.0 ps short of hold at FF, because their reference in flat timing is a
       partition register with no reconvergence credit
   * - 6b5029d
     - The ECO's repairs aim the record and state outputs' hold 25 ps beyond the constraints,
       against the constraints' own reference (a first try took a new reference, which stood
       26 ps earlier at FF and made the aim looser; -15 ps left -5.9 ps)
     - flat timing +13.7 ps setup at SS and +4.7 ps hold at FF, every group passing in both modes
       at every corner; top sign-off +19.7 ps setup and +2.5 ps hold, clocks check passing;
       partition clock pins 7.2, 7.6 and 7.8 ps apart at SS, TT and FF

The first clean-clone sign-off of 6b5029d then failed on three counts, none of them timing:

* Top equivalence, RTL check and gate-level runs: ``u_partition_3/beat_in_data[64]`` took another
  chain's last flop (``u_table_bridge.table_request_data[48]``) instead of
  ``u_segment_dispatcher.beat_data[320]``. The tree stage stitches the top's scan chains again, and
  the trace back from a scan output had passed a buffer that repair had put on the last flop's
  output for both the scan gate and the partition's beat input, so the restitch moved that
  buffer's input. The netlists of placement and of release 1.2's tree stage proved equivalent,
  and the tree stage failed with and without this round's changes to it. The trace now stops at a
  net with other loads (``flow/lib/scan.tcl``).
* Partition port budgets: ``signoff/match_partition.toml`` still held the 1.45 GHz outsides
  (400 and 420 ps), which the sign-off holds the constraints to; they are now 335.4 and 355.4 ps.
* Power: the workload ran the clock at the bench's default 689.6 ps. Every bench run now passes
  ``+period_ns=0.625``, and the designs' clock entries give 625 ps.

Two more layouts followed: 0802fa8 let the repair on routes aim 15 ps beyond setup, so it could pad
the record inputs' hold in shift (sign-off had read -0.5 ps there), but its hold buffers then left
``state_valid`` 11.4 ps short of setup in flat timing; d7c7a4f aims the record and state outputs'
repair at the window that flat timing reads (25 ps more outside, -15 ps minimum), which passed flat
timing (+8.1 ps setup, +3.5 ps hold) and the top's sign-off slack check (+11.7 ps, +8.9 ps).

The release run
---------------

A clean clone of d7c7a4f with an empty build folder ran ``make signoff`` on 15 threads (layout at
4, sign-off at 8) in 5,270 s. Both levels ended in SIGNOFF PASS at 625 ps with ``--record``:

.. code-block:: text

   SIGNOFF PASS match_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FLAT TIMING PASS
   CLOCK TREE PASS
   SOUTH WIRES PASS
   ROUTE CHECK PASS
   POWER CHECK PASS
   DROP-IN TIMING PASS: 0 failures
   GDS CHECK PASS (0 failures)

The hand-off step stopped on its own guard for the standalone constraint files, which had matched
the grade file's name in a comment. With the guard mended (1c25c5a) ``make handoff`` ran again on
the same build: the partition passed (largest difference 1.11 ps), and the top failed on one arc,
``segment_valid`` hold at FF, 217.20 ps in the view against 215.06 ps in the layout. That miss is
open. ``make release`` was not run.

.. list-table:: Worst slack, release 1.2 at 689.6 ps against release 1.3
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.2 at 689.6 ps
     - 1.3 at 625 ps
     - 1.3 at 689.6 ps
   * - partition setup at SS
     - +30.0
     - +26.0
     - +39.8
   * - partition hold at FF
     - +5.6
     - +5.4
     - +5.4
   * - top setup at SS
     - +7.5
     - +11.7
     - +76.3
   * - top hold at FF
     - +10.4
     - +8.9
     - +8.9
   * - flat setup at SS
     - +7.7
     - +8.1
     - +73.1
   * - flat hold at FF
     - +3.7
     - +2.9
     - +2.9

The partition kept its first 625 ps layout through every attempt: the top's changes did not
touch it, and its rebuilds gave the same DEF.

The grid under the trunk
------------------------

The top's VDD drop peaks in the middle channel at the die's centre line, where the clock trunk
buffer, the taps and the table response registers stand under the M7 gap for the trunk and the
table bus. In the gap the cells draw from M6 straps up to 21 um from an M7 strap. A variant ended
the gap at the channel's centre line, so that the M7 straps come down over the channel's north
half. On the layout drop estimate (``make top-ir IR_STAGE=6_eco``, each partition at 77 mW) the
worst VDD drop fell from 2.77% to 2.18% and the worst VSS drop from 3.09% to 2.82%. The grid's
change moved the whole placement. Three layouts of the variant were made: the first, on the
structure of 231f6f9, passed the top's sign-off slack check at +4.7 ps and was not timed flat; the
second, with the scan chain ends at the mean, ended its ECO at -3.7 ps on the control phase
register's reset input; the third, with that register beside the reset samplers and without the
lead, read -11.9 ps of setup at SS in flat timing and its partition clock pins 8.0 ps apart at FF,
against 8 ps allowed. None was taken to sign-off, so the grid stays as in release 1.2 and the mend
is open.
