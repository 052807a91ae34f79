Top level: first floorplan, drop estimate and placement
=======================================================

The top stands as derived in its floorplan script. Six partitions (194.292 x 135.810 um, from
their own routed views) sit in two rows of three, the upper row R0 and the lower row MX. The
dispatcher's west strip and the merge's east strip are equally wide, so the middle column and
the clock pin lie on the die's centre line, and the south strip takes the height that makes
the die exactly 2:1.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size (um)
     - note
   * - die
     - 636.660 x 318.330
     - 2.0000:1
   * - width
     - 2.16 + 2 x 14.040 + 3 x 194.292 + 2 x 11.772
     - margins, strips, partitions, column channels
   * - height
     - 2.16 + 32.550 + 2 x 135.810 + 12.000
     - margins, south strip, partitions, middle channel
   * - west and east strips
     - 14.040
     - dispatcher 1,318 um2 (29.7%), merge 473 um2 (10.6%)
   * - south strip
     - 32.550
     - control, table bridge, clock and reset, 250 um2

Synthesis gives the top 12,550 cells and 3,267 flops, under half the planned 27,000 cells.

Drop estimate
-------------

Design review finding R11 asks for the top's drop on the first floorplan. The grid has M7
straps over the partitions (with a 30.5 um gap over the middle bottom partition for the clock
trunk and the table bus), M8 straps of 1.6 um every 5.4 um over the macro bands and 1.2 um
every 10.8 um elsewhere, and M9 straps of 2.0 um every 10.8 um. Each rail is fed by 16 um pads
every 50 um, VSS half a pitch off VDD. Each partition draws 77 mW at 0.63 V: its 16 SRAMs at
2.0 mW and 45 mW of logic, the placed partition's own figure at the typical corner with
default activity. These figures are estimates.

.. list-table:: Static drop at 0.63 V (share of the top: 2.5%)
   :header-rows: 1

   * - database
     - VDD
     - VSS
     - worst place
   * - floorplan
     - 2.19% (13.8 mV)
     - 2.03% (12.8 mV)
     - middle bottom partition, under the M7 gap
   * - placed
     - 2.19% (13.8 mV)
     - 2.11% (13.3 mV)
     - VDD as above, VSS in the west strip

Both rails stay within the top's 2.5%, with little margin. The M7 gap sets the worst point, so
the table bus should not be widened without narrowing something else. The same pads, as source
points on the M9 straps, are written out for the sign-off's drop check.

Placement
---------

At the slow corner, with the partitions' views, placement ends at a setup WNS of -105.2 ps and
a TNS of -6.7 ns. Scan endpoints alone reach -105.2 ps: the scan ports and the partitions' scan
pins carry the functional port budgets in the functional constraints. The functional endpoints
end at -99.1 ps and -197.0 ps over 4 endpoints, against the aim of -35 ps. Setup repair may
swap pins and rebuild logic at the top. Kept to the netlist's own logic, it left the functional
TNS at -664.7 ps over 25 endpoints, with the 32-bit ``dropped_beats`` increment as an 18-level
chain among them. Hold is met after the clock tree (+5.0 ps) and after routing (+4.1 ps).

.. list-table:: Worst placed paths (slow corner, ideal clocks)
   :header-rows: 1

   * - route
     - slack (ps)
     - levels
     - cells / wires (ps)
     - start and end
   * - returns to ports
     - -99.1
     - 11
     - 338 / 121
     - ``u_reset_control.core_in_reset`` to ``state_valid``
   * - table responses
     - -12.4
     - 9
     - 799 / 104
     - ``u_partition_0`` to ``u_table_bridge.read_data[63]``
   * - segment ready
     - +9.3
     - 7
     - 270 / 81
     - ``u_reset_control.core_in_reset`` to ``segment_ready``
   * - table requests
     - +12.2
     - 6
     - 280 / 123
     - ``u_table_bridge.table_request_data[47]`` to ``u_partition_2``
   * - dispatcher counter
     - +28.0
     - 16
     - 616 / 3
     - ``dropped_beats[0]`` to ``dropped_beats[31]``
   * - partition resets
     - +53.1
     - 6
     - 295 / 86
     - ``u_reset_control.partition_reset_n`` to ``u_partition_0``
   * - beat, credit and item hops
     - +212 to +268
     - 0
     - 431 to 478 / 1
     - registered at both pins

A path from a partition counts the partition's clock-to-output arc, its own tree included
(about 264 ps), among its cells; the ideal clock at the partition's pin takes the same time
back.

The output valids and ``segment_ready`` are gated by one reset register in the south strip,
which reaches the east and west edges through some 330 um of buffered wire. A copy of that
register for each unit would take this off the port paths. The table bus crosses up to 370 um
in one cycle, and a register stage in the middle channel would close it.

The divider is clocked from the pin, some 470 ps ahead of the core registers, so that the
control clock meets the core clock. Its state also reaches ``control_phase`` as data, far too
early for hold. Hold repair padded the gate where that branch joins the reset paths, which cost
those paths 130 to 230 ps of setup. The clock tree stage now puts 30 delay cells on the
divider's data branch alone, ahead of that gate. A core-domain copy of the divider state in
the RTL would make them unnecessary.

Clock tree
----------

The clock pin drives three roots beside it: the partitions' trunk, which rises on M7 to a
buffer at the middle channel's centre and its three taps (one for each facing pair of clock
pins), the tree of the top's own registers, and the divider. Delay cells at the roots bring
the three groups of registers together, counting the tree inside each partition from its view
(227.3 ps mean at the slow corner).

.. list-table:: Clock arrival at the slow corner, after the tree
   :header-rows: 1

   * - sinks
     - arrival (ps)
     - limit (ps)
   * - partition clock pins
     - 233.3 to 239.0
     - 270 at the pins
   * - top core registers
     - 462.9 to 477.6
     - 650
   * - control registers
     - 469.3 to 472.7
     - 765

Routing
-------

Mirrored, the partition's M4 and M6 side pins cannot both meet the top's tracks, since the two
layers' track offsets differ by a quarter of their common pitch. In the first routes the router
found no access to the pins of whichever layer was off its tracks (1,198 pins, then 455). The
bottom row now keeps its M6 pins on track, and a second set of M4 tracks, half a pitch from the
first, runs through its M4 pins. Global routing then has no overflow, and detailed routing
ends with no violations, 346,000 um of wire and 205,000 vias. On extracted wires the
functional setup WNS is -92.1 ps (the table responses) and hold is met by 4.1 ps, with 4,117
hold buffers, most of them on scan links between flops on different leaves. The GDS
holds the six partitions' own GDS. From synthesis to GDS the top takes about 75 s on four
threads.

The platform's rule deck, run on M4 to M9 and their vias of the merged GDS, finds at the top's
own level 454 M4.S.5 and 564 M5.S.5 (short parallel runs on adjacent tracks), 355 M4.S.4 and 23
M4.S.3 (tip to tip), and in the grid's via arrays 28 V6.M7.AUX.2 and 252 V7.M8.AUX.2 (a cut
narrower than the strap across it). Inside the partition the same deck finds 5,428 M4.S.5,
1,270 M5.S.5 and 80 M4.S.3 in each orientation, so the first four classes are the router's
and not the floorplan's; the two via classes are the top grid's and stay open.

Not checked here: the sign-off timing on extracted wires at both corners, the sign-off's DRC and
LVS on the merged GDS, the deck's front-end and lower-metal rules, and the drop on the routed
database with the workload's power. The early sign-off run on the placed DEF passes its
constraint and tap checks.
