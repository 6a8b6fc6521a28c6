# Mutants of the respin's own logic

RESPIN_MUTANT_DIR := build/respin_mutants
RESPIN_MUTANT_CASES := tests/cases/respin_mutants

# Hand-written faults in the tie toggle, the sticky saturation bit and the
# core's ready after a core reset, each a patch on the respin's patched copy
# of the RTL
RESPIN_MUTANTS := \
	tie_toggle_reset_high \
	tie_toggle_stuck \
	tie_toggle_every_close \
	tie_toggle_not_cleared \
	tie_last_rounds_copy \
	tie_other_not_taken \
	tie_other_same_side \
	tie_border_lane_base \
	tie_break_inverted \
	tie_flag_losing_side \
	tie_first_flags_lost \
	tie_border_not_flipping \
	sticky_never_set \
	sticky_kept_at_cut \
	sticky_clear_wins \
	sticky_no_core_reset \
	sticky_wrong_bit \
	apb_ready_ignores_request

# Runs in the order tried. A mutant is caught by the first that fails.
RESPIN_MUTANT_RUNS := respin_ties respin_sticky ties registers resets reset_slow_pclk

# Mutants built and run at once, each build on one thread, which keeps the
# whole check at 8 threads
RESPIN_MUTANT_PARALLEL := 8

# A run still going after this many seconds is taken as hung, and so caught.
# The slowest run takes about 30 s on an idle machine.
RESPIN_MUTANT_TIMEOUT := 300

RESPIN_MUTANT_RTL = $(SIM_RTL_respin)
RESPIN_MUTANT_REPORT = $(RESPIN_MUTANT_DIR)/respin_mutants.txt

.PHONY: respin-mutants respin-mutants-selftest

# Patch a copy of the respin RTL, build the bench on it and try the runs in
# turn. The result file holds the mutant, its change, the catching run (or
# survived), and the build and run seconds. The build of about 200 MB is
# removed afterwards, and the logs are kept.
$(RESPIN_MUTANT_DIR)/%/result: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(RESPIN_MUTANT_RTL) $(@D)/rtl/
	@patch -s -p1 --fuzz=0 -d $(@D) < $(RESPIN_MUTANT_CASES)/$*.patch
	@echo "$*: building"
	@date +%s.%N > $(@D)/build.start
	$(call sim_build,$(@D),RESPIN,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))))
	@build_seconds=$$(awk -v a=$$(cat $(@D)/build.start) -v b=$$(date +%s.%N) "BEGIN { printf \"%.0f\", b - a }"); \
	caught=survived; start=$$(date +%s.%N); \
	for run in $(RESPIN_MUTANT_RUNS); do \
	  log=$(@D)/$$run.log; \
	  timeout $(RESPIN_MUTANT_TIMEOUT) $(@D)/verilator/Vtb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then caught="$$run (hang)"; break; fi; \
	  verdict="$$($(SIM_VERDICT))"; \
	  if [ "$$verdict" != "BENCH PASS" ] || $(SIM_TROUBLE); then caught=$$run; break; fi; \
	done; \
	run_seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { printf \"%.1f\", b - a }"); \
	change="$$(sed -n '1s/^deliberate test bug: //p' $(RESPIN_MUTANT_CASES)/$*.patch)"; \
	printf '%s\t%s\t%s\t%s\t%s\n' "$*" "$$change" "$$caught" $$build_seconds $$run_seconds > $@; \
	echo "$*: $$caught after $$build_seconds s of build and $$run_seconds s of runs"
	@rm -rf $(@D)/verilator

# The unmutated copy must pass every run first. Every mutant must then be
# caught, and one whose patch fails to apply or whose bench fails to build
# fails the check as well.
respin-mutants: $(SIM_DIR_respin)/verilator/Vtb
	@echo "== unmutated respin copy"
	$(call sim_runs,$(SIM_DIR_respin),$(RESPIN_MUTANT_RUNS))
	@echo "== mutants: $(words $(RESPIN_MUTANTS)), $(RESPIN_MUTANT_PARALLEL) at a time"
	@mkdir -p $(RESPIN_MUTANT_DIR)
	@start=$$(date +%s); \
	$(MAKE) -s -k -j $(RESPIN_MUTANT_PARALLEL) SIM_JOBS=1 \
	  $(foreach name,$(RESPIN_MUTANTS),$(RESPIN_MUTANT_DIR)/$(name)/result); \
	{ printf '%-24s %-18s %7s %7s  %s\n' mutant "caught by" "build s" "runs s" change; \
	  for name in $(RESPIN_MUTANTS); do \
	    if [ -s $(RESPIN_MUTANT_DIR)/$$name/result ]; then \
	      awk -F '\t' '{ printf "%-24s %-18s %7s %7s  %s\n", $$1, $$3, $$4, $$5, $$2 }' $(RESPIN_MUTANT_DIR)/$$name/result; \
	    else \
	      printf '%-24s %-18s %7s %7s  %s\n' $$name error - - "no result, because the patch or the build failed"; \
	    fi; \
	  done; \
	  echo "wall time $$(( $$(date +%s) - start )) s"; } | tee $(RESPIN_MUTANT_REPORT); \
	missed=""; \
	for name in $(RESPIN_MUTANTS); do \
	  result=$(RESPIN_MUTANT_DIR)/$$name/result; \
	  if [ ! -s $$result ] || [ "$$(cut -f 3 $$result)" = survived ]; then missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "respin mutants: FAIL, not caught or not run:$$missed" >&2; exit 1; fi; \
	echo "respin mutants: PASS, all $(words $(RESPIN_MUTANTS)) caught ($(RESPIN_MUTANT_REPORT))"

# A patch that changes only a comment must survive and fail the check
respin-mutants-selftest:
	@if $(MAKE) --no-print-directory respin-mutants RESPIN_MUTANTS=unchanged \
	    RESPIN_MUTANT_CASES=$(RESPIN_MUTANT_CASES)/selftest RESPIN_MUTANT_DIR=$(RESPIN_MUTANT_DIR)/selftest; then \
	  echo "respin mutants selftest: FAIL, the check passed an unchanged mutant" >&2; exit 1; fi
	@grep -q '^unchanged  *survived ' $(RESPIN_MUTANT_DIR)/selftest/respin_mutants.txt || \
	  { echo "respin mutants selftest: FAIL, the check failed without reporting the survivor" >&2; exit 1; }
	@echo "respin mutants selftest: PASS, the unchanged mutant survived and failed the check"
