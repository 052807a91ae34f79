# LOCATIONS
# The trial reads the hand-off and the installed platform, nothing else of the build.
DROP_IN_DIR := build/drop_in
DROP_IN_FLOW := flow/drop_in
DROP_IN_LOG_DIR := $(DROP_IN_DIR)/logs
DROP_IN_REPORT_DIR := $(DROP_IN_DIR)/reports
DROP_IN_BAD_DIR := $(DROP_IN_DIR)/bad
DROP_IN_HANDOFF := build/handoff/match_engine
DROP_IN_PLATFORM := $(CURDIR)/build/platform/asap7
DROP_IN_LEF := $(DROP_IN_HANDOFF)/match_engine.lef

# Environment of the trial's sessions, for a trial folder $(1) and an engine LEF $(2)
drop_in_env = PLATFORM_DIR=$(DROP_IN_PLATFORM) HANDOFF_DIR=$(DROP_IN_HANDOFF) TRIAL_DIR=$(1) \
  REPORT_DIR=$(1)/reports ENGINE_LEF=$(2)

.PHONY: drop-in-layout drop-in-floorplan drop-in-route drop-in-power drop-in-check-route \
  drop-in-check-power drop-in-ir drop-in-picture drop-in-bad-unreached drop-in-bad-unjoined

drop-in-layout: drop-in-check-route drop-in-check-power drop-in-ir drop-in-picture

# NETLIST
$(DROP_IN_DIR)/trial.v: $(DROP_IN_LEF) $(DROP_IN_FLOW)/trial_netlist.py
	@mkdir -p $(DROP_IN_DIR)
	$(DROP_IN_FLOW)/trial_netlist.py $(DROP_IN_LEF) match_engine --output $@

# FLOORPLAN
$(DROP_IN_DIR)/1_floorplan.odb: $(DROP_IN_DIR)/trial.v $(DROP_IN_LEF) $(DROP_IN_FLOW)/floorplan.tcl
	@mkdir -p $(DROP_IN_LOG_DIR) $(DROP_IN_REPORT_DIR)
	env $(call drop_in_env,$(DROP_IN_DIR),$(DROP_IN_LEF)) $(LAYOUT_RUN) -log $(DROP_IN_LOG_DIR)/1_floorplan.log \
	  $(DROP_IN_FLOW)/floorplan.tcl > /dev/null || { tail -20 $(DROP_IN_LOG_DIR)/1_floorplan.log; exit 1; }
	grep '^FLOORPLAN' $(DROP_IN_LOG_DIR)/1_floorplan.log > $(DROP_IN_REPORT_DIR)/1_floorplan.rpt

drop-in-floorplan: $(DROP_IN_DIR)/1_floorplan.odb

# ROUTE
$(DROP_IN_DIR)/2_route.odb: $(DROP_IN_DIR)/1_floorplan.odb $(DROP_IN_FLOW)/route.tcl
	env $(call drop_in_env,$(DROP_IN_DIR),$(DROP_IN_LEF)) $(LAYOUT_RUN) -log $(DROP_IN_LOG_DIR)/2_route.log \
	  $(DROP_IN_FLOW)/route.tcl > /dev/null || { tail -20 $(DROP_IN_LOG_DIR)/2_route.log; exit 1; }
	test -s $(DROP_IN_DIR)/2_route.spef

$(DROP_IN_DIR)/2_route.spef: $(DROP_IN_DIR)/2_route.odb

drop-in-route: $(DROP_IN_DIR)/2_route.odb

# The route check reads the database: router markers, nets without wire, open nets and pins that
# no wire touches.
drop-in-check-route: $(DROP_IN_DIR)/2_route.odb $(DROP_IN_FLOW)/check_route.tcl
	env CHECK_DB=$< $(LAYOUT_RUN) $(DROP_IN_FLOW)/check_route.tcl > $(DROP_IN_REPORT_DIR)/2_route.check.rpt 2>&1 \
	  || { grep -E 'FAIL|Error' $(DROP_IN_REPORT_DIR)/2_route.check.rpt | head -20; exit 1; }
	grep 'ROUTE CHECK' $(DROP_IN_REPORT_DIR)/2_route.check.rpt

# POWER
$(DROP_IN_DIR)/3_power.odb: $(DROP_IN_DIR)/2_route.odb $(DROP_IN_FLOW)/power.tcl
	env $(call drop_in_env,$(DROP_IN_DIR),$(DROP_IN_LEF)) $(LAYOUT_RUN) -log $(DROP_IN_LOG_DIR)/3_power.log \
	  $(DROP_IN_FLOW)/power.tcl > /dev/null || { tail -20 $(DROP_IN_LOG_DIR)/3_power.log; exit 1; }

$(DROP_IN_DIR)/3_power.def: $(DROP_IN_DIR)/3_power.odb

drop-in-power: $(DROP_IN_DIR)/3_power.odb

# The power check reads the database: every supply pin shape of each engine overlapped by metal
# of its own net on its layer, and by none of the other net.
drop-in-check-power: $(DROP_IN_DIR)/3_power.odb $(DROP_IN_FLOW)/check_power.tcl
	env CHECK_DB=$< $(LAYOUT_RUN) $(DROP_IN_FLOW)/check_power.tcl > $(DROP_IN_REPORT_DIR)/3_power.check.rpt 2>&1 \
	  || { grep -E 'FAIL|Error' $(DROP_IN_REPORT_DIR)/3_power.check.rpt | head -20; exit 1; }
	grep 'POWER CHECK' $(DROP_IN_REPORT_DIR)/3_power.check.rpt

# DROP
# A record, not a check: the drop analysis takes each engine's current at one point.
drop-in-ir: $(DROP_IN_DIR)/3_power.odb $(DROP_IN_FLOW)/ir.tcl
	env $(call drop_in_env,$(DROP_IN_DIR),$(DROP_IN_LEF)) $(LAYOUT_RUN) -log $(DROP_IN_LOG_DIR)/ir.log \
	  $(DROP_IN_FLOW)/ir.tcl > /dev/null || { tail -20 $(DROP_IN_LOG_DIR)/ir.log; exit 1; }
	grep -E '^IR|Net  |Worstcase|Percentage' $(DROP_IN_LOG_DIR)/ir.log
	cat $(DROP_IN_REPORT_DIR)/ir_VDD.voltage.csv $(DROP_IN_REPORT_DIR)/ir_VSS.voltage.csv

# PICTURE
runs/drop_in.png: $(DROP_IN_DIR)/3_power.odb $(DROP_IN_FLOW)/picture.tcl
	env PLATFORM_DIR=$(DROP_IN_PLATFORM) ENGINE_LEF=$(abspath $(DROP_IN_LEF)) \
	  PICTURE_DEF=$(abspath $(DROP_IN_DIR)/3_power.def) PICTURE_PNG=$(abspath $@) \
	  $(IMAGE_RUN) $(DROP_IN_FLOW)/picture.tcl > $(DROP_IN_LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(DROP_IN_LOG_DIR)/picture.log; exit 1; }
	test -s $@

drop-in-picture: runs/drop_in.png

# FAILING CASES
# One engine pin moved 10 um under the obstruction: the route check must name router markers
# on its net.
UNREACHED_DIR := $(DROP_IN_BAD_DIR)/unreached
drop-in-bad-unreached: $(DROP_IN_DIR)/trial.v $(DROP_IN_FLOW)/floorplan.tcl $(DROP_IN_FLOW)/route.tcl \
  $(DROP_IN_FLOW)/check_route.tcl tests/cases/drop_in/move_pin.py
	@rm -rf $(UNREACHED_DIR)
	@mkdir -p $(UNREACHED_DIR)/reports
	tests/cases/drop_in/move_pin.py $(DROP_IN_LEF) segment_valid --dx 10 --output $(UNREACHED_DIR)/match_engine.lef
	cp $(DROP_IN_DIR)/trial.v $(UNREACHED_DIR)/trial.v
	env $(call drop_in_env,$(UNREACHED_DIR),$(UNREACHED_DIR)/match_engine.lef) $(LAYOUT_RUN) \
	  -log $(UNREACHED_DIR)/1_floorplan.log $(DROP_IN_FLOW)/floorplan.tcl > /dev/null
	env $(call drop_in_env,$(UNREACHED_DIR),$(UNREACHED_DIR)/match_engine.lef) $(LAYOUT_RUN) \
	  -log $(UNREACHED_DIR)/2_route.log $(DROP_IN_FLOW)/route.tcl > /dev/null || true
	! env CHECK_DB=$(UNREACHED_DIR)/2_route.odb $(LAYOUT_RUN) $(DROP_IN_FLOW)/check_route.tcl \
	  > $(UNREACHED_DIR)/check.rpt 2>&1
	grep -E '^FAIL ROUTE: DRC marker .*segment_valid and engine_' $(UNREACHED_DIR)/check.rpt
	grep '^ROUTE CHECK FAIL' $(UNREACHED_DIR)/check.rpt

# One VDD strap of the engines left without trial metal: the power check must name both pins.
UNJOINED_DIR := $(DROP_IN_BAD_DIR)/unjoined
drop-in-bad-unjoined: $(DROP_IN_DIR)/3_power.odb $(DROP_IN_FLOW)/check_power.tcl tests/cases/drop_in/drop_strap.tcl
	@rm -rf $(UNJOINED_DIR)
	@mkdir -p $(UNJOINED_DIR)
	env GOOD_DB=$(DROP_IN_DIR)/3_power.odb BAD_DB=$(UNJOINED_DIR)/3_power.odb $(LAYOUT_RUN) \
	  tests/cases/drop_in/drop_strap.tcl > $(UNJOINED_DIR)/make.log 2>&1
	! env CHECK_DB=$(UNJOINED_DIR)/3_power.odb $(LAYOUT_RUN) $(DROP_IN_FLOW)/check_power.tcl \
	  > $(UNJOINED_DIR)/check.rpt 2>&1
	grep -E '^FAIL POWER: engine_upper/VDD shape .* joined by no VDD metal' $(UNJOINED_DIR)/check.rpt
	grep -E '^FAIL POWER: engine_lower/VDD shape .* joined by no VDD metal' $(UNJOINED_DIR)/check.rpt
