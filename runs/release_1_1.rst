Release 1.1: placed cells cut, both levels rebuilt and signed off
==================================================================

Release 1.0 placed 367,850 cells against about 300,000 in the plan. This round cut the cells
that layout adds at their causes (records ``match_partition_area`` and ``match_engine_area``),
with the RTL, the testbench and every limit of 1.0, and then rebuilt both levels in a clean clone
of one commit.

What changed
------------

* Partition: port hold minimums of -20 ps on outputs and +15 ps on inputs in place of -30 ps on
  both, derived from the top's tree (specification, section I/O budgets); the placer keeps none of
  its interim buffers; clock leaves of up to 64 sinks within 60 um; each macro's clock buffer
  chosen among the six nearest leaves in three strengths; slews mended after the hold repairs.
* Top: every partition tap reached through a feed buffer over equal wire, so that the column
  pins meet at every corner; scan chains restitched leaf by leaf after the tree; the largest
  delay cell in hold repair; hold margins set from the measured shift to extraction; the placer
  keeps none of its interim buffers; the reset samplers beside the divider.
* Checks: the clock tree check holds the six partition clock pins within 8 ps at every corner;
  ``make check-docs`` checks every ``.rst`` file; ``make mutant-proofs`` proves the equivalent
  mutants.

A review of the first hop budget (0 ps on outputs, +20 ps on inputs) found it short (design
review R20): an output that shares its clock path with the reference register gets the
reference's clock variation back as pessimism. The kept pair costs about 700 cells a partition
against the first one. Sign-off's electrical check on the partition's next layout then found one
slew over the limit at a hold cell in front of two macros (329 ps against 320 ps at SS), which a
slew repair after the hold repairs mended.

The runs
--------

``make signoff`` ran in a clean clone of commit 639ddd2 with an empty build folder on 15 threads
(layout at 4, sign-off at 8) and took 5,489 s. Both levels ended in SIGNOFF PASS with
``--record``, and the project's checks and the hand-off check passed:

::

    SIGNOFF PASS match_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING PASS
    CLOCK TREE PASS
    VDD             0.471    1.411    1.882  ok
    VSS             0.435    1.390    1.826  ok
    HANDOFF match_partition PASS
    HANDOFF match_engine PASS

The record, the placed-cell tables and the pictures from that run were committed, and
``make release`` ran in the same clone on the resulting commit, which rebuilt no layout.
That run (commit d5aad90) took 4,846 s and ended as the first did:

::

    SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its sign-off figures equal those of the first run, so the record check passed at both levels,
and the project's checks gave the same figures.

.. list-table:: Release 1.0 (8045ac2) and release 1.1 (code of 639ddd2)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - placed cells, partition / top / engine
     - 56,700 / 27,650 / 367,850
     - 52,639 / 23,924 / 339,758
   * - partition setup / hold at sign-off
     - +3.7 / +4.0 ps
     - +15.9 / +6.3 ps
   * - top setup / hold at sign-off
     - +24.1 / +11.8 ps
     - +6.9 / +12.2 ps
   * - flat timing, all paths, worst setup / hold
     - +17.9 / +1.2 ps
     - +10.2 / +6.3 ps
   * - partition skew alone / in place (SS)
     - 32.0 / 33.2 ps
     - 49.6 / 51.5 ps
   * - core_clk skew across the block (SS)
     - 51.8 ps
     - 71.7 ps
   * - partition clock pins apart (SS, TT, FF)
     - 28 ps at FF (release flat session)
     - 5.8, 5.3, 4.9 ps
   * - static drop VDD, partition / top / sum
     - 0.456% / 1.723% / 2.179%
     - 0.471% / 1.411% / 1.882%
   * - power, partition / top
     - 120.3 / 739.7 mW
     - 119.1 / 731.5 mW
   * - cell area, partition / top
     - 11,273 / 3,847 um2
     - 10,966 / 3,533 um2

Unchecked or thin
-----------------

* The placed total misses the 330,000 aimed at by 9,758 cells (specification, section Placed
  size, gives what limits each class).
* The partition's skew at SS is 51.5 ps in place against 60 ps, and its port arcs agree with the
  layout within 1.99 ps against the hand-off check's 2.0 ps.
* The gap between the partition's view and flat timing on hold at its outputs (finding R22) was
  not explained.
