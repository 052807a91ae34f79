=============
Release notes
=============

Release 1.5
===========

Release 1.5 of the match engine is the commit that the README names. It lets a boundary that ends
in two dashes match its delimiter lines, states when a core reset ends a table access with
SLVERR, and lays both levels out again. Every limit of 1.4 stays.

What changed
------------

* Boundaries (*Match engine specification*, section Boundary unit): a delimiter line that ends in
  two dashes is searched as a close of the string without them and as a delimiter of the string
  with them, the entry nearest the top of the stack winning and a delimiter winning a tie within
  one entry. The saved state keeps its 64 bits and one encoding.
* Table accesses and a core reset (*Match engine interface*, section AXI4-Lite registers): the
  documents now give the edge up to which an access still completes normally. The RTL of the
  control side is unchanged.

For a chip that holds release 1.4
---------------------------------

* Pins, LEF and constraints: unchanged.
* GDS, netlists and views: new layouts inside the same outlines. The chip must take the 1.5 views
  and time the block again.
* Software: no change to table data or saved states. A flow in flight across the update keeps
  its state, and from then on its lines that end in two dashes are searched under both readings.

Release 1.4
===========

Release 1.4 of the match engine is the commit that the README names. It mends four faults at the
engine's ports, clocks the control domain through a pulse gate so that the divider register is
an ordinary core register, scales the state macros to each corner from the kit's own cells, and
lays both levels out again at the 1.6 GHz grade. Every limit of 1.3 stays, and the same layouts
serve the 1.45 GHz grade.

What changed
------------

* AXI4-Lite slave: an access is open from the control edge that takes its last transfer until its
  B or R is accepted, and no AW, W or AR is taken while one is open. A register access counts as
  well as a table access.
* Segments: a beat ends at its byte 31 whatever ``segment_bytes`` says, and a count of 0 walks one
  byte, so a malformed beat no longer leaves its context walking.
* Boundaries (*Match engine specification*, section Boundary unit): only the empty string hashes
  to 0, so every boundary is pushed; blanks inside a delimiter line are hashed, and only blanks
  before its line end are padding; a match found at the line's first blank is kept to the line
  end; blanks between ``boundary=`` and its value are skipped. The saved state keeps its 64 bits
  and one encoding, with hash mode 3 for a delimiter line that holds a match.
* Control clock: a clock gate passes every other core pulse, enabled by the divider register. The
  generated clock has the edges 1, 2 and 5 of ``core_clk`` (half a core period high), and its
  rising edges stand where those of release 1.3 stood, so ``control_phase`` is unchanged.
* Timing of the state macros: their typical view is scaled to SS by 1.62 and to FF by 0.66, with
  setup checks scaled by 1.76 and hold checks by 1.87 at SS and 1.07 at FF
  (``constraints/state_macro.tcl``, inlined in the hand-off's partition constraints).

For a chip that holds release 1.3
---------------------------------

* Pins and LEF: unchanged.
* GDS, netlists and views: new layouts inside the same outlines. The chip must take the 1.4 views
  and time the block again.
* Constraints: ``match_engine_func.sdc`` defines ``control_clk`` with ``-edges {1 2 5}`` on the
  buffer after the pulse gate. The chip's AXI4-Lite master keeps aligning to ``control_phase``.
* Software: table data loaded for boundary matching needs no change. Saved states of flows in
  flight across the update can hold the old hash of a boundary whose hash step met 0, and then
  miss its delimiter lines, so flows are best restarted.

Release 1.3
===========

Release 1.3 of the match engine is the commit that the README names. It closes the engine at a
1.6 GHz grade (``core_clk`` 625 ps at SS, 0.63 V, 100 C, ``control_clk`` 1,250 ps) on the frozen RTL
and testbench of release 1.0, and the same layouts serve the 1.45 GHz grade of releases 1.0 to 1.2
(``make grade-timing``). Every limit of 1.2 stays. Its layouts were built from a clean clone of
its commit with an empty build folder, and its figures are those of the runs that the README
names.

What changed
------------

* Constraints: the period stands once, in ``constraints/grade.tcl``, which both levels'
  functional constraints and the drop-in trial read. The partition's port outsides follow the
  period with their insides fixed (355.4 ps for outputs and 335.4 ps for inputs at 625 ps). The
  hand-off's constraint files carry the grade in place of the line that sources it.
* Partition: the floorplan keeps the RTL freeze's outline (195.372 x 136.350 um) rather than
  deriving it from each netlist's area.
* Top clock: the delay cells that bring the control registers level with the core registers
  stand in front of the divider, which takes the clock about 150 ps after the pin; the layout's
  last round trims below the select; the partition taps are trimmed by tap size, and no tap is
  delayed for the table bus any more.
* Top placement: the reset unit's registers but the control phase and the gates between the
  reset samplers and their loads stand beside the samplers; each core scan chain ends on a
  register clocked at the mean.
* Top repair round: the constraints are read again after the clock balance; the repair on routes
  aims 30 ps beyond setup; the record and state outputs' hold aims 25 ps beyond the constraints;
  the control phase register keeps the lead into its port; open partition outputs at the row ends
  are left alone.
* ``make south-wires`` gives the chip the longest unrepeated wire from each south pin (below).

For a chip that holds release 1.2
---------------------------------

* Pins and LEF: unchanged. Both levels' abstracts give the same outline and the same signal and
  supply pins as in 1.2, and the built pin order equals ``doc/match_engine_pins.txt``.
* GDS: new layouts inside the same outline and pins.
* Constraints: the period is 625 ps, and ``match_engine_func.sdc`` in the hand-off carries the
  grade file's lines in place of the line that sources it. ``CORE_PERIOD_PS`` there gives 689.6 ps
  for the slower grade; the port budgets in ps are those of 1.2 at both grades.
* Port timing: the arcs move with the new layouts, so the chip must take the 1.3 views and time the
  block again. The views serve both grades. The top's view stands 2.14 ps from its layout on one
  arc (``segment_valid`` hold at FF), against the 2.0 ps that the hand-off check allows.
* Clock insertion: the latest sink of the top's view at 20 ps of slew moved from 470.38 to
  459.57 ps at SS, 362.36 to 353.57 ps at TT and 300.74 to 292.90 ps at FF. The chip's root must be
  balanced again, on the mean arrival that ``match_engine_clock.txt`` gives.
* Supply current: at the 1.6 GHz workload the block draws 793.4 mW at the typical corner (733.4 mW
  at 1.45 GHz in 1.2), 1.259 A per rail at 0.63 V, and its own drop is 1.717% on VDD and 1.721% on
  VSS at the top (2.135% and 2.132% with the partition), which leaves the chip 0.865% and 0.868%.
  At 1.45 GHz the current is lower by the clock ratio on the dynamic part.


Release 1.2 of the match engine is the commit that the README names. It adds ``make drop-in``,
which places two engines in a trial outline from the hand-off alone, and mends in the block
what that trial found. The RTL, the testbench and every limit of 1.1 stay. Its layouts were built
from a clean clone of its commit with an empty build folder, and its figures are those of the runs
that the README names.

What changed
------------

* Top pins: every side pin is on M4 (174 were on M6), so an engine mirrored about x can stand
  with every pin on the platform's tracks. The pins keep their places and their order.
* Top supply pins: the M9 straps run to the north and south edges of the outline, and the
  abstract leaves M9 open to them, so a chip grid can join them.
* Both levels move the first cell behind each input to its pin, and the top the last cell ahead
  of each output, so the Liberty views follow the layout at any load the tables hold.
* The top's reset samplers and the record merge's reset keep part of the lead that their paths
  need, and stand within the port skew through delay cells in front of their clock pins.
* The partition feeds again, on global routes, each macro that arrives before the earliest word
  register.
* The top's GDS fills the partition's cell from the partition's GDS without a second copy of the
  cells that both share, and no longer carries the floorplan's soft blockages on layer 31/0.
* The top's hand-off folder carries the partition's three Liberty views, which its netlist needs,
  and ``match_engine_clock.txt`` with the mean register arrival by corner, clock and clk slew.
* ``make placed-cells`` counts the repair round's clock delay cells (``eco_clock_*``) with the
  clock tree.

For a chip that holds release 1.1
---------------------------------

* Pins: the 174 side pins that were on M6 are on M4 at the same centres, so the pin order file
  and the LEF changed. Every pin keeps its edge, centre and order.
* LEF: the side pins' layers, the supply pins' length (now the outline's height) and the
  obstruction, which no longer covers M9, changed. The outline is the same.
* GDS: the same outline and pins as the LEF. Each library cell is held once.
* Port timing: the arcs move with the new layouts, so the chip must take the 1.2 views and time
  the block again.
* Clock insertion: the latest sink of the top's view at 20 ps of slew moved from 447.88 to
  470.38 ps at SS, 338.91 to 362.36 ps at TT and 281.49 to 300.74 ps at FF. The chip's root must be
  balanced again, on the mean arrival that ``match_engine_clock.txt`` gives.

Release 1.1
===========

Release 1.1 of the match engine is the commit that the README names. It recovers cells that
layout added in release 1.0 and keeps the RTL, the testbench and every limit of 1.0. Its layouts
were built from a clean clone of its commit with an empty build folder, and its figures are those
of the runs that the README names.

What changed
------------

* The partition's port hold minimums are -20 ps on outputs and +15 ps on inputs (were -30 ps on
  both), derived in the specification's section I/O budgets from the top's tree. The partition's
  timing views change accordingly, and the top now pads its own paths into and out of the
  partitions against them.
* The top's tree reaches each column's tap through a feed buffer over equal wire, so the six
  partition clock pins meet within 8 ps at every corner, which the clock tree check now holds.
* Timing-driven placement at both levels keeps none of its interim buffers, the partition's
  clock leaves take up to 64 sinks, each macro's clock buffer is chosen among more feeds, the top
  restitches its scan chains leaf by leaf after the tree, and the top's hold repair may use the
  largest delay cell. The top's reset samplers stand beside the divider.
* Placed cells: 339,758 against 367,850 (6 x 52,639 + 23,924 against 6 x 56,700 + 27,650).
* The documents pass a docutils check in ``make test``, and the five equivalent mutants have
  proofs that ``make mutant-proofs`` runs.

For a chip that holds release 1.0
---------------------------------

* Pins: the top's pin order and pin shapes are unchanged. The built pin order equals
  ``doc/match_engine_pins.txt``, and the top's and the partition's LEF abstracts are the same files
  as in 1.0.
* LEF: unchanged, as above, since neither floorplan changed.
* Port timing: the top's ports keep their budgets, but their arcs in the Liberty views move with
  the new layout, so the chip must take the 1.1 views and time the block again.
* Clock insertion: the latest sink of the top's view at 20 ps of slew moved from 472.17 to
  447.88 ps at SS, 357.06 to 338.91 ps at TT and 299.48 to 281.49 ps at FF. The chip's clock root
  must be balanced again to these figures.

Release 1.0
===========

Release 1.0 of the match engine is commit 8045ac2. Its layouts were built from a clean clone of
that commit with an empty build folder, and its figures are those of the release runs named in the
README. Later commits change only documents and run records.

What the release holds
----------------------

* The RTL of the top (``match_engine``) and the partition (``match_partition``), frozen at commit
  5328076 with one change since (the partition's loop assertions arm after a held reset).
* The reference model, the self-checking testbench with 12 runs (the sustained workload among
  them), the scan shift and four-state benches, and the request counters of the state-to-macro note.
* Constraints by level and mode (``constraints/``), and the layout flow by stage for both levels,
  with an ECO round on each routed database (``flow/``).
* The sign-off configurations and the locked limits (``signoff/``), and the project's own checks
  (``scripts/``), each seen to fail on a bad input in ``tests/cases/``.
* ``make handoff``, which writes for each level the GDS, the LEF abstract, Liberty at the slow,
  typical and fast corners, the netlist, the SPEF and the SDC of each mode, with the top's pin
  order (``doc/match_engine_pins.txt``) and these notes, and then checks the views against each
  other and against the final layout's own timing.
* The specification, interface, integration notes, design review, throughput note and the
  state-to-macro note (``doc/``).

Known limitations
-----------------

* The state macros have a typical-only timing view, so every path through them is an estimate at
  the slow and fast corners, and their power is the 2.0 mW per macro that the limits give.
* ASAP7 has no sign-off decks. The DRC deck is the flow's, run on a sample of 10 um windows (56 of
  280 in the partition and 429 of 2,145 at the top), and it leaves out the rules that stock cells
  break. LVS traces the GDS's metal and vias to the cells' pins and extracts no device.
* The top's Liberty views give every arc relative to ``clk`` rising. The five AXI4-Lite outputs
  that both clocks launch carry the earliest and latest arc over both clocks, and the chip must
  time the AXI4-Lite port against ``control_clk`` as the integration notes say.
* The placed size is 367,850 cells, 23% over the 300,000 of the plan. The specification's section
  Placed size gives the accounting by class and what limits it.
* The partition's flow times the scan ports with ``scan_en`` free in one session, and only the
  top's flow times and repairs each mode against its own constraints. Per-mode repair in the
  partition cost 7 to 11 ps of setup at sign-off on the item inputs.
* Nine mutants survive the mutant runs, four in the partition and five at the top. Five are
  taken as equivalent, four of them by reasoning alone, and four change an outcome that the
  interface leaves free (``own_credit`` survives at both levels). ``runs/mutant_survivors.rst``
  gives each with its reason.
* The suggested placement of two engines on one chip has not been laid out.

Open items
----------

See the README's section Closed and open, which is kept current with the runs.
