# DROP-IN TIMING
# Each corner and reading is timed in a session of its own, on the hand-off and the trial's
# extracted wires alone.
DROP_IN_TIMING_DIR := $(DROP_IN_DIR)/timing
DROP_IN_TRIAL_SPEF := $(DROP_IN_DIR)/2_route.spef
DROP_IN_JOINED_SPEF := $(DROP_IN_TIMING_DIR)/joined.spef
DROP_IN_TIMING_FILES := flow/drop_in/timing.tcl flow/drop_in/clock_reference.tcl flow/drop_in/trial_func.sdc $(GRADE)
DROP_IN_CORNERS := slow typical fast
DROP_IN_TIMING_REPORTS := $(foreach reading,view netlist,$(foreach corner,$(DROP_IN_CORNERS),\
  $(DROP_IN_TIMING_DIR)/$(reading)_$(corner).txt))
DROP_IN_HANDOFF_VIEWS = $(foreach corner,$(DROP_IN_CORNERS),$(1)/match_engine_$(corner).lib) \
  $(1)/match_engine_clock.txt
DROP_IN_HANDOFF_NETLIST = $(1)/match_engine.v $(1)/match_engine.spef \
  $(foreach corner,$(DROP_IN_CORNERS),$(1)/match_partition_$(corner).lib)

.PHONY: drop-in-timing drop-in-bad-timing drop-in-bad-join drop-in-bad-annotation

# The netlist reading takes the trial's wires joined to both engines' own parasitics.
$(DROP_IN_JOINED_SPEF): $(DROP_IN_TRIAL_SPEF) $(DROP_IN_HANDOFF)/match_engine.spef flow/drop_in/join_spef.py
	@mkdir -p $(dir $@)
	flow/drop_in/join_spef.py $(DROP_IN_TRIAL_SPEF) $(DROP_IN_HANDOFF)/match_engine.spef --output $@.partial
	mv $@.partial $@

# Arguments: hand-off folder, corner, reading, report, parasitics
define drop_in_timing_session
env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DIR=$(1) DROP_IN_CORNER=$(2) DROP_IN_READING=$(3) \
  DROP_IN_SPEF=$(5) DROP_IN_NETLIST=$(DROP_IN_DIR)/trial.v \
  DROP_IN_SDC=flow/drop_in/trial_func.sdc DROP_IN_REPORT=$(4).partial \
  $(LAYOUT_RUN) -log $(basename $(4)).log flow/drop_in/timing.tcl > /dev/null \
  || { tail -20 $(basename $(4)).log; exit 1; }
mv $(4).partial $(4)
endef

$(DROP_IN_TIMING_DIR)/view_%.txt: $(DROP_IN_DIR)/trial.v $(DROP_IN_TIMING_FILES) $(DROP_IN_TRIAL_SPEF) \
  $(call DROP_IN_HANDOFF_VIEWS,$(DROP_IN_HANDOFF))
	@mkdir -p $(dir $@)
	$(call drop_in_timing_session,$(DROP_IN_HANDOFF),$*,view,$@,$(DROP_IN_TRIAL_SPEF))

$(DROP_IN_TIMING_DIR)/netlist_%.txt: $(DROP_IN_DIR)/trial.v $(DROP_IN_TIMING_FILES) $(DROP_IN_JOINED_SPEF) \
  $(call DROP_IN_HANDOFF_NETLIST,$(DROP_IN_HANDOFF))
	@mkdir -p $(dir $@)
	$(call drop_in_timing_session,$(DROP_IN_HANDOFF),$*,netlist,$@,$(DROP_IN_JOINED_SPEF))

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
	$(call drop_in_timing_session,$(DROP_IN_BAD_TIMING_DIR)/handoff,slow,view,$(DROP_IN_BAD_TIMING_DIR)/reports/view_slow.txt,$(DROP_IN_TRIAL_SPEF))
	! flow/drop_in/compare_timing.py $(DROP_IN_BAD_TIMING_DIR)/reports --tolerance 2.0 \
	  --table $(DROP_IN_BAD_TIMING_DIR)/worst_slack.txt > $(DROP_IN_BAD_TIMING_DIR)/check.txt
	grep -E '^FAIL slow (upper|lower)_record_data\[5\] setup: .* not explained' $(DROP_IN_BAD_TIMING_DIR)/check.txt

# The join must fail on a trial net that meets an engine pin which the engine's parasitics lack.
DROP_IN_BAD_JOIN_DIR := $(DROP_IN_BAD_DIR)/join

drop-in-bad-join: $(DROP_IN_TRIAL_SPEF)
	rm -rf $(DROP_IN_BAD_JOIN_DIR)
	mkdir -p $(DROP_IN_BAD_JOIN_DIR)
	sed 's/^\*I \(\*[0-9]*\):control_phase O/*I \1:control_phase_spare O/' $(DROP_IN_TRIAL_SPEF) \
	  > $(DROP_IN_BAD_JOIN_DIR)/trial.spef
	! flow/drop_in/join_spef.py $(DROP_IN_BAD_JOIN_DIR)/trial.spef $(DROP_IN_HANDOFF)/match_engine.spef \
	  --output $(DROP_IN_BAD_JOIN_DIR)/joined.spef 2> $(DROP_IN_BAD_JOIN_DIR)/check.txt
	grep -E '^join_spef: FAIL trial net (upper|lower)_control_phase meets engine_(upper|lower):control_phase_spare' \
	  $(DROP_IN_BAD_JOIN_DIR)/check.txt

# The comparison must fail on a netlist reading whose engine parasitics are missing, as a reading
# of the trial's wires alone has them.
DROP_IN_BAD_ANNOTATION_DIR := $(DROP_IN_BAD_DIR)/annotation

drop-in-bad-annotation: $(DROP_IN_TIMING_REPORTS)
	rm -rf $(DROP_IN_BAD_ANNOTATION_DIR)
	mkdir -p $(DROP_IN_BAD_ANNOTATION_DIR)/reports
	cp $(DROP_IN_TIMING_REPORTS) $(DROP_IN_BAD_ANNOTATION_DIR)/reports/
	$(call drop_in_timing_session,$(DROP_IN_HANDOFF),slow,netlist,$(DROP_IN_BAD_ANNOTATION_DIR)/reports/netlist_slow.txt,$(DROP_IN_TRIAL_SPEF))
	! flow/drop_in/compare_timing.py $(DROP_IN_BAD_ANNOTATION_DIR)/reports --tolerance 2.0 \
	  --table $(DROP_IN_BAD_ANNOTATION_DIR)/worst_slack.txt > $(DROP_IN_BAD_ANNOTATION_DIR)/check.txt
	grep -E '^FAIL slow netlist: [1-9][0-9]* drivers reach only part of their loads' $(DROP_IN_BAD_ANNOTATION_DIR)/check.txt
