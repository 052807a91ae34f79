Drop-in trial: two engines placed from the hand-off alone
===========================================================

The chip carries two engines, and its top-level owner takes the block as delivered. ``make
drop-in`` places two engines in a trial outline from ``build/handoff/match_engine/`` and the
installed platform alone, in fresh sessions, as that owner would: floorplan, pins and routing,
clock root, supply, interface timing on the views and on the netlist, and the GDS merge. The
trial holds no logic and no stand-in for the neighbouring blocks, and ``make signoff`` runs it
after the hand-off. Each check that it makes fails on a bad input of its own (``make
drop-in-bad``, run by ``make drop-in``).

.. image:: drop_in.png
   :width: 400

The trial first ran on the release 1.1 hand-off and stopped at the floorplan, the route, the
supply and the GDS. Each fault was mended in the block, and the figures below are from the
hand-off of release 1.2 (commit c0658c0, ``make signoff`` in a clean clone).

What the first runs found
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - step
     - what failed on the release 1.1 hand-off
     - what mended it
   * - pins
     - The router stopped with no access point on 262 side pins of the mirrored engine. A chip
       that mirrors the engine about x can put only one of M4 and M6 on the platform's tracks,
       because the M6 tracks lie 4 nm past the M4 ones modulo their common 16 nm and mirroring
       turns that into 12 nm, and the abstract's obstruction shuts an off-track pin in.
     - Every side pin of the top is on M4 (all 798 pins of both engines now lie on a track).
       Pins 1.5 tracks tall were tried first and broke the kit's rectangle rule at 528 wire ends.
   * - supply
     - The M9 supply straps, which are the block's supply pins, stopped 1.071 um inside the
       outline under an abstract that covers M9, and the grid generator kept its straps 2 um
       clear of each engine. Both engines were cut off from the trial's grid.
     - The top's M9 straps run to the north and south edges, and its abstract leaves M9 open to
       the pins. The trial lays M9 on each engine strap over the outline's height.
   * - views
     - The engine's netlist holds the partition as a cell, and the hand-off folder held no view
       of it. No view carries the mean register arrival that every port budget counts from.
     - The top's folder carries the partition's three Liberty views and ``match_engine_clock.txt``
       (the mean arrival by corner, clock and clk slew).
   * - port timing
     - The view and the netlist read the AXI4-Lite outputs and ``control_phase`` up to 27.6 ps
       apart at FF on the trial's channel wires, where the output cell stood behind up to
       1.1 kOhm of the block's own port wire. The top's view read ``segment_valid``'s hold 4.4 ps
       off its layout for the same cause at an input, and the partition's view read its inputs'
       setup up to 1.98 ps early (up to 21 ps of port wire ahead of the first cell).
     - Both levels move the first cell of every input to its pin, and the top the last cell of
       every output. The hand-off check now reads at most 0.72 ps at the partition and 0.93 ps
       at the top.
   * - GDS
     - 175 library cells and 9 via cells of the top's GDS held every shape twice, the cells that
       the partition shares with the top. Layer 31/0, which the kit's layer map does not name,
       held the floorplan's soft placement blockages.
     - The stream leaves the partition's cell empty and fills it from the partition's GDS
       afterwards, skipping the partition's copies of cells that the top already holds, and no
       longer streams placement blockages.
   * - clock root
     - One BUFx2 drove both clk pins, at 110.6 ps of slew at SS, and ``segment_data[20]`` kept
       -0.04 ps.
     - A BUFx4 drives the trial's root, so each clk pin sees about the slew that the block was
       closed at (49.6 ps at SS with the trial's wire).

Floorplan
---------

The engines stand one above the other, the lower one mirrored about x (MX) and the upper one at
R0, with their south edges facing across one channel. Their origins lie on a 1.728 um step in x
(sites, M5 and M7 tracks) and the upper engine on an 8.64 um step in y (rows, M4 and M6 tracks).
The lower engine takes the highest row that puts every one of its pins on a track, and the upper
engine rose one step for it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - trial
   * - outline
     - 652.428 x 686.070 um
   * - margins
     - 5.184 um west and east, 19.170 um south, 10.800 um north
   * - ``engine_lower``, MX
     - origin (5.184, 19.170) um, on rows, sites and the manufacturing grid
   * - ``engine_upper``, R0
     - origin (5.184, 354.240) um, on rows, sites and the manufacturing grid
   * - pins on a track
     - 798 of 798 on each engine
   * - channel
     - 14.040 um between the south edges (12.70 um needed)
   * - keep-outs
     - the whole channel, and 5.184 um deep strips in front of each side-pin span

Every south pin but ``clk`` leaves at the nearer end of the channel: 162 of each engine to the
west end and 109 to the east end. The west end therefore carries 324 wires. M4 and M6 give 36.46
tracks per um, so 324 wires at 70% of the tracks need 12.70 um, and the grid steps above make that
14.04 um.

Routing
-------

Global and detailed routing of the 1,595 signal nets on M2 to M7, with the engines as blocks,
ended with no overflow (3.05% of the resources, 59% in the tightest spot at the channel's west
end), 135,515 um of wire, no router marker, no open net and every one of the 3,191 pins reached
(``make drop-in-check-route``). The check fails on an engine LEF with ``segment_valid`` moved
10 um under the obstruction (12 faults, among them ``DRC marker (Short) ... on M4,
lower_segment_valid and engine_lower``).

Clock
-----

The trial's ``clk`` pin sits on M7 in the middle of the channel, level with both engines' ``clk``
pins, so its two branches are straight wires of 7.02 um each. Through the views the engines'
sink arrivals, counted from the trial's pin, are:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - clk pin slew
     - earliest
     - mean
     - latest
   * - SS
     - 49.6 ps
     - 19.4 ps
     - 454.5 ps
     - 499.7 ps
   * - TT
     - 32.0 ps
     - 12.7 ps
     - 340.5 ps
     - 378.9 ps
   * - FF
     - 23.0 ps
     - 9.4 ps
     - 276.1 ps
     - 311.2 ps

The netlist reading (4,261 top registers) gives means within 0.12 ps of these. The two engines'
means differ by 0.00 ps at every corner. The earliest sink is the divider's register beside the
clk pin.

Interface timing
----------------

Each corner is timed twice in sessions of its own: on the engines' Liberty views, and on the
hand-off netlist with the engine's parasitics joined to the trial's at each engine pin (one SPEF
of 54,723 nets, ``flow/drop_in/join_spef.py``; the partitions take their own views). The budgets
of the requirements stand at the trial's pins against each engine's mean register arrival,
without derates, since the chip's own variation lies within its budget, and the block's derates
stay on the engine's paths and the trial's root. The slack of each port is the room that the
trial's wire leaves for the chip's wiring beyond it. Worst slack in ps, view / netlist:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - segment inputs
     - 63.0 / 63.0
     - 97.8 / 97.8
     - 158.8 / 158.9
     - 69.3 / 69.3
     - 205.6 / 205.6
     - 50.2 / 50.2
   * - record_ready, state_ready
     - 70.3 / 70.4
     - 90.1 / 90.1
     - 162.2 / 162.2
     - 58.2 / 58.2
     - 200.0 / 200.0
     - 41.8 / 41.8
   * - segment_ready
     - 90.8 / 91.6
     - 90.3 / 90.5
     - 164.9 / 165.2
     - 59.9 / 60.1
     - 207.4 / 207.8
     - 42.3 / 42.4
   * - records and state returns
     - 44.3 / 45.1
     - 63.1 / 63.3
     - 128.0 / 128.3
     - 40.1 / 40.3
     - 174.5 / 174.9
     - 26.1 / 26.2
   * - resets (channel)
     - -346.2 / -345.4
     - 379.4 / 379.1
     - -136.8 / -136.4
     - 292.1 / 292.1
     - -52.0 / -51.9
     - 231.5 / 231.5
   * - scan inputs (channel)
     - -205.9 / -206.2
     - 302.6 / 302.6
     - -51.6 / -51.6
     - 218.2 / 218.2
     - 28.3 / 28.3
     - 177.7 / 177.7
   * - control_phase (channel)
     - -124.1 / -122.0
     - 329.2 / 329.7
     - -19.6 / -20.4
     - 271.7 / 273.7
     - 35.7 / 34.0
     - 238.8 / 241.2
   * - AXI4-Lite inputs (channel)
     - -62.9 / -62.6
     - 218.4 / 218.5
     - 171.7 / 172.2
     - 156.1 / 156.1
     - 261.7 / 261.7
     - 118.3 / 118.4
   * - AXI4-Lite outputs (channel)
     - 22.6 / 25.6
     - 265.9 / 266.5
     - 177.4 / 176.5
     - 203.0 / 204.1
     - 257.7 / 255.4
     - 167.9 / 169.3

On the west and east edges, whose trial wires are 5 um long, the two readings agree within
0.92 ps on every port at every corner and every slack is positive. The view and the netlist
agree there on hold at every output within 0.32 ps, so the gap of design review R22 (up to
17 ps between the partition's view and flat timing on hold at its outputs) does not appear at the
engine's own boundary. The netlist reading times the partitions on their views, so it cannot
show that gap inside them.

The south-edge ports reach the channel's ends over unrepeated wires of up to 320 um and 85 fF,
and 278 of their engine pins break the view's own slew or load limit at one corner or more (up to
897 ps of slew at SS against 320 ps). Those nets need repeaters in the chip, which the trial does
not hold, and 54 of their checks leave no room. Their two readings differ by up to 5.36 ps at SS,
because the view's output tables hold loads of 0.15, 5.76, 46.08 and 92.16 fF only and static
timing reduces a long resistive load differently behind a view's arc than behind a cell, so the
comparison does not judge them.

The comparison fails on a slow view with ``record_data[5]`` moved 5 ps (``FAIL slow
lower_record_data[5] setup: view 178.25 ps, netlist 184.28 ps, -6.03 ps apart and not
explained``), on a netlist session without the engines' parasitics, and the join on a trial
SPEF that names an engine pin the engine lacks.

Supply
------

The trial's grid has M9 straps on the engines' own straps (59 VDD and 60 VSS, 2 um wide, every
10.8 um per net), laid over the outline's height, and M8 pairs of 1.6 um straps in the south
margin (3), the channel (2) and the north margin (2). Every one of the 714 supply pin shapes of
both engines is joined by trial metal of its own net and touches none of the other
(``make drop-in-check-power``). The check fails on a grid with one VDD strap left out.

The drop analysis runs on the trial's grid with 731.5 mW on each engine, but it takes each
engine's current at one point (on M1 in the engine's middle) and not at its pins, so the figures
that it reports (31.6% on VDD on the release 1.1 hand-off) are no drop of the trial's grid, and no
drop figure is given. At 0.63 V each engine draws 1.164 A per rail (733.4 mW), 19.7 mA on each
VDD strap and 19.4 mA on each VSS strap spread evenly. With the block's own sum of 2.020% (VDD)
and 1.798% (VSS) in release 1.2, the chip's grid may lose 0.980% (6.17 mV) and 1.202% (7.57 mV)
between its supply and the engines' pins.

GDS
---

Both engines' GDS merge under ``drop_in_trial`` with the platform's cell GDS, at the places of
the trial's DEF. The engine's GDS holds 216 cells: 193 that it shares with the platform, all
equal to the platform's, 23 of its own (20 vias, ``match_partition``, ``fakeram7_128x64`` and the
top), no cell with a repeated shape, and one empty cell (``fakeram7_128x64``, whose kit ships no
layout). Its DIEAREA outline (235/0) and its extent equal the LEF's 642.06 x 321.03 um at origin
0 0, and each of its 800 LEF pins has a label of its name inside its shape on the pin's layer
and drawn and pin shapes covering it. The trial's own wires are not streamed. The check fails on
a GDS with a via cell renamed to ``BUFx2_ASAP7_75t_R`` (clash and repeated shape), on a LEF with
``control_phase`` moved onto its neighbour's place, and on a LEF one row taller.

What the trial leaves open
--------------------------

* The south-edge nets need repeaters in the channel, or the chip's AXI4-Lite master, reset and
  scan controllers must stand where the nets stay within the view's limits. The block's south
  pins span 437 um of the edge and were not moved.
* No drop figure of a chip grid feeding the engines from its margins.
* The views' output tables are coarse in load, so nets between 5.76 and 92.16 fF are read with
  up to a few picoseconds of interpolation.
* Shift mode is not timed by the trial.
