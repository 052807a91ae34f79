# DROP-IN TIMING
# Each corner and reading is timed in a session of its own, on the hand-off alone and on the
# trial's extracted wires once its layout has them.
DROP_IN_TIMING_DIR := $(DROP_IN_DIR)/timing
DROP_IN_TRIAL_SPEF := $(DROP_IN_DIR)/2_route.spef
DROP_IN_TIMING_FILES := flow/drop_in/timing.tcl flow/drop_in/clock_reference.tcl flow/drop_in/trial_func.sdc
DROP_IN_CORNERS := slow typical fast
DROP_IN_TIMING_REPORTS := $(foreach reading,view netlist,$(foreach corner,$(DROP_IN_CORNERS),\
  $(DROP_IN_TIMING_DIR)/$(reading)_$(corner).txt))
DROP_IN_HANDOFF_VIEWS = $(foreach corner,$(DROP_IN_CORNERS),$(1)/match_engine_$(corner).lib) \
  $(1)/match_engine_clock.txt
DROP_IN_HANDOFF_NETLIST = $(1)/match_engine.v $(1)/match_engine.spef \
  $(foreach corner,$(DROP_IN_CORNERS),$(1)/match_partition_$(corner).lib)

.PHONY: drop-in-timing drop-in-bad-timing

# Arguments: hand-off folder, corner, reading, report
define drop_in_timing_session
env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(1) DROP_IN_CORNER=$(2) DROP_IN_READING=$(3) \
  DROP_IN_SPEF=$(or $(DROP_IN_TRIAL_SPEF),none) DROP_IN_NETLIST=$(DROP_IN_DIR)/trial.v \
  DROP_IN_SDC=flow/drop_in/trial_func.sdc DROP_IN_REPORT=$(4).partial \
  $(LAYOUT_RUN) -log $(basename $(4)).log flow/drop_in/timing.tcl > /dev/null \
  || { tail -20 $(basename $(4)).log; exit 1; }
mv $(4).partial $(4)
endef

$(DROP_IN_TIMING_DIR)/view_%.txt: $(DROP_IN_DIR)/trial.v $(DROP_IN_TIMING_FILES) $(DROP_IN_TRIAL_SPEF) \
  $(call DROP_IN_HANDOFF_VIEWS,$(DROP_IN_HANDOFF))
	@mkdir -p $(dir $@)
	$(call drop_in_timing_session,$(DROP_IN_HANDOFF),$*,view,$@)

$(DROP_IN_TIMING_DIR)/netlist_%.txt: $(DROP_IN_DIR)/trial.v $(DROP_IN_TIMING_FILES) $(DROP_IN_TRIAL_SPEF) \
  $(call DROP_IN_HANDOFF_NETLIST,$(DROP_IN_HANDOFF))
	@mkdir -p $(dir $@)
	$(call drop_in_timing_session,$(DROP_IN_HANDOFF),$*,netlist,$@)

drop-in-timing: $(DROP_IN_TIMING_REPORTS)
	flow/drop_in/compare_timing.py $(DROP_IN_TIMING_DIR) --tolerance 2.0 --table $(DROP_IN_TIMING_DIR)/worst_slack.txt

# The check must fail on a slow view whose record_data[5] leaves 5 ps later than the layout.
DROP_IN_BAD_TIMING_DIR := $(DROP_IN_BAD_DIR)/timing

drop-in-bad-timing: $(DROP_IN_TIMING_REPORTS)
	rm -rf $(DROP_IN_BAD_TIMING_DIR)
	mkdir -p $(DROP_IN_BAD_TIMING_DIR)/reports
	tests/cases/drop_in/shift_view_arc.py $(DROP_IN_HANDOFF) $(DROP_IN_BAD_TIMING_DIR)/handoff --corner slow \
	  --pin 'record_data[5]' --shift 5
	cp $(DROP_IN_TIMING_REPORTS) $(DROP_IN_BAD_TIMING_DIR)/reports/
	$(call drop_in_timing_session,$(DROP_IN_BAD_TIMING_DIR)/handoff,slow,view,$(DROP_IN_BAD_TIMING_DIR)/reports/view_slow.txt)
	! flow/drop_in/compare_timing.py $(DROP_IN_BAD_TIMING_DIR)/reports --tolerance 2.0 \
	  --table $(DROP_IN_BAD_TIMING_DIR)/worst_slack.txt > $(DROP_IN_BAD_TIMING_DIR)/check.txt
	grep -E '^FAIL slow (upper|lower)_record_data\[5\] setup: .* not explained' $(DROP_IN_BAD_TIMING_DIR)/check.txt
