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

**Release 1.4 is the code of commit 5059b44.** It mends four faults at the engine's ports (the
AXI4-Lite slave took a transfer while a table access was open, a malformed beat count left its
context walking, a boundary whose hash was 0 was never opened, and a boundary with a blank inside
never matched its delimiter lines), clocks the control domain through a pulse gate so that the
divider register is an ordinary core register and the block's skew counts it, and scales the state
macros' typical view to each corner from the kit's own cells. `runs/release_1_4.rst` records the
layout runs and *Release notes*, section Release 1.4, what a chip that holds 1.3 must take again.

A clean clone of the integration commit ffee93d, whose RTL, constraints and flow are those of
5059b44, built both levels to GDS and views with an empty build folder. The clone was then moved
to 5059b44, whose further changes are the testbench's phases, test cases, mutant proofs and
documents (no stage key changed, so no layout stage was redone), and `make signoff` ran there in
5,227 s: the whole
sign-off at the partition and then at the top with `--record`, the project's own checks, the read
path, the hand-off, the south-edge wire report, the drop-in trial and the 1.45 GHz timing run, on
15 threads with the layout steps at 4 and the sign-off at 8. Both levels ended in **SIGNOFF
PASS** at 625 ps (28 checks at the partition and 29 at the top), and every project check passed
but the top's hand-off check and the drop-in trial's timing check, which fail on two input hold
arcs where the views ask 2.5 to 5.1 ps more than the layout (below; `signoff/pending`). A CI dry
run (`.ci/run` in another clean clone of 5059b44 with an empty HOME) gave 23 passed and 0 failed
in 2,239 s, beside the sign-off run. `make release` then ran in the same clone on commit 01de726
(sign-off with the release bars, no stage redone, 4,388 s): both levels ended in SIGNOFF PASS with
every figure within the committed record's bars (19 of 19 at the partition, 20 of 20 at the top),
and the project's checks, the read path, the south-edge wire report and the 1.45 GHz timing passed
again, with the hand-off and drop-in timing checks failing as above. The commits after 5059b44 add run records and
documents only.

**Release 1.2 is the code of commit c0658c0** (records up to 8f9def3; `runs/release_1_2.rst`),
**release 1.1 is commit d5aad90** (code of 639ddd2) and **release 1.0 is commit 8045ac2**.
Release 1.3 is the code of d7c7a4f (records up to c22fb40; `runs/grade_1_6.rst`). Each is
rebuilt with `git checkout COMMIT && make release` in a clone with an empty build folder (about 80
minutes on 15 threads).

## Targets and results

Figures come from the `make signoff` run of release 1.4 named above, and the 1.3 figure stands in
parentheses beside the slack, skew, drop, power and size rows. The 1.6 GHz grade's rows come
first; the requirements' 1.45 GHz rows follow, timed on the same layouts. Paths through the state
memories rest on their typical-only timing view, scaled to each corner from the kit's cells
(`constraints/state_macro.tcl`, heavier than the 10% of 1.3), and their power on the 2.0 mW per
macro that the limits give, so those figures are estimates.

| target | limit | partition | top | run |
|---|---|---|---|---|
| core clock, setup at SS, 1.6 GHz grade | 625.0 ps, slack >= 0 | +14.1 ps (1.3: +26.0) | +3.1 ps (1.3: +11.7) | sign-off, slack |
| hold at FF, both modes, 1.6 GHz grade | slack >= 0 | +4.6 ps (1.3: +5.4) | +2.3 ps (1.3: +8.9) | sign-off, slack |
| flat timing across the hierarchy, 1.6 GHz grade | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +1.5 ps setup at SS, +4.6 ps hold at FF; 1.3: +8.1, +2.9) | `make check-flat-timing` |
| state macros' read path, 1.6 GHz grade | slack >= 0 at SS | +14.1 ps | | `make read-path` |
| core clock, setup at SS, 1.45 GHz grade | 689.6 ps, slack >= 0 | +44.9 ps (1.3: +39.8) | +67.7 ps (1.3: +76.3) | `make grade-timing` (sign-off slack at 689.6 ps) |
| hold at FF, both modes, 1.45 GHz grade | slack >= 0 | +4.6 ps | +2.3 ps | `make grade-timing` |
| flat timing across the hierarchy, 1.45 GHz grade | slack >= 0 | | every group passes in both modes at every corner (all paths: worst +66.1 ps setup at SS, +4.6 ps hold at FF) | `make grade-timing` |
| state macros' read path, 1.45 GHz grade | slack >= 0 at SS | +78.7 ps | | `make read-path` |
| clock insertion | 380 ps in a partition, 650 ps to any sink (765 ps control_clk) | 233.0 ps alone, 238.6 ps in place (1.3: 243.5, 263.0) | 457.5 ps to any core_clk sink, 416.4 ps for control_clk (1.3: 493.2, 458.8) | sign-off, clocks; `make check-clock-tree` at SS |
| clock skew | 60 ps in a partition, 120 ps across the block | 39.0 ps alone, 41.7 ps in place (1.3: 34.9, 34.2) | 59.4 ps across the block at SS, the divider register counted (1.3: 62.0 without it) | sign-off, clocks; `make check-clock-tree` |
| partition clock pins (hop budget) | within 8 ps at every corner | | 4.0, 3.6 and 3.4 ps at SS, TT and FF (1.3: 2.1, 3.4, 5.5) | `make check-clock-tree` |
| static IR drop per rail, at the 1.6 GHz workload | 0.5% partition, 2.5% top, 3% in all | 0.494% VDD, 0.497% VSS (1.3: 0.418%, 0.412%) | 1.582% VDD, 1.613% VSS (1.3: 1.717%, 1.721%) | sign-off, ir; `make check-ir-total` (2.076% and 2.109% in all; 1.3: 2.135% and 2.132%) |
| power at the 1.6 GHz workload | | 128.4 mW (1.3: 128.7) | 790.6 mW with six partitions (1.3: 793.4) | sign-off, power |
| SLVT share of cells | at most 35% | 21.8% (1.3: 13.3%) | 9.5% | `make check-vt` (20.9% in all) |
| throughput, sustained workload | 0.83 bytes per walker per cycle, 20 per cycle | | 0.932 and 22.36 | testbench `+test=workload` |
| bank conflicts, sustained workload | | | 0.84% of requests lost, 0.119 per 100 bytes | `make bench-requests` (release 1.0; the walk is unchanged) |
| walk loop | 4 cycles to the macro pins | | held in every run | loop-bound assertion in the RTL |
| equivalence, last netlist against the RTL | proved | proved | proved | sign-off, equiv; `make partition-equiv top-equiv` in CI |
| withdrawn memory shapes | none | none | none | `make check-withdrawn`, the hand-off check |
| outline | 2:1 top, 62% partition at the start; die at most 26,700 and 206,200 um2 | 195.4 x 136.4 um (26,639 um2) | 642.1 x 321.0 um (206,121 um2) | sign-off, placement and goals |
| cells | about 300,000 as placed; 330,000 aimed at in 1.1 | 46,482 synthesized, 53,849 placed (1.3: 53,967) | 16,585 synthesized, 27,377 placed (1.3: 27,880) | sign-off, size |
| coverage, mutants | 90%; 85% of 30 and 70% of 20 | 100% lines and branches; 29 of 30 and 17 of 20 | 100% lines and branches; 28 of 30 and 19 of 20 | sign-off, coverage and mutants |
| DRC, LVS, router markers | none beyond a stock block's | none | none | sign-off, drc, lvs, routing |
| hand-off views against the layout | agree within 2.0 ps | 2,168 arcs, at most 0.70 ps apart (1.3: 1.11) | FAIL: `segment_valid` and `state_ready` hold 2.5 to 5.1 ps more in the views than in the layout at the three corners (view pessimistic); every other arc within 0.75 ps | `make handoff`; `signoff/pending` |
| two engines from the hand-off alone | every pin and supply pin reached, views and netlist agree within 2.0 ps | | both engines placed, routed and joined to the trial's grid (714 supply pin shapes), GDS merged; timing check FAIL on the same two hold arcs in both engines (12 readings), every other port agreeing or explained, with 279 pins over the views' slew or load limit on the trial's unrepeated wires | `make drop-in`; `signoff/pending` |
| longest unrepeated south-edge wire | within the views' slew and load limits | | M4 at SS: 170 to 235 um; M6 at SS: 200 to 315 um; clk on M7: 195 um at SS (`build/south_wires/report.txt`; integration notes) | `make south-wires` |

The six partitions and the top come to 295,477 synthesized cells and 350,471 placed ones
(without taps, fill and macros), against 351,682 in release 1.3. That is 17% over the plan's
300,000 and misses the 330,000 that release 1.1 aimed at. *Match engine specification*, section
Placed size, gives every class and what limits the rest (the tables of `runs/placed_cells_*.txt`
are those of release 1.2; `make placed-cells` was not run on 1.3 or 1.4). Five walkers would only
add cells, and three cannot reach 20 bytes per cycle, so the sizing parameter stays at four.

The DRC deck ran on a sample of 10 um windows and left out the rules that stock cells break
(counted apart by the sign-off command). ASAP7 has no LVS deck, so LVS traced the GDS's metal and
vias to the cells' pins.

## Closed and open

Both levels are **signed off at 625 ps** (1.6 GHz) from the clean-clone run of release 1.4: the
whole sign-off ended in SIGNOFF PASS at the partition and at the top with `--record` (excerpts in
`runs/signoff_match_partition.txt` and `runs/signoff_match_engine.txt`), and flat timing, the
clock tree check, the drop sum, scan, four-state, threshold voltage share, floorplan, withdrawn
shapes, the read path and the south-edge wire report passed (`runs/clock_tree.txt`,
`runs/flat_timing.txt`, `runs/ir_total.txt`, `runs/read_path.txt`); the same layouts pass at
689.6 ps (`runs/flat_timing_689p6.txt`). The top's hand-off check and the drop-in trial's timing
check fail on two input hold arcs, listed in `signoff/pending`. `make release` passed the release
bars at both levels.

Closed in release 1.4:

- The AXI4-Lite slave takes no AW, W or AR from the control edge that takes an access's last
  transfer until its response is accepted (`rtl/control_registers.sv`; an access checker in every
  bench run and the `access_order` phase of `+test=protocol`).
- A beat ends at its byte 31 whatever its count, and a count of 0 walks one byte, so a malformed
  beat ends its segment and every later segment is answered (`rtl/walker.sv`; the `bad_length`
  phase of `+test=quiet`).
- Only the empty string hashes to 0, so a boundary whose hash was 0 is opened; blanks inside a
  boundary are hashed in both modes and only blanks before the line end are padding; a match at a
  line's first blank is kept to the line end; blanks before a parameter value are skipped
  (specification, section Boundary unit; `rtl/boundary_unit.sv`, the reference model, the
  workload case's files; the `boundary_hash`, `boundary_space` and `boundary_contexts` phases of
  `+test=directed`). Design review findings R33 to R39 came from a review of these rules; R37 and
  R39 stand as stated limitations.
- The block skew counts the divider register as a `core_clk` sink: 59.4 ps at SS against 120 ps.
  The control clock is cut from the core clock by a pulse gate that the divider register enables,
  so the divider takes the clock with the other core registers (specification, sections Clocks
  and Clock plan; findings R28 to R32).
- The state macros are scaled to each corner from the kit's own cells: delays by 1.62 to SS and
  0.66 to FF (the SRAM threshold's cells), setup checks by 1.76, hold checks by 1.87 at SS and
  1.07 at FF. The read path keeps +14.1 ps at 625 ps and +78.7 ps at 689.6 ps (`make read-path`).
- The top flow's comment on the port minimums states the budgets as they are.
- The control registers now sample core registers as they stand before the edge, in simulation as
  in silicon; before, the divided clock taken from a register let the simulator show them values
  from after the edge.

Open, and misses that we do not close:

- The top's hand-off check and the drop-in trial's timing check fail on `segment_valid` and
  `state_ready` hold: the views ask 2.5 to 5.1 ps more than the layout, beyond the 2.0 ps allowed.
  The model writer speeds up a gate's arc when two of its inputs are reached from one port,
  whatever their arrival gap, where the layout's timing does so only for inputs that arrive
  together. The views err on the safe side. Three attempts are in `runs/release_1_4.rst`.
- `make release` was not run on 1.3. On 1.4 it passed the release bars at both levels.
- Timing margins are thin: the top's setup +3.1 ps and hold +2.3 ps, flat setup +1.5 ps at SS,
  the partition's hold +4.6 ps and its read path +14.1 ps at 625 ps. The macros' heavier scaling
  raised the partition's SLVT share from 13.3% to 21.8%.
- The partition's drop is 0.497% on VSS against its 0.5% share.
- The record merge's output registers keep part of the outputs' lead through delay cells in front
  of their clock pins, and the record and state outputs' repair aims at a narrower window than the
  constraints, because flat timing reads them against a partition register without the top tree's
  reconvergence credit. A return register that the placer leaves more than 100 um from its pin is
  moved beside it.
- Placed size: 350,471 cells against the 330,000 aimed at and the plan's 300,000.
- The south-edge nets must be repeated in the chip (`make south-wires` gives each pin's limit);
  the block's south pins were not moved, and no chip grid's drop was analysed.
- The views' output tables hold loads at 0.15, 5.76, 46.08 and 92.16 fF only, so the trial's
  south-edge readings are not judged.
- Finding R21 is closed only by the check. Finding R22 is explained and not removed; `make
  view-gap` was not run on 1.3 or 1.4 (`runs/view_gap.rst` holds the release 1.2 build's figures).
- Seven mutants survive (`runs/mutant_survivors.rst`): four are proved equivalent by three
  proofs (the flag ring's, drawn at both levels, from the specification's 16-cycle reset on), and
  three change only what the specification leaves free. The walker mutant's proof rests on
  reading the RTL for the walker.
- The integration notes' trial sink arrivals and south-edge slews still give release 1.3's
  figures where they name that run.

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
