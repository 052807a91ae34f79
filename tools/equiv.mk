# EQUIVALENCE
# eqcheck proves the last netlist of each level's flow equal to its RTL. The top keeps the
# partition a black box, compared at its pins, because the partition is proved at its own level.
EQUIV_RUN_SCRIPT := tools/equiv.sh
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/fakeram7_128x64.lib
EQUIV_ENV = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  $(SYNTH_ENV) PLATFORM_DIR=$(PLATFORM_DIR)
EQUIV_HINT_SCRIPTS := tools/equiv_stages.tcl $(SYNTH_SCRIPT)

.PHONY: partition-equiv top-equiv partition-equiv-bad

partition-equiv: $(PARTITION_LAST_NETLIST) $(RTL_FILES) $(EQUIV_RUN_SCRIPT) $(EQUIV_HINT_SCRIPTS) \
  build/platform/asap7.done
	env $(EQUIV_ENV) EQUIV_TOP=$(PARTITION) EQUIV_NETLIST=$(PARTITION_LAST_NETLIST) EQUIV_FILES="$(RTL_FILES)" \
	  EQUIV_SDC=$(FUNC_SDC) $(EQUIV_RUN_SCRIPT) $(PARTITION_DIR)/equiv

# The top's synthesis stages are built on the same partition views as its netlist.
top-equiv: $(TOP_LAST_NETLIST) $(TOP_RTL_FILES) $(EQUIV_RUN_SCRIPT) $(EQUIV_HINT_SCRIPTS) \
  build/platform/asap7.done $(PARTITION_VIEW_MARKS)
	env $(EQUIV_ENV) EQUIV_TOP=$(TOP) EQUIV_NETLIST=$(TOP_LAST_NETLIST) EQUIV_FILES="$(TOP_RTL_FILES)" \
	  EQUIV_SDC=$(TOP_FUNC_SDC) EQUIV_BOXES=$(PARTITION) EQUIV_SEVERAL_CLOCKS=1 \
	  EQUIV_BLOCK_LIBS=$(PARTITION_VIEW_DIR)/$(PARTITION)_slow.lib EQUIV_BLOCK_LEFS=$(PARTITION_LEF) \
	  $(EQUIV_RUN_SCRIPT) $(TOP_DIR)/equiv

# The proof must fail on a netlist whose XOR cells are XNOR cells.
partition-equiv-bad: $(PARTITION_LAST_NETLIST) $(RTL_FILES) $(EQUIV_RUN_SCRIPT) $(EQUIV_HINT_SCRIPTS) \
  build/platform/asap7.done
	tests/cases/equivalence/make_bad_input.py $(PARTITION_LAST_NETLIST) $(BAD_DIR)/equivalence/netlist.v
	! env $(EQUIV_ENV) EQUIV_TOP=$(PARTITION) EQUIV_NETLIST=$(BAD_DIR)/equivalence/netlist.v EQUIV_FILES="$(RTL_FILES)" \
	  EQUIV_SDC=$(FUNC_SDC) $(EQUIV_RUN_SCRIPT) $(BAD_DIR)/equivalence/work > $(BAD_DIR)/equivalence/proof.log 2>&1
	grep 'NOT-EQUIVALENT (exit 1)' $(BAD_DIR)/equivalence/proof.log
