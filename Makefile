include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# LOCATIONS
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(CURDIR)/build/platform/asap7
PARTITION := match_partition
PARTITION_DIR := build/$(PARTITION)
PARTITION_FLOW := flow/$(PARTITION)
LOG_DIR := $(PARTITION_DIR)/logs
REPORT_DIR := $(PARTITION_DIR)/reports

# The partition reads every RTL file but those of the top level's own units.
TOP_RTL := $(addprefix rtl/,match_engine.sv segment_dispatcher.sv record_merge.sv control_registers.sv \
  table_bridge.sv reset_control.sv clock_divider.sv clock_mux.sv)
RTL_FILES := rtl/match_pkg.sv $(sort $(filter-out rtl/match_pkg.sv $(TOP_RTL),$(wildcard rtl/*.sv)))

# Constraints fall back to a scratch copy in build/ while constraints/ has none.
FUNC_SDC := $(firstword $(wildcard constraints/$(PARTITION)/func.sdc) $(PARTITION_DIR)/scratch/func.sdc)
SHIFT_SDC := $(firstword $(wildcard constraints/$(PARTITION)/shift.sdc) $(PARTITION_DIR)/scratch/shift.sdc)

# The grade's period and the budgets that follow from it, which every functional constraint file
# reads. The layouts are built at the committed grade only: a period from the environment serves
# the timing runs that name it (make grade-timing).
GRADE := constraints/grade.tcl
unexport CORE_PERIOD_PS

# The state macros' scaling to each corner, which the partition's constraints and flat timing read.
STATE_MACRO := constraints/state_macro.tcl

FLOW_LIBRARY := flow/lib/stage.tcl flow/lib/scan.tcl
STAGE_COMMON := $(PARTITION_FLOW)/setup.tcl $(FLOW_LIBRARY) $(GRADE) $(STATE_MACRO) $(FUNC_SDC) $(SHIFT_SDC)

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(PARTITION) STAGE_DIR=$(PARTITION_DIR) \
  REPORT_DIR=$(REPORT_DIR) FLOW_DIR=flow FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

.PHONY: all platform partition-synth partition-floorplan partition-place partition-cts \
  partition-route partition-eco partition-gds partition-views partition-picture check-withdrawn \
  check-withdrawn-bad clean-partition FORCE

all: partition-place

# PLATFORM
build/platform/asap7.key: FORCE
	@scripts/stage_key.sh $@ scripts/make_platform.sh $(PLATFORM_SOURCE)

build/platform/asap7.done: build/platform/asap7.key
	scripts/make_platform.sh $(PLATFORM_DIR)
	cp $< $@

platform: build/platform/asap7.done

# SYNTHESIS
$(PARTITION_DIR)/synth.key: build/platform/asap7.key FORCE
	@scripts/stage_key.sh $@ build/platform/asap7.key $(SYNTH_SCRIPT) tools/tools.mk $(RTL_FILES) $(GRADE) $(STATE_MACRO) $(FUNC_SDC) \
	  -- "$(TOOL_VERSIONS)" "$(SYNTH_ENV)"

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.key build/platform/asap7.done
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	env $(SYNTH_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(REPORT_DIR) SYNTH_TOP=$(PARTITION) \
	  SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$@.partial \
	  $(SYNTH_RUN) > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	scripts/check_withdrawn.sh $@.partial
	mv $@.partial $@
	scripts/cell_counts.sh $@ | tee $(REPORT_DIR)/synth_counts.rpt

partition-synth: $(PARTITION_DIR)/synth.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes an ODB and a DEF. A key is written
# after the key of the stage before, so a change reaches every later stage in one make.
define layout_stage
$(PARTITION_DIR)/$(1).key: $(PARTITION_DIR)/$(2).key FORCE
	@scripts/stage_key.sh $$@ $(PARTITION_DIR)/$(2).key $(STAGE_COMMON) $(3) -- "$(TOOL_VERSIONS)" "$(LAYOUT_ENV)"

$(PARTITION_DIR)/$(1).odb: $(PARTITION_DIR)/$(1).key $(4)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	env $(LAYOUT_ENV) $(LAYOUT_RUN) -log $(LOG_DIR)/$(1).log $(firstword $(3)) > /dev/null \
	  || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	scripts/check_withdrawn.sh $(PARTITION_DIR)/$(1).def
	test -s $$@
endef

$(eval $(call layout_stage,2_floorplan,synth,$(PARTITION_FLOW)/floorplan.tcl $(PARTITION_FLOW)/pdn.tcl,$(PARTITION_DIR)/synth.v))
$(eval $(call layout_stage,3_place,2_floorplan,$(PARTITION_FLOW)/place.tcl,$(PARTITION_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_cts,3_place,$(PARTITION_FLOW)/cts.tcl,$(PARTITION_DIR)/3_place.odb))
$(eval $(call layout_stage,5_route,4_cts,$(PARTITION_FLOW)/route.tcl,$(PARTITION_DIR)/4_cts.odb))

$(eval $(call layout_stage,6_eco,5_route,$(PARTITION_FLOW)/eco.tcl,$(PARTITION_DIR)/5_route.odb))

partition-floorplan: $(PARTITION_DIR)/2_floorplan.odb
partition-place: $(PARTITION_DIR)/3_place.odb
partition-cts: $(PARTITION_DIR)/4_cts.odb
partition-route: $(PARTITION_DIR)/5_route.odb
partition-eco: $(PARTITION_DIR)/6_eco.odb

# GDS
# The ECO round is the partition's last stage, so the GDS, the views and the hand-off follow it.
$(PARTITION_DIR)/6_final.key: $(PARTITION_DIR)/6_eco.key FORCE
	@scripts/stage_key.sh $@ $(PARTITION_DIR)/6_eco.key scripts/make_gds.sh scripts/merge_block_gds.py -- "$(TOOL_VERSIONS)"

$(PARTITION_DIR)/6_final.gds: $(PARTITION_DIR)/6_final.key $(PARTITION_DIR)/6_eco.odb
	scripts/make_gds.sh $(PLATFORM_DIR) $(PARTITION) $(PARTITION_DIR)/6_eco.def $(@:.gds=.partial.gds) \
	  > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	scripts/check_withdrawn.sh $(@:.gds=.partial.gds)
	mv $(@:.gds=.partial.gds) $@

partition-gds: $(PARTITION_DIR)/6_final.gds

# VIEWS
# One session per corner, because a session with several corners loaded writes the slow
# clock-to-output into every view.
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(PARTITION_DIR)/views/$(PARTITION).lef \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(PARTITION)_$(corner).lib)

$(PARTITION_DIR)/views.key: $(PARTITION_DIR)/6_eco.key FORCE
	@scripts/stage_key.sh $@ $(PARTITION_DIR)/6_eco.key $(STAGE_COMMON) $(PARTITION_FLOW)/views.tcl \
	  -- "$(TOOL_VERSIONS)" "$(LAYOUT_ENV)"

$(PARTITION_DIR)/views/%.done: $(PARTITION_DIR)/views.key $(PARTITION_DIR)/6_eco.odb
	@mkdir -p $(dir $@) $(LOG_DIR)
	env $(LAYOUT_ENV) VIEW_CORNER=$* TIMING_VIEW=1 $(LAYOUT_RUN) -log $(LOG_DIR)/views_$*.log \
	  $(PARTITION_FLOW)/views.tcl > /dev/null || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }
	touch $@

partition-views: $(foreach corner,$(VIEW_CORNERS),$(PARTITION_DIR)/views/$(corner).done)

# PICTURE
runs/$(PARTITION)_placed.png: $(PARTITION_DIR)/3_place.odb scripts/save_picture.tcl
	@mkdir -p runs
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(PARTITION_DIR)/3_place.def) PICTURE_PNG=$(abspath $@) \
	  $(IMAGE_RUN) scripts/save_picture.tcl > $(LOG_DIR)/picture.log 2>&1

runs/$(PARTITION)_routed.png: $(PARTITION_DIR)/6_eco.odb scripts/save_picture.tcl
	@mkdir -p runs
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(PARTITION_DIR)/6_eco.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_WIRES=1 $(IMAGE_RUN) scripts/save_picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1

partition-picture: runs/$(PARTITION)_placed.png runs/$(PARTITION)_routed.png

# WITHDRAWN SHAPES
check-withdrawn:
	scripts/check_withdrawn.sh $(wildcard $(PARTITION_DIR)/synth.v $(PARTITION_DIR)/*.def \
	  $(PARTITION_DIR)/*.gds $(PARTITION_DIR)/views/*.lef) $(wildcard $(PLATFORM_DIR)/lef/*.lef)

# The check must fail on a netlist that instantiates a withdrawn shape.
check-withdrawn-bad:
	tests/cases/withdrawn_shape/make_bad_input.sh $(PARTITION_DIR)/checks/withdrawn_bad.v
	! scripts/check_withdrawn.sh $(PARTITION_DIR)/checks/withdrawn_bad.v

clean-partition:
	rm -rf $(PARTITION_DIR)

FORCE:

include flow/match_engine/match_engine.mk
include flow/checks.mk
include flow/project.mk
include flow/drop_in/drop_in.mk

# REQUEST COUNTS
# The sign-off bench may not reach inside the design, so the workload run is repeated with a
# monitor bound into every crossbar, which prints the requests of the measuring window.
REQUEST_DIR := build/checks/requests
BENCH_FILES := tb/fakeram7_128x64.sv tb/stream_monitor.sv tb/match_engine_tb.sv

.PHONY: bench-requests

bench-requests: $(CELL_MODELS)
	@mkdir -p $(REQUEST_DIR)
	$(CHECK_SIM) --top match_engine_tb $(TOP_RTL_FILES) $(CELL_MODELS) $(BENCH_FILES) tests/request_count.sv \
	  +test=workload > $(REQUEST_DIR)/workload.log 2>&1 || { tail -20 $(REQUEST_DIR)/workload.log; exit 1; }
	! grep -E 'BENCH FAIL|REQUESTS FAIL' $(REQUEST_DIR)/workload.log
	grep -q '^BENCH PASS' $(REQUEST_DIR)/workload.log
	grep -E '^FIGURE|^workload|whole run' $(REQUEST_DIR)/workload.log
