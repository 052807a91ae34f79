# LAST STAGES
# The partition's last database is its ECO round, which make builds when it is missing. The
# top's is the latest stage that exists, or else the route, so a top that does not route yet
# is judged as far as it goes.
LAYOUT_STAGES := 2_floorplan 3_place 4_cts 5_route 6_eco
latest_stage = $(or $(lastword $(foreach stage,3_place 4_cts 5_route 6_eco,$(if $(wildcard $(1)/$(stage).odb),$(stage)))),6_eco)
stages_through = $(if $(1),$(firstword $(1)) $(if $(filter $(2),$(firstword $(1))),,$(call stages_through,$(wordlist 2,$(words $(1)),$(1)),$(2))))

PARTITION_LAST_STAGE := 6_eco
TOP_LAST_STAGE := $(call latest_stage,$(TOP_DIR))

# NETLISTS
NETLIST_DIR := build/netlists
PARTITION_LAST_NETLIST := $(NETLIST_DIR)/$(PARTITION)/$(PARTITION_LAST_STAGE).v
TOP_LAST_NETLIST := $(NETLIST_DIR)/$(TOP)/$(TOP_LAST_STAGE).v

define netlist_rule
$(NETLIST_DIR)/$(1)/%.v: $(2)/%.odb scripts/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	env NETLIST_DB=$$< NETLIST_FILE=$$@.partial $$(LAYOUT_RUN) scripts/write_netlist.tcl > $$(@:.v=.log) 2>&1 \
	  || { tail -20 $$(@:.v=.log); exit 1; }
	mv $$@.partial $$@
endef
$(eval $(call netlist_rule,$(PARTITION),$(PARTITION_DIR)))
$(eval $(call netlist_rule,$(TOP),$(TOP_DIR)))

.PHONY: test checks-bad check-floorplan-partition check-floorplan-top check-reports-partition check-reports-top \
  check-vt check-withdrawn-top check-flat-timing check-clock-tree check-ir-total signoff signoff-partition-levels \
  signoff-top-levels release signoff-run-partition signoff-run-top signoff-checks handoff handoff-partition handoff-top \
  handoff-notes handoff-pin-order handoff-pin-order-committed handoff-check handoff-check-partition handoff-check-top \
  handoff-check-bad check-docs view-gap grade-timing south-wires read-path

# CI
test:
	scripts/ci_test.sh

# FLOORPLAN AND SCAN TARGETS
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

check-floorplan-partition: $(PARTITION_DIR)/3_place.odb
	scripts/check_floorplan.py $(PARTITION_DIR)/3_place.def --lef $(PLATFORM_LEFS) --settings $(PARTITION_FLOW) \
	  --floorplan $(PARTITION_DIR)/2_floorplan.def

check-floorplan-top: $(TOP_DIR)/3_place.odb
	scripts/check_floorplan.py $(TOP_DIR)/3_place.def --lef $(PLATFORM_LEFS) $(PARTITION_LEF) --settings $(TOP_FLOW)

# FLOW REPORTS
FLOW_MESSAGES := tools/flow_messages.txt
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-reports-partition: $(PARTITION_DIR)/$(PARTITION_LAST_STAGE).odb
	scripts/check_flow_reports.py $(PARTITION) --stages $(call stages_through,$(LAYOUT_STAGES),$(PARTITION_LAST_STAGE)) \
	  --lef $(TECH_LEF) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef --messages $(FLOW_MESSAGES)

check-reports-top: $(TOP_DIR)/$(TOP_LAST_STAGE).odb
	scripts/check_flow_reports.py $(TOP) --stages $(call stages_through,$(LAYOUT_STAGES),$(TOP_LAST_STAGE)) \
	  --lef $(TECH_LEF) $(PARTITION_LEF) --messages $(FLOW_MESSAGES) --modes func shift

# DOCUMENTS
# Every tracked document must parse without a docutils warning, except the bad input that is
# written to fail.
DOCS_BAD_INPUT := tests/cases/documents/broken_table.rst

check-docs:
	scripts/check_docs.py $$(git ls-files '*.rst' ':!$(DOCS_BAD_INPUT)')

# THRESHOLD VOLTAGE SHARE
check-vt: $(PARTITION_LAST_NETLIST) $(TOP_LAST_NETLIST)
	scripts/check_vt.py $^

# WITHDRAWN SHAPES AT THE TOP
check-withdrawn-top:
	scripts/check_withdrawn.sh $(wildcard $(TOP_DIR)/synth.v $(TOP_DIR)/*.def $(TOP_DIR)/*.gds)

# PLACED CELLS
# Each level's final database is counted by class into a table under runs/. The commit named
# is the checkout's at counting time, marked when the flow's inputs have changes beside it.
PLACED_CELL_TABLES := runs/placed_cells_$(PARTITION).txt runs/placed_cells_$(TOP).txt
COUNT_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- flow constraints rtl tools),+changes)
COUNT_SCRIPT := scripts/count_placed_cells.tcl

define placed_cells_rule
runs/placed_cells_$(1).txt: $(2) $(COUNT_SCRIPT)
	@mkdir -p build/placed_cells
	env COUNT_DB=$$< COUNT_TABLE=$$@ COUNT_COMMIT=$$(COUNT_COMMIT) $$(LAYOUT_RUN) $(COUNT_SCRIPT) \
	  > build/placed_cells/$(1).log 2>&1 || { tail -20 build/placed_cells/$(1).log; exit 1; }
endef
$(eval $(call placed_cells_rule,$(PARTITION),$(PARTITION_DIR)/$(PARTITION_LAST_STAGE).odb))
$(eval $(call placed_cells_rule,$(TOP),$(TOP_DIR)/$(TOP_LAST_STAGE).odb))

.PHONY: placed-cells
placed-cells: $(PLACED_CELL_TABLES)

# FLAT TIMING, CLOCK TREE AND IR TOTAL
# These read what the sign-off runs wrote: each level's final netlist, its parasitics and its report.
SIGNOFF_RUN_DIR := build/signoff-runs
FLAT_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RUN_DIR=$(SIGNOFF_RUN_DIR) $(LAYOUT_RUN)

check-flat-timing:
	$(FLAT_RUN) scripts/flat_timing.tcl

check-clock-tree:
	$(FLAT_RUN) scripts/check_clock_tree.tcl

# The top's slack through every partition pin on the partitions' views (as its sign-off reads
# them) against flat timing, at each corner: a report of how far the views stand from the
# layout, which the flat timing check judges.
# VIEW_GAP_PATHS names pins whose hold paths are written out in full in each session, and
# VIEW_GAP_FOCUS globs of pins whose gaps the report also gives on their own.
VIEW_GAP_DIR := build/view_gap
VIEW_GAP_PATHS ?=
VIEW_GAP_FOCUS ?= u_partition_4/table_response_*
view-gap:
	env PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RUN_DIR=$(SIGNOFF_RUN_DIR) PARTITION_VIEW_DIR=$(FINAL_VIEW_DIR) \
	  GAP_DIR=$(VIEW_GAP_DIR) GAP_PATHS="$(VIEW_GAP_PATHS)" $(LAYOUT_RUN) scripts/view_gap.tcl
	scripts/view_gap.py $(VIEW_GAP_DIR) $(addprefix --focus ,$(VIEW_GAP_FOCUS)) > $(VIEW_GAP_DIR)/report.txt || { cat $(VIEW_GAP_DIR)/report.txt; exit 1; }
	cat $(VIEW_GAP_DIR)/report.txt

# THE 1.45 GHZ GRADE
# The same layouts timed at the slower grade's period: the sign-off's slack check (setup and hold
# in both modes at every corner) at both levels, and flat timing across the hierarchy on those
# runs. Each run writes its own folder, so the signed-off runs stay as they are.
GRADE_PERIOD ?= 689.6
GRADE_RUN_DIR := build/grade-runs
grade-timing:
	env CORE_PERIOD_PS=$(GRADE_PERIOD) signoff run signoff/$(PARTITION).toml --only slack -j $(SIGNOFF_CORES) \
	  --out $(GRADE_RUN_DIR)/$(PARTITION)
	env CORE_PERIOD_PS=$(GRADE_PERIOD) signoff run signoff/$(TOP).toml --only slack -j $(SIGNOFF_CORES) \
	  --out $(GRADE_RUN_DIR)/$(TOP)
	env CORE_PERIOD_PS=$(GRADE_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RUN_DIR=$(GRADE_RUN_DIR) \
	  $(LAYOUT_RUN) scripts/flat_timing.tcl | tee $(GRADE_RUN_DIR)/flat_timing.txt

# THE READ PATH
# The state macros' read path at both grades, on the partition's sign-off run.
READ_PATH_DIR := build/read_path
STA_RUN = sta -threads 4 -no_init -no_splash -exit
read-path:
	@mkdir -p $(READ_PATH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RUN_DIR=$(SIGNOFF_RUN_DIR) $(STA_RUN) scripts/read_path.tcl \
	  > $(READ_PATH_DIR)/read_path_625.txt || { tail -5 $(READ_PATH_DIR)/read_path_625.txt; exit 1; }
	env CORE_PERIOD_PS=$(GRADE_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RUN_DIR=$(SIGNOFF_RUN_DIR) $(STA_RUN) \
	  scripts/read_path.tcl > $(READ_PATH_DIR)/read_path_$(subst .,p,$(GRADE_PERIOD)).txt \
	  || { tail -5 $(READ_PATH_DIR)/read_path_$(subst .,p,$(GRADE_PERIOD)).txt; exit 1; }
	grep -h '^READ PATH' $(READ_PATH_DIR)/read_path_*.txt

check-ir-total:
	scripts/check_ir_total.py $(SIGNOFF_RUN_DIR)/$(PARTITION)/report.json $(SIGNOFF_RUN_DIR)/$(TOP)/report.json

# OWN CHECKS ON BAD INPUTS
# Each check must fail, and for the reason that its bad input was written to show.
BAD_DIR := build/checks/bad
CHECKS_BAD := checks-bad-withdrawn checks-bad-floorplan checks-bad-vt checks-bad-ir checks-bad-flat-timing \
  checks-bad-clock-tree checks-bad-flow-reports scan-shift-partition-bad scan-shift-top-bad fourstate-bad \
  partition-equiv-bad checks-bad-docs mutant-proof-bad checks-bad-view-gap checks-bad-south-wires \
  checks-bad-hop-fifo-proof
FLAT_BAD_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_NETLIST=$(BAD_DIR)/flat_hierarchy/match_partition.v \
  TOP_NETLIST=$(BAD_DIR)/flat_hierarchy/match_engine.v PARTITION_SPEF=none TOP_SPEF=none \
  FLAT_SDC=$(BAD_DIR)/flat_hierarchy/func.sdc FLAT_MODE=func FLAT_CORNER=SS

.PHONY: $(CHECKS_BAD)

checks-bad:
	$(MAKE) -k $(CHECKS_BAD)

checks-bad-withdrawn:
	tests/cases/withdrawn_shape/make_bad_input.sh $(BAD_DIR)/withdrawn.v
	! scripts/check_withdrawn.sh $(BAD_DIR)/withdrawn.v > $(BAD_DIR)/withdrawn.log 2>&1
	grep -A1 'names withdrawn shapes' $(BAD_DIR)/withdrawn.log | grep fakeram_256x64

checks-bad-docs:
	@mkdir -p $(BAD_DIR)
	! scripts/check_docs.py $(DOCS_BAD_INPUT) > $(BAD_DIR)/docs.log
	grep -E '^  $(DOCS_BAD_INPUT):6: \(ERROR/3\) .*"list-table".*row 2 does not contain the same number of items' \
	  $(BAD_DIR)/docs.log
	test "$$(grep -c '^  ' $(BAD_DIR)/docs.log)" -eq 1

checks-bad-view-gap:
	tests/cases/view_gap/make_bad_input.py $(BAD_DIR)/view_gap
	! scripts/view_gap.py $(BAD_DIR)/view_gap > $(BAD_DIR)/view_gap/check.log 2>&1
	grep -E '^FAIL TT u_partition_1/table_response_valid: hold path in one reading only' $(BAD_DIR)/view_gap/check.log
	grep -E '^FAIL .*/flat_FF.txt:2: unreadable line' $(BAD_DIR)/view_gap/check.log

# The views' check fails before any timing session, so it needs no hand-off.
checks-bad-south-wires: build/platform/asap7.done
	@rm -rf $(BAD_DIR)/south_wires
	tests/cases/south_wires/make_bad_input.py $(BAD_DIR)/south_wires
	! env SOUTH_LEF=$(BAD_DIR)/south_wires/match_engine.lef SOUTH_VIEW_DIRS=$(BAD_DIR)/south_wires/views \
	  SOUTH_DIR=$(BAD_DIR)/south_wires/run $(SOUTH_WIRES_RUN) > $(BAD_DIR)/south_wires/check.log
	grep -E '^FAIL slow .*/match_engine_slow.lib: south pin s_axi_awvalid has no max_transition, and the library has no default_max_transition$$' \
	  $(BAD_DIR)/south_wires/check.log
	grep -E '^FAIL fast .*/match_engine_fast.lib:[0-9]+: cannot read "max_capacitance : 92.16O00;"$$' \
	  $(BAD_DIR)/south_wires/check.log
	test "$$(grep -c '^FAIL' $(BAD_DIR)/south_wires/check.log)" -eq 2
	test ! -e $(BAD_DIR)/south_wires/run/report.txt

checks-bad-floorplan: $(PARTITION_DIR)/3_place.odb
	tests/cases/floorplan/make_bad_input.py $(PARTITION_DIR)/3_place.def $(BAD_DIR)/floorplan/3_place.def
	! scripts/check_floorplan.py $(BAD_DIR)/floorplan/3_place.def --lef $(PLATFORM_LEFS) --settings $(PARTITION_FLOW) \
	  --floorplan $(PARTITION_DIR)/2_floorplan.def > $(BAD_DIR)/floorplan/check.log
	grep -E '^FAIL memory orientation' $(BAD_DIR)/floorplan/check.log
	grep -E '^FAIL pin channel keep-out' $(BAD_DIR)/floorplan/check.log
	grep -E '^FAIL pin sides .*beat_in_valid on E' $(BAD_DIR)/floorplan/check.log
	grep -E '^FAIL scan chains' $(BAD_DIR)/floorplan/check.log

checks-bad-vt:
	tests/cases/vt_share/make_bad_input.py $(BAD_DIR)/vt_share
	! scripts/check_vt.py $(BAD_DIR)/vt_share/match_partition.v $(BAD_DIR)/vt_share/match_engine.v > $(BAD_DIR)/vt_share/check.log
	grep -E '^match_partition .*FAIL over 35%' $(BAD_DIR)/vt_share/check.log

checks-bad-ir:
	tests/cases/ir_total/make_bad_input.py $(BAD_DIR)/ir_total
	! scripts/check_ir_total.py $(BAD_DIR)/ir_total/match_partition.json $(BAD_DIR)/ir_total/match_engine.json \
	  > $(BAD_DIR)/ir_total/check.log
	grep -E '^VDD .*FAIL over 3%' $(BAD_DIR)/ir_total/check.log

checks-bad-flat-timing: build/platform/asap7.done
	tests/cases/flat_hierarchy/make_bad_input.py $(BAD_DIR)/flat_hierarchy
	! $(FLAT_BAD_ENV) $(LAYOUT_RUN) scripts/flat_timing.tcl > $(BAD_DIR)/flat_hierarchy/timing.log 2>&1
	grep -E '^FAIL u_partition_3/beat_in_\* +setup +-' $(BAD_DIR)/flat_hierarchy/timing.log

checks-bad-clock-tree: build/platform/asap7.done
	tests/cases/flat_hierarchy/make_bad_input.py $(BAD_DIR)/flat_hierarchy
	! $(FLAT_BAD_ENV) $(LAYOUT_RUN) scripts/check_clock_tree.tcl > $(BAD_DIR)/flat_hierarchy/clock_tree.log 2>&1
	grep -E '^FAIL core_clk skew across the block' $(BAD_DIR)/flat_hierarchy/clock_tree.log
	grep -E '^FAIL partition clock pins' $(BAD_DIR)/flat_hierarchy/clock_tree.log

checks-bad-flow-reports:
	tests/cases/flow_reports/make_bad_input.py $(BAD_DIR)/flow_reports
	! scripts/check_flow_reports.py $(PARTITION) --dir $(BAD_DIR)/flow_reports/$(PARTITION) \
	  --stages 2_floorplan 3_place 4_cts 5_route --lef $(BAD_DIR)/flow_reports/macro.lef --messages $(FLOW_MESSAGES) \
	  --pending $(BAD_DIR)/flow_reports/pending > $(BAD_DIR)/flow_reports/check.log
	for item in unconstrained unmatched macros supply unrouted drc setup hold; do \
	  grep -E "^FAIL $$item " $(BAD_DIR)/flow_reports/check.log || exit 1; \
	done
	! scripts/check_flow_reports.py $(TOP) --dir $(BAD_DIR)/flow_reports/$(TOP) --stages 5_route 6_eco \
	  --lef $(BAD_DIR)/flow_reports/macro.lef --messages $(FLOW_MESSAGES) --modes func shift \
	  --pending $(BAD_DIR)/flow_reports/pending > $(BAD_DIR)/flow_reports/check_modes.log
	grep -E "^FAIL setup " $(BAD_DIR)/flow_reports/check_modes.log
	grep -E "^ +mode func: worst setup slack -4.2 ps" $(BAD_DIR)/flow_reports/check_modes.log
	grep -E "^ +mode shift: worst hold slack -1.5 ps" $(BAD_DIR)/flow_reports/check_modes.log
	grep -E "^2 failed" $(BAD_DIR)/flow_reports/check_modes.log

# SIGN-OFF
# Every level is built to GDS, the partition through its ECO, and the command runs whole on the
# partition and then on the top. The top is built in a make of its own, which then finds the
# partition's final views. The project's own checks, the hand-off, the south-edge wire report, the drop-in trial and the
# timing at the 1.45 GHz grade follow, and every step runs even after one fails. Each run records its figures in runs/signoff.csv. The release is the same
# build with the release bars (make release), which compares its figures with the committed record
# and so cannot write it.
signoff:
	$(MAKE) signoff-partition-levels
	$(MAKE) signoff-top-levels TOP_PARTITION_VIEWS=final
	$(MAKE) -k signoff-run-partition signoff-run-top signoff-checks read-path handoff south-wires drop-in grade-timing \
	  TOP_PARTITION_VIEWS=final

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

signoff-partition-levels: $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/6_eco.odb $(PARTITION_DIR)/6_final.gds \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(corner).done)

signoff-top-levels: $(TOP_DIR)/synth.v $(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_final.gds

SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?= --record

signoff-run-partition:
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN_DIR)/$(PARTITION)

signoff-run-top:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN_DIR)/$(TOP)

signoff-checks:
	$(MAKE) -k check-flat-timing check-clock-tree check-ir-total scan-shift-partition scan-shift-top fourstate \
	  check-vt check-floorplan-partition check-floorplan-top check-withdrawn check-withdrawn-top

# HAND-OFF
# The views of each level as they stand, whether or not the level is signed off yet, named
# after the level, with the top's pin order and the notes that the chip needs.
HANDOFF_DIR := build/handoff
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_PARTITION_TIMING := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECK_DIR)/$(PARTITION)_$(corner).txt)
HANDOFF_TOP_TIMING := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_CHECK_DIR)/$(TOP)_$(corner).txt)
PARTITION_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(PARTITION)_$(corner).lib)
TOP_VIEW_LEF := $(TOP_DIR)/views/$(TOP).lef
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/$(TOP)_$(corner).lib)
HANDOFF_NOTES := doc/integration.rst doc/interface.rst doc/state_banks.rst doc/throughput.rst
PIN_ORDER := doc/$(TOP)_pins.txt

# Arguments: level, GDS, netlist, SPEF. The constraints go out with the grade file and the state
# macros' corner scaling in place of the lines that source them, so that they stand alone.
define handoff_copy
rm -rf $(HANDOFF_DIR)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1)
cp $(2) $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(3) $(HANDOFF_DIR)/$(1)/$(1).v
cp $(4) $(HANDOFF_DIR)/$(1)/$(1).spef
for mode in func shift; do \
  sed -e '/^source constraints\/grade.tcl$$/{r $(GRADE)' -e 'd}' -e '/^source constraints\/state_macro.tcl$$/{r $(STATE_MACRO)' -e 'd}' \
    constraints/$(1)/$$mode.sdc > $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; \
done
! grep -n '^source constraints/' $(HANDOFF_DIR)/$(1)/$(1)_*.sdc
endef

handoff: handoff-partition handoff-top handoff-notes
	$(MAKE) handoff-check
	cd $(HANDOFF_DIR) && { git -C $(CURDIR) log -1 --format='commit %H'; \
	  git -C $(CURDIR) status --porcelain --untracked-files=no | sed 's/^/changed /'; \
	  find . -type f ! -name manifest.txt | sort | xargs sha256sum; } > manifest.txt

handoff-partition: $(PARTITION_DIR)/6_final.gds $(PARTITION_LAST_NETLIST) $(PARTITION_DIR)/$(PARTITION_LAST_STAGE).spef \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(corner).done)
	$(call handoff_copy,$(PARTITION),$(PARTITION_DIR)/6_final.gds,$(PARTITION_LAST_NETLIST),$(PARTITION_DIR)/$(PARTITION_LAST_STAGE).spef)
	cp $(PARTITION_DIR)/views/$(PARTITION).lef $(PARTITION_VIEW_LIBS) $(HANDOFF_DIR)/$(PARTITION)/

# The top's netlist holds the partition as a cell, so the partition's Liberty views go with it.
# The port budgets count from each clock's mean register arrival, which no view carries, so the
# hand-off timing's figures of it go along in a file of their own.
handoff-top: $(TOP_DIR)/6_final.gds $(TOP_LAST_NETLIST) $(TOP_DIR)/$(TOP_LAST_STAGE).spef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/$(corner).done) $(PARTITION_VIEW_LIBS) scripts/pin_order.py \
  $(HANDOFF_TOP_TIMING)
	$(call handoff_copy,$(TOP),$(TOP_DIR)/6_final.gds,$(TOP_LAST_NETLIST),$(TOP_DIR)/$(TOP_LAST_STAGE).spef)
	missing=0; \
	for view in $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS); do \
	  if [ -f $$view ]; then cp $$view $(HANDOFF_DIR)/$(TOP)/; else echo "missing $$view"; missing=1; fi; \
	done; \
	exit $$missing
	cp $(PARTITION_VIEW_LIBS) $(HANDOFF_DIR)/$(TOP)/
	{ echo "# Mean register arrival by corner, clock and clk slew in ps, without derates, written by"; \
	  echo "# scripts/handoff_timing.tcl on the final layout of $(TOP)"; \
	  cat $(HANDOFF_TOP_TIMING:.txt=_clock.txt); } > $(HANDOFF_DIR)/$(TOP)/$(TOP)_clock.txt
	scripts/pin_order.py $(HANDOFF_DIR)/$(TOP)/$(TOP).lef $(TOP) $(HANDOFF_DIR)/$(TOP)/$(notdir $(PIN_ORDER))

handoff-notes: $(HANDOFF_NOTES)
	rm -rf $(HANDOFF_DIR)/doc
	mkdir -p $(HANDOFF_DIR)/doc
	cp $^ $(HANDOFF_DIR)/doc/

# The committed pin order must be the one that the LEF gives. After a new top layout, take the
# built one with make handoff-pin-order and commit it.
handoff-pin-order:
	cp $(HANDOFF_DIR)/$(TOP)/$(notdir $(PIN_ORDER)) $(PIN_ORDER)

handoff-pin-order-committed:
	diff -u $(PIN_ORDER) $(HANDOFF_DIR)/$(TOP)/$(notdir $(PIN_ORDER)) \
	  || { echo "FAIL the committed $(PIN_ORDER) differs from the built one (make handoff-pin-order)"; exit 1; }

# HAND-OFF CHECK
# Each level's own timing on its final layout, one session a corner, against which the views
# are checked.
HANDOFF_TOLERANCE := 2.0
HANDOFF_TIMING_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$* HANDOFF_REPORT=$@.partial $(LAYOUT_RUN) \
  -log $(@:.txt=.log) scripts/handoff_timing.tcl > /dev/null || { tail -20 $(@:.txt=.log); exit 1; }

$(HANDOFF_CHECK_DIR)/$(PARTITION)_%.txt: $(PARTITION_DIR)/$(PARTITION_LAST_STAGE).odb \
  $(PARTITION_DIR)/$(PARTITION_LAST_STAGE).spef $(FUNC_SDC) scripts/handoff_timing.tcl
	@mkdir -p $(dir $@)
	HANDOFF_DB=$(PARTITION_DIR)/$(PARTITION_LAST_STAGE).odb HANDOFF_SPEF=$(PARTITION_DIR)/$(PARTITION_LAST_STAGE).spef \
	  HANDOFF_SDC=$(FUNC_SDC) HANDOFF_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(HANDOFF_TIMING_RUN)
	mv $@.partial $@

$(HANDOFF_CHECK_DIR)/$(TOP)_%.txt: $(TOP_DIR)/$(TOP_LAST_STAGE).odb $(TOP_DIR)/$(TOP_LAST_STAGE).spef \
  $(TOP_FUNC_SDC) $(PARTITION_VIEW_DIR)/$(PARTITION)_%.lib scripts/handoff_timing.tcl
	@mkdir -p $(dir $@)
	HANDOFF_DB=$(TOP_DIR)/$(TOP_LAST_STAGE).odb HANDOFF_SPEF=$(TOP_DIR)/$(TOP_LAST_STAGE).spef \
	  HANDOFF_SDC=$(TOP_FUNC_SDC) HANDOFF_MACRO_LIBS=$(PARTITION_VIEW_DIR)/$(PARTITION)_$*.lib $(HANDOFF_TIMING_RUN)
	mv $@.partial $@

# The partition is routed on M2 to M6 with its supply pins on M6, and the top's signals stay on
# M7 and below under its M8 and M9 supply mesh.
handoff-check: $(HANDOFF_PARTITION_TIMING) $(HANDOFF_TOP_TIMING)
	$(MAKE) -k handoff-check-partition handoff-check-top handoff-pin-order-committed

handoff-check-partition:
	scripts/check_handoff.py $(PARTITION) $(HANDOFF_DIR)/$(PARTITION) --timing $(HANDOFF_CHECK_DIR) \
	  --signal-top 6 --supply-layers M6 --tolerance $(HANDOFF_TOLERANCE)

handoff-check-top:
	scripts/check_handoff.py $(TOP) $(HANDOFF_DIR)/$(TOP) --timing $(HANDOFF_CHECK_DIR) \
	  --signal-top 7 --supply-layers M8 M9 --pin-order $(PIN_ORDER) --tolerance $(HANDOFF_TOLERANCE) \
	  --also $(notdir $(PARTITION_VIEW_LIBS)) $(TOP)_clock.txt

# The check must fail on a copy of the top's views with one fault of each kind.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

handoff-check-bad: $(HANDOFF_TOP_TIMING)
	tests/cases/handoff/make_bad_input.py $(HANDOFF_DIR)/$(TOP) $(HANDOFF_CHECK_DIR) $(HANDOFF_BAD_DIR)
	! scripts/check_handoff.py $(TOP) $(HANDOFF_BAD_DIR)/$(TOP) --timing $(HANDOFF_BAD_DIR)/timing \
	  --signal-top 7 --supply-layers M8 M9 --pin-order $(PIN_ORDER) --tolerance $(HANDOFF_TOLERANCE) \
	  > $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL netlist ports: .*segment_data is input 256 in the LEF and input 255 here' $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL slow Liberty ports: .*record_ready is output 1 in the LEF and input 1 here' $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL signal pin layers: segment_valid on M8' $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL pin order: .*edge W: order does not follow' $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL slow clock insertion: rise latest' $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL fast port timing: .*record_valid latest output' $(HANDOFF_BAD_DIR)/check.log
	grep -E '^FAIL withdrawn shapes: .*fakeram_256x64' $(HANDOFF_BAD_DIR)/check.log

# SOUTH-EDGE WIRES
# The longest wire that each south pin of the top's hand-off views drives or takes unrepeated at
# each corner, within the views' own slew and load limits, for the chip's repeater plan. The
# signal pins are given on the layers of the drop-in trial's channel and clk on its branch layer.
# The typical view is taken from the top's own views where the hand-off lacks it.
SOUTH_WIRES_DIR := build/south_wires
SOUTH_WIRES_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) SOUTH_RC=$(PLATFORM_DIR)/setRC.tcl \
  SOUTH_SDC=constraints/$(TOP)/func.sdc SOUTH_LAYERS="M2 M4 M6" SOUTH_CLOCK_LAYER=M7 SOUTH_STEP=5 SOUTH_LONGEST=1000 \
  sta -threads 1 -no_init -no_splash -exit scripts/south_wires.tcl

south-wires:
	env SOUTH_LEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).lef SOUTH_VIEW_DIRS="$(HANDOFF_DIR)/$(TOP) $(TOP_DIR)/views" \
	  SOUTH_DIR=$(SOUTH_WIRES_DIR) SOUTH_SHIFT_ONLY='scan_out*' $(SOUTH_WIRES_RUN)

include tools/equiv.mk
include tools/mutant_proofs.mk

# HOP FIFO MUTANTS
# The hop FIFO's read pointer compare is proved on a formal miter of the frozen unit and a
# mutant copy (sby, abc pdr), because a reference with the FIFO's out-of-range read index is
# refused by the equivalence proofs above. The early wrap must fail the same miter.
HOP_MITER := $(MUTANT_CASES)/hop_fifo_miter.sv

define hop_fifo_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(MUTANT_CASES)/$(1).patch rtl/hop_fifo.sv $(HOP_MITER)
	rm -rf $(MUTANT_DIR)/$(1)
	mkdir -p $(MUTANT_DIR)/$(1)/rtl
	cp rtl/hop_fifo.sv $(MUTANT_DIR)/$(1)/rtl/
	patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(MUTANT_CASES)/$(1).patch
	sed 's/^module hop_fifo #/module hop_fifo_mutant #/' $(MUTANT_DIR)/$(1)/rtl/hop_fifo.sv > $(MUTANT_DIR)/$(1)/hop_fifo_mutant.sv
	printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
	  'read -formal hop_fifo.sv hop_fifo_mutant.sv hop_fifo_miter.sv' 'prep -flatten -top hop_fifo_miter' 'techmap' 'opt' 'setundef -anyseq' '' '[files]' \
	  $(CURDIR)/rtl/hop_fifo.sv $(CURDIR)/$(MUTANT_DIR)/$(1)/hop_fifo_mutant.sv $(CURDIR)/$(HOP_MITER) \
	  > $(MUTANT_DIR)/$(1)/miter.sby
	cd $(MUTANT_DIR)/$(1) && status=0 && { timeout 600 sby -f miter.sby > sby.log 2>&1 || status=$$$$?; }; \
	  if [ $$$$status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then verdict=EQUIVALENT; \
	  elif grep -q 'DONE (FAIL' sby.log; then verdict=NOT-EQUIVALENT; else verdict=UNDECIDED; fi; \
	  echo "mutant proof of hop_fifo: $$$$verdict (sby exit $$$$status)" | tee proof.log; \
	  [ $$$$verdict = EQUIVALENT ]
endef

$(eval $(call hop_fifo_proof,hop_fifo_read_wrap))
$(eval $(call hop_fifo_proof,hop_fifo_early_wrap))

.PHONY: checks-bad-hop-fifo-proof
checks-bad-hop-fifo-proof:
	! $(MAKE) --no-print-directory mutant-proof-hop_fifo_early_wrap > /dev/null 2>&1
	grep -E '^mutant proof of hop_fifo: NOT-EQUIVALENT' $(MUTANT_DIR)/hop_fifo_early_wrap/proof.log
