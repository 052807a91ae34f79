=================================
Match engine integration notes
=================================

The match engine (``match_engine``) is one hard block, 642.06 x 321.03 um, with six placements of
one hardened partition (``match_partition``) inside it. The chip carries two engines, and each is
dropped in as delivered. It runs on one clock pin (``clk``, 1.6 GHz, or 1.45 GHz for the slower
grade on the same layouts) and divides its own 800 MHz control clock from it (725 MHz at
1.45 GHz). Segments enter on the west edge, records and state returns leave on the
east edge, and AXI4-Lite, clock, resets and scan sit on the south edge. What the ports do is given
in *Match engine interface*, and the design behind them in *Match engine specification*.

Unless a line names another run, the figures below come from the release 1.5 run, which was
``make signoff`` in a clean clone: the hand-off check, the clock tree check, the drop sum, the
south-edge wire report, the drop-in trial and the 1.45 GHz timing on that run. The same run's
figures stand in the README's table and in ``runs/`` (``clock_tree.txt``, ``ir_total.txt``,
``read_path.txt``).

Two engines on one chip
=======================

The abstract covers the whole outline with obstructions on M1 to M8, so nothing of the chip is
placed or routed over an engine below M9. M9 holds only the supply straps, which are the supply
pins, and the abstract leaves it open to them. Every signal pin lies on the outline, 0.07 to
0.084 um deep.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - edge
     - pins
     - span
     - faces
   * - west
     - 346
     - y 103.1 to 252.3 um, M4
     - the reassembly block, which sends segments and their saved state
   * - east
     - 180
     - y 83.2 to 272.1 um, M4
     - the consumer of the match records and state returns
   * - south
     - 272
     - x 125.7 to 563.0 um, M5, and ``clk`` on M7 at x 321.04 um
     - the clock root, the AXI4-Lite master, the resets and the scan controller
   * - north
     - 0
     -
     - nothing. The edge carries no pin.

``make drop-in`` places two engines in a trial outline from the hand-off alone, routes every
signal pin out, joins the supplies, times the interface and merges the GDS
(``runs/drop_in.rst``). We place the engines as the trial does.

* The upper engine stands at R0 and the lower one is mirrored about x (MX), so that the south
  edges face each other across one channel and both keep their segment inputs on the west and
  their records on the east. Both stand at the same x, on a multiple of 1.728 um (sites, M5 and
  M7 tracks), so that every south pin lies on a track and every M9 strap of both engines lies at
  the same x.
* Every side pin is on M4, so a mirrored engine can stand with all its pins on the platform's
  tracks. The outline is 1,189 rows high, and its M4 pins lie 12 nm past a multiple of 48 nm, so
  the mirrored engine must stand on a row whose number is 7 modulo 8 (counted from a die origin
  on the tracks' origin), which puts its M4 pins on track as well. The abstract's obstruction
  comes right up to each pin, so a pin off its track has no access point.
* The channel carries every south pin but ``clk`` to the nearer of its ends: 162 of each engine
  to the west end and 109 to the east end, so the west end carries 324 wires. M4 and M6 give 36.46
  tracks per um, and 324 wires at 70% of them need 12.70 um. The trial's grid steps made the
  channel 14.04 um. It routed with no overflow (59% in its tightest spot at the west end).
* No chip cell may stand in the channel, except the repeaters below, nor within 5.2 um in front of
  the side-pin spans, so that the chip's router reaches each pin straight from outside.
* The south-edge nets must be repeated in the channel. Unrepeated, the trial's wires of up to
  about 330 um and 84.5 fF (its routed DEF and extracted parasitics) broke the views' own slew or
  load limit (320 ps of slew) at 282 of the 544 south pins in release 1.5. Release 1.2
  read up to 897 ps of slew at SS on those wires, and later runs give no such figure. Over both
  readings 446 checks of the south ports left no room in release 1.5, where the resets, the scan
  inputs, ``control_phase`` and the AXI4-Lite inputs and outputs all ran short. The chip's AXI4-Lite master, reset and scan controllers stand at the
  channel's ends or the nets get repeaters within its 14 um.
* ``make south-wires`` gives the longest unrepeated wire that each south pin drives or takes
  within the views' slew and load limits, with a BUFx2 driving each input and 4 fF at the end of
  each output (``build/south_wires/report.txt``). A chip wire within the figure of the shortest
  pin below needs no repeater for the views' limits. The ``scan_out`` pins are constant in
  functional mode (``scan_en`` low), so the views carry no transition table for them and the
  report does not judge them.

  .. list-table:: Longest unrepeated wire of the shortest limiting pin, in um
     :header-rows: 1
     :widths: 13 22 22 22 21

     * - corner
       - M2
       - M4
       - M6
       - ``clk`` on M7
     * - SS
       - 135 (scan inputs, ``scan_en``)
       - 170 (scan inputs, ``scan_en``)
       - 200 (every input)
       - 205
     * - TT
       - 145 (``control_phase``, AXI4-Lite outputs)
       - 210 (scan inputs, ``scan_en``)
       - 265 (scan inputs, ``scan_en``)
       - 270
     * - FF
       - 150 (``control_phase``, AXI4-Lite outputs)
       - 225 (``control_phase``, AXI4-Lite outputs)
       - 300 (``control_phase``, AXI4-Lite outputs, scan inputs, ``scan_en``)
       - 305

  Every limit is slew. At SS ``control_phase`` and the AXI4-Lite outputs reach furthest (140 um
  on M2, 195 um on M4 and 250 um on M6).

The clock root
--------------

The chip balances each engine on its mean register arrival, which is the reference of every port
budget. The views give only the latest and earliest sink, so the hand-off carries the mean in
``match_engine_clock.txt``, by corner, clock and clk slew, without derates, over the top's
registers as the top's constraints count them. The trial's root is one point in the middle of the
channel, level with both ``clk`` pins, with a straight M7 branch of 7.02 um to each and a BUFx4
driving it, so each pin sees about the slew that the block was closed at (47.7 ps at SS). The
two engines' means then differ by 0.00 ps at every corner.

.. list-table:: Sink arrival in the trial through the views, from the root, release 1.5 run
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - clk pin slew
     - earliest
     - mean
     - latest
   * - SS
     - 47.68 ps
     - 437.05 ps
     - 481.53 ps
     - 526.02 ps
   * - TT
     - 31.05 ps
     - 332.19 ps
     - 362.73 ps
     - 395.38 ps
   * - FF
     - 22.21 ps
     - 264.92 ps
     - 295.24 ps
     - 322.20 ps

Interface slack in the trial
----------------------------

The trial timed every port with the budgets of the requirements at its own pins, against each
engine's mean arrival, on the views and on the netlist with both engines' parasitics. The slack
is the room left for the chip's wiring beyond the trial's. On the west and east edges the two
readings agree within 0.68 ps. The worst slack through the views on the release 1.5 build is:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - segment inputs
     - 47.41 / 71.05 ps
     - 115.66 / 53.55 ps
     - 149.25 / 38.12 ps
   * - ``record_ready``, ``state_ready``
     - 47.58 / 80.02 ps
     - 120.49 / 49.57 ps
     - 160.01 / 34.64 ps
   * - ``segment_ready``
     - 55.27 / 93.60 ps
     - 129.26 / 65.15 ps
     - 172.00 / 48.58 ps
   * - records and state returns
     - 58.91 / 93.67 ps
     - 125.63 / 65.00 ps
     - 160.46 / 46.92 ps

The south-edge ports are given in ``runs/drop_in.rst`` with their unrepeated channel wires. The
views' output tables hold loads of 0.15, 5.76, 46.08 and 92.16 fF, and between those points they
are linear, so a net above 5.76 fF is read a few picoseconds apart from the netlist (up to
5.11 ps at SS on the AXI4-Lite outputs). A chip that repeats its nets close to the pins stays near
the tables' points.

Supply
------

The chip's M9 straps lie on the engines' M9 straps over their whole length, at the same x for both
engines, and M8 straps cross them outside the engines. The straps run to the north and south
edges of the outline. The trial joined every one of the 714 supply pin shapes of both engines in
this way. The drop analysis cannot take an engine's current at its pins (it draws it at one
point), so no run gives the drop of a chip grid; see Power below for the chip's share.

Hand-off files
==============

``make handoff`` copies the views of both levels from the final database of each, writes the top's
pin order, copies these notes and then runs the hand-off check. It leaves in ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - ``match_engine/``
     - ``match_partition/``
   * - GDS (the top's holds the partitions)
     - ``match_engine.gds``
     - ``match_partition.gds``
   * - LEF abstract
     - ``match_engine.lef``
     - ``match_partition.lef``
   * - Liberty, slow, typical and fast
     - ``match_engine_slow.lib``, ``match_engine_typical.lib``, ``match_engine_fast.lib``
     - ``match_partition_slow.lib``, ``match_partition_typical.lib``, ``match_partition_fast.lib``
   * - netlist
     - ``match_engine.v``
     - ``match_partition.v``
   * - parasitics
     - ``match_engine.spef``
     - ``match_partition.spef``
   * - constraints per mode
     - ``match_engine_func.sdc``, ``match_engine_shift.sdc``
     - ``match_partition_func.sdc``, ``match_partition_shift.sdc``
   * - pin order
     - ``match_engine_pins.txt``
     -
   * - the partition's Liberty, which the top's netlist needs
     - ``match_partition_slow.lib``, ``match_partition_typical.lib``, ``match_partition_fast.lib``
     -
   * - mean register arrival by corner, clock and clk slew
     - ``match_engine_clock.txt``
     -

The folder ``doc/`` holds these notes, *Match engine interface*, *State-to-macro mapping and
conflict rate* (the one-page note with the mapping and the measured conflict rate) and
*Throughput and state-to-macro mapping*, which derives the throughput and compares the variants.
``manifest.txt`` gives the commit of the build and a checksum of every file, and is written only
when the check passes. The chip needs the top's views. The partition's views come along because
the top's timing and abstract are built on them.

Each Liberty view is written in a session of its own corner, from the functional constraints
without their ``set_driving_cell`` lines, because a driver on the clock port would count into every
arc. The views carry no clock uncertainty. Setup and hold at the inputs include the block's own
variation derates, while clock-to-output and the clock's insertion are given without them, so the
chip derates those arcs as it does its own cells. Figures that run through the state macros rest
on their typical-only timing view and are estimates.

Pin order
---------

``scripts/pin_order.py`` writes ``match_engine_pins.txt`` from the top's LEF. Each line gives a pin,
its direction, its edge, its layer, the centre of its shape in um and its place along the edge,
counted from the west end of the south and north edges and from the south end of the west and east
edges. The committed copy is ``doc/match_engine_pins.txt``, and ``make handoff`` fails when it
differs from the one that it builds. After a new top layout, ``make handoff-pin-order`` takes the
built file, which is then committed.

Hand-off check
--------------

``scripts/check_handoff.py`` checks each level's folder. A missing file, an unparsed line or an arc
that only one side has fails the check.

* The LEF's pins, the netlist's ports and each Liberty view's pins agree in name, direction and
  width, and both supplies are present.
* Every signal shape of the top's LEF lies on M7 or below and every supply shape on M8 or M9. In
  the partition both lie on M6 or below.
* Every line of the pin order file agrees with the LEF in direction, layer, centre and edge, and
  the order along each edge follows the coordinates.
* At each corner the setup and hold at every input and the earliest and latest clock-to-output at
  every output agree with the level's own timing of its final layout within 2.0 ps.
* The latest and earliest clock insertion of each view agree with the layout's within the same
  2.0 ps.
* No file of the folder names a withdrawn memory shape.

The layout's own figures come from ``scripts/handoff_timing.tcl``, one session a corner on the final
database and its parasitics. It times every port from the clock edge at ``clk`` with no outside
delay, 20 ps of slew on every input and 4 fF on every output, and reads the insertion at every
register and macro clock pin with a macro's own insertion from its view. The check reads each
Liberty table at the same slews and load. Both sides come from the same layout and the same timing
engine, so what is left is the tables' linear interpolation between their points and the
difference between the view session's own extraction and the final parasitics. That came to at
most 0.59 ps at the partition in release 1.5 (1.99 ps in 1.1, before each input's first cell stood
at its pin). We allow 2.0 ps, which is 0.3% of the period and a tenth of the setup uncertainty.

``make handoff-check-bad`` runs the check on a copy of the top's views with one fault of each kind
(``tests/cases/handoff/make_bad_input.py``) and fails unless each is reported: a port of the wrong
width in the netlist, a pin of the wrong direction, a signal pin on M8, two pins out of order, the
slow view's insertion 40 ps short, an output 25 ps later in the layout than in its view, and an
instance of a withdrawn shape.

.. list-table:: Hand-off check on the release 1.5 build
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``match_partition``
     - ``match_engine``
   * - ports and supplies
     - 45 ports agree
     - 40 ports agree
   * - pin layers
     - pass
     - pass
   * - pin order
     -
     - 798 pins agree
   * - port timing, every corner
     - 2,168 arcs, at most 0.59 ps apart
     - 1,294 arcs, at most 0.84 ps apart
   * - clock insertion, every corner
     - pass
     - pass
   * - withdrawn shapes
     - none
     - none
   * - result
     - pass
     - pass

Both levels pass, so the run wrote ``manifest.txt``. On the release 1.4 layout the timing model
writer's speed-up of a gate whose two inputs come from one port gave the views up to 5.1 ps more
hold than the layout on two inputs, and another layout can show it again.

Five AXI4-Lite outputs (``s_axi_arready``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_rvalid``) are launched by ``control_clk`` registers and by the control reset register on
``core_clk``. The timing model writer keeps only one launch clock's arcs where two meet at one
output, so the top's view is written once for each launch clock and the per-clock views are joined
arc by arc, with the earliest and the latest over both clocks (``flow/match_engine/join_views.py``).
Every arc is given relative to ``clk`` rising, so the chip cannot read the divided clock's phase
from the view. It should time the AXI4-Lite port against ``control_clk`` as given below.

Clock
=====

The clock root enters at ``clk`` on M7 in the centre of the south edge. The top's tree runs up an
M7 trunk to the middle channel, where each column's pair of partition clock pins shares one tap,
reached through a feed buffer over the same length of wire as the others. The six partition pins
meet within 8 ps at every corner (6.2 ps at SS, 6.5 ps at TT and 6.8 ps at FF in release 1.5),
which the partitions' hold budgets count on.
The control clock's pulse gate takes the clock from the pin through the delay cells that bring
the control registers level with the core registers (about 230 ps at SS), and ``control_clk``
follows the gate, its buffer and the test clock mux. The divider register that enables the gate
is a core register like any other.

The insertion caps are there to balance the block with its neighbours on the chip's root.
The clock tree check across the hierarchy (``make check-clock-tree``, without derates, with the
constraints' BUFx2 driving ``clk``) reads:

.. list-table:: Insertion from the ``clk`` pin, clock tree check on the release 1.5 run
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - clock
     - limit
     - SS
     - TT
     - FF
   * - ``core_clk``, latest sink
     - 650 ps
     - 538.2 ps
     - 410.0 ps
     - 337.6 ps
   * - ``control_clk``, latest sink
     - 765 ps
     - 485.6 ps
     - 349.0 ps
     - 270.3 ps
   * - ``core_clk`` skew across the block, the divider register counted
     - 120 ps
     - 74.4 ps
     - 57.6 ps
     - 52.8 ps
   * - partition, pin to latest sink
     - 380 ps
     - 263.7 ps
     - 194.6 ps
     - 156.1 ps
   * - skew within a partition
     - 60 ps
     - 46.4 ps
     - 36.7 ps
     - 31.0 ps

The top's Liberty gives the insertion as a function of the slew at ``clk``, and the chip reads it
there. In release 1.5, at 20 ps of slew, the latest sink is at 498.08 ps (SS), 379.74 ps (TT) and
312.40 ps (FF) for a rising clock, and the earliest at 411.97 ps (SS). The clock tree check reads
more because its BUFx2 driver adds its own delay and slew. No register takes the clock near the
pin: the divider register hangs on the top's core tree, and the pulse gate, which takes the clock
about 230 ps after the pin, is no register. The partition's own Liberty gives 265.69 ps (SS),
196.69 ps (TT) and 157.86 ps (FF) from its pin at 20 ps. These view figures rest on the macro's
scaled typical view.

The 785 top registers that launch beats and table requests into the partitions are clocked about
30 ps ahead of the partitions' mean register arrival. Every other top register is brought to the
block's mean arrival over all its registers, which is the reference of the port budgets.

Port budgets
============

The constraints give every port delay against the mean arrival of its clock over all the block's
registers, those of the partitions included, because the chip balances the block on its mean sink
arrival. The chip times its side of each port from that point.

The views, the clock insertion and the port budgets below are given in ps and serve both speed
grades. At 1.45 GHz (689.6 ps) each port path has 64.6 ps more of the period inside the block
(129.2 ps on the ``control_clk`` ports), and the outside budgets stay as they are. ``make
grade-timing`` times the same layouts at 689.6 ps. In the release 1.5 run the slack checks of the
partition and the top and flat timing across the hierarchy passed in both modes at every corner,
with flat timing at 72.3 ps of setup at SS and 3.6 ps of hold at FF at worst.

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

The top's own sign-off takes the mean over the top's registers, and flat timing across the
hierarchy takes it over every register. Both pass every port in the release build
(``runs/signoff_match_engine.txt`` and ``runs/flat_timing.txt``).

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

AXI4-Lite registers
===================

The registers are 32 bits wide on ``control_clk``. Their fields and responses are given in *Match
engine interface*, section AXI4-Lite registers.

.. list-table::
   :header-rows: 1
   :widths: 12 25 10 53

   * - offset
     - name
     - access
     - use
   * - 0x0000
     - ``IDENTITY``
     - RO
     - 0x504D_0001
   * - 0x0004
     - ``STATUS``
     - RO
     - table access busy, core in reset, last table access in error
   * - 0x0008
     - ``DROPPED_BEATS``
     - RO
     - beats dropped by the dispatcher
   * - 0x0010
     - ``TABLE_ADDRESS``
     - RW
     - word address and readback partition
   * - 0x0014
     - ``TABLE_DATA_LOW``
     - RW
     - low half of the word to write
   * - 0x0018
     - ``TABLE_DATA_HIGH``
     - WO
     - high half, and the broadcast write
   * - 0x001C
     - ``TABLE_READ_LOW``
     - RO
     - starts a readback and returns the low half
   * - 0x0020
     - ``TABLE_READ_HIGH``
     - RO
     - high half of the last readback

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
and then wait until ``STATUS[1]`` reads 0 before the first table access or read of
``DROPPED_BEATS``. An access made earlier can end with SLVERR (*Match engine interface*, section
AXI4-Lite registers). ``segment_ready`` stays low until the core is out of reset. After a core
reset alone the sender resends the segments that had no state return, each with its flow's
previous state, and starts with a first beat.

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
space. The testbench's master loaded the workload image of 2,059 words in 49,488 core cycles. A
table write during traffic is allowed, and a walker then sees the old word or the new one.

Test
====

In shift mode ``test_mode`` and ``scan_en`` are high and ``scan_clk`` (10 ns) runs on ``clk``. The
control domain then takes ``clk`` through the clock mux, and every clock gate is transparent. The
76 chains are on ``scan_in`` and ``scan_out``: bit ``12p + c`` is chain ``c`` of partition ``p``,
bits 72 to 74 the top's core-domain chains and bit 75 its control-domain chain. Each chain holds
fewer than 2,000 flops. In functional mode both ``test_mode`` and ``scan_en`` must be held low.

Power
=====

The block has one supply pair (VDD and VSS) at 0.63 V at the slow corner. The partitions carry
their grid on M1, M2, M5 and M6, with supply pins on M6. The top adds M7 straps over the
partitions and an M8 and M9 mesh, wider over the two macro bands along the north and south edges.
The top's LEF gives VDD and VSS as M9 straps (59 and 60) over the outline's whole height, 2 um wide
and 10.8 um apart, with VSS 5.4 um east of VDD. The chip's supply joins these straps on M9, which
the abstract leaves open, and M8 lies inside the obstruction.

The static IR-drop limit of 3% per rail is shared between the levels: 0.5% to the partition and
2.5% to the top. The top's analysis assumes an ideal supply at modeled bumps, one 16 um pad every
50 um per rail on the M9 straps, with VSS half a pitch off VDD in both directions
(``scripts/bump_sources.py``). A chip grid that feeds the block more sparsely than that must be
checked again. The SRAM current is taken as 2.0 mW per macro, 192 mW for the 96 macros.

.. list-table:: Static drop, release 1.5 run (``runs/ir_total.txt``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rail
     - partition
     - top
     - sum
     - left for the chip
   * - VDD
     - 0.486%
     - 1.724%
     - 2.210%
     - 0.790%
   * - VSS
     - 0.469%
     - 1.471%
     - 1.940%
     - 1.060%

The top uses 1.724% and 1.471% of its 2.5%, and the partition 0.486% and 0.469% of its 0.5%. At
the 1.6 GHz workload the block draws 791.5 mW at the typical corner, 128.5 mW of it in each
partition. At 0.63 V that is 1.256 A per rail, about 21.3 mA on each of the 59 VDD straps, so the
chip's 0.790% on VDD is 4.98 mV. The partition's LEF
writes each M6 supply strap as 5.4 um pieces, one for each of the top's M7 straps, so that a drop
analysis above it draws the partition's current where the straps take it.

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

What the views estimate
=======================

* The state macros have a typical-only timing view, read at every corner with a 10% derate, so
  every path through them and their power are estimates.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted
  no device.
* The DRC deck ran on a sample of windows, 56 of 280 in the partition and 429 of 2,145 at the top
  in the release 1.5 run, and left out the rules that stock blocks break.
* The Liberty views hold the block's timing at the functional mode only. Shift mode is timed by
  the netlist, the parasitics and ``match_engine_shift.sdc``.
* The insertion and port figures above were read in the drop-in trial, which holds no chip logic:
  its south-edge nets are unrepeated, and no chip grid's drop was analysed.
