Release 1.0: one commit, both levels rebuilt and signed off
===========================================================

Both levels had passed sign-off from different commits (the partition on b9fcf9d, the top on
4db8a6c), with flat timing failing at the top's ports, the flow's top report reading -149.1 ps on
the scan ports, 428,331 placed cells, and the partition's skew in place at 58.4 ps against 60.
This round fixed those at their causes (records ``top_ports_and_modes`` and
``match_partition_placed_size``), then rebuilt both levels in a clean clone of one commit and ran
the release.

What changed
------------

* Top: the 30 ps clock lead stays only on the 785 registers that launch beats and table requests
  into the partitions; every other top register is brought to the block's mean arrival, which the
  ECO round now reads from the partition's own database. Every stage times and repairs function
  and shift against their own constraints.
* Partition: the scan chains are stitched again leaf by leaf once the tree is built, which took
  the scan-link hold buffers from 11,154 to 1,112 a partition. A macro takes its clock from above
  the leaves only where it still arrives no earlier than the earliest word register, which took
  the skew from 40.1 to 32.0 ps (runs V4 and V3 of ``match_partition_placed_size``).
* Top views: the timing model writer keeps one launch clock's arcs where two clocks launch one
  output, so each clock gets its own view and the views are joined arc by arc. The five AXI4-Lite
  outputs then agree with the layout within 0.64 ps, where they were up to 34 ps late at FF.
* Make: each of the top's stage keys is now written after the key before it. In the first clean
  build the keys had been written ahead of their inputs, so the next make rebuilt the top from
  placement. The release ran on the second, stable build.

The release run
---------------

The first attempt ran the whole sign-off with ``--release --record``, which the command refuses
(a release compares with the record and cannot write it). The record was then renewed in runs
of its own on the same build (``--record --only bench,size,placement,slack,power,routing`` at
both levels, and ``power,exceptions,constrained`` at the top), committed as 8045ac2, and
``make release`` ran on that commit. The top's power row keeps the 738.5 mW of the last whole
run, because its ``--only`` run could not read a whole partition report and recorded the top's
own 18.0 mW alone; the release run then compared its own figure with the row.

.. list-table:: Before (whole runs of b9fcf9d and 4db8a6c) and at release 1.0 (8045ac2)
   :header-rows: 1

   * - figure
     - before
     - release
   * - partition setup / hold at sign-off
     - +1.8 / +5.6 ps
     - +3.7 / +4.0 ps
   * - top setup / hold at sign-off
     - +10.3 / +9.5 ps
     - +24.1 / +11.8 ps
   * - flat timing, all paths, worst setup / hold
     - -36.8 / -33.2 ps (failed)
     - +17.9 / +1.2 ps
   * - the flow's top report, setup
     - -149.1 ps (modes mixed)
     - +24.0 ps in function
   * - partition skew alone / in place (SS)
     - 39.4 / 58.4 ps
     - 32.0 / 33.2 ps
   * - core_clk insertion / skew across the block (SS)
     - 525.0 / 107.3 ps
     - 502.8 / 51.8 ps
   * - IR drop VDD, partition / top / sum
     - 0.411 / 1.389 / 1.800%
     - 0.456 / 1.723 / 2.179%
   * - placed cells, partition / top / engine
     - 66,807 / 27,489 / 428,331
     - 56,700 / 27,650 / 367,850
   * - mutants caught, partition / top
     - 28 and 16, 28 and 15
     - 29 and 17, 29 and 16
   * - power at the workload
     - 738.5 mW
     - 739.7 mW

Both whole runs ended in SIGNOFF PASS with the release bars: the partition's 29 checks, the
top's 30. Every project check and the hand-off check passed in the same ``make release``, which
took 3,685 s with the levels already built. Its log lines:

::

    SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS
    CLOCK TREE PASS
    HANDOFF match_partition PASS
    HANDOFF match_engine PASS

The top's drop rose from 1.389% to 1.723% (VDD). Its worst point is now a clock trunk buffer at
the middle of the die (321.4, 177.9 um). We have not traced the rise; the sum stays within the 3%.

Clean clone
-----------

A second clone of commit 8045ac2 with an empty build folder then ran ``make release`` on the
15-thread machine while CI ran beside it: both levels to GDS and their views, both release runs,
every project check and the hand-off, in 4,795 s (80 minutes), exit 0. Every sign-off figure
equalled the first release run's, but for the simulators' run times, and the excerpts beside this
file come from it.

What was not run
----------------

* Flat timing and the clock tree check read the release runs' netlists and parasitics; both ran
  in ``make release``. The hand-off check ran there too.
* CI ran in a clean clone with an empty home folder on commit f0e3140 (21 passed, 0 failed,
  1,298 s) and on commit 754d8bd (21 passed, 0 failed, 1,690 s, beside the release run).
