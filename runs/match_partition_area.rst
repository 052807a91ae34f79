Partition: placed cells cut at their causes
===========================================

Release 1.0 placed 56,700 cells in each partition (without taps, fill and macros), of which the
layout added about 11,300 to the 45,400 that synthesis gave. This round changed the partition's
constraints, its placement and its clock tree stage, and the top's tree in front of the
partitions' clock pins. The RTL, the synthesis script and the testbench are those of release 1.0.
Each layout below is the partition's flow from synthesis to the ECO round (about three minutes on
four threads), counted by ``scripts/count_placed_cells.tcl``. The runs were made one change at a
time on top of commit a40594d in scratch checkouts; the kept changes are in commits f32e08f,
e159acd, 0994a4e and f284c55.

Hop hold budgets
----------------

Every partition port had a minimum outside delay of -30 ps. Each side of a hop was then padded
for 30 ps of skew on its own, and an input needed about 70 ps from its pin to its register at the
fast corner: 30 ps of budget, 10 ps of uncertainty, the register's hold time, and the 24 ps by
which the late mean arrival lies after the early one inside the partition. That took two or three
delay cells on every input. In flat timing on the release layout the abutting hops kept 84 ps or
more of hold at the fast corner, and the hold buffers on chain hops and ports were the largest
class of added cells (2,517).

Flat timing on the release layout also showed why the budget had been set wide. The middle
column's clock pins came 28 ps before the outer ones at the fast corner, while the tree stage had
balanced them at the slow corner with two delay cells in front of the middle tap:

::

    PIN FF u_partition_0 rise max 162.9 min 143.0
    PIN FF u_partition_1 rise max 134.7 min 117.2
    PIN FF u_partition_2 rise max 160.5 min 140.8

The outer taps are reached over about 200 um of channel wire, whose delay is the same at every
corner, and the middle tap through cells, which are faster at the fast corner. The top's tree
now reaches every tap through a feed buffer halfway out over equal wire (the middle feed stands
as far east of the centre), and the six pins meet within 6 ps at the fast corner.

With that, the specification's section I/O budgets derives the new minimums. A first pair, 0 ps on
outputs and +20 ps on inputs, was shown short by a review of the change (finding R20): an output
register that shares its clock path with the reference register gets the reference's 23 ps
late-to-early spread back as clock pessimism, so the output check promised data only 10 ps past
the early reference while the next partition counted on 20 ps. Those layouts met hold in flat
timing only through the cells' own delay. The kept pair, -20 ps on outputs and +15 ps on inputs,
leaves 15 ps for the top's pin skew and its variation whatever the output shares, and costs
about 700 cells a partition against the first pair. The clock tree check holds the six pins
within 8 ps at every corner, and flat timing judges every hop. On the layout of commit f284c55
(flow databases, extracted) the pins stood 6.3, 5.7 and 5.4 ps apart at the slow, typical and
fast corners, and flat timing passed every group in both modes at every corner.

Buffers that the placer kept
----------------------------

Timing-driven placement runs repair passes while the cells are still spreading, and kept what
they added: 4,230 buffers and inverters, most of them on the nets of the beat input register,
whose 320 bits each reach 32 slot registers in 16 context buffers across the walker band. The
placer now leaves the netlist alone, and the repairs after placement buffer the placed nets:

::

    [INFO RSZ-0034] Found 612 slew violations.
    [INFO RSZ-0036] Found 400 capacitance violations.
    [INFO RSZ-0038] Inserted 2247 buffers in 680 nets.

These nets still take about 2,000 buffers. Each bit must reach 32 loads over some 150 um of M2
and M3, whose resistance sets the slew limit's reach, so about three repeaters a net remain.

Clock leaves and the macro feeds
--------------------------------

Leaf buffers took at most 24 sinks within 30 um, which gave 1,227 leaves. With up to 64 sinks
within 60 um the tree has about 850 cells, and fewer chain links and register pairs cross two
leaves, so the scan-link and functional hold buffers fell too. The register arrivals spread over
38 ps at the slow corner against 33 ps before, within the partition's 60 ps.

With the placer's buffers gone the leaves near the macros moved, and the macro clock buffer,
which took its feed from the nearest leaf alone, left five macros 52 to 64 ps behind the word registers. Each
macro's buffer now tries the six nearest leaves and up to three levels above each, in three
strengths, and all sixteen macros land within 17 ps of the mean word-register arrival at the tree stage.

Runs
----

.. list-table:: Placed cells of one partition, by run
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - layout
     - placed
     - hold, hops
     - setup and slew
     - clock tree
     - setup WNS (flow)
   * - release 1.0 (commit 8045ac2)
     - 56,700
     - 2,517
     - 4,309
     - 1,509
     - +0.3 ps
   * - port minimums 0 ps on both sides
     - 55,188
     - 990
     - 4,412
     - 1,581
     - +15.1 ps
   * - and the placer keeps no buffers
     - 54,610
     - 1,560
     - 2,777
     - 1,539
     - +7.5 ps
   * - minimums +20 ps in, -20 ps out
     - 54,072
     - 758
     - 2,987
     - 1,503
     - +10.2 ps
   * - and leaves of 36 sinks within 40 um
     - 53,370
     - 1,258
     - 2,876
     - 1,190
     - +18.8 ps
   * - minimums +20 ps in, 0 ps out, macro feeds from six leaves
     - 52,996
     - 841
     - 2,597
     - 1,221
     - +18.0 ps
   * - and three strengths of macro clock buffer
     - 52,890
     - 533
     - 2,811
     - 1,221
     - +7.5 ps
   * - leaves of 48 sinks within 50 um
     - 52,296
     - 608
     - 2,902
     - 974
     - +24.4 ps
   * - leaves of 64 sinks within 60 um
     - 51,956
     - 552
     - 2,817
     - 845
     - +15.3 ps
   * - minimums -20 ps out, +15 ps in (kept, commit f284c55)
     - 52,650
     - 1,212
     - 2,816
     - 832
     - +17.2 ps

Tried and not kept:

- Hold margins of 2 ps in place of 5 ps at the tree and route stages (with the -20 ps output
  minimum): 54,183 cells against 54,072. The ECO round pads on extracted wires with 2 ps in any
  case, so the earlier margins cost no cells that it would not add, and they stay.
- Leaves of 96 sinks within 80 um: 51,760 cells, with the register arrivals spread over 47 ps at
  the slow corner, which leaves too little of the 60 ps for the top.
- Scan chains ordered through the leaves by clock arrival, latest first in bands of 6 ps: the
  scan-link hold buffers fell only from 794 to 698, because every such buffer stands on a link
  between two leaves whose order the later stages change again.
- Planning every net's buffers anew after placement (53,220 cells against 52,996) and synthesis
  at high effort, which kept its medium-effort netlist of 45,820 cells.

The column for setup and slew counts the setup repair and the long-wire and slew repeaters
together, since the placer's kept buffers were counted as setup repair and the later repairs'
buffers as repeaters.
