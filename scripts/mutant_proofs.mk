# Mutant proofs

PROOF_DIR := build/mutant_proofs
PROOF_CASES := tests/cases/mutants
PROOF_LIBS = $(SLOW_LIBS)

# Mutants that survive the bench because the design masks them. Each is a
# patch of one RTL file, proved equal to the RTL within the context that
# masks it, and paired with a patch of the same place that must differ.
MUTANT_PROOFS := ring_node_done winner_equality

# A done word reaches a ring node only after the slice named in it served
# it, so the core registers and the ring entry never bring one back to
# slice 0 with its own slice number
ring_node_done_TOP := csc_ring_context
ring_node_done_FILE := rtl/csc_ring_node.v
ring_node_done_CONTEXT := $(PROOF_CASES)/csc_ring_context.v rtl/csc_core_regs.v rtl/csc_ring_stage.v \
  rtl/csc_sync.v rtl/csc_clock_gate.v
ring_node_done_CLOCKS := clk
ring_node_done_CONSTANTS := scan_en: 0

# The tie net is driven by a tie-high cell until the respin, which masks
# the equality term of every winner compare
winner_equality_TOP := csc_winner_node
winner_equality_FILE := rtl/csc_winner_node.v
winner_equality_CONTEXT := rtl/csc_tie_high.v
winner_equality_CLOCKS :=
winner_equality_CONSTANTS :=

.PHONY: mutant-proofs mutant-proofs-selftest mutant-proof-window

# Stepping B's slice mutant 4 (own slot 5 loads position 5 on any own join
# while the position is empty), proved masked on the whole cluster window
# with its close lanes, and a paired change of the same enable found to
# differ. The proof runs in a copy of its sources under the build folder.
WINDOW_PROOF_DIR := $(PROOF_DIR)/window

mutant-proof-window:
	@rm -rf $(WINDOW_PROOF_DIR) && mkdir -p $(WINDOW_PROOF_DIR)
	cp -r $(PROOF_CASES)/window/. scripts/window_proof/. $(WINDOW_PROOF_DIR)/
	RTL_ROOT=$(CURDIR) $(WINDOW_PROOF_DIR)/run.sh $(WINDOW_PROOF_FLAGS)

# Patch a copy of the file and prove it against the RTL
#   $(call mutant_proof,NAME,PATCH,FOLDER)
define mutant_proof
	@echo "mutant proof $(1): $($(1)_FILE) with $(2)"
	@rm -rf $(3) && mkdir -p $(3)/rtl
	patch --fuzz=0 --quiet -o $$(realpath $(3)/rtl)/$(notdir $($(1)_FILE)) $($(1)_FILE) $(2)
	$(call mutant_equivalence,$(3)/equiv,$($(1)_TOP),$($(1)_CONTEXT) $($(1)_FILE),\
	  $($(1)_CONTEXT) $(3)/rtl/$(notdir $($(1)_FILE)),$(PROOF_LIBS),$($(1)_CLOCKS),$($(1)_CONSTANTS))

endef

# Every masked mutant must be proved equal
mutant-proofs: mutant-proof-window
	@mkdir -p $(PROOF_DIR)
	$(foreach name,$(MUTANT_PROOFS),$(call mutant_proof,$(name),$(PROOF_CASES)/$(name).patch,$(PROOF_DIR)/$(name)))
	@failed=""; \
	for name in $(MUTANT_PROOFS); do \
	  status=$$(cat $(PROOF_DIR)/$$name/equiv/status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ]; then echo "$$name: equal"; else echo "$$name: not proved (exit $$status)"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: failed:$$failed" >&2; exit 1; fi; \
	echo "mutant proofs: all $(words $(MUTANT_PROOFS)) proved equal"

# Every paired patch must be found to differ, with exit 1 and no other
mutant-proofs-selftest:
	@mkdir -p $(PROOF_DIR)
	$(foreach name,$(MUTANT_PROOFS),$(call mutant_proof,$(name),$(PROOF_CASES)/$(name)_not_equal.patch,$(PROOF_DIR)/$(name)_not_equal))
	@failed=""; \
	for name in $(MUTANT_PROOFS); do \
	  status=$$(cat $(PROOF_DIR)/$${name}_not_equal/equiv/status 2>/dev/null || echo none); \
	  if [ "$$status" = 1 ]; then echo "$${name}_not_equal: found to differ"; else echo "$${name}_not_equal: exit $$status, not 1"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs selftest: failed:$$failed" >&2; exit 1; fi; \
	echo "mutant proofs selftest: all $(words $(MUTANT_PROOFS)) found to differ"
