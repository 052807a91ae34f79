# LOCATIONS
TOP := match_engine
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_LOG_DIR := $(TOP_DIR)/logs
TOP_REPORT_DIR := $(TOP_DIR)/reports
TOP_FUNC_SDC := constraints/$(TOP)/func.sdc
TOP_SHIFT_SDC := constraints/$(TOP)/shift.sdc
TOP_RTL_FILES := rtl/match_pkg.sv $(sort $(filter-out rtl/match_pkg.sv,$(wildcard rtl/*.sv)))
TOP_STAGE_COMMON := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/paths.tcl $(FLOW_LIBRARY) $(GRADE) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC)

# PARTITION VIEWS
# The top takes the partition's own views once all of them are written, and until then early
# views of its latest placed or clock-tree database. TOP_PARTITION_VIEWS=final makes a clean
# build wait for the partition's own views.
VIEW_CORNERS_TOP := slow typical fast
FINAL_VIEW_DIR := $(PARTITION_DIR)/views
EARLY_VIEW_DIR := $(TOP_DIR)/partition_views
FINAL_VIEW_MARKS := $(foreach corner,$(VIEW_CORNERS_TOP),$(FINAL_VIEW_DIR)/$(corner).done)
FINAL_VIEWS_READY := $(and $(wildcard $(FINAL_VIEW_DIR)/$(PARTITION).lef),$(if $(filter-out $(wildcard $(FINAL_VIEW_MARKS)),$(FINAL_VIEW_MARKS)),,ready))
# A database with its clock tree gives the clock pin its true load and insertion, so the
# latest of those wins over a newer placement.
EARLY_VIEW_SOURCE := $(firstword $(shell ls -t $(PARTITION_DIR)/5_route.odb $(PARTITION_DIR)/4_cts.odb 2>/dev/null) \
  $(PARTITION_DIR)/3_place.odb)

TOP_PARTITION_VIEWS ?= $(if $(FINAL_VIEWS_READY),final,early)

ifeq ($(TOP_PARTITION_VIEWS),final)
PARTITION_VIEW_DIR := $(FINAL_VIEW_DIR)
PARTITION_VIEW_MARKS := $(FINAL_VIEW_MARKS)
else
PARTITION_VIEW_DIR := $(EARLY_VIEW_DIR)
PARTITION_VIEW_MARKS := $(foreach corner,$(VIEW_CORNERS_TOP),$(EARLY_VIEW_DIR)/$(corner).done)
endif
PARTITION_LEF := $(PARTITION_VIEW_DIR)/$(PARTITION).lef
PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS_TOP),$(PARTITION_VIEW_DIR)/$(PARTITION)_$(corner).lib)

TOP_LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) STAGE_DIR=$(TOP_DIR) \
  REPORT_DIR=$(TOP_REPORT_DIR) FLOW_DIR=flow FUNC_SDC=$(TOP_FUNC_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  PARTITION_VIEW_DIR=$(PARTITION_VIEW_DIR)

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-eco top-gds top-own-views top-picture \
  top-ir top-sources clean-top

# EARLY PARTITION VIEWS
$(EARLY_VIEW_DIR)/views.key: FORCE
	@scripts/stage_key.sh $@ $(EARLY_VIEW_SOURCE) $(TOP_FLOW)/partition_views.tcl $(GRADE) $(STATE_MACRO) $(FUNC_SDC) \
	  -- "$(TOOL_VERSIONS)" "$(EARLY_VIEW_SOURCE)"

$(EARLY_VIEW_DIR)/%.done: $(EARLY_VIEW_DIR)/views.key $(EARLY_VIEW_SOURCE)
	@mkdir -p $(TOP_LOG_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(EARLY_VIEW_DIR) VIEW_CORNER=$* \
	  VIEW_SOURCE=$(EARLY_VIEW_SOURCE) VIEW_SDC=$(FUNC_SDC) \
	  $(LAYOUT_RUN) -log $(TOP_LOG_DIR)/views_$*.log $(TOP_FLOW)/partition_views.tcl > /dev/null \
	  || { tail -20 $(TOP_LOG_DIR)/views_$*.log; exit 1; }
	touch $@

top-views: $(PARTITION_VIEW_MARKS)

# SYNTHESIS
# The partition stays a black box, timed by its slow view.
$(TOP_DIR)/synth.key: build/platform/asap7.key $(PARTITION_VIEW_MARKS) FORCE
	@scripts/stage_key.sh $@ build/platform/asap7.key $(SYNTH_SCRIPT) tools/tools.mk $(TOP_RTL_FILES) \
	  $(GRADE) $(TOP_FUNC_SDC) $(PARTITION_LEF) $(PARTITION_VIEW_DIR)/$(PARTITION)_slow.lib \
	  -- "$(TOOL_VERSIONS)" "$(SYNTH_ENV)"

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key build/platform/asap7.done $(PARTITION_VIEW_MARKS)
	@mkdir -p $(TOP_LOG_DIR) $(TOP_REPORT_DIR)
	env $(SYNTH_ENV) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(TOP_REPORT_DIR) SYNTH_TOP=$(TOP) \
	  SYNTH_FILES="$(TOP_RTL_FILES)" SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_NETLIST=$@.partial \
	  SYNTH_BLOCKS=$(PARTITION) SYNTH_BLOCK_LIBS=$(PARTITION_VIEW_DIR)/$(PARTITION)_slow.lib \
	  SYNTH_BLOCK_LEFS=$(PARTITION_LEF) \
	  $(SYNTH_RUN) > $(TOP_LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(TOP_LOG_DIR)/1_synth.log; exit 1; }
	scripts/check_withdrawn.sh $@.partial
	mv $@.partial $@
	scripts/cell_counts.sh $@ | tee $(TOP_REPORT_DIR)/synth_counts.rpt

top-synth: $(TOP_DIR)/synth.v

clean-top:
	rm -rf $(TOP_DIR)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes an ODB and a DEF. A key is written
# after the key of the stage before, and after any built file that it reads, so that a clean
# build writes every key from complete inputs and the next make finds them unchanged.
define top_stage
$(TOP_DIR)/$(1).key: $(TOP_DIR)/$(2).key $(5) FORCE
	@scripts/stage_key.sh $$@ $(TOP_DIR)/$(2).key $(TOP_STAGE_COMMON) $(3) $(PARTITION_LEF) $(PARTITION_LIBS) \
	  -- "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)"

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).key $(4) $(PARTITION_VIEW_MARKS)
	@mkdir -p $(TOP_LOG_DIR) $(TOP_REPORT_DIR)
	env $(TOP_LAYOUT_ENV) $(LAYOUT_RUN) -log $(TOP_LOG_DIR)/$(1).log $(firstword $(3)) > /dev/null \
	  || { tail -30 $(TOP_LOG_DIR)/$(1).log; exit 1; }
	scripts/check_withdrawn.sh $(TOP_DIR)/$(1).def
	test -s $$@
endef

$(eval $(call top_stage,2_floorplan,synth,$(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl,$(TOP_DIR)/synth.v))
$(eval $(call top_stage,3_place,2_floorplan,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/2_floorplan.odb))
$(eval $(call top_stage,4_cts,3_place,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/3_place.odb))
$(eval $(call top_stage,5_route,4_cts,$(TOP_FLOW)/route.tcl tools/routed_repair.tcl,$(TOP_DIR)/4_cts.odb))
$(eval $(call top_stage,6_eco,5_route,$(TOP_FLOW)/eco.tcl tools/routed_repair.tcl $(TOP_DIR)/partition_clock.txt,$(TOP_DIR)/5_route.odb $(TOP_DIR)/partition_clock.txt,$(TOP_DIR)/partition_clock.txt))

# PARTITION CLOCK
# The ECO round balances the top's registers against the partitions' mean clock arrival, which
# their views do not give, so it is read from the partition's final database.
$(TOP_DIR)/partition_clock.txt: $(PARTITION_DIR)/6_eco.odb $(TOP_FLOW)/partition_clock.tcl $(GRADE) $(STATE_MACRO) $(FUNC_SDC)
	@mkdir -p $(TOP_LOG_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_DB=$(PARTITION_DIR)/6_eco.odb PARTITION_SPEF=$(PARTITION_DIR)/6_eco.spef \
	  PARTITION_SDC=$(FUNC_SDC) PARTITION_CLOCK=$@.partial \
	  $(LAYOUT_RUN) -log $(TOP_LOG_DIR)/partition_clock.log $(TOP_FLOW)/partition_clock.tcl > /dev/null \
	  || { tail -20 $(TOP_LOG_DIR)/partition_clock.log; exit 1; }
	mv $@.partial $@

top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/6_eco.odb

# SUPPLY SOURCES
# The modeled bumps, with a source point on every M9 strap under a pad, for the sign-off's
# drop analysis.
signoff/$(TOP).sources.toml: $(TOP_DIR)/2_floorplan.odb scripts/bump_sources.py
	scripts/bump_sources.py $(TOP_DIR)/2_floorplan.def $@

top-sources: signoff/$(TOP).sources.toml

# DROP ESTIMATE
# Each partition's logic takes 45 mW, the placed partition's own figure at the typical corner
# with default activity; its SRAMs count at 2.0 mW each.
PARTITION_LOGIC_MW ?= 45
IR_STAGE ?= 3_place

$(TOP_REPORT_DIR)/ir_$(IR_STAGE).rpt: $(TOP_DIR)/$(IR_STAGE).odb $(TOP_FLOW)/ir.tcl
	@mkdir -p $(TOP_LOG_DIR) $(TOP_REPORT_DIR)
	env $(TOP_LAYOUT_ENV) IR_STAGE=$(IR_STAGE) PARTITION_LOGIC_MW=$(PARTITION_LOGIC_MW) \
	  $(LAYOUT_RUN) -log $(TOP_LOG_DIR)/ir_$(IR_STAGE).log $(TOP_FLOW)/ir.tcl > /dev/null \
	  || { tail -20 $(TOP_LOG_DIR)/ir_$(IR_STAGE).log; exit 1; }
	grep -E "^IR:|Worstcase IR drop|Percentage drop" $(TOP_LOG_DIR)/ir_$(IR_STAGE).log | tee $@

top-ir: $(TOP_REPORT_DIR)/ir_$(IR_STAGE).rpt

# PICTURE
runs/$(TOP)_placed.png: $(TOP_DIR)/3_place.odb scripts/save_picture.tcl
	@mkdir -p runs
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(TOP_DIR)/3_place.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_LEFS=$(abspath $(PARTITION_LEF)) $(IMAGE_RUN) scripts/save_picture.tcl > $(TOP_LOG_DIR)/picture.log 2>&1

runs/$(TOP)_routed.png: $(TOP_DIR)/6_eco.odb scripts/save_picture.tcl
	@mkdir -p runs
	env PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(TOP_DIR)/6_eco.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_LEFS=$(abspath $(PARTITION_LEF)) PICTURE_WIRES=1 $(IMAGE_RUN) scripts/save_picture.tcl \
	  > $(TOP_LOG_DIR)/picture_routed.log 2>&1

top-picture: runs/$(TOP)_placed.png runs/$(TOP)_routed.png

# GDS
# The partitions' own GDS is merged in, so the top's GDS holds the whole block. The ECO round
# is the top's last stage.
PARTITION_GDS := $(PARTITION_DIR)/6_final.gds

$(TOP_DIR)/6_final.key: FORCE
	@scripts/stage_key.sh $@ $(TOP_DIR)/6_eco.key scripts/make_gds.sh scripts/merge_block_gds.py $(PARTITION_GDS) $(PARTITION_LEF) \
	  -- "$(TOOL_VERSIONS)"

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.key $(TOP_DIR)/6_eco.odb $(PARTITION_GDS)
	env GDS_BLOCK_LEFS="$(abspath $(PARTITION_LEF))" GDS_BLOCK_FILES="$(abspath $(PARTITION_GDS))" \
	  scripts/make_gds.sh $(PLATFORM_DIR) $(TOP) $(TOP_DIR)/6_eco.def $(@:.gds=.partial.gds) \
	  > $(TOP_LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(TOP_LOG_DIR)/6_gds.log; exit 1; }
	scripts/check_withdrawn.sh $(@:.gds=.partial.gds)
	mv $(@:.gds=.partial.gds) $@

top-gds: $(TOP_DIR)/6_final.gds

# OWN VIEWS
# The block's LEF and a Liberty view per corner for the level above, from the ECO round. The
# session writes one model with every launch clock and one for each clock alone, which the join
# makes into the corner's view.
$(TOP_DIR)/views.key: $(TOP_DIR)/6_eco.key FORCE
	@scripts/stage_key.sh $@ $(TOP_DIR)/6_eco.key $(TOP_FLOW)/views.tcl $(TOP_FLOW)/join_views.py $(GRADE) $(TOP_FUNC_SDC) \
	  $(PARTITION_LIBS) -- "$(TOOL_VERSIONS)" "$(TOP_LAYOUT_ENV)"

$(TOP_DIR)/views/%.done: $(TOP_DIR)/views.key $(TOP_DIR)/6_eco.odb $(PARTITION_VIEW_MARKS)
	@mkdir -p $(dir $@) $(TOP_LOG_DIR)
	rm -f $(TOP_DIR)/views/$(TOP)_$*.lib
	env $(TOP_LAYOUT_ENV) VIEW_CORNER=$* $(LAYOUT_RUN) -log $(TOP_LOG_DIR)/views_$*.log $(TOP_FLOW)/views.tcl \
	  > /dev/null || { tail -20 $(TOP_LOG_DIR)/views_$*.log; exit 1; }
	$(TOP_FLOW)/join_views.py $(TOP_DIR)/views/$(TOP)_$*_all.lib $(TOP_DIR)/views/$(TOP)_$*.lib \
	  $(TOP_DIR)/views/$(TOP)_$*_from_*.lib
	touch $@

top-own-views: $(foreach corner,$(VIEW_CORNERS_TOP),$(TOP_DIR)/views/$(corner).done)
