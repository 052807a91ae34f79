Top ports flat, the flow's timing by mode, and the partition's skew in place
============================================================================

The top passed its own sign-off, but flat timing across the hierarchy failed at the top's own
ports, the layout's own report read -149.1 ps on the scan ports, and the clock tree check read
the partition's skew in place at 58.4 ps against its 60 ps limit. This round changed the top's
flow and ECO round. The partition's layout and views are those of commit b9fcf9d throughout,
and every figure below is from a run on this branch unless the table says otherwise.

Flat port timing
----------------

The port budgets count from the block's mean clock arrival over all its registers, and the
partitions hold 118,692 of the 123,149. The ECO round clocked every top register 30 ps ahead of
the partitions' mean, so in a flat session the port registers stood about 30 ps early:

::

    FAIL all paths                                setup      -36.8  hold      -13.5    (func, SS)
    FAIL all paths                                setup     5325.7  hold      -33.2    (shift, FF)
    u_segment_dispatcher.u_input_buffer.spare_data[269]$_DFFE_PP_/D ... -36.77 (VIOLATED)
    s_axi_bresp[1] (output)               313.09  279.85  -33.24 (VIOLATED)

The lead now stays only on the registers that launch beats and table requests into the
partitions (785, found as the fan-in of the partitions' ``beat_in_*`` and
``table_request_*`` pins). The round brings them 30 ps ahead of the partitions' mean at the
top root, and then gives each tree leaf's share of the other core registers a delay cell, a
copy of the leaf's own buffer, until that share is within 10 ps of the mean (322 cells in the
last round).
The control root aims at the mean too, because shift mode times the bus ports on the scan
clock.

Three other ways were tried first and dropped:

- A root of its own for the registers on port paths, built by the tree stage. Every path
  between the two sets then lost the reconvergence credit below the root. The tree stage found
  3,600 hold misses, mostly scan links and segment inputs, and put in 6,300 hold buffers against
  1,850 before.
- The lead taken in the tree stage on estimated wires. Routed, the top's registers stood about
  100 ps before the partitions', and the route's hold repair put in 7,300 buffers for that.
- The divider's neighbours at the mean. ``u_reset_control.core_sample`` feeds the divider,
  which takes the clock at the pin about 490 ps before the core registers, and missed setup
  there by 8 ps at sign-off. That register now keeps the lead where its path into the divider
  has less than the lead plus 30 ps of setup. ``control_phase`` samples the divider's state and
  missed hold by 48 ps, because the repair put its buffers behind the gate that the reset
  sample's path shares. The round now pads the divider state's own branch again on extracted
  wires until hold is met there.

The round first balanced against the midpoint of the shortest and longest clock path that the
partition's view gives (245.1 ps). A flat session put the partitions' mean about 25 ps later,
so the port registers stood early and the ``record_ready`` inputs missed setup flat by 10.1 ps.
A small step now times the partition's final database alone and writes the mean arrival over
its registers and memories behind its clock pin (273.6 ps at the slow corner, with the
constraints' derates), and the round aims at that.

The hold buffers of the tree and route stages were put in against a tree that the round then
moves by up to 60 ps. One table response carried eight of them (190 ps) with 131 ps of hold
left, and missed setup by 3 ps. The round now takes every hold buffer out before its repair
(7,609) and lets the repair put back what the balanced tree needs (6,186). A last repair on
extracted wires follows the route. With a hold margin of 5 ps there, the flat run read the
scan enable's path to ``u_table_bridge.read_data[29]`` at -0.5 ps (shift, FF), 8 ps worse than
the top's own figure, so that repair aims 10 ps beyond (1,043 more buffers).

Timing by mode in the flow
--------------------------

Each stage held the functional constraints with ``scan_en`` freed, so the scan ports were
timed at the functional budgets. Every stage now holds both modes in one session: function
with ``scan_en`` and ``test_mode`` at 0 as written, and shift with its own constraints, each
at the slow and the fast corner. Repair sees both, and the timing report has one section per
mode, which the flow-report check judges one by one.

The partition's reports keep their single section for now. The check judges such a report
whole, as before. Once the partition's flow writes sections ``mode func`` and ``mode shift``,
each with ``worst slack max`` and ``worst slack min`` lines, its make target should pass
``--modes func shift`` too.

Partition skew in place
-----------------------

The 19 ps between the partition's own figure and the figure in place do not come from the top.
The partition alone, timed from its own database with the spread taken the way the hierarchy
check takes it, reads the same as in place:

.. list-table::
   :header-rows: 1

   * - corner
     - alone, registers and memories
     - alone, registers only
     - in place, registers and memories
   * - SS
     - 58.4 ps
     - 41.1 ps
     - 58.4 ps
   * - TT
     - 41.7 ps
     - 35.5 ps
     - 41.7 ps
   * - FF
     - 34.1 ps
     - 33.1 ps
     - 34.1 ps

The clock pin drives one buffer (``clkbuf_0_clk``) in both cases, with a slew of 15.0 ps from
the top's tap against 23.8 ps from the partition's own driving cell, so the top's tree and the
slew only shift every sink alike. The spread at SS comes from one memory,
``gen_bank[3].u_state_bank.gen_half[1]``, at 233.5 ps behind the port alone. The next memory
arrives at 252.9 ps and the earliest register at 250.8 ps. Its buffer
``macro_clock_buffer_7`` takes the clock from ``clknet_4_8__f_clk``, two levels above the leaves,
which the tree stage chose with 1.6 ps less error against the word registers' mean than the
leaf that its neighbour uses (``clknet_leaf_35_clk``) on estimated wires. The fix belongs to the
partition's tree stage. The hierarchy check now names the earliest sink with each partition's
skew, so the cause shows at every corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 4db8a6c, whole runs)
     - after (this branch)
   * - flat, all paths, func SS setup / hold
     - -36.8 / -13.5 ps
     - +1.5 / +17.9 ps
   * - flat, all paths, shift FF hold
     - -33.2 ps
     - +4.5 ps
   * - flat, worst other group
     - +8.1 setup, +36.6 hold
     - +32.2 setup (``u_partition_2/table_request_*``), +23.7 hold (``u_partition_1/table_response_*``)
   * - top sign-off, setup at SS / hold at FF
     - +10.3 / +9.5 ps
     - +1.6 / +12.0 ps, both modes
   * - top sign-off, port registers from the top's own mean at SS
     - 15.6 ps (limit 34.5)
     - 29.0 ps (``core_sample``)
   * - top sign-off, clock slew at TT
     - 34.5 ps
     - 37.3 ps
   * - flow 6_eco report, setup (func / shift)
     - -149.1 ps, modes mixed
     - +20.4 / +4490.2 ps
   * - flow 6_eco report, hold (func / shift)
     - +9.6 ps, modes mixed
     - +12.4 / +12.4 ps
   * - core_clk insertion and skew across the block at SS
     - 525.0 and 107.3 ps
     - 539.8 and 76.3 ps
   * - partition skew in place at SS / TT / FF
     - 58.4 / 41.7 / 34.1 ps
     - 58.4 / 41.7 / 34.1 ps
   * - top instances after the ECO round
     - 38,052
     - 39,370

The after column is the layout of commit 7318a8b. Its sign-off figures come from
``signoff run signoff/match_engine.toml --only timing -j 4`` (SIGNOFF PARTIAL, every timing
check passed), and the flat and clock tree figures from ``make check-flat-timing`` (FLAT TIMING
PASS) and ``make check-clock-tree`` (CLOCK TREE PASS) on that run's netlist and parasitics,
with the partition's whole run of commit b9fcf9d.

Each mode of the flow's report agrees with sign-off in hold (+12.4 against +12.0 ps) and in
shift setup (+4490.2 against +4569.6 ps). Function setup does not: the flow reads the reset
sample's path into the divider at +20.4 ps or more, and sign-off at +1.6 ps. That path is short
and carries no long wire, so the known extraction difference does not explain it, and we have
not found the cause.

Not run, and weak
-----------------

- On this layout we ran, besides the timing checks above, ``make check-reports-top`` (0 failed),
  ``make check-floorplan-top`` (0 failed), ``make top-equiv`` (equivalent, 2 s) and
  ``make scan-shift-top`` (SCAN PASS, 76 chains). The top's whole sign-off and its other checks
  (placement, routing, DRC, LVS, drop, power, gate-level runs, mutants) were not run. The ECO
  round changes cells and wires, so they must run again.
- The partition's layout is unchanged, so its skew in place stays at 58.4 ps until its tree
  stage changes.
- Setup at sign-off (+1.6 ps), flat setup at SS (+1.5 ps) and the reset sample's distance from
  the top's own mean (29.0 of 34.5 ps) are thin. All three sit on ``core_sample``, whose path
  into the divider holds the lead.
- Flat hold at FF in function (+1.0 ps) is inside the partitions (``u_table_port.event_sum``).
- The partition's mean arrival is read from its final database, so the top's ECO round now
  needs the partition's ECO round first.
