# Ashbourne-PME match engine

The match engine scans mail flow segments against one Aho-Corasick automaton of header keywords
and the multipart delimiter, and follows the open multipart boundaries of every flow. Segments
arrive on a 256-bit valid/ready stream with a 64-bit saved state; the engine returns 96-bit match
records and the updated state. It is built for ASAP7 at 1.45 GHz (SS, 0.63 V, 100 C) as one top
(`match_engine`) over six hardened partitions (`match_partition`), each with four walkers of four
interleaved flow contexts and sixteen `fakeram7_128x64` state memories, 96 in all. No netlist or
layout uses a withdrawn 256-word memory.

![Routed top level](runs/match_engine_routed.png)

## Targets and results

Figures come from the sign-off command's whole runs on the final layouts, unless a row names
another run. Both levels were laid out at commit baabc7d (the partition's layout and views are
those of commit 551eda0). The partition's whole run is on commit b9fcf9d and the top's on commit
4db8a6c. The testbench figures are from the top's run. Paths through the state memories rest on
their typical-only timing view and their power on the 2.0 mW per macro that the limits give, so
those figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS | 689.6 ps, slack >= 0 | +1.8 ps | +10.3 ps | sign-off, slack |
| hold at FF, both modes | slack >= 0 | +5.6 ps | +9.5 ps | sign-off, slack |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 259 ps alone, 280.6 ps in place | 525.0 ps to any core_clk sink, 433.7 ps for control_clk | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 39.4 ps alone, 58.4 ps in place | 107.3 ps across the block at SS | sign-off, clocks; `make check-clock-tree` |
| static IR drop per rail | 0.5% partition, 2.5% top, 3% in all | 0.411% VDD, 0.365% VSS | 1.389% VDD, 1.409% VSS | sign-off, ir; `make check-ir-total` (1.80% and 1.77% in all) |
| power at the workload | | 120.3 mW | 738.5 mW with six partitions | sign-off, power |
| flat timing across the hierarchy | slack >= 0 | | every chain hop, table path and partition port group met (worst +8.1 ps setup, +36.6 ps hold); the group of all paths fails at the top's own ports (open) | `make check-flat-timing` |
| SLVT share of cells | at most 35% | 5.0% | 10.6% | `make check-vt` (5.3% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved in 9 s | proved in 3 s | `make partition-equiv top-equiv` |
| withdrawn memory shapes | none | none | none | `make check-withdrawn` |
| outline | 2:1 top, 62% partition at the start | 195.4 x 136.4 um | 642.1 x 321.0 um | sign-off, placement |
| cells | about 300,000 as placed | 45,804 synthesized, 66,807 placed | 16,320 synthesized, 27,489 placed | sign-off, size and placement |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 28 of 30 and 16 of 20 | 100% lines and branches; 28 of 30 and 15 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |

Six partitions and the top come to 291,144 synthesized cells and 428,331 placed ones with four
walkers per partition. Hold buffers on the registered chain ports, the clock trees and repair add
about 46% to a partition as placed. Five walkers would give more, so the sizing parameter stays at
four.

## Closed and open

Both levels are **signed off**: the partition's whole run and the top's whole run each ended in
SIGNOFF PASS, with their figures recorded in `runs/signoff.csv` (excerpts in
`runs/signoff_match_partition.txt` and `runs/signoff_match_engine.txt`). The top's levels check
rests on the partition's pass, on the same GDS and RTL. The RTL froze at commit 5328076; one
change since, at commit bc314b5, arms the partition's loop assertions only after a held reset,
for the gate-level runs from random power-up states that stopped on them.

Closed:

- Specification, interface, integration notes, design review with both reviews' findings, and
  the throughput note (`doc/`).
- The reference model and its self-test, the testbench (11 runs), coverage and the mutant bars
  at both levels, and gate-level runs from every start state.
- Layout to GDS at both levels, each with an ECO round as a scripted stage on its routed
  database; the top's round balances the clock on extracted wires.
- Static drop at both levels and in all, clock insertion and skew across the hierarchy,
  equivalence of both last netlists with their RTL.
- The scan shift simulation through all 76 chains, the four-state reset simulation, the
  floorplan, scan, Vt, drop-sum and withdrawn-shape checks, each seen to fail on a bad input.

Open, each in `signoff/pending` with its figure:

- Flat timing: the group of all paths fails at the top's own ports (-36.8 ps setup into the
  dispatcher's input buffer at SS, -13.5 ps hold in function and -33.2 ps in shift on outputs),
  because the port budgets are set against the mean clock arrival of all registers, which a flat
  session takes over the partitions' registers too. The top's own sign-off passes every port.
- The layout's own report at the top reads -149.1 ps of setup on the scan ports, which it times
  at the functional budgets with `scan_en` free; every functional end meets setup there.

Weaknesses found and not yet answered, which no check fails:

- The mutants that survive at both levels (two of 30 and four of 20 in the partition, two of 30
  and five of 20 at the top, mostly reset constants and credit logic) have no better test yet.
- The partition's skew in place (58.4 ps) is within 2 ps of its limit.
- The top's drop analysis reads a partition's current at its supply pin pieces, which assumes
  the partition's own grid joins them; the partition's own run covers that grid.

See `runs/drop_and_clock_balance.rst` for this round's causes and fixes.

## Using the repository

`make test` is the test command: it runs every CI step (`.ci/run` calls it) and ends with a
count of passed and failed steps. `make signoff` rebuilds both levels from a clean checkout to
GDS, with the repair round on the routed databases, runs the whole sign-off at the partition and
then at the top, and runs the project's own checks. `make handoff` writes the hand-off views of
each level (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) to `build/handoff/`.

The project needs the installed `signoff` command, which is its sign-off, and the four team
tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and the
ASAP7 platform of OpenROAD-flow-scripts. `build/` may be a link to a cache folder; every result
in it is rebuilt from committed files.

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the testbench, the memory model, the scan and four-state benches, and the generated test cases |
| `model/` | the reference model: keyword compiler, reference walker, traffic and case generators |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | the layout flow by stage and level, own checks, tool settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, throughput note |
| `runs/` | the table of runs, run records and layout pictures |
