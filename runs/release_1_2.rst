Release 1.2: two engines dropped into a trial outline, and the block mended where it failed
==============================================================================================

Release 1.1 was signed off at both levels, but no run had placed two engines as a chip would. This
round built ``make drop-in``, which places two engines in a trial outline from the hand-off alone
(``runs/drop_in.rst``), mended in the block what that trial found, and rebuilt both levels in a
clean clone of one commit. The RTL, the testbench and every limit of 1.1 stay.

What changed
------------

* Top: every side pin on M4; the M9 supply straps run to the outline's north and south edges and
  the abstract leaves M9 open; the last cell ahead of each output at its pin; the reset samplers
  that keep the divider's lead take delay cells until they stand within the port skew; the record
  merge's reset keeps the lead into the return outputs.
* Both levels: the first cell behind each input at its pin.
* Partition: each macro that arrives before the earliest word register on global routes is fed
  again there.
* Hand-off: the top's folder carries the partition's Liberty views and the mean register arrival
  by corner, clock and clk slew; the top's GDS holds each library cell once and no blockage layer.
* ``make placed-cells`` counts the repair round's clock delay cells with the clock tree.

The runs
--------

Four clean-clone runs of ``make signoff`` were made, each on 15 threads with the layout at 4 and
the sign-off at 8.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - result
     - what followed
   * - c21d0e9
     - stopped by hand once the top's clocks check had failed: the control reset's sampler, which
       kept the divider's lead, stood 35.2 ps before the mean against the port skew limit of
       34.5 ps
     - the samplers that keep the lead take delay cells until they lead by 20 ps or less
   * - 3e23107
     - SIGNOFF PASS at both levels, hand-off and drop-in passing, but flat timing failed at SS on
       ``state_valid`` (-9.9 ps) and ``record_valid`` (-6.4 ps), both launched by the record
       merge's reset, in 87.9 minutes
     - the record merge's reset keeps the lead into the return outputs
   * - dbeb88d
     - stopped by hand once the top's clocks check had failed: with the whole lead the record
       merge's reset stood 37.4 ps before the mean
     - it keeps 20 ps of the lead, through the port registers' delay cell
   * - c0658c0
     - SIGNOFF PASS at both levels (28 and 29 checks) with ``--record``, every project check, the
       hand-off check and the drop-in passing, in 4,824 s
     -
   * - f80772c
     - ``make release`` in the same clone: SIGNOFF PASS at both levels (29 and 30 checks, the
       record comparison among them), every project check, the hand-off check and the drop-in
       passing, no layout rebuilt, in 5,696 s
     -

A variant that left the top's east and west output cells where the placer put them was built
once in the working tree and read -22.0 ps of setup at SS in a flat session on the flow's own
extraction (on the segment inputs into the dispatcher), so it was not kept. The ``make signoff``
run of c0658c0 ended:

::

    SIGNOFF PASS match_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK TREE PASS
    VDD             0.406    1.615    2.020  ok
    VSS             0.415    1.383    1.798  ok
    HANDOFF match_partition PASS
    HANDOFF match_engine PASS
    ROUTE CHECK PASS
    POWER CHECK PASS
    DROP-IN TIMING PASS: 0 failures
    GDS CHECK PASS (0 failures)

The record, the placed-cell tables and the pictures from that run were committed, and
``make release`` ran in the same clone on f80772c, whose code equals c0658c0 (the commits
between add only records and documents). It rebuilt no layout, took 5,696 s on the same 15
threads (layout 4, sign-off 8), left the committed record unchanged, and ended as the first did,
with the record comparison passing at both levels:

::

    SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FLAT TIMING PASS
    CLOCK TREE PASS
    VDD             0.406    1.615    2.020  ok
    VSS             0.415    1.383    1.798  ok
    HANDOFF match_partition PASS
    HANDOFF match_engine PASS
    ROUTE CHECK PASS
    POWER CHECK PASS
    DROP-IN TIMING PASS: 0 failures
    GDS CHECK PASS (0 failures)

Figures
-------

.. list-table:: Release 1.1 (code of 639ddd2) and release 1.2 (code of c0658c0)
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - placed cells, partition / top / engine
     - 52,639 / 23,924 / 339,758
     - 53,221 / 23,569 / 342,895
   * - partition setup / hold at sign-off
     - +15.9 / +6.3 ps
     - +30.0 / +5.6 ps
   * - top setup / hold at sign-off
     - +6.9 / +12.2 ps
     - +7.5 / +10.4 ps
   * - flat timing, all paths, worst setup / hold
     - +10.2 / +6.3 ps
     - +7.7 / +3.7 ps
   * - partition skew alone / in place (SS)
     - 49.6 / 51.5 ps
     - 43.1 / 46.5 ps
   * - core_clk skew across the block (SS)
     - 71.7 ps
     - 68.8 ps
   * - partition clock pins apart (SS, TT, FF)
     - 5.8, 5.3, 4.9 ps
     - 5.7, 5.0, 4.8 ps
   * - hand-off arcs, partition / top, largest difference
     - 1.99 / 1.22 ps
     - 0.72 / 0.92 ps
   * - static drop VDD, partition / top / sum
     - 0.471% / 1.411% / 1.882%
     - 0.406% / 1.615% / 2.020%
   * - power, partition / top
     - 119.1 / 731.5 mW
     - 119.2 / 733.4 mW
   * - SLVT share, partition / top / all
     - 2.7% / 9.3% / 3.2%
     - 7.3% / 6.0% / 7.2%

The partition's skew fell with its macros fed again on global routes: four of sixteen arrived
before the earliest word register there, the earliest 27 ps before it, and after the new feed
each stands at or after it (``MACRO CLOCK`` lines of the route log). The earliest sink in place
at SS is now a register (``beat_data[43]``), no longer a macro.

Unchecked or thin
-----------------

* The top's VDD drop rose from 1.411% to 1.615% (at the clock trunk buffer), within its 2.5%.
* Flat hold at FF is +3.7 ps over all paths, and the top's setup at sign-off +7.5 ps.
* The partition's SLVT share rose from 2.7% to 7.3% with the new placement's repairs.
* The south-edge nets of the trial are unrepeated; see ``runs/drop_in.rst``.
