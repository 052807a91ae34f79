# Ashbourne-PME match engine

The match engine scans mail flow segments against one Aho-Corasick automaton of header keywords
and the multipart delimiter, and follows the open multipart boundaries of every flow. Segments
arrive on a 256-bit valid/ready stream with a 64-bit saved state; the engine returns 96-bit match
records and the updated state. It is built for ASAP7 at 1.45 GHz (SS, 0.63 V, 100 C) as one top
(`match_engine`) over six hardened partitions (`match_partition`), each with four walkers of four
interleaved flow contexts and sixteen `fakeram7_128x64` state memories, 96 in all. No netlist or
layout uses a withdrawn 256-word memory.

![Routed top level](runs/match_engine_routed.png)

**Release 1.2 is the code of commit c0658c0**, and the commits after it add only run records,
documents and `make view-gap` (a report read from a finished sign-off, with its bad-input test in
`make test`; no stage or sign-off step reads it). A clean clone of c0658c0 with an empty build
folder ran `make signoff` (every level rebuilt to GDS with its ECO round, the whole sign-off at the
partition and then at the top with `--record`, the project's own checks, the hand-off and the
drop-in trial) on a machine with 15 threads, with the layout steps pinned at 4 threads and the
sign-off at 8, and took 4,824 s (80 minutes). Both levels ended in SIGNOFF PASS (28 checks at the
partition and 29 at the top), and every project check, the hand-off check and the drop-in passed. A
CI dry run (`.ci/run` in another clean clone with an empty HOME) on c0658c0 gave 23 passed and 0
failed in 1,631 s, and one on a09a306, with `make view-gap`, 23 passed and 0 failed in 1,735 s.
`make release` then ran in the same clone on f80772c (code equal to c0658c0; the commits between add
only records and documents), rebuilt no layout, and took 5,696 s: both levels in SIGNOFF PASS with
the release bars (29 checks at the partition and 30 at the top, the comparison with the committed
record among them), and every project check, the hand-off check and the drop-in passed again.
Release 1.2 adds `make drop-in`, which places two engines in a trial outline from the hand-off alone
(`runs/drop_in.rst`), and mends in the block what that trial found; *Release notes*, section Release
1.2, says what a chip that holds 1.1 must take again. `runs/release_1_2.rst` records this round,
with the three earlier clean-clone runs that failed.

**Release 1.1 is commit d5aad90** (code of 639ddd2) and **release 1.0 is commit 8045ac2**. Each is
rebuilt with `git checkout COMMIT && make release` in a clone with an empty build folder (about 80
minutes on 15 threads).

## Targets and results

Figures come from the `make signoff` run of release 1.2 named above, and the 1.1 figure stands in
parentheses beside the size, power, slack, skew and drop rows. Paths through the state memories
rest on their typical-only timing view and their power on the 2.0 mW per macro that the limits
give, so those figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS | 689.6 ps, slack >= 0 | +30.0 ps (1.1: +15.9) | +7.5 ps (1.1: +6.9) | sign-off, slack |
| hold at FF, both modes | slack >= 0 | +5.6 ps (1.1: +6.3) | +10.4 ps (1.1: +12.2) | sign-off, slack |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 240.3 ps alone, 266.9 ps in place | 504.5 ps to any core_clk sink, 450.6 ps for control_clk | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 43.1 ps alone, 46.5 ps in place (1.1: 49.6, 51.5) | 68.8 ps across the block at SS (1.1: 71.7) | sign-off, clocks; `make check-clock-tree` |
| partition clock pins (hop budget) | within 8 ps at every corner | | 5.7, 5.0 and 4.8 ps at SS, TT and FF | `make check-clock-tree` |
| static IR drop per rail | 0.5% partition, 2.5% top, 3% in all | 0.406% VDD, 0.415% VSS (1.1: 0.471%, 0.435%) | 1.615% VDD, 1.383% VSS (1.1: 1.411%, 1.390%) | sign-off, ir; `make check-ir-total` (2.020% and 1.798% in all; 1.1: 1.882% and 1.826%) |
| power at the workload | | 119.2 mW (1.1: 119.1) | 733.4 mW with six partitions (1.1: 731.5) | sign-off, power |
| flat timing across the hierarchy | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +7.7 ps setup, +3.7 ps hold; 1.1: +10.2, +6.3) | `make check-flat-timing` |
| SLVT share of cells | at most 35% | 7.3% | 6.0% | `make check-vt` (7.2% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| bank conflicts, sustained workload | | | 0.84% of requests lost, 0.119 per 100 bytes | `make bench-requests` (release 1.0; the RTL is unchanged) |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved | proved | sign-off, equiv; `make partition-equiv top-equiv` in CI |
| withdrawn memory shapes | none | none | none | `make check-withdrawn`, the hand-off check |
| outline | 2:1 top, 62% partition at the start; die at most 26,700 and 206,200 um2 | 195.4 x 136.4 um (26,639 um2) | 642.1 x 321.0 um (206,121 um2) | sign-off, placement and goals |
| cells | about 300,000 as placed; 330,000 aimed at in 1.1 | 45,804 synthesized, 53,221 placed (1.1: 52,639) | 16,296 synthesized, 23,569 placed (1.1: 23,924) | sign-off, size; `make placed-cells` |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | 100% lines and branches; 29 of 30 and 17 of 20 | 100% lines and branches; 29 of 30 and 16 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |
| hand-off views against the layout | agree within 2.0 ps | 2,168 arcs, at most 0.72 ps apart (1.1: 1.99) | 1,294 arcs, at most 0.92 ps apart (1.1: 1.22) | `make handoff` |
| two engines from the hand-off alone | every pin and supply pin reached, views and netlist agree within 2.0 ps | | both on the row, site and track grids; 798 pins each routed, no overflow or marker; 714 supply pin shapes joined; west and east ports within 0.92 ps between views and netlist at every corner, every slack positive; GDS merged | `make drop-in` |

The six partitions and the top come to 291,120 synthesized cells and 342,895 placed ones
(without taps, fill and macros), against 339,758 in release 1.1. That is 14% over the
plan's 300,000 and misses the 330,000 that release 1.1 aimed at. *Match engine specification*,
section Placed size, gives every class and what limits the rest: full scan (19,766 flops and
their scan enable tree in each partition), the hold budgets of the hops and of the top's segment
inputs, and the repeaters of the crossbar and the table buses. `runs/placed_cells_*.txt` hold the
1.2 tables and `runs/placed_cells_*_1_0.txt` those of 1.0. Five walkers would only add cells, and
three cannot reach 20 bytes per cycle, so the sizing parameter stays at four.

The DRC deck ran on a sample of 10 um windows, 56 of 280 in the partition and 429 of 2,145 at
the top, and left out the rules that stock cells break (counted apart by the sign-off command).
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins.

## Closed and open

Both levels are **signed off** at release 1.2 from one commit: the whole sign-off ended in SIGNOFF
PASS at the partition and at the top with `--record` (excerpts in `runs/signoff_match_partition.txt`
and `runs/signoff_match_engine.txt`), and every project check passed (`runs/clock_tree.txt`,
`runs/flat_timing.txt`, `runs/ir_total.txt`), with the hand-off check and the drop-in trial.
`make release` passed on 1.2 (f80772c, 29 and 30 checks). `signoff/pending` is empty. The RTL
and the locked testbench are those of release 1.0.

Closed in release 1.2:

- Two engines stand in a trial outline from the hand-off alone (`make drop-in`, in `make signoff`):
  both on the platform's row, site and track grids, every one of the 798 pins of each reached by
  the router with no overflow or marker, every one of 714 supply pin shapes joined, the interface
  timed on the views and on the netlist with both engines' parasitics at three corners, and the
  GDS merged under one top with the platform's cells. Each of its checks fails on a bad input of
  its own. What it found first is mended in the block (`runs/drop_in.rst`): a mirrored engine's M6
  side pins missed the tracks (all side pins are now on M4), the M9 supply pins stopped short of
  the outline under an M9 obstruction (they reach it and M9 is open), the hand-off lacked the
  partition's views and the mean clock arrival, the top's GDS held 184 cells with every shape
  twice and a layer the kit does not name, and the views read long port wires wrongly (input and
  output cells now stand at their pins).
- The partition's views agree with its layout within 0.72 ps (1.99 ps in 1.1): its inputs' port
  wires of up to 21 ps, which the views' slew tables cannot follow, are gone.
- The partition's skew fell from 49.6 to 43.1 ps alone and from 51.5 to 46.5 ps in place at SS:
  the macros that arrive before the earliest word register on global routes are fed again there
  (four of sixteen).
- `make placed-cells` counts the repair round's clock delay cells with the clock tree.
- `runs/match_engine_area.rst` says what is known of the top's drop between 1.677% and 1.411%;
  which change took it down is not traced.

Open, and misses that we do not close:

- Placed size: 342,895 cells against the 330,000 aimed at and the plan's 300,000.
- The south-edge nets must be repeated in the chip: unrepeated over the trial's channel they
  break the views' slew limit at 278 of 544 pins and leave the resets, the scan inputs,
  `control_phase` and the AXI4-Lite inputs no room at SS. The block's south pins span 437 um and
  were not moved. No chip grid's drop was analysed, since the drop analysis takes an engine's
  current at one point; the integration notes give the chip's share.
- The views' output tables hold loads at 0.15, 5.76, 46.08 and 92.16 fF only, so the trial's
  south-edge readings differ by up to 5.35 ps between views and netlist and are not judged.
- Finding R21 is closed only by the check. Finding R22 is explained and not removed
  (`make view-gap`, `runs/view_gap.rst`, on the build of the `make release` run): the partition
  views stand up to 9.59 ps above flat timing on hold (table responses, SS) and 9.90 ps on
  setup, because a view folds an output cell and its port wire into one arc for a lumped load
  where the net runs on, resistive, in the top. Flat timing judges those pins and passes. At the
  block's own boundary the trial finds no such gap.
- The walker mutant's proof rests on reading the RTL for the walker; nine mutants survive
  (`runs/mutant_survivors.rst`); the partition's flow times the scan ports with `scan_en` free.

Weaknesses that no check fails:

- The top's reset samplers and the record merge's reset keep part of the divider's and the
  outputs' lead through delay cells, chosen so that they stand within the port skew; flat timing
  holds +7.7 ps of setup at SS and +3.7 ps of hold at FF over all paths.
- The partition's output cells stand behind up to 30 ps of port wire at FF, and only the top,
  which faces the chip, moves its output cells to their pins. The partition's views agree with
  its layout within 0.72 ps at the hand-off check's table point, and stand up to 9.59 ps from flat
  timing in the top (`runs/view_gap.rst`).
- The partition's hold at sign-off is +5.6 ps and the top's VDD drop 1.615% of its 2.5% (1.1: 1.411%), again at the clock trunk.

## Using the repository

`make test` is the test command: it runs every CI step (`.ci/run` calls it) and ends with a
count of passed and failed steps. `make signoff` rebuilds both levels from a clean checkout to
GDS, with the repair round on the routed databases, runs the whole sign-off at the partition and
then at the top with `--record`, runs the project's own checks, writes the hand-off and runs the
drop-in trial (`make drop-in`).
`make release` does the same with the release bars, comparing with the committed record.
`make view-gap`, run after a sign-off, compares the top's slack through every partition pin on
the partition views with flat timing at each corner (`runs/view_gap.rst`).
`make handoff` writes the hand-off views of each level (GDS, LEF, Liberty per corner, netlist,
SPEF, SDC, and the top's pin order) to `build/handoff/` and checks them.

The project needs the installed `signoff` command, which is its sign-off, and the four team
tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator, Debian's python3-docutils (for the document check) and the
ASAP7 platform of OpenROAD-flow-scripts. `build/` may be a link to a cache folder; every result
in it is rebuilt from committed files.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the testbench, the memory model, the scan and four-state benches, the request monitor, and the generated test cases |
| `model/` | the reference model: keyword compiler, reference walker, traffic and case generators |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | the layout flow by stage and level, own checks, tool settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, throughput and state-to-macro notes, pin order, release notes |
| `runs/` | the table of runs, run records, sign-off excerpts and layout pictures |
