# Ashbourne-PME match engine

The match engine scans mail flow segments against one Aho-Corasick automaton of header keywords
and the multipart delimiter, and follows the open multipart boundaries of every flow. Segments
arrive on a 256-bit valid/ready stream with a 64-bit saved state; the engine returns 96-bit match
records and the updated state. It is built for ASAP7 at 1.45 GHz (SS, 0.63 V, 100 C) as one top
(`match_engine`) over six hardened partitions (`match_partition`), each with four walkers of four
interleaved flow contexts and sixteen `fakeram7_128x64` state memories, 96 in all. No netlist or
layout uses a withdrawn 256-word memory.

![Routed top level](runs/match_engine_routed.png)

**Release 1.1 is commit d5aad90.** Its code is that of commit 639ddd2, and later commits add only
run records and documents. A clean clone of 639ddd2 with an empty build folder ran
`make signoff` (every level rebuilt to GDS with its ECO round, the whole sign-off at the
partition and then at the top with `--record`, the project's own checks and the hand-off) on a
machine with 15 threads, with the layout steps pinned at 4 threads and the sign-off at 8, and
took 5,489 s (92 minutes). A CI dry run (`.ci/run` in another clean clone with an empty HOME:
23 passed, 0 failed, 1,852 s) shared the machine for its first 31 minutes. Both levels ended in
SIGNOFF PASS and every project check and the hand-off check passed. With that run's record
committed as d5aad90, `make release` ran in the same clone without rebuilding a layout and took
4,846 s: both levels ended in SIGNOFF PASS with the release bars (29 checks at the partition and 30
at the top), and every project check and the hand-off check passed again. A second CI dry run on
commit 839dc77, with the release records in, gave 23 passed and 0 failed in 1,890 s.

**Release 1.0 is commit 8045ac2.** It is rebuilt with `git checkout 8045ac2 && make release` in a
clone with an empty build folder (80 minutes on 15 threads). *Release notes*, section Release 1.1,
says what changed between the two and what a chip that holds 1.0 must take again.

**After release 1.1.** ``make drop-in`` places two engines in a trial outline from the hand-off
alone and is part of ``make signoff`` (`runs/drop_in.rst`). The faults that it found are mended in
the block: every side pin is on M4, the M9 supply pins reach the outline and the abstract leaves
M9 open, both levels move their input cells to the pins and the top its output cells too,
the top's GDS holds each library cell once, and the hand-off carries the partition's views and the
mean clock arrival. A clean-clone `make signoff` of commit 3e23107 ended in SIGNOFF PASS at both
levels, with the hand-off check and the drop-in passing, but flat timing failed at SS on
`state_valid` (-9.9 ps) and `record_valid` (-6.4 ps), so that commit is not a release. The
figures below remain those of release 1.1.

## Targets and results

Figures come from the runs of release 1.1 named above, and the 1.0 figure stands in parentheses
beside the size, power, slack and drop rows. Paths through the state memories rest on their
typical-only timing view and their power on the 2.0 mW per macro that the limits give, so those
figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS | 689.6 ps, slack >= 0 | +15.9 ps (1.0: +3.7) | +6.9 ps (1.0: +24.1) | sign-off, slack |
| hold at FF, both modes | slack >= 0 | +6.3 ps (1.0: +4.0) | +12.2 ps (1.0: +11.8) | sign-off, slack |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 241.2 ps alone, 276.1 ps in place | 486.8 ps to any core_clk sink, 426.6 ps for control_clk | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 49.6 ps alone, 51.5 ps in place | 71.7 ps across the block at SS | sign-off, clocks; `make check-clock-tree` |
| partition clock pins (hop budget) | within 8 ps at every corner | | 5.8, 5.3 and 4.9 ps at SS, TT and FF | `make check-clock-tree` |
| static IR drop per rail | 0.5% partition, 2.5% top, 3% in all | 0.471% VDD, 0.435% VSS (1.0: 0.456%, 0.372%) | 1.411% VDD, 1.390% VSS (1.0: 1.723%, 1.662%) | sign-off, ir; `make check-ir-total` (1.882% and 1.826% in all; 1.0: 2.179% and 2.034%) |
| power at the workload | | 119.1 mW (1.0: 120.3) | 731.5 mW with six partitions (1.0: 739.7) | sign-off, power |
| flat timing across the hierarchy | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +10.2 ps setup, +6.3 ps hold; 1.0: +17.9, +1.2) | `make check-flat-timing` |
| SLVT share of cells | at most 35% | 2.7% | 9.3% | `make check-vt` (3.2% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| bank conflicts, sustained workload | | | 0.84% of requests lost, 0.119 per 100 bytes | `make bench-requests` (release 1.0; the RTL is unchanged) |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved | proved | sign-off, equiv; `make partition-equiv top-equiv` in CI |
| withdrawn memory shapes | none | none | none | `make check-withdrawn`, the hand-off check |
| outline | 2:1 top, 62% partition at the start; die at most 26,700 and 206,200 um2 | 195.4 x 136.4 um (26,639 um2) | 642.1 x 321.0 um (206,121 um2) | sign-off, placement and goals |
| cells | about 300,000 as placed; 330,000 aimed at in 1.1 | 45,804 synthesized, 52,639 placed (1.0: 56,700) | 16,321 synthesized, 23,924 placed (1.0: 27,650) | sign-off, size; `make placed-cells` |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | 100% lines and branches; 29 of 30 and 17 of 20 | 100% lines and branches; 29 of 30 and 16 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |
| hand-off views against the layout | agree within 2.0 ps | 2,168 arcs, at most 1.99 ps apart | 1,294 arcs, at most 1.22 ps apart | `make handoff` |

The six partitions and the top come to 291,145 synthesized cells and 339,758 placed ones (without
taps, fill and macros), against 367,850 in release 1.0. That is 13% over the plan's 300,000 and
misses the 330,000 that release 1.1 aimed at by 9,758 cells (3%). The synthesized logic alone is
291,000 cells. *Match engine specification*, section Placed size, gives every class before and
after and what limits the rest: full scan (19,766 flops and their scan enable tree in each
partition), the hold budgets of the hops and of the top's segment inputs, and the repeaters of the
crossbar and the table buses. `runs/placed_cells_*.txt` hold the 1.1 tables and
`runs/placed_cells_*_1_0.txt` those of 1.0. Five walkers would only add cells, and three cannot
reach 20 bytes per cycle, so the sizing parameter stays at four.

The DRC deck ran on a sample of 10 um windows, 56 of 280 in the partition and 429 of 2,145 at
the top, and left out the rules that stock cells break (counted apart by the sign-off command).
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins.

## Closed and open

Both levels are **signed off** at release 1.1 from one commit: the whole sign-off ended in
SIGNOFF PASS at the partition and at the top with `--record` and again with `--release`
(excerpts in `runs/signoff_match_partition.txt` and `runs/signoff_match_engine.txt`), and every
project check passed (`runs/clock_tree.txt`, `runs/flat_timing.txt`, `runs/ir_total.txt`).
`signoff/pending` is empty. The RTL and the locked testbench are those of release 1.0.
`runs/release_1_1.rst` records this round.

Closed in release 1.1:

- Placed cells cut at their causes (`runs/match_partition_area.rst`, `runs/match_engine_area.rst`):
  the hop hold budgets derived from the top's tree, whose column clock pins now meet through feed
  buffers over equal wire; the placer keeps none of its interim buffers; larger clock leaves and
  better macro clock feeds in the partition; the top's scan chains restitched leaf by leaf after
  the tree; delay cells in the top's hold repair; the top's reset samplers beside the divider.
- Margins of 1.0 that 1.1 lowers, each with its reason and result: the partition's port hold
  minimums went from -30 ps on both sides to -20 ps on outputs and +15 ps on inputs, derived from
  the top's tree in the specification's section I/O budgets (flat timing keeps every hop group at
  28.9 ps or more of hold at FF); the top's route-stage hold margin went from 10 to 3 ps, because
  97% of scan links and 96% of functional ends moved by under 2 ps between the estimate and the
  extraction and the ECO round repairs on extracted wires (the top's hold at sign-off is
  +12.2 ps). The top's ECO margin for its first hold repair rose from 5 to 10 ps. The SDC's
  uncertainties, derates and the top's port budgets are unchanged.
- The hop budget and the feed buffers were reviewed by a reviewer who had only the requirements,
  the plan and the change (design review R20 to R24). The clock tree check now holds the six
  partition clock pins within 8 ps at every corner.
- The top's VDD drop fell from 1.723% to 1.411%. The rise in 1.0 came from the ECO round's copies
  of leaf buffers beside the trunk buffer (`runs/match_engine_area.rst`).
- `make test` checks every `.rst` file with docutils (`make check-docs`, seen to fail on
  `tests/cases/documents/broken_table.rst`).
- The five equivalent mutants have proofs that `make mutant-proofs` runs in CI (about three minutes),
  and the proof fails on a mutant that the bench kills (`runs/mutant_survivors.rst`).

Open, and misses that we do not close:

- Placed size: 339,758 cells against the 330,000 aimed at and the plan's 300,000 (see above).
- Finding R21 is closed only by the check: the top's ECO round can still put a delay cell in
  front of a tap, and a layout whose pins then stand more than 8 ps apart fails the clock
  tree check in `make signoff` rather than passing. Finding R22, a gap of up to 17 ps between the partition's
  timing view and flat timing on hold at its outputs, is not explained; flat timing judges those
  paths.
- The walker mutant's proof covers the boundary unit; that the mutated walker equals the frozen
  one plus that one event rests on reading the RTL.
- The partition's flow still times the scan ports with `scan_en` free in one session
  (`runs/match_partition_placed_size.rst`).
- Nine mutants survive (four in the partition, five at the top): five are proved equivalent and
  four change an outcome that the interface leaves free (`runs/mutant_survivors.rst`).
- The two engines' placement on one chip in the integration notes is a suggestion that no run has
  laid out.

Weaknesses that no check fails:

- The partition's skew is 49.6 ps alone and 51.5 ps in place at SS against 60 ps (32.0 and 33.2 ps
  in 1.0): with the larger leaves the earliest sink is a macro whose feed the tree stage chose on
  estimated wires.
- The partition's port arcs agree with the layout within 1.99 ps against the hand-off check's
  2.0 ps, and its VDD drop is 0.471% against 0.5%.
- The top's setup slack at sign-off fell from +24.1 to +6.9 ps, and flat hold at the fast corner is
  +6.3 ps.
- The top's drop analysis reads a partition's current at its supply pin pieces, which assumes the
  partition's own grid joins them; the partition's own run covers that grid.

## Using the repository

`make test` is the test command: it runs every CI step (`.ci/run` calls it) and ends with a
count of passed and failed steps. `make signoff` rebuilds both levels from a clean checkout to
GDS, with the repair round on the routed databases, runs the whole sign-off at the partition and
then at the top with `--record`, runs the project's own checks and writes the hand-off.
`make release` does the same with the release bars, comparing with the committed record.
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
