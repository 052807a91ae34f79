# Ashbourne-PME match engine

The match engine scans mail flow segments against one Aho-Corasick automaton of header keywords
and the multipart delimiter, and follows the open multipart boundaries of every flow. Segments
arrive on a 256-bit valid/ready stream with a 64-bit saved state; the engine returns 96-bit match
records and the updated state. It is built for ASAP7 at 1.6 GHz (625 ps at SS, 0.63 V, 100 C) as
one top (`match_engine`) over six hardened partitions (`match_partition`), each with four walkers
of four interleaved flow contexts and sixteen `fakeram7_128x64` state memories, 96 in all, and the
same layouts serve the 1.45 GHz grade (689.6 ps) of releases 1.0 to 1.2. No netlist or layout uses
a withdrawn 256-word memory.

![Routed top level](runs/match_engine_routed.png)

**Release 1.3 is the code of commit d7c7a4f**, and the commits after it add run records,
documents and one mended guard in the hand-off step (1c25c5a, which no stage or sign-off step
reads). A clean clone of d7c7a4f with an empty build folder ran `make signoff` (every level
rebuilt to GDS with its ECO round, the whole sign-off at the partition and then at the top with
`--record`, the project's own checks, the hand-off, the south-edge wire report, the drop-in trial
and the 1.45 GHz timing run) on a machine with 15 threads, with the layout steps pinned at 4
threads and the sign-off at 8, and took 5,270 s (88 minutes). Both levels ended in SIGNOFF PASS at 625 ps (28 checks at the partition and 29 at the top), and every project check (flat timing, clock tree, drop sum, scan, four-state, threshold voltage share, floorplan, withdrawn shapes), the south-edge wire report, the drop-in trial and the 1.45 GHz timing run passed. The hand-off step stopped on its own guard for the standalone constraint files, which matched a comment; with that guard mended (1c25c5a, no stage or sign-off step reads it) `make handoff` ran again on the same build, and its check passed at the partition (2,168 arcs within 1.11 ps) and failed at the top on one arc: `segment_valid` hold at FF, 217.20 ps in the view against 215.06 ps in the layout, 0.14 ps past the 2.0 ps allowed. A CI dry run (`.ci/run` in another clean
clone with an empty HOME) on d7c7a4f gave 23 passed and 0 failed in 1,887 s. `make release` was
not run on 1.3: the session ended first, so the release bars' comparison with the committed record
is open. Release 1.3 closes the 1.6 GHz grade on the frozen RTL of 1.0 (`runs/grade_1_6.rst`
records what failed first and each attempt); *Release notes*, section Release 1.3, says what a
chip that holds 1.2 must take again.

**Release 1.2 is the code of commit c0658c0** (records up to 8f9def3; `runs/release_1_2.rst`),
**release 1.1 is commit d5aad90** (code of 639ddd2) and **release 1.0 is commit 8045ac2**. Each is
rebuilt with `git checkout COMMIT && make release` in a clone with an empty build folder (about 80
minutes on 15 threads).

## Targets and results

Figures come from the `make signoff` run of release 1.3 named above, and the 1.2 figure stands in
parentheses beside the slack, skew, drop, power and size rows. The 1.6 GHz grade's rows come
first; the requirements' 1.45 GHz rows follow, timed on the same layouts. Paths through the state
memories rest on their typical-only timing view and their power on the 2.0 mW per macro that the
limits give, so those figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS, 1.6 GHz grade | 625.0 ps, slack >= 0 | +26.0 ps (1.2 at 689.6 ps: +30.0) | +11.7 ps (1.2 at 689.6 ps: +7.5) | sign-off, slack |
| hold at FF, both modes, 1.6 GHz grade | slack >= 0 | +5.4 ps (1.2: +5.6) | +8.9 ps (1.2: +10.4) | sign-off, slack |
| flat timing across the hierarchy, 1.6 GHz grade | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +8.1 ps setup at SS, +2.9 ps hold at FF; 1.2 at 689.6 ps: +7.7, +3.7) | `make check-flat-timing` |
| core clock, setup at SS, 1.45 GHz grade | 689.6 ps, slack >= 0 | +39.8 ps | +76.3 ps | `make grade-timing` (sign-off slack at 689.6 ps) |
| hold at FF, both modes, 1.45 GHz grade | slack >= 0 | +5.4 ps | +8.9 ps | `make grade-timing` |
| flat timing across the hierarchy, 1.45 GHz grade | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +73.1 ps setup at SS, +2.9 ps hold at FF) | `make grade-timing` |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 243.5 ps alone, 263.0 ps in place (1.2: 240.3, 266.9) | 493.2 ps to any core_clk sink, 458.8 ps for control_clk (1.2: 504.5, 450.6) | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 34.9 ps alone, 34.2 ps in place (1.2: 43.1, 46.5) | 62.0 ps across the block at SS (1.2: 68.8) | sign-off, clocks; `make check-clock-tree` |
| partition clock pins (hop budget) | within 8 ps at every corner | | 2.1, 3.4 and 5.5 ps at SS, TT and FF (1.2: 5.7, 5.0, 4.8) | `make check-clock-tree` |
| static IR drop per rail, at the 1.6 GHz workload | 0.5% partition, 2.5% top, 3% in all | 0.418% VDD, 0.412% VSS (1.2: 0.406%, 0.415%) | 1.717% VDD, 1.721% VSS (1.2: 1.615%, 1.383%) | sign-off, ir; `make check-ir-total` (2.135% and 2.132% in all; 1.2: 2.020% and 1.798%) |
| power at the 1.6 GHz workload | | 128.7 mW (1.2 at 1.45 GHz: 119.2) | 793.4 mW with six partitions (1.2 at 1.45 GHz: 733.4) | sign-off, power |
| SLVT share of cells | at most 35% | 13.3% | 9.4% | `make check-vt` (13.0% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| bank conflicts, sustained workload | | | 0.84% of requests lost, 0.119 per 100 bytes | `make bench-requests` (release 1.0; the RTL is unchanged) |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved | proved | sign-off, equiv; `make partition-equiv top-equiv` in CI |
| withdrawn memory shapes | none | none | none | `make check-withdrawn`, the hand-off check |
| outline | 2:1 top, 62% partition at the start; die at most 26,700 and 206,200 um2 | 195.4 x 136.4 um (26,639 um2) | 642.1 x 321.0 um (206,121 um2) | sign-off, placement and goals |
| cells | about 300,000 as placed; 330,000 aimed at in 1.1 | 45,983 synthesized, 53,967 placed (1.2: 53,221) | 16,562 synthesized, 27,880 placed (1.2: 23,569) | sign-off, size |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | 100% lines and branches; 29 of 30 and 17 of 20 | 100% lines and branches; 29 of 30 and 16 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |
| hand-off views against the layout | agree within 2.0 ps | 2,168 arcs, at most 1.11 ps apart (1.2: 0.72) | FAIL: 1,294 arcs, one 2.14 ps apart (segment_valid hold at FF); 0.55 and 0.83 ps at SS and TT (1.2: 0.92) | `make handoff` |
| two engines from the hand-off alone | every pin and supply pin reached, views and netlist agree within 2.0 ps | | both on the row, site and track grids; 3,191 pins routed, no overflow or marker; 714 supply pin shapes joined; timing check passing, with 275 pins over the views' slew or load limit on the trial's unrepeated wires; GDS merged | `make drop-in` |
| longest unrepeated south-edge wire | within the views' slew and load limits | | M4 at SS: 170 to 235 um; M6 at SS: 200 to 320 um; clk on M7: 195 um at SS (`build/south_wires/report.txt`; integration notes) | `make south-wires` |

The six partitions and the top come to 292,460 synthesized cells and 351,682 placed ones
(without taps, fill and macros), against 342,895 in release 1.2. That is 17% over the plan's
300,000 and misses the 330,000 that release 1.1 aimed at. *Match engine specification*, section
Placed size, gives every class and what limits the rest (the tables of `runs/placed_cells_*.txt`
are those of release 1.2; `make placed-cells` was not run on 1.3). Five walkers would only add
cells, and three cannot reach 20 bytes per cycle, so the sizing parameter stays at four.

The DRC deck ran on a sample of 10 um windows, 56 of 280 in the partition and 429 of 2,145 at
the top, and left out the rules that stock cells break (counted apart by the sign-off command).
ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins.

## Closed and open

Both levels are **signed off at 625 ps** (1.6 GHz) from one clean-clone run of d7c7a4f: the whole
sign-off ended in SIGNOFF PASS at the partition and at the top with `--record` (excerpts in
`runs/signoff_match_partition.txt` and `runs/signoff_match_engine.txt`), every project check
passed (`runs/clock_tree.txt`, `runs/flat_timing.txt`, `runs/ir_total.txt`), with the drop-in
trial, and the same layouts pass at 689.6 ps (`runs/flat_timing_689p6.txt`). The hand-off check
is **not** passed: one arc of the top's fast view stands 2.14 ps from its layout against the 2.0 ps
allowed (below), and `make release` was not run. The RTL and the locked testbench are those of release 1.0, and no RTL change was
needed for the faster grade. `signoff/pending` is empty.

Closed in release 1.3:

- The 1.6 GHz grade: both levels and flat timing at 625 ps, with every bar of release 1.2 kept.
  The period stands once, in `constraints/grade.tcl`, and the partition's port outsides follow it
  (specification, section I/O budgets). `runs/grade_1_6.rst` records what failed first by class
  (the divider's hold through a gate in the middle channel at -307 ps, the strip resets, the
  control phase, the table bus and the record outputs, all at the top) and each attempt.
- The same layouts serve the 1.45 GHz grade (`make grade-timing`, in `make signoff`): the
  sign-off's slack check at 689.6 ps at both levels and flat timing across the hierarchy.
- The top's reset samplers no longer keep the divider's lead through delay cells: the control
  clock's balance cells stand in front of the divider, which takes the clock about 150 ps after
  the pin, and the reset unit's registers and gates stand beside the samplers. What remains is
  listed below.
- Flat hold at FF is +2.9 ps (1.2: +3.7 ps) and the partition's hold +5.4 ps, each with its 10 ps uncertainty.
- The layout pictures are drawn from the release 1.3 build (`runs/*.png`).
- The chip gets the longest unrepeated wire from each south pin at each corner, on the trial's
  channel layers, within the views' limits (`make south-wires`; integration notes).
- Design review findings R25 to R27 (the grade's plan) are mended.

Open, and misses that we do not close:

- The top's hand-off check fails on one arc: `segment_valid` hold at FF reads 217.20 ps in the
  view and 215.06 ps in the layout (2.14 ps, allowed 2.0 ps); the other 1,293 arcs and every
  other item agree. Its cause is not traced.
- `make release` was not run on release 1.3, so the comparison with the committed record under the
  release bars is open.
- The top's VDD drop is 1.717% and VSS 1.721% (1.2: 1.615%), at the clock trunk under the M7 gap, where cells draw
  from M6 straps up to 21 um from an M7 strap. Ending the gap at the middle channel's centre line
  took the layout drop estimate from 2.77% to 2.18%, but the changed grid moved the placement, and
  none of its three layouts met flat timing and the pin spread (`runs/grade_1_6.rst`). The grid
  stays as in release 1.2.
- The record merge's output registers keep part of the outputs' lead through delay cells in front
  of their clock pins, and the record and state outputs' repair aims at a narrower window than the
  constraints (25 ps more outside, -15 ps minimum), because flat timing reads them against a
  partition register without the top tree's reconvergence credit. The control phase register
  keeps the lead into its port.
- The partition clock pins stand 2.1, 3.4 and 5.5 ps at SS, TT and FF (1.2: 5.7, 5.0, 4.8) apart against 8 ps; the ECO's own reading is
  lower than sign-off's, so the margin is thin.
- Placed size: 351,682 cells against the 330,000 aimed at and the plan's 300,000.
- The south-edge nets must be repeated in the chip (`make south-wires` gives each pin's limit);
  the block's south pins were not moved, and no chip grid's drop was analysed.
- The views' output tables hold loads at 0.15, 5.76, 46.08 and 92.16 fF only, so the trial's
  south-edge readings differ by up to 5.35 ps between views and netlist (release 1.2 figure) and are
  not judged.
- Finding R21 is closed only by the check. Finding R22 is explained and not removed; `make
  view-gap` was not run on 1.3 (`runs/view_gap.rst` holds the release 1.2 build's figures).
- The walker mutant's proof rests on reading the RTL for the walker; nine mutants survive
  (`runs/mutant_survivors.rst`); the partition's flow times the scan ports with `scan_en` free.

Weaknesses that no check fails:

- Thin margins at 625 ps: flat setup +8.1 ps at SS and hold +2.9 ps at FF, the top's setup +11.7 ps and hold +8.9 ps, the partition's hold +5.4 ps, and the top hand-off arc above. The top placed 4,311 cells more than in 1.2; their classes were not counted.
- The partition's output cells stand behind up to 30 ps of port wire at FF, and only the top,
  which faces the chip, moves its output cells to their pins.

## Using the repository

`make test` is the test command: it runs every CI step (`.ci/run` calls it) and ends with a
count of passed and failed steps. `make signoff` rebuilds both levels from a clean checkout to
GDS, with the repair round on the routed databases, runs the whole sign-off at the partition and
then at the top with `--record`, runs the project's own checks, writes the hand-off, writes the
south-edge wire report (`make south-wires`), runs the drop-in trial (`make drop-in`) and times the
same layouts at 689.6 ps (`make grade-timing`). The period comes from `constraints/grade.tcl`;
`CORE_PERIOD_PS` in the environment serves only the timing runs that name it, and the layouts
are always built at the committed grade.
`make release` does the same with the release bars, comparing with the committed record.
`make view-gap`, run after a sign-off, compares the top's slack through every partition pin on
the partition views with flat timing at each corner (`runs/view_gap.rst`).
`make handoff` writes the hand-off views of each level (GDS, LEF, Liberty per corner, netlist,
SPEF, SDC, and the top's pin order) to `build/handoff/` and checks them.

The project needs the installed `signoff` command, which is its sign-off, and the four team
tools named in [tools/README.rst](tools/README.rst), with OpenROAD (and its `sta`), KLayout, Verilator, Debian's python3-docutils (for the document check) and the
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
