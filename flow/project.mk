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
  signoff-top-levels signoff-run-partition signoff-run-top signoff-checks handoff handoff-partition handoff-top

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
	  --lef $(TECH_LEF) $(PARTITION_LEF) --messages $(FLOW_MESSAGES)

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

check-ir-total:
	scripts/check_ir_total.py $(SIGNOFF_RUN_DIR)/$(PARTITION)/report.json $(SIGNOFF_RUN_DIR)/$(TOP)/report.json

# OWN CHECKS ON BAD INPUTS
# Each check must fail, and for the reason that its bad input was written to show.
BAD_DIR := build/checks/bad
CHECKS_BAD := checks-bad-withdrawn checks-bad-floorplan checks-bad-vt checks-bad-ir checks-bad-flat-timing \
  checks-bad-clock-tree checks-bad-flow-reports scan-shift-partition-bad scan-shift-top-bad fourstate-bad \
  partition-equiv-bad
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

checks-bad-flow-reports:
	tests/cases/flow_reports/make_bad_input.py $(BAD_DIR)/flow_reports
	! scripts/check_flow_reports.py $(PARTITION) --dir $(BAD_DIR)/flow_reports/$(PARTITION) \
	  --stages 2_floorplan 3_place 4_cts 5_route --lef $(BAD_DIR)/flow_reports/macro.lef --messages $(FLOW_MESSAGES) \
	  --pending $(BAD_DIR)/flow_reports/pending > $(BAD_DIR)/flow_reports/check.log
	for item in unconstrained unmatched macros supply unrouted drc setup hold; do \
	  grep -E "^FAIL $$item " $(BAD_DIR)/flow_reports/check.log || exit 1; \
	done

# SIGN-OFF
# Every level is built to GDS, the partition through its ECO, and the command runs whole on the
# partition and then on the top. The top is built in a make of its own, which then finds the
# partition's final views. The project's own checks follow, and every step runs even after one
# fails.
signoff:
	$(MAKE) signoff-partition-levels
	$(MAKE) signoff-top-levels TOP_PARTITION_VIEWS=final
	$(MAKE) -k signoff-run-partition signoff-run-top signoff-checks

signoff-partition-levels: $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/6_eco.odb $(PARTITION_DIR)/6_final.gds \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(corner).done)

signoff-top-levels: $(TOP_DIR)/synth.v $(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_final.gds

SIGNOFF_CORES := 4

signoff-run-partition:
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUN_DIR)/$(PARTITION)

signoff-run-top:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUN_DIR)/$(TOP)

signoff-checks:
	$(MAKE) -k check-flat-timing check-clock-tree check-ir-total scan-shift-partition scan-shift-top fourstate \
	  check-vt check-floorplan-partition check-floorplan-top check-withdrawn check-withdrawn-top

# HAND-OFF
# The views of each level as they stand, whether or not the level is signed off yet, named
# after the level.
HANDOFF_DIR := build/handoff
PARTITION_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(PARTITION)_$(corner).lib)
TOP_VIEW_LEF := $(TOP_DIR)/views/$(TOP).lef
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/$(TOP)_$(corner).lib)

# Arguments: level, GDS, netlist, SPEF.
define handoff_copy
rm -rf $(HANDOFF_DIR)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1)
cp $(2) $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(3) $(HANDOFF_DIR)/$(1)/$(1).v
cp $(4) $(HANDOFF_DIR)/$(1)/$(1).spef
for mode in func shift; do cp constraints/$(1)/$$mode.sdc $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc; done
endef

handoff: handoff-partition handoff-top

handoff-partition: $(PARTITION_DIR)/6_final.gds $(PARTITION_LAST_NETLIST) $(PARTITION_DIR)/$(PARTITION_LAST_STAGE).spef \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(corner).done)
	$(call handoff_copy,$(PARTITION),$(PARTITION_DIR)/6_final.gds,$(PARTITION_LAST_NETLIST),$(PARTITION_DIR)/$(PARTITION_LAST_STAGE).spef)
	cp $(PARTITION_DIR)/views/$(PARTITION).lef $(PARTITION_VIEW_LIBS) $(HANDOFF_DIR)/$(PARTITION)/

handoff-top: $(TOP_DIR)/6_final.gds $(TOP_LAST_NETLIST) $(TOP_DIR)/$(TOP_LAST_STAGE).spef \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/views/$(corner).done)
	$(call handoff_copy,$(TOP),$(TOP_DIR)/6_final.gds,$(TOP_LAST_NETLIST),$(TOP_DIR)/$(TOP_LAST_STAGE).spef)
	missing=0; \
	for view in $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS); do \
	  if [ -f $$view ]; then cp $$view $(HANDOFF_DIR)/$(TOP)/; else echo "missing $$view"; missing=1; fi; \
	done; \
	exit $$missing

include tools/equiv.mk
