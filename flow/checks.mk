include tools/checks.mk

# LOCATIONS
CHECK_DIR := build/checks
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
SCAN_DIR := $(CHECK_DIR)/scan
FOURSTATE_DIR := $(CHECK_DIR)/fourstate

.PHONY: scan-netlists scan-shift-partition scan-shift-top scan-shift-partition-bad scan-shift-top-bad \
  fourstate fourstate-bad

# CELL MODELS
$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $(PLATFORM_SOURCE)/verilog/stdcell $@

# STITCHED NETLISTS
# Chains are stitched during placement, so each netlist comes from the latest database from
# placement on.
PARTITION_SCAN_DB := $(lastword $(PARTITION_DIR)/3_place.odb \
  $(wildcard $(PARTITION_DIR)/4_cts.odb $(PARTITION_DIR)/5_route.odb))
TOP_SCAN_DB := $(lastword $(TOP_DIR)/3_place.odb $(wildcard $(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_route.odb $(TOP_DIR)/6_eco.odb))
PARTITION_SCAN_NETLIST := $(SCAN_DIR)/$(PARTITION).v
TOP_SCAN_NETLIST := $(SCAN_DIR)/$(TOP).v

$(SCAN_DIR)/%.v: scripts/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	env NETLIST_DB=$(filter %.odb,$^) NETLIST_FILE=$@.partial $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(SCAN_DIR)/$*_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/$*_netlist.log; exit 1; }
	mv $@.partial $@

$(PARTITION_SCAN_NETLIST): $(PARTITION_SCAN_DB)
$(TOP_SCAN_NETLIST): $(TOP_SCAN_DB)

scan-netlists: $(PARTITION_SCAN_NETLIST) $(TOP_SCAN_NETLIST)

# SCAN SHIFT
# Arguments: bench, netlists, log, scan flops expected on the chains.
define scan_shift
@mkdir -p $(dir $(3))
$(GATE_CHECK_SIM) --top $(1) rtl/match_pkg.sv $(CELL_MODELS) tb/fakeram7_128x64.sv $(2) \
  tests/scan_chain_check.sv tests/$(1).sv +scan_flops=$(4) > $(3) 2>&1 \
  || { grep -E '^SCAN|error' $(3) | head -100; exit 1; }
grep '^SCAN' $(3)
endef

# Arguments: the same, then the chain that the bad input cuts.
define scan_shift_bad
@mkdir -p $(dir $(3))
! $(GATE_CHECK_SIM) --top $(1) rtl/match_pkg.sv $(CELL_MODELS) tb/fakeram7_128x64.sv $(2) \
  tests/scan_chain_check.sv tests/$(1).sv +scan_flops=$(4) > $(3) 2>&1
grep -E '^SCAN chain $(5): the pattern never reached' $(3)
grep 'SCAN FAIL' $(3)
endef

scan_flop_count = $$(grep -cE '^ *(SDF|DFF)[A-Za-z0-9_]+ ' $(1) || true)
partition_copies = $$(grep -cE '^ *$(PARTITION) ' $(1) || true)
TOP_SCAN_FLOPS = $$(( $(call scan_flop_count,$(PARTITION_SCAN_NETLIST)) * $(call partition_copies,$(TOP_SCAN_NETLIST)) \
  + $(call scan_flop_count,$(TOP_SCAN_NETLIST)) ))

scan-shift-partition: $(PARTITION_SCAN_NETLIST) $(CELL_MODELS)
	$(call scan_shift,partition_scan_tb,$(PARTITION_SCAN_NETLIST),$(SCAN_DIR)/partition.log,$(call scan_flop_count,$(PARTITION_SCAN_NETLIST)))

scan-shift-top: $(PARTITION_SCAN_NETLIST) $(TOP_SCAN_NETLIST) $(CELL_MODELS)
	$(call scan_shift,top_scan_tb,$(PARTITION_SCAN_NETLIST) $(TOP_SCAN_NETLIST),$(SCAN_DIR)/top.log,$(TOP_SCAN_FLOPS))

# The check must fail on a netlist with one chain cut at its scan input.
SCAN_CUT := tests/cases/scan_cut/make_bad_input.py

scan-shift-partition-bad: $(PARTITION_SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/bad
	$(SCAN_CUT) $(PARTITION_SCAN_NETLIST) $(SCAN_DIR)/bad/$(PARTITION).v 5
	$(call scan_shift_bad,partition_scan_tb,$(SCAN_DIR)/bad/$(PARTITION).v,$(SCAN_DIR)/bad/partition.log,$(call scan_flop_count,$(PARTITION_SCAN_NETLIST)),5)

scan-shift-top-bad: $(PARTITION_SCAN_NETLIST) $(TOP_SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/bad
	$(SCAN_CUT) $(TOP_SCAN_NETLIST) $(SCAN_DIR)/bad/$(TOP).v 40
	$(call scan_shift_bad,top_scan_tb,$(PARTITION_SCAN_NETLIST) $(SCAN_DIR)/bad/$(TOP).v,$(SCAN_DIR)/bad/top.log,$(TOP_SCAN_FLOPS),40)

# FOUR-STATE RESET
# Every run starts from unknown and releases the resets in one order.
FOURSTATE_ORDERS := together control-first core-first

# Arguments: RTL files, order, log.
define fourstate_run
@mkdir -p $(dir $(3))
$(CHECK_SIM) --top fourstate_tb $(1) tb/fakeram7_128x64.sv $(CELL_MODELS) tests/fourstate_tb.sv \
  +order=$(2) > $(3) 2>&1 || { grep -E '^FOURSTATE|error' $(3) | head -40; exit 1; }
grep '^FOURSTATE' $(3)
endef

fourstate: $(addprefix fourstate-,$(FOURSTATE_ORDERS))

$(addprefix fourstate-,$(FOURSTATE_ORDERS)): fourstate-%: $(CELL_MODELS)
	$(call fourstate_run,$(TOP_RTL_FILES),$*,$(FOURSTATE_DIR)/$*.log)

# The check must fail on an RTL copy in which the write response register loses its reset.
LOST_RESET_DIR := $(FOURSTATE_DIR)/lost_reset

fourstate-bad: $(CELL_MODELS)
	tests/cases/lost_reset/make_bad_input.py rtl $(LOST_RESET_DIR)/rtl control_registers.sv bvalid
	! $(CHECK_SIM) --top fourstate_tb $(patsubst rtl/%,$(LOST_RESET_DIR)/rtl/%,$(TOP_RTL_FILES)) \
	  tb/fakeram7_128x64.sv $(CELL_MODELS) tests/fourstate_tb.sv +order=together > $(LOST_RESET_DIR)/together.log 2>&1
	grep -E '^FOURSTATE s_axi_bvalid unknown' $(LOST_RESET_DIR)/together.log
	grep 'FOURSTATE FAIL' $(LOST_RESET_DIR)/together.log
