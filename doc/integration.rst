=================================
Match engine integration notes
=================================

The match engine (``match_engine``) is one hard block with six placements of one hardened
partition (``match_partition``) inside it. The chip carries two engines, and each is dropped in as
delivered. It runs on one clock pin (``clk``, 1.45 GHz) and divides its own 725 MHz control clock
from it. Segments enter on the west edge, records and state returns leave on the east edge, and
AXI4-Lite, clock, resets and scan sit on the south edge. What the ports do is given in *Match
engine interface*, and the design behind them in *Match engine specification*.

Hand-off views
==============

``make handoff`` builds the views of both levels from the last routed database of each, and copies
them into ``build/handoff/<level>/``. The chip needs the top's views. The partition's views are
delivered because the top's timing and abstracts are built on them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - ``match_engine``
     - ``match_partition``
   * - GDS
     - ``match_engine.gds``
     - ``match_partition.gds``
   * - LEF abstract
     - ``match_engine.lef``
     - ``match_partition.lef``
   * - Liberty (slow, typical, fast)
     - ``match_engine_<corner>.lib``
     - ``match_partition_<corner>.lib``
   * - netlist
     - ``match_engine.v``
     - ``match_partition.v``
   * - parasitics
     - ``match_engine.spef``
     - ``match_partition.spef``
   * - constraints per mode
     - ``match_engine_func.sdc``, ``match_engine_shift.sdc``
     - ``match_partition_func.sdc``, ``match_partition_shift.sdc``

``make handoff-partition`` and ``make handoff-top`` build one level each. The top does not yet
write its own LEF and Liberty views, so ``make handoff-top`` copies the rest and then fails,
naming each missing view. Figures in the Liberty views that rest on the macro's typical-only
timing view are estimates.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - edge
     - layers
     - pins, in order
   * - west
     - M4 and M6
     - ``segment_valid``, ``segment_ready``, ``segment_first``, ``segment_last``,
       ``segment_bytes``, ``segment_flow``, ``segment_header``, ``segment_data``, each bus from
       bit 0 up. The pins alternate north and south of the middle channel, level with the beat
       pins of the west partitions, and alternate between M4 and M6 in pairs.
   * - east
     - M4 and M6
     - ``record_valid``, ``record_ready``, ``record_data``, ``state_valid``, ``state_ready``,
       ``state_flow``, ``state_data``, arranged as on the west edge and level with the item pins
       of the east partitions.
   * - south, centre
     - M7
     - ``clk``, at the centre of the edge
   * - south, west of ``clk``
     - M5
     - the AXI4-Lite pins from west to east in the order AW (``awvalid``, ``awready``,
       ``awaddr``), W (``wvalid``, ``wready``, ``wstrb``, ``wdata``), B (``bvalid``, ``bready``,
       ``bresp``), AR (``arvalid``, ``arready``, ``araddr``), R (``rvalid``, ``rready``,
       ``rresp``, ``rdata``), ending 4 um west of ``clk``, 0.48 um apart
   * - south, east of ``clk``
     - M5
     - ``rst_n``, ``control_rst_n``, ``control_phase``, ``test_mode``, ``scan_en``, from 4 um east
       of ``clk``, 0.48 um apart
   * - south, under each column
     - M5
     - ``scan_in[k]``, ``scan_out[k]`` pairs of the two partitions of the column, from 12 um east
       of the column's centre, 0.48 um apart. The middle column also carries the top's chains 72
       to 75.

The LEF in the hand-off gives the exact places. The floorplan script places every port by query
and fails when a port is left over.

Clock
=====

The clock root enters at ``clk`` in the centre of the south edge. The top's tree runs up an M7
trunk to the middle channel, where each column's pair of partition clock pins shares one tap. The
divider takes the clock straight from the pin, and ``control_clk`` follows the divider register,
its buffer and the test clock mux.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - limit
     - value
     - measured
   * - insertion, ``clk`` pin to any ``core_clk`` sink
     - 650 ps
     - 525.0 ps
   * - insertion, ``clk`` pin to any ``control_clk`` sink
     - 765 ps
     - 433.7 ps
   * - top's share, ``clk`` pin to the partition clock pins
     - 270 ps
     - 244.4 ps (525.0 less 280.6)
   * - partition's share, clock pin to any sink
     - 380 ps
     - 280.6 ps
   * - skew within a partition
     - 60 ps
     - 58.4 ps
   * - skew across the block
     - 120 ps
     - 107.3 ps

The figures are at the slow corner, from the clock tree check across the hierarchy on the final
layouts of both levels, and rest on the macro's typical-only view. The divider's register is
counted as part of ``control_clk``'s tree, not as a ``core_clk`` sink. The top's registers are
clocked about 30 ps ahead of the partitions' mean register arrival, and the right column's
partition pins one delay cell later than the others, for the table requests. The constraints give every port delay against the mean arrival of
its clock at the block's registers, so the chip times its side of each port from that point.

.. list-table:: Port budgets (outside the block)
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - max
     - min
   * - segment inputs, ``record_ready``, ``state_ready``, resets
     - ``core_clk``
     - 276 ps
     - 0 ps
   * - ``segment_ready``, record and state outputs, ``control_phase``
     - ``core_clk``
     - 310 ps
     - 0 ps
   * - ``s_axi_`` inputs and outputs
     - ``control_clk``
     - 690 ps
     - 0 ps
   * - every port in shift mode
     - ``scan_clk``
     - 2 ns
     - 0 ps

control_phase and the AXI4-Lite master
======================================

The AXI4-Lite slave runs on ``control_clk``, the core clock divided by two inside the block. The
chip's master must run on the same phase. ``control_phase`` is a core-domain register output that
is high in the core cycle that ends on a rising edge of ``control_clk``.

* The master launches its outputs after a ``clk`` edge that ends a ``control_phase`` cycle and
  samples the slave at the next such edge. Each AXI port has 690 ps outside the block in each
  direction against that edge.
* A master on the other phase would keep 0.4 ps of its 690 ps (*Match engine design review*,
  finding R2), so the master aligns its own divider or clock enable to ``control_phase``.
* The divider is held while both resets are asserted and restarts when the first of them is
  released, so the phase may change at every joint reset. The master aligns again after each one.
  A reset of one domain alone leaves the phase as it was. ``control_phase`` stays high while the
  divider is held.
* Every AXI ready and valid output is low while the control domain is in reset, and for four core
  cycles after the divider restarts, so no transfer is taken or answered then.

Resets
======

Both resets are active low and sampled on ``clk``, which must run while they are asserted. They may
be released in any order.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 16 core cycles
     - Clears the walkers, the buffers, the queues, the counters, the dispatcher and the merge.
       Segments in flight are lost. The tables survive.
   * - ``control_rst_n``
     - 64 core cycles
     - Clears the control registers. Traffic goes on.
   * - both (joint)
     - each its own
     - Also holds the divider, so it is the power-up reset.

At power-up, and after a scan test, we assert both resets for at least 64 core cycles, release them
and then wait until ``STATUS[1]`` reads 0 before the first table access. A table access in the
first cycles after ``rst_n`` rises finds the core still in its internal reset and ends with
SLVERR. ``segment_ready`` stays low until every partition is out of reset. After a core reset alone
the sender resends the segments that had no state return, each with its flow's previous state, and
starts with a first beat.

Table load
==========

The state words, the first-byte map and the continuation filter hold no defined value after
power-up or a scan test, so software loads the whole image before the first segment. A core reset
alone keeps them.

#. Write ``TABLE_ADDRESS`` with the first word address in bits [11:0].
#. For each word, write its low half to ``TABLE_DATA_LOW`` and then its high half to
   ``TABLE_DATA_HIGH``. That write broadcasts the word to all six partitions, and its B response
   comes when all six have answered. On OKAY ``TABLE_ADDRESS[11:0]`` steps by one, so an image of
   consecutive words loads as a stream of pairs.
#. Load the state words (addresses 0x000 to 0x7FF, the state ID), then write ``TABLE_ADDRESS``
   with 0x800 and load the four first-byte map words (bit ``b`` set when folded byte ``b`` starts
   a keyword), then write it with 0x810 and load the eight filter entries (an unused entry has
   state field 0).
#. On SLVERR the word may differ between partitions. Write ``TABLE_ADDRESS`` again and repeat the
   pair. ``STATUS[2]`` shows whether the last table access ended in error.
#. To read a word back, write ``TABLE_ADDRESS`` with the address in bits [11:0] and the partition
   (0 to 5) in bits [18:16], read ``TABLE_READ_LOW`` (which starts the access) and then
   ``TABLE_READ_HIGH``. A readback does not step the address.

The layouts of the words are given in *Match engine specification*, sections State words and banks
and Continuation filter, and the address map in *Match engine interface*, section Table address
space. The testbench's master loaded the workload image of 2,059 words in 45,346 core cycles. A
table write during traffic is allowed, and a walker then sees the old word or the new one.

Power
=====

The block has one supply pair (VDD and VSS) at 0.63 V at the slow corner. The partitions carry
their grid on M1, M2, M5 and M6, with supply pins on M6. The top adds M7 straps over the
partitions and an M8 and M9 mesh, wider over the two macro bands along the north and south edges.

The static IR-drop limit of 3% per rail is shared between the levels: 0.5% to the partition and
2.5% to the top. The top's share assumes an ideal supply at modeled bumps: one 16 um pad every
50 um per rail on the M9 straps, with VSS half a pitch off VDD in both directions. A chip grid that
feeds the block more sparsely than that must be checked again. The SRAM current is taken as
2.0 mW per macro, 192 mW for the 96 macros. At the workload the block draws 738.5 mW at the
typical corner, 120.3 mW of it in each partition. The static drop measured on the final layouts
is 0.411% (VDD) and 0.365% (VSS) in a partition and 1.389% and 1.409% at the top, 1.80% and
1.77% in all. The partition's LEF writes each M6 supply strap as 5.4 um pieces, one for each of
the top's M7 straps, so that a drop analysis above it draws the partition's current where the
straps take it. A chip-level analysis should read the pins the same way.

Layers
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - layers
     - use
   * - M1 to M6
     - signals in the partitions and at the top
   * - M7
     - signals at the top only. Over the partitions M7 runs north to south and carries the clock
       trunk, the table bus and power straps.
   * - M8 and M9
     - power only

Test
====

In shift mode ``test_mode`` and ``scan_en`` are high and ``scan_clk`` (10 ns) runs on ``clk``. The
control domain then takes ``clk`` through the clock mux, and every clock gate is transparent. The
76 chains are on ``scan_in`` and ``scan_out``: bit ``12p + c`` is chain ``c`` of partition ``p``,
bits 72 to 74 the top's core-domain chains and bit 75 its control-domain chain. Each chain holds
fewer than 2,000 flops. In functional mode both ``test_mode`` and ``scan_en`` must be held low.

Open items
==========

The following are open at the time of writing: see the README for their current figures.

* Flat timing across the hierarchy fails at the top's own ports against the mean clock arrival
  that a flat session takes over every register; the top's own sign-off meets them.
* The top's own LEF and Liberty views are written by ``make handoff`` but not checked by a
  level above.
