# MUTANT PROOFS
# Each mutant that the bench cannot kill is proved equal to the frozen RTL, one unit at a time.
# make copies rtl/ under build/mutants/NAME and applies the mutant's patch there, and eqcheck
# compares the unit (or its harness) with and without it. Every unit is held in reset for
# 16 cycles at the start, the shortest reset that the specification gives.
MUTANT_DIR := build/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_PROOF_SCRIPT := tools/mutant_proof.sh
MUTANT_PROOF_WALL_S := 600
MUTANT_PROOFS := table_port_write_data bank_crossbar_table_wait walker_post_event_delimiter \
  boundary_unit_flag_reset hop_fifo_read_wrap
MUTANT_ENV = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) PROOF_WALL_S=$(MUTANT_PROOF_WALL_S)

# Arguments: mutant, top, files under rtl/, harness, reset, mode, constants, candidate parameters.
define mutant_proof
$(MUTANT_DIR)/$(1)/rtl.done: $(MUTANT_CASES)/$(1).patch $(wildcard rtl/*.sv)
	rm -rf $(MUTANT_DIR)/$(1)/rtl
	mkdir -p $(MUTANT_DIR)/$(1)
	cp -r rtl $(MUTANT_DIR)/$(1)/rtl
	patch -s -p1 -d $(MUTANT_DIR)/$(1) < $(MUTANT_CASES)/$(1).patch
	touch $$@

.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(MUTANT_DIR)/$(1)/rtl.done $(MUTANT_PROOF_SCRIPT) $(4) build/platform/asap7.done
	env $(MUTANT_ENV) PROOF_TOP=$(strip $(2)) PROOF_RESET=$(strip $(5)) PROOF_MODE=$(strip $(6)) \
	  PROOF_CONSTANTS="$(strip $(7))" PROOF_PARAMETERS="$(strip $(8))" PROOF_GOLDEN="$(addprefix rtl/,$(3)) $(strip $(4))" \
	  PROOF_CANDIDATE="$(addprefix $(MUTANT_DIR)/$(1)/rtl/,$(3)) $(strip $(4))" \
	  $(MUTANT_PROOF_SCRIPT) $(MUTANT_DIR)/$(1)/work > $(MUTANT_DIR)/$(1)/proof.log 2>&1 \
	  || { cat $(MUTANT_DIR)/$(1)/proof.log; exit 1; }
	cat $(MUTANT_DIR)/$(1)/proof.log
endef

BOUNDARY_FILES := match_pkg.sv boundary_unit.sv
BOUNDARY_HARNESS := $(MUTANT_CASES)/boundary_harness.sv

# The write data register may differ from the frozen RTL's until the first table request, when
# neither has a defined value, so the proof lets the frozen RTL power up as serves (mode replace).
$(eval $(call mutant_proof,table_port_write_data,table_port_harness,match_pkg.sv table_port.sv,\
  $(MUTANT_CASES)/table_port_harness.sv,reset,replace,,))
$(eval $(call mutant_proof,bank_crossbar_table_wait,bank_crossbar,match_pkg.sv bank_crossbar.sv,,reset,reset,,))

# The walker's delimiter register feeds only the boundary unit, so the mutant is proved as the
# extra event that it gives the unit in every cycle after a reset edge.
$(eval $(call mutant_proof,walker_post_event_delimiter,boundary_harness,$(BOUNDARY_FILES),$(BOUNDARY_HARNESS),\
  reset_request,reset,,EXTRA_DELIMITER=1))

# The last register of the flag ring keeps loading from the one before it during a reset, which
# has cleared that one by the second reset edge.
$(eval $(call mutant_proof,boundary_unit_flag_reset,boundary_harness,$(BOUNDARY_FILES),$(BOUNDARY_HARNESS),\
  reset_request,reset,,))

# A mutant that the bench kills, on the same harness.
$(eval $(call mutant_proof,boundary_unit_quoted_now,boundary_harness,$(BOUNDARY_FILES),$(BOUNDARY_HARNESS),\
  reset_request,reset,,))

.PHONY: mutant-proofs mutant-proof-bad

mutant-proofs:
	@failed=0; \
	for mutant in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory mutant-proof-$$mutant > /dev/null 2>&1 || failed=1; \
	  echo "$$mutant: $$(grep -h '^mutant proof of' $(MUTANT_DIR)/$$mutant/proof.log 2>/dev/null || echo 'no result')"; \
	done; \
	exit $$failed

# The proof must fail on a mutant that the bench kills (the quote flag read as 0).
mutant-proof-bad:
	! $(MAKE) --no-print-directory mutant-proof-boundary_unit_quoted_now > /dev/null 2>&1
	grep -E '^mutant netlist against the mutant: EQUIVALENT' $(MUTANT_DIR)/boundary_unit_quoted_now/proof.log
	grep -E '^mutant proof of boundary_harness: NOT-EQUIVALENT \(exit 1\)' $(MUTANT_DIR)/boundary_unit_quoted_now/proof.log
