# Ashbourne-PME match engine

The match engine scans mail flow segments against one Aho-Corasick automaton of header keywords
and the multipart delimiter, and follows the open multipart boundaries of every flow. Segments
arrive on a 256-bit valid/ready stream with a 64-bit saved state; the engine returns 96-bit match
records and the updated state. It is built for ASAP7 at 1.45 GHz (SS, 0.63 V, 100 C) as one top
(`match_engine`) over six hardened partitions (`match_partition`), each with four walkers of four
interleaved flow contexts and sixteen `fakeram7_128x64` state memories, 96 in all. No netlist or
layout uses a withdrawn 256-word memory.

![Routed top level](runs/match_engine_routed.png)

**Release 1.0 is commit 8045ac2.** A clean clone of it with an empty build folder ran
`make release` (every level rebuilt to GDS with its ECO round, `signoff run --release` whole at
the partition and then at the top, the project's own checks and the hand-off) on a machine with
15 threads, and took 80 minutes (4,795 s). Both levels ended in SIGNOFF PASS and every project
check passed. An earlier release run of the same commit gave the same figures. Later commits change
only documents, run records and pictures.

## Targets and results

Figures come from that clean-clone run of `make release` on commit 8045ac2, unless a row names
another run. Paths through the state memories rest on their typical-only timing view and
their power on the 2.0 mW per macro that the limits give, so those figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS | 689.6 ps, slack >= 0 | +3.7 ps | +24.1 ps | sign-off, slack |
| hold at FF, both modes | slack >= 0 | +4.0 ps | +11.8 ps | sign-off, slack |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 259.2 ps alone, 274.5 ps in place | 502.8 ps to any core_clk sink, 466.3 ps for control_clk | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 32.0 ps alone, 33.2 ps in place | 51.8 ps across the block at SS | sign-off, clocks; `make check-clock-tree` |
| static IR drop per rail | 0.5% partition, 2.5% top, 3% in all | 0.456% VDD, 0.372% VSS | 1.723% VDD, 1.662% VSS | sign-off, ir; `make check-ir-total` (2.18% and 2.03% in all) |
| power at the workload | | 120.3 mW | 739.7 mW with six partitions | sign-off, power |
| flat timing across the hierarchy | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +17.9 ps setup, +1.2 ps hold) | `make check-flat-timing` |
| SLVT share of cells | at most 35% | 9.1% | 7.6% | `make check-vt` (9.0% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| bank conflicts, sustained workload | | | 0.84% of requests lost, 0.119 per 100 bytes | `make bench-requests` |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved | proved | sign-off, equiv; `make partition-equiv top-equiv` in CI |
| withdrawn memory shapes | none | none | none | `make check-withdrawn`, the hand-off check |
| outline | 2:1 top, 62% partition at the start; die at most 26,700 and 206,200 um2 | 195.4 x 136.4 um (26,639 um2) | 642.1 x 321.0 um (206,121 um2) | sign-off, placement and goals |
| cells | about 300,000 as placed | 45,804 synthesized, 56,700 placed | 16,300 synthesized, 27,650 placed | sign-off, size; `make placed-cells` |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | 100% lines and branches; 29 of 30 and 17 of 20 | 100% lines and branches; 29 of 30 and 16 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |
| hand-off views against the layout | agree within 2.0 ps | 2,168 arcs, at most 1.55 ps apart | 1,294 arcs, at most 1.05 ps apart | `make handoff` |

The six partitions and the top come to 291,124 synthesized cells and 367,850 placed ones (without
taps, fill and macros), 23% over the plan's 300,000. This is a miss against the plan that we do
not close: the synthesized logic alone is 291,000 cells, full scan makes the flops 43% of a
partition, and the specification's -30 ps port minimum costs about two hold buffers a port.
*Match engine specification*, section Placed size, gives the accounting by class, and
`runs/placed_cells_*.txt` the tables. Five walkers would only add cells, and three cannot reach
20 bytes per cycle, so the sizing parameter stays at four.

The DRC deck ran on a sample of 10 um windows, 56 of 280 in the partition and 429 of 2,145 at
the top, and left out the rules that stock cells break (counted apart by the sign-off command).
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins.

## Closed and open

Both levels are **signed off** at release 1.0: `signoff run --release` ended in SIGNOFF PASS at
the partition and at the top (excerpts in `runs/signoff_match_partition.txt` and
`runs/signoff_match_engine.txt`), and every project check passed in the same `make release`
(`runs/clock_tree.txt`, `runs/flat_timing.txt`, `runs/ir_total.txt`). `signoff/pending` is empty.
The RTL froze at commit 5328076, with one change since (commit bc314b5) that arms the partition's
loop assertions after a held reset. `runs/release_1_0.rst` records this round.

Closed:

- Specification, interface, integration notes, design review, the throughput note and the
  one-page state-to-macro note with the measured conflict rate (`doc/`), and the release notes.
- The reference model, the testbench (12 runs), coverage and mutants at both levels, and
  gate-level runs from every start state.
- Layout to GDS at both levels from one commit, each with an ECO round on its routed database.
  Each stage of the top's flow times and repairs function and shift against their own
  constraints, and its report agrees with sign-off mode by mode.
- Flat timing across the hierarchy in both modes at every corner, clock insertion and skew across
  the hierarchy, static drop at both levels and in all, equivalence of both last netlists.
- The scan shift simulation through all 76 chains, the four-state reset simulation, the floorplan,
  scan, Vt, drop-sum and withdrawn-shape checks, and the hand-off check, each seen to fail on a
  bad input.
- The hand-off views of both levels, with the top's pin order (`doc/match_engine_pins.txt`) and a
  check that the LEF, netlist and Liberty agree and that the views' port timing and insertion
  agree with the final layout at every corner.

Open, and misses that we do not close:

- Placed size: 367,850 cells against about 300,000 in the plan (see above).
- The partition's flow still times the scan ports with `scan_en` free in one session. Per-mode
  repair there cost 7 to 11 ps of setup at sign-off on the item inputs and was not kept
  (`runs/match_partition_placed_size.rst`). The partition's flow report and its sign-off agree
  (+0.3 ps and +3.7 ps of setup).
- Nine mutants survive (four in the partition, five at the top). Five are taken as equivalent,
  four of them by reasoning alone, and four change an outcome that the interface leaves free
  (`runs/mutant_survivors.rst`).
- The two engines' placement on one chip in the integration notes is a suggestion that no run has
  laid out.

Weaknesses that no check fails:

- Flat hold is thin at the fast corner (+1.2 ps in shift, +2.2 ps in function), as is the
  partition's hold at sign-off (+4.0 ps), and the partition's VDD drop is 0.456% against 0.5%.
- The top's drop analysis reads a partition's current at its supply pin pieces, which assumes the
  partition's own grid joins them; the partition's own run covers that grid.
- The release runs rest on the state macros' typical-only view, and the top's power row in the
  record is the last whole run's (738.5 mW), against which the release's 739.7 mW was compared.

## Using the repository

`make test` is the test command: it runs every CI step (`.ci/run` calls it) and ends with a
count of passed and failed steps. `make signoff` rebuilds both levels from a clean checkout to
GDS, with the repair round on the routed databases, runs the whole sign-off at the partition and
then at the top with `--record`, runs the project's own checks and writes the hand-off.
`make release` does the same with the release bars, comparing with the committed record.
`make handoff` writes the hand-off views of each level (GDS, LEF, Liberty per corner, netlist,
SPEF, SDC, and the top's pin order) to `build/handoff/` and checks them.

The project needs the installed `signoff` command, which is its sign-off, and the four team
tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the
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
