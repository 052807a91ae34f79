Release 1.4: port faults, the pulse gate and the state macros' corners
======================================================================

Release 1.4 mends four faults at the engine's ports (the AXI4-Lite slave's readies, a malformed
beat count, a boundary whose hash was 0 and a boundary with a blank inside), clocks the control
domain through a pulse gate so that the divider register is an ordinary core register, and scales
the state macros' typical view to each corner from the kit's own cells. Both levels were laid out
again. The runs below decided the layout; each was judged on the sign-off command's slack check
(``--only slack,clocks,electrical,sdc``) on its routed databases, and the last one also on flat
timing, the clock tree check and the read path.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 32 14 14 32

   * - run
     - change
     - partition setup / hold
     - top setup / hold
     - result
   * - A
     - pulse gate; state macros at 1.45 x 1.05 (LVT ratio); commit a5c767f
     - +19.7 / +5.6 ps
     - -57.0 / +11.6 ps
     - top fails setup
   * - B
     - A with the port faults' RTL (first boundary mend); commit c58a962
     - +15.3 / +5.8 ps
     - +5.8 / +6.7 ps
     - passes, superseded by the review's scaling
   * - C
     - state macros at 1.62 x 1.05, setup checks 1.76, hold checks 1.87 / 1.07; every return
       register beside its pin; commit 86a47bf
     - read path +0.8 ps
     - -11.1 / +2.3 ps
     - top fails setup
   * - D
     - C with the boundary review's mend; only a return register more than 100 um from its pin
       moves; commit 004f60c, the layout inputs of the release
     - +14.1 / +4.6 ps
     - +3.1 / +2.3 ps
     - passes; flat timing +1.5 ps setup at SS, +4.6 ps hold at FF

Run A: the top's misses
-----------------------

Two groups missed setup at SS, neither on a control clock or macro path:

::

    -0.0570 ns  record_ready -> u_record_merge.u_record_buffer.out_data[54]
    -0.0293 ns  u_segment_dispatcher.column_pointer[3] -> u_segment_dispatcher.beat_context[7]

The record buffer's register stood at (428, 62) um, beside the record merge's row buffers in the
middle channel and 210 um from its output pin at (642, 260); its enable from ``record_ready`` ran
through six buffers. Every other output register of the record buffer stood within 10 um of the
east edge. The dispatcher's path launches from a register on the latest leaf (498.7 ps) into one
that takes the clock ahead of the mean for the partitions' beat inputs (399.4 ps), which is the
lead that the ECO gives those registers. Run B, with the RTL mends, placed both groups otherwise
and passed, so the dispatcher's path was left as it is.

Run C: every return register at its pin
---------------------------------------

The placement stage moved each of the 176 registers that drive only record and state outputs
beside its pin. The state buffer's enable from ``state_ready`` then fanned out along the whole east
edge and missed setup by 11.1 ps at sign-off (``state_ready`` to ``u_state_buffer.out_data[57]``).
Run D moves only a register that stands more than 100 um from its pin (one in run D), and leaves
the rest near the ready input where the placer puts them.

The same run gave the partition's read path 0.8 ps at SS at 625 ps with the review's scaling. On
run B's partition, built at 1.45, the new scaling read -13.4 ps (``make read-path``, seen failing),
and the rebuilt partition of run D closed it at +14.1 ps.

Run D: figures
--------------

::

    CLOCK TREE: SS
    ok   core_clk insertion from clk                     457.5 ps (at most 650)
    ok   core_clk skew across the block                   59.4 ps (at most 120) (398.1 to 457.5)
    ok   control_clk insertion from clk                  416.4 ps (at most 765)
    ok   partition clock pins                              4.0 ps (at most 8) (214.8 to 218.8)
    READ PATH: worst slack 14.1 ps at SS from a state macro, period 625.0 ps
    READ PATH: worst slack 78.7 ps at SS from a state macro, period 689.6 ps

The block skew counts the divider register with every other ``core_clk`` register. With the
divider register clocked about 150 ps after the pin, as in release 1.3, the skew counted that way
was near 300 ps.

A joint reset probe (``reset_control`` and ``clock_divider`` alone in the simulator, reset released
after core edge 10) gave control edges at core edges 12, 14 and 16 with ``control_reset`` high, and
none during the reset. The control registers now sample the core registers as they stand before
the edge, as the silicon does; with the divided clock taken from the register's output, the
simulator had let them see values from after the edge (55 such edges in a probe of the table
accesses, 0 now).

Hand-off
--------

The partition's views agree with its layout within 0.70 ps. The top's view asks more hold than its
layout on two inputs (``segment_valid`` 299.83 against 294.73 ps at SS, ``state_ready`` 295.88
against 291.95 ps), 2.5 to 5.1 ps over the three corners. With one arc's delay fixed to the
layout's value the gap goes, and with the model writer's joint input switching off the two agree
exactly: the writer speeds up an AO32's arc because two of its inputs are reached from the same
port, although they arrive 4 to 6 ps apart, where the layout's timing does so only for inputs that
arrive together. The view errs on the safe side. Turning the joint inputs off in the view made it
optimistic by up to 8.4 ps on other arcs, turning them off on both sides hides that, and
assigning the layout's early delays at the 783 gates where one port reaches two pins moved a
6 ps gap to ``record_ready``. The miss stands in ``signoff/pending``.

The release run, ``make signoff`` in a clean clone, built the same layouts as run D (the
partition's routed DEF was byte for byte the same) and ended in SIGNOFF PASS at both levels. The
drop-in trial's timing check found the same two arcs in both engines.

Not run
-------

``make view-gap`` and ``make placed-cells`` were not run on this release.
