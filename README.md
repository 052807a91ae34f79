# Ashbourne-PME match engine

The match engine scans mail flow segments against one Aho-Corasick automaton of header keywords
and the multipart delimiter, and follows the open multipart boundaries of every flow. Segments
arrive on a 256-bit valid/ready stream with a 64-bit saved state; the engine returns 96-bit match
records and the updated state. It is built for ASAP7 at 1.6 GHz (625 ps at SS, 0.63 V, 100 C) as
one top (`match_engine`) over six hardened partitions (`match_partition`), each with four walkers
of four interleaved flow contexts and sixteen `fakeram7_128x64` state memories, 96 in all, and the
same layouts serve the 1.45 GHz grade (689.6 ps) of the requirements. No netlist or layout uses
a withdrawn 256-word memory.

![Routed top level](runs/match_engine_routed.png)

**Release 1.5 is the code of commit 2545472.** It lets a boundary that ends in two dashes match
its delimiter lines (a line with two dashes pending is searched both as a close of the string
without them and as a delimiter of the string with them), and the documents now give the edge up
to which a table access that meets a core reset still completes normally. Both levels were laid
out again: the partition's clock tree takes leaf sinks within 80 um, and the top's ECO stage gives
input-port paths into the record merge and the dispatcher delay cells where sign-off reads their
hold at FF tighter than the stage does. `runs/release_1_5.rst` records the layout runs and *Release
notes*, section Release 1.5, what a chip that holds 1.4 must take again.

A clean clone of 2545472 built both levels to GDS and views with an empty build folder, and `make
signoff` ran there in 7,295 s: the whole sign-off at the partition and then at the top with
`--record`, the project's own checks, the read path, the hand-off, the south-edge wire report, the
drop-in trial and the 1.45 GHz timing run, on 15 threads with the layout steps at 4 and the
sign-off at 8, beside a CI dry run. Both levels ended in **SIGNOFF PASS** at 625 ps (28 checks at
the partition and 29 at the top), and every project check passed, the hand-off check and the
drop-in trial's timing check included. The CI dry run (`.ci/run` in another clean clone of 2545472
with an empty HOME) gave 23 passed and 0 failed in 2,733 s, and again on the records' commit
7228d53 in 2,425 s. `make release` was not run on 1.5. The
commits after 2545472 change run records, documents and the pending list only.

**Release 1.4 is the code of commit 5059b44** (records up to 60ca96e; `runs/release_1_4.rst`).
**Release 1.2 is the code of commit c0658c0** (records up to 8f9def3; `runs/release_1_2.rst`),
**release 1.1 is commit d5aad90** (code of 639ddd2) and **release 1.0 is commit 8045ac2**.
Release 1.3 is the code of d7c7a4f (records up to c22fb40; `runs/grade_1_6.rst`). Each is
rebuilt with `git checkout COMMIT && make release` in a clone with an empty build folder (about 80
minutes on 15 threads).

## Targets and results

Figures come from the `make signoff` run of release 1.5 named above, and the 1.4 figure stands in
parentheses beside the slack, skew, drop, power and size rows. The 1.6 GHz grade's rows come
first; the requirements' 1.45 GHz rows follow, timed on the same layouts. Paths through the state
memories rest on their typical-only timing view, scaled to each corner from the kit's cells
(`constraints/state_macro.tcl`), and their power on the 2.0 mW per macro that the limits give, so
those figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS, 1.6 GHz grade | 625.0 ps, slack >= 0 | +16.0 ps (1.4: +14.1) | +6.7 ps (1.4: +3.1) | sign-off, slack |
| hold at FF, both modes, 1.6 GHz grade | slack >= 0 | +5.4 ps (1.4: +4.6) | +4.5 ps (1.4: +2.3) | sign-off, slack |
| flat timing across the hierarchy, 1.6 GHz grade | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +7.7 ps setup at SS, +3.6 ps hold at FF; 1.4: +1.5, +4.6) | `make check-flat-timing` |
| state macros' read path, 1.6 GHz grade | slack >= 0 at SS | +27.2 ps (1.4: +14.1) | | `make read-path` |
| core clock, setup at SS, 1.45 GHz grade | 689.6 ps, slack >= 0 | +22.2 ps (1.4: +44.9) | +71.3 ps (1.4: +67.7) | `make grade-timing` (sign-off slack at 689.6 ps) |
| hold at FF, both modes, 1.45 GHz grade | slack >= 0 | +5.4 ps | +4.5 ps | `make grade-timing` |
| flat timing across the hierarchy, 1.45 GHz grade | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +72.3 ps setup at SS, +3.6 ps hold at FF) | `make grade-timing` |
| state macros' read path, 1.45 GHz grade | slack >= 0 at SS | +91.8 ps | | `make read-path` |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 236.6 ps alone, 263.7 ps in place (1.4: 233.0, 238.6) | 538.2 ps to any core_clk sink, 485.6 ps for control_clk (1.4: 457.5, 416.4) | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 46.3 ps alone, 46.4 ps in place (1.4: 39.0, 41.7) | 74.4 ps across the block at SS, the divider register counted (1.4: 59.4) | sign-off, clocks; `make check-clock-tree` |
| partition clock pins (hop budget) | within 8 ps at every corner | | 6.2, 6.5 and 6.8 ps at SS, TT and FF (1.4: 4.0, 3.6, 3.4) | `make check-clock-tree` |
| static IR drop per rail, at the 1.6 GHz workload | 0.5% partition, 2.5% top, 3% in all | 0.486% VDD, 0.469% VSS (1.4: 0.494%, 0.497%) | 1.724% VDD, 1.471% VSS (1.4: 1.582%, 1.613%) | sign-off, ir; `make check-ir-total` (2.210% and 1.940% in all; 1.4: 2.076% and 2.109%) |
| power at the 1.6 GHz workload | | 128.5 mW (1.4: 128.4) | 791.5 mW with six partitions (1.4: 790.6) | sign-off, power |
| SLVT share of cells | at most 35% | 20.1% (1.4: 21.8%) | 9.8% | `make check-vt` (19.3% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| bank conflicts, sustained workload | | | 0.84% of requests lost, 0.119 per 100 bytes | `make bench-requests` (release 1.0; the walk is unchanged) |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved | proved | sign-off, equiv; `make partition-equiv top-equiv` in CI |
| withdrawn memory shapes | none | none | none | `make check-withdrawn`, the hand-off check |
| outline | 2:1 top, 62% partition at the start; die at most 26,700 and 206,200 um2 | 195.4 x 136.4 um (26,639 um2) | 642.1 x 321.0 um (206,121 um2) | sign-off, placement and goals |
| cells | about 300,000 as placed; 330,000 aimed at in 1.1 | 47,133 synthesized, 54,191 placed (1.4: 53,849) | 16,776 synthesized, 26,862 placed (1.4: 27,377) | sign-off, size |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | 100% lines and branches; 29 of 30 and 17 of 20 | 100% lines and branches; 27 of 30 and 19 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |
| hand-off views against the layout | agree within 2.0 ps | 2,168 arcs, at most 0.59 ps apart (1.4: 0.70) | 1,294 arcs, at most 0.84 ps apart (1.4: two hold arcs 2.5 to 5.1 ps apart) | `make handoff` |
| two engines from the hand-off alone | every pin and supply pin reached, views and netlist agree within 2.0 ps | | both engines placed, routed and joined to the trial's grid (714 supply pin shapes), GDS merged; timing check passes with every port agreeing or explained, and 282 pins over the views' slew or load limit on the trial's unrepeated wires | `make drop-in` |
| longest unrepeated south-edge wire | within the views' slew and load limits | | M4 at SS: 170 to 195 um; M6 at SS: 200 to 250 um; clk on M7: 205 um at SS (`build/south_wires/report.txt`; integration notes) | `make south-wires` |

The six partitions and the top come to 299,574 synthesized cells and 352,008 placed ones
(without taps, fill and macros), against 350,471 in release 1.4. That is 17% over the plan's
300,000 and misses the 330,000 that release 1.1 aimed at. *Match engine specification*, section
Placed size, gives every class and what limits the rest (the tables of `runs/placed_cells_*.txt`
are those of release 1.2; `make placed-cells` was not run on 1.3, 1.4 or 1.5). Five walkers would
only add cells, and three cannot reach 20 bytes per cycle, so the sizing parameter stays at four.

The DRC deck ran on a sample of 10 um windows and left out the rules that stock cells break
(counted apart by the sign-off command). ASAP7 has no LVS deck, so LVS traced the GDS's metal and
vias to the cells' pins.

## Closed and open

Both levels are **signed off at 625 ps** (1.6 GHz) from the clean-clone run of release 1.5: the
whole sign-off ended in SIGNOFF PASS at the partition and at the top with `--record` (excerpts in
`runs/signoff_match_partition.txt` and `runs/signoff_match_engine.txt`), and flat timing, the
clock tree check, the drop sum, scan, four-state, threshold voltage share, floorplan, withdrawn
shapes, the read path, the hand-off check, the south-edge wire report and the drop-in trial passed
(`runs/clock_tree.txt`, `runs/flat_timing.txt`, `runs/ir_total.txt`, `runs/read_path.txt`); the
same layouts pass at 689.6 ps (`runs/flat_timing_689p6.txt`). `signoff/pending` lists nothing.

Closed in release 1.5 (release 1.4's closures are in *Release notes*):

- A boundary that ends in two dashes matches its delimiter lines. With two dashes pending at a
  line end or at the first blank of a run, the stack is searched for the string without them as
  a close and with them as a delimiter, the entry nearest the top winning and a delimiter winning
  a tie within one entry (specification, section Boundary unit; `rtl/boundary_unit.sv`, the
  reference model; the `boundary_dashes` phase of `+test=directed`, which fails on release 1.4's
  boundary unit). The saved state keeps its 64 bits and one encoding, and no committed case file
  changed; the new case files are `tests/cases/boundaries/dashes_segments.hex` and
  `dashes_records.hex`. Design review findings R40 to R46 came from this fault and a review of
  its mend.
- The interface and the specification give the edge up to which a table access that meets a core
  reset completes normally: one whose B or R is raised by the third core edge at which `rst_n` is
  low (*Match engine interface*, sections AXI4-Lite registers and Where requests meet).
- The top's hand-off check and the drop-in trial's timing check pass on these layouts (at most
  0.84 ps between the top's views and its layout).
- The hop FIFO's read wrap mutant, which the sign-off command left undecided this time, is proved
  equivalent by a formal miter (`make mutant-proofs`).

Open, and misses that we do not close:

- Timing margins are thin: the top's hold +4.5 ps in shift at FF and setup +6.7 ps, flat hold
  +3.6 ps at FF, the partition's hold +5.4 ps. The top's ECO stage reads hold from the input ports
  about 8 ps better at FF than sign-off and flat timing do, so it pads such paths to 16 ps on its
  own wires (135 delay cells in front of data pins), which took the top's setup from +14.0 to
  +6.7 ps.
- The top's clock tree is later than in 1.4: 538.2 ps to the latest `core_clk` sink of 650 ps,
  74.4 ps of skew across the block of 120 ps, and partition clock pins within 6.8 ps of the 8 ps
  hop budget.
- The hand-off views agree with this layout, but the model writer's joint-input speed-up that
  gave release 1.4's two-arc hold gap on `segment_valid` and `state_ready` is unchanged and can
  return with another layout (`runs/release_1_4.rst`).
- `make release` was not run on 1.3 or 1.5. On 1.4 it passed the release bars at both levels.
- The partition's drop is 0.486% on VDD against its 0.5% share.
- Limitations of the boundary unit that the specification states: an escaped quote (R37), no close
  after a held match (R39), the hashes 9 and 502 that two dash steps leave unchanged, so such a
  boundary's close reads as a delimiter (R41), and a boundary followed directly by text (R46). A
  line that ends in blanks is still searched at its line end, which adds false matches such as a
  signature separator splitting the parts of a boundary whose hash is 32 (R43); dropping that
  search would change the unit's rules and is left open.
- Testbench weaknesses found by probes: `+test=reset_sweep` demands SLVERR only for a response
  accepted 8 or more cycles after the first low edge of `rst_n`, so it does not check the
  documented third-edge rule at its edge; the `hash` and `space` boundary groups hold a flow's
  records to one hash, not to a stated value; nothing in CI checks that the committed case files
  still match their generators.
- The record merge's output registers keep part of the outputs' lead through delay cells in front
  of their clock pins, and the record and state outputs' repair aims at a narrower window than the
  constraints, because flat timing reads them against a partition register without the top tree's
  reconvergence credit. A return register that the placer leaves more than 100 um from its pin is
  moved beside it.
- Placed size: 352,008 cells against the 330,000 aimed at and the plan's 300,000.
- The south-edge nets must be repeated in the chip (`make south-wires` gives each pin's limit);
  the block's south pins were not moved, and no chip grid's drop was analysed.
- The views' output tables hold loads at 0.15, 5.76, 46.08 and 92.16 fF only, so the trial's
  south-edge readings are not judged.
- Finding R21 is closed only by the check. Finding R22 is explained and not removed; `make
  view-gap` was not run on 1.3, 1.4 or 1.5 (`runs/view_gap.rst` holds the release 1.2 build's
  figures).
- Eight mutants survive (`runs/mutant_survivors.rst`): five are proved equivalent by four proofs
  (the flag ring's, drawn at both levels, from the specification's 16-cycle reset on), and three
  change only what the specification leaves free. The walker mutant's proof rests on reading the
  RTL for the walker.
- `runs/drop_in.rst` keeps the drop-in trial's figures of release 1.2; the integration notes give
  those of release 1.5.

## Using the repository

`make test` is the test command: it runs every CI step (`.ci/run` calls it) and ends with a
count of passed and failed steps. `make signoff` rebuilds both levels from a clean checkout to
GDS, with the repair round on the routed databases, runs the whole sign-off at the partition and
then at the top with `--record`, runs the project's own checks and the read path of the state
macros at both grades (`make read-path`), writes the hand-off, writes the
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
tools named in [tools/README.rst](tools/README.rst), with OpenROAD (and its `sta`), KLayout, Verilator, SymbiYosys with Yosys (the hop FIFO's mutant proof), Debian's python3-docutils (for the document check) and the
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
