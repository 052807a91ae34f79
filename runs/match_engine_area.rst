Top level: placed cells cut at their causes
===========================================

Release 1.0 placed 27,650 cells at the top (without taps, fill and macros), of which the layout
added about 11,000. This round changed only the top's layout flow. Every layout below was built
on the release partition's own views and final database, with the SDC, the RTL and the
synthesized netlist of the release. The flow runs from the floorplan to the ECO round in about
four minutes on four threads.

Hold buffers on scan links
--------------------------

The top's four chains were stitched at placement in order of angle round the clock pin,
before the tree. Neighbours on a chain then hung on different leaves, and each such link saw
the skew of two leaves at hold, in the functional mode too, because the scan input's hold check
stands whatever the scan enable holds. The tree stage now stitches the chains again through the
leaves. Each chain keeps its clock domain and its ports, the control domain keeps the last
chain, and the flop nearest the divider and the divider still end the last core chain. The core
chains take sectors of the die round the pin, whole leaves at a time, and go from leaf to
nearest leaf and from flop to nearest flop.

The ECO round later clocks the registers that launch beats and table requests 30 ps ahead of
the others on the same leaves. A link from such a register into a later one would need that
much more hold, so each core chain sweeps its sector twice, the registers at the mean first and
the leading ones after them. After the new stitching 248 of the 4,453 links join two leaves:

::

    SCAN: chain 72 has 1421 flops, 73 links between leaves
    SCAN: chain 73 has 1433 flops, 90 links between leaves
    SCAN: chain 74 has 1407 flops, 78 links between leaves
    SCAN: chain 75 has 196 flops, 7 links between leaves
    SCAN: top chains stitched leaf by leaf, 248 links between leaves, 238 unloaded buffers removed

Hold buffers on scan links fell from 1,854 to 531. The tail of a chain is found by tracing back
from its scan output, because placement had rebuilt the scan-enable gate of chain 73
(``remap8166``) and put up to eleven buffers between the gates of chains 72 and 73 and their
ports.

Hold delay cells
----------------

Every hold buffer at the top was a BUFx2 or BUFx4, because the platform's ``*xp*`` pattern in
the top's dont-use list also bars the HB delay cells, and the top, unlike the partition's tree
stage, never freed them. At the fast corner and about 1 fF, a BUFx2 adds 13 ps, HB1xp67 14 ps,
HB2xp67 20 ps, HB3xp67 27 ps and HB4xp67 34 ps (Liberty tables), and HB4xp67 has the area of a
BUFx4. A path that lacks 30 ps of hold therefore took three BUFx2 where one HB4xp67 serves.

With all four delay cells freed in every hold repair, the repair chose HB1xp67 for its small
area in 2,557 of 4,314 places, which pads no more than a BUFx2, and the functional paths took
more cells than before (layout A below). Every hold repair from the tree stage on now frees
HB4xp67 alone, with the port buffers held as placed, as the partition does, and the ECO round
takes stale delay cells out with the stale buffers. The final layout holds 1,110 HB4xp67,
1,450 BUFx2 and 469 BUFx4 as hold cells.

A clock trunk net taken for a signal
------------------------------------

In layout A the outer columns' partition pins came 30 to 38 ps later than in the release
(249.0 and 257.0 ps at the taps against 219.5 and 219.1 ps), and the ECO round then put 459
delay cells on the clock instead of 241. The trunk's net had kept the signal type that
``insert_buffer`` gave it, and the route stage's repair had put two slew buffers
(``load_slew17372``, ``load_slew17373``) in front of the outer taps. The tree stage and the ECO
round now mark the nets of the trunk, the taps, the roots and every clock delay cell as clock
nets. The final layout has 277 delay cells on the clock.

Hold margins
------------

We timed the release's routed top once on a fresh global route and once on its extraction, and
compared every end under 40 ps of hold at the fast corner:

=============================  =====  ================  ===============  ==============
ends at the fast corner        count  shift under 2 ps  worst 1 in 100   worst
=============================  =====  ================  ===============  ==============
scan links                     4,357  97.5%             -3.5 ps          -35.1 ps
functional paths               2,437  96.1%             -18.8 ps         -28.5 ps
port paths                     200    91.0%             -10.9 ps         -11.5 ps
port paths, shift mode         188    53.2%             -30.6 ps         -30.7 ps
=============================  =====  ================  ===============  ==============

A negative shift means that extraction read less hold than the estimate. The port ends in
shift mode move by 30 ps together. We take this to come from their budgets, which count from
the mean clock arrival on the estimated tree, but did not confirm it. Between the flow's last extraction and sign-off the worst hold end agreed
within 0.2 ps at the release (+12.0 against +11.8 ps) and here (+10.6 against +10.4 ps).

=============================================  ======  =====  =========================================
margin                                         before  after  reason
=============================================  ======  =====  =========================================
route stage, hold on global routes             10 ps   3 ps   most ends move under 2 ps; the few that
                                                              move further are mended on extracted
                                                              wires, and the ECO round removes these
                                                              buffers
route stage, routed repair, hold               5 ps    5 ps   unchanged
route stage, routed repair, setup              10 ps   10 ps  unchanged
ECO round, first repair, hold                  5 ps    10 ps  rejoined nets are timed on estimates;
                                                              with 5 ps, extraction left ends at
                                                              -6.6 ps (release) and -14.7 ps
                                                              (layout A), and the last repair
                                                              padded every end from 5 to 10 ps
ECO round, first repair, setup                 30 ps   30 ps  unchanged; the 450 um table request
                                                              wires read about 5% slower at sign-off
ECO round, last routed repair, hold / setup    10 ps   10 ps  unchanged; a flat session read the scan
                                                              enable's path 8 ps worse than the top
=============================================  ======  =====  =========================================

With 10 ps in the ECO round's first repair, the routed and extracted layout had no end under
10 ps (``Routed: setup slack 25.486, ... hold slack 10.599``), and the last repair still put in
408 hold cells, because it also pads ends that meet its margin narrowly.

Setup repair and repeaters
--------------------------

We traced each setup repair cell and repeater of the release's top from its fan-in registers
to its fan-out ends. They sit mostly on the table buses and inside the record merge, not on
the beat buses:

- table requests from ``u_table_bridge`` to the partitions' ``table_request_*`` pins: 279
  repeaters and 233 setup cells;
- table responses from the partitions to the top's ``response_data`` registers: 161 repeaters
  and 95 setup cells, and from those registers into the bridge 138 repeaters and 134 setup
  cells;
- paths inside ``u_record_merge`` (279 setup cells) and ``u_segment_dispatcher`` (176);
- beats from the dispatcher to the partitions' ``beat_in_*`` pins: 123 setup cells and 26
  repeaters;
- 442 setup cells and 187 repeaters on nets whose fan-in has no timed start point. A first
  trace by net put 179 setup cells and 139 repeaters on the nets into the partitions'
  ``scan_in`` pins.

The table bus runs up to 450 um from the bridge to the far columns, and its pin order is the
partition's, so this round did not change it. Setup repair and repeaters together fell from
3,599 to 3,123 cells with the changes above, which we did not trace class by class.

Static drop
-----------

The worst point of VDD rose from 1.389% to 1.723% between the layouts of commits 4db8a6c and
8045ac2. Between them the ECO round began to give each leaf's share of the top's registers a
copy of the leaf buffer (commit 7318a8b). It lies at the clock trunk buffer in the middle channel (``clock_trunk8365``
at 321.4, 177.9 um), under the gap in M7 for the trunk and the table bus, where the cells draw
from M6 straps up to 21 um from an M7 strap. In the release's power run, the cells within
12 um of the trunk buffer drew 0.364 mW: the trunk buffer 0.060 mW, the top tree's root
(``clkbuf_0_top_clock8139``) 0.032 mW, and 14 of the ECO round's leaf copies (BUFx6f) about
0.012 mW each, twice what each original leaf buffer there draws (0.006 mW).

On the final layout, ``signoff run signoff/match_engine.toml --only ir --out build/so_top_ir
-j 3`` passed at 1.677% on VDD, again at ``clock_trunk8365`` (321.6, 177.9 um), and 1.550% on
VSS at ``clkbuf_6_0_0_top_clock8139`` (14.9, 133.4 um), both within the top's 2.5%. Within
12 um of the trunk buffer, 13 leaf copies draw 0.156 mW of the 0.360 mW there, against 0.074 mW
for the 13 tree leaves that they copy. The cause therefore stays: the leaf copies stand beside
the trunk and the top tree's root on the rail sections under the M7 gap. Spreading them as the
partition spreads its upper tree buffers, or delaying each leaf at its input with one small cell
instead of a second strong buffer, would take that current off those sections. Neither was
tried in this round, because the drop meets its share.

Release 1.1 (commit 639ddd2) reads 1.411% on VDD, at ``eco_clock_leaf_3438543`` (323.6, 177.4 um),
one of the ECO round's leaf delay cells beside the trunk, so the worst point is still on the rail
sections under the M7 gap. The 1.677% above was read on the layout of commit 7a1279f. Between the
two, the top's partition taps began to be fed through buffers over equal wire (commit e159acd),
the reset samplers moved beside the divider (7c99f99), and the partitions took new hold budgets
and clock leaves. No drop run was made on a layout between them, so which of these took the drop
from 1.677% to 1.411% is not traced.

Results
-------

The before column is release 1.0 (commit 8045ac2, counted at f0e3140). Layout A is the leaf
stitching with all four delay cells freed and the release margins, built from the working tree
of this branch before its first commit; it is kept here because it showed the two faults above.
The after column is the layout of commit 7a1279f (``make top-eco``). The sign-off runs read a
layout built from the same scripts before their comments were written, and the rebuild from
7a1279f gave the same flow figures, delay cells and cell counts.

=======================================  ==========  ==========  ==========
class                                    release     layout A    after
=======================================  ==========  ==========  ==========
synthesized logic                        12,071      12,292      12,108
flops                                    4,457       4,457       4,457
clock-tree cells                         330         330         330
ties                                     228         228         228
port buffers                             795         795         795
setup repair                             2,220       2,073       1,944
hold buffers, functional paths           1,373       2,119       1,213
hold buffers, scan links                 1,854       739         531
hold buffers, chain hops and ports       2,943       1,456       1,285
long-wire and slew repeaters             1,379       1,160       1,179
placed, without macros and taps          27,650      25,649      24,070
=======================================  ==========  ==========  ==========

The ECO round's clock delay cells count with the synthesized logic in this table, because the
counting script names no class for ``eco_clock_*``. They were 241 at the release and 277 after.

==========================================  ==============  ==============  ==============
slack                                       release         layout A        after
==========================================  ==============  ==============  ==============
flow, 6_eco, function setup / hold          +24.0 / +12.0   +15.6 / +12.1   +25.4 / +10.6
flow, 6_eco, shift setup / hold             +4545 / +12.0   +4418 / +12.1   +4537 / +10.6
sign-off, setup (func, SS)                  +24.1           not run         +27.0
sign-off, hold (func, FF)                   +11.8           not run         +10.4
sign-off, hold (shift, FF)                  +11.8           not run         +10.4
==========================================  ==============  ==============  ==============

The release's sign-off figures come from its whole run. The after figures come from
``signoff run signoff/match_engine.toml --only slack,electrical,clocks --out build/so_top_try
-j 4``, which passed every item of the three checks (SIGNOFF PARTIAL). In that run the worst
setup end is the reset sample into the divider (``control_sample`` to ``divider_state``), the
worst hold end a scan link in the segment input buffer at FF, and the port registers stand at most
22.5 ps from the block's mean clock arrival at SS, against 34.5 ps allowed (15.7 ps at the
release).

Checks
------

On the final layout ``make check-reports-top`` and ``make check-floorplan-top`` passed
(0 failed each), and ``make scan-shift-top`` shifted through all 76 chains (SCAN PASS). The
floorplan check reads the placed database, whose chains are those of placement, so we also ran
``scripts/check_floorplan.py`` on ``6_eco.def`` by hand: 76 chains traced, the longest 1,433
flops, every flop on a chain. No project check reads the clock of a chain's flops, so a
scratch session on ``6_eco.odb`` followed every one of the 4,453 links of the top's chains back
to its launching flop: both ends of every link have the same clock.

What failed or went unchecked
-----------------------------

- Layout A, with HB1xp67 to HB4xp67 freed, added functional hold cells, and its trunk net took
  two slew buffers. Both are mended above.
- Flat timing across the hierarchy (``make check-flat-timing``), the clock tree check across
  the hierarchy, equivalence, and the sign-off checks other than slack, electrical, clocks and
  ir were not run on the new layout. The last repair's margin of 10 ps stays for the flat
  reading of the scan enable's path, which we did not check again.
- The last routed repair pads ends that meet its margin narrowly (408 cells with no end under
  10 ps). Its option to pad only missed ends is a tool option and would need the routed repair
  procedure in ``tools/`` to pass it; we did not try it.
- The table bus repeaters and setup cells were traced but not cut.
- The partition was not rebuilt, and nothing here depends on a change of the partition.
