# Bench runs in the simulators

SIM_DIR := build/tb
SIM_RUNS := workload band border window ties saturation period resets registers review burst

# Runs of the top's two changes, which every die carries (the mended base and the respin in metal,
# stepping B in its RTL). The checks of view_cut and reset_access also join the runs period and
# resets, so that the sign-off bench keeps to its number of runs.
SIM_RUNS_MENDED := view_cut reset_access reset_slow_pclk
SIM_PERIOD_NS := 1.111
SIM_SEED := 1
SIM_JOBS ?= 4
SIM_MODEL := model/csc_model.sv
SIM_BENCH := tb/csc_die_tb.sv
SIM_CELLS := $(sort $(wildcard tb/models/*.v))
# The base bench runs on the mended base: release 1.0's RTL with the top's two changes, patched
# as the die's metal-only revision patches it
SIM_DEFINES_BASE := TOP_MENDS
SIM_RTL_BASE := $(addprefix $(CURDIR)/build/csc_die_mend/,$(RTL_FILES))
SIM_SOURCES = $(SIM_MODEL) $(SIM_CELLS) $(MACRO_MODELS) $(SIM_RTL_BASE) $(SIM_BENCH)
SIM_DEPENDS = $(SIM_SOURCES) $(wildcard tb/*.svh)

# The verdict is the last line the bench printed itself, before the simulator's own report
SIM_VERDICT = grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1
SIM_TROUBLE = grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log

# Known misses stand in the pending list as the project's own rows, keyed sim-NAME (sim-b-NAME for
# stepping B), and each row's reason ends in the run's figures, "Figures: NAME=VALUE ...". The
# bench prints each figure as a line "BENCH FIGURE NAME=VALUE", and a failure that rests on a
# figure begins with "figure NAME=VALUE: ". A listed run is a miss, which leaves the target passing
# as an open item does in sign-off, only when the simulator ran it to its verdict, every failure
# rests on a figure, and the figures are exactly the row's. A listed run that passes fails the
# target, until its row is removed.
SIM_PENDING := signoff/pending
SIM_PYTHON ?= python3

# Judge a run as pass, miss or failure, and count it
SIM_JUDGE = $(SIM_PYTHON) scripts/judge_run.py --run $$run --key $$prefix-$$run --pending $(SIM_PENDING) \
	  --log $$log --status $$status --seconds $$seconds; \
	  case $$? in 0) passed=$$((passed + 1)) ;; 3) missed=$$((missed + 1)) ;; *) failed=$$((failed + 1)) ;; esac

.PHONY: sim sim-build sim-four-state soak

#   $(call sim_build,BENCH_DIR,DEFINES,RTL), the bench on the RTL given
define sim_build
	@mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module csc_die_tb \
	  $(addprefix +define+,$(2)) --build-jobs $(SIM_JOBS) --Mdir $(1)/verilator -o Vtb +incdir+tb \
	  $(SIM_MODEL) $(SIM_CELLS) $(MACRO_MODELS) $(3) $(SIM_BENCH) \
	  > $(1)/verilator-build.log 2>&1 || { tail -40 $(1)/verilator-build.log; exit 1; }
endef

$(SIM_DIR)/verilator/Vtb: $(SIM_DEPENDS)
	$(call sim_build,$(SIM_DIR),$(SIM_DEFINES_BASE),$(SIM_RTL_BASE))

sim-build: $(SIM_DIR)/verilator/Vtb

#   $(call sim_runs,BENCH_DIR,RUNS[,PENDING_KEY]), every run from the project's root, judged on its
#   log and its row in the pending list; the rows are keyed PENDING_KEY-NAME, sim-NAME by default
define sim_runs
	@passed=0; missed=0; failed=0; total_start=$$(date +%s.%N); prefix=$(or $(3),sim); \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1)/verilator/Vtb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  $(SIM_JUDGE); \
	done; \
	printf "all runs %6.1f s\n" $$(awk -v a=$$total_start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	echo "$$passed passed, $$missed listed as missed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim: $(SIM_DIR)/verilator/Vtb
	$(call sim_runs,$(SIM_DIR),$(SIM_RUNS) $(filter-out $(SIM_RUNS),$(SIM_RUNS_MENDED)))

# Bench of each metal-only revision on its patched copy of the RTL, with the define of its
# changes and their own runs ahead of the others
SIM_REVISIONS := tie sticky respin

SIM_DEFINES_tie := RESPIN_TIE
SIM_DEFINES_sticky := RESPIN_STICKY
SIM_DEFINES_respin := RESPIN

SIM_RUNS_tie := respin_ties $(SIM_RUNS)
SIM_RUNS_sticky := respin_sticky $(SIM_RUNS)
SIM_RUNS_respin := respin_ties respin_sticky $(SIM_RUNS) reset_slow_pclk

#   $(call sim_revision,REVISION)
define sim_revision
SIM_DIR_$(1) := $(SIM_DIR)/$(1)
SIM_RTL_$(1) := $$(addprefix $(CURDIR)/build/csc_slice_$(1)/,$$(RTL_FILES))

.PHONY: sim-$(1) sim-$(1)-build

$$(SIM_DIR_$(1))/verilator/Vtb: $$(SIM_MODEL) $$(SIM_CELLS) $$(MACRO_MODELS) $$(SIM_RTL_$(1)) $$(SIM_BENCH) $$(wildcard tb/*.svh)
	$$(call sim_build,$$(SIM_DIR_$(1)),$$(SIM_DEFINES_$(1)),$$(SIM_RTL_$(1)))

sim-$(1)-build: $$(SIM_DIR_$(1))/verilator/Vtb

sim-$(1): $$(SIM_DIR_$(1))/verilator/Vtb
	$$(call sim_runs,$$(SIM_DIR_$(1)),$$(SIM_RUNS_$(1)))
endef

$(foreach revision,$(SIM_REVISIONS),$(eval $(call sim_revision,$(revision))))

# Stepping B on the merged RTL. Its build adds the count unit probes, which reach inside the slices
# and so stay out of the sign-off bench; the runs that use them say so where the probes are absent.
SIM_DIR_B := $(SIM_DIR)/stepping_b
SIM_DEFINES_B ?= STEPPING_B STORE_PROBE
SIM_PROBE_B ?= tb/csc_store_probe.sv
SIM_RTL_B ?= $(RTL_B_FILES)
SIM_RUNS_B := workload band border window ties saturation period resets registers review burst store lane_cut urgent_pairs \
  reset_slow_pclk

.PHONY: sim-b sim-b-build soak-b

$(SIM_DIR_B)/verilator/Vtb: $(SIM_MODEL) $(SIM_CELLS) $(MACRO_MODELS) $(SIM_RTL_B) $(SIM_PROBE_B) $(SIM_BENCH) $(wildcard tb/*.svh)
	$(call sim_build,$(SIM_DIR_B),$(SIM_DEFINES_B),$(SIM_RTL_B) $(SIM_PROBE_B))

sim-b-build: $(SIM_DIR_B)/verilator/Vtb

sim-b: $(SIM_DIR_B)/verilator/Vtb
	$(call sim_runs,$(SIM_DIR_B),$(SIM_RUNS_B),sim-b)

# The same runs in the four-state simulator, whose command and options come from the tools include
$(SIM_DIR)/sources.f: $(SIM_DEPENDS)
	@mkdir -p $(SIM_DIR)
	@printf "%s\n" +incdir+tb $(addprefix +define+,$(SIM_DEFINES_BASE)) $(SIM_SOURCES) > $@

sim-four-state: $(SIM_DIR)/sources.f
	@passed=0; missed=0; failed=0; prefix=sim; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.four-state.log; \
	  start=$$(date +%s.%N); \
	  $(call four_state_sim,$(SIM_DIR)/sources.f,csc_die_tb,$(SIM_SEED)) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  $(SIM_JUDGE); \
	done; \
	echo "$$passed passed, $$missed listed as missed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Self-test of the judge on a real burst run of 1.0, which is a miss against its row as listed. It
# must fail against a row with a changed figure and one without figures, and on copies of the log
# that stop on %Error or carry one figure more.
SIM_JUDGE_SELFTEST := $(SIM_DIR)/judge_selftest

.PHONY: sim-judge-selftest

#   $(call judge_expect,CASE,LOG,PENDING,miss or FAIL)
define judge_expect
	@echo "sim judge selftest: $(1), expecting $(4)"
	@$(SIM_PYTHON) scripts/judge_run.py --run burst --key sim-burst --pending $(3) --log $(2) --status 0 \
	  > $(SIM_JUDGE_SELFTEST)/$(1).txt; \
	  status=$$?; cat $(SIM_JUDGE_SELFTEST)/$(1).txt; \
	  if ! grep -q '^burst  *$(4) ' $(SIM_JUDGE_SELFTEST)/$(1).txt || [ $$status -ne $(if $(filter miss,$(4)),3,1) ]; then \
	    echo "sim judge selftest: FAIL, $(1) exits $$status without the verdict $(4)" >&2; exit 1; fi
endef

sim-judge-selftest: $(SIM_DIR)/verilator/Vtb
	@rm -rf $(SIM_JUDGE_SELFTEST) && mkdir -p $(SIM_JUDGE_SELFTEST)
	@echo "sim judge selftest: running burst"
	@$(SIM_DIR)/verilator/Vtb +test=burst +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_JUDGE_SELFTEST)/burst.log 2>&1 || \
	  { tail -n 20 $(SIM_JUDGE_SELFTEST)/burst.log; exit 1; }

# Derive the bad rows and logs, each of which must differ from its source
	@sed -E '/^sim-burst[[:space:]]/s/=([0-9]+)$$/=1\1/' $(SIM_PENDING) > $(SIM_JUDGE_SELFTEST)/changed_figure.pending
	@! cmp -s $(SIM_PENDING) $(SIM_JUDGE_SELFTEST)/changed_figure.pending || \
	  { echo "sim judge selftest: FAIL, no figure of sim-burst to change" >&2; exit 1; }
	@sed -E '/^sim-burst[[:space:]]/s/ Figures:.*$$//' $(SIM_PENDING) > $(SIM_JUDGE_SELFTEST)/no_figures.pending
	@! cmp -s $(SIM_PENDING) $(SIM_JUDGE_SELFTEST)/no_figures.pending || \
	  { echo "sim judge selftest: FAIL, no figures of sim-burst to remove" >&2; exit 1; }
	@{ sed '/^BENCH FIGURE COUNT_DROPS=/q' $(SIM_JUDGE_SELFTEST)/burst.log; \
	  echo '%Error: tb/tb_tests.svh:1000: Verilog $$stop'; echo 'Aborting...'; } > $(SIM_JUDGE_SELFTEST)/error_stop.log
	@sed '/^BENCH FIGURE COUNT_DROPS=/a BENCH FIGURE slice8.COUNT_DROPS=0' $(SIM_JUDGE_SELFTEST)/burst.log \
	  > $(SIM_JUDGE_SELFTEST)/extra_figure.log
	@! cmp -s $(SIM_JUDGE_SELFTEST)/burst.log $(SIM_JUDGE_SELFTEST)/extra_figure.log || \
	  { echo "sim judge selftest: FAIL, the run printed no figure COUNT_DROPS" >&2; exit 1; }

	$(call judge_expect,as_listed,$(SIM_JUDGE_SELFTEST)/burst.log,$(SIM_PENDING),miss)
	$(call judge_expect,changed_figure,$(SIM_JUDGE_SELFTEST)/burst.log,$(SIM_JUDGE_SELFTEST)/changed_figure.pending,FAIL)
	$(call judge_expect,no_figures,$(SIM_JUDGE_SELFTEST)/burst.log,$(SIM_JUDGE_SELFTEST)/no_figures.pending,FAIL)
	$(call judge_expect,error_stop,$(SIM_JUDGE_SELFTEST)/error_stop.log,$(SIM_PENDING),FAIL)
	$(call judge_expect,extra_figure,$(SIM_JUDGE_SELFTEST)/extra_figure.log,$(SIM_PENDING),FAIL)
	@echo "sim judge selftest: PASS, the judge fails on every bad row and log"

# Random full-rate soak at both windows, outside the sign-off runs, one process a window. It
# fails on a count that differs from the model beyond the drops, and on any drop. The logs are
# line-buffered, so that the progress shown every 20 seconds is current.
SOAK_WINDOWS := 16 8
SOAK_VIEWS ?= 32
SOAK_SEED ?= $(SIM_SEED)

#   $(call soak_runs,BENCH_DIR)
define soak_runs
	@start=$$(date +%s.%N); \
	for window in $(SOAK_WINDOWS); do \
	  echo "soak at W = $$window: $(SOAK_VIEWS) views of 4096 cycles, seed $(SOAK_SEED), log $(1)/soak_w$$window.log"; \
	  stdbuf -oL $(1)/verilator/Vtb +test=soak +window=$$window +views=$(SOAK_VIEWS) +seed=$(SOAK_SEED) \
	    +period_ns=$(SIM_PERIOD_NS) > $(1)/soak_w$$window.log 2>&1 & \
	done; \
	while [ -n "$$(jobs -r)" ]; do \
	  sleep 20; \
	  for window in $(SOAK_WINDOWS); do \
	    printf "  W = %-2s %s\n" $$window "$$(grep '^\[' $(1)/soak_w$$window.log | tail -n 1)"; \
	  done; \
	done; \
	wait; \
	failed=0; \
	for window in $(SOAK_WINDOWS); do \
	  log=$(1)/soak_w$$window.log; \
	  grep -e '^FIGURE soak_' $$log; \
	  if [ "$$($(SIM_VERDICT))" = "BENCH PASS" ] && ! $(SIM_TROUBLE); then \
	    echo "soak at W = $$window: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "soak at W = $$window: FAIL"; grep -e 'BENCH FAIL' -e '%Error' $$log | head -n 5; \
	  fi; \
	done; \
	printf "soak %6.1f s\n" $$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	[ $$failed -eq 0 ]
endef

soak: $(SIM_DIR)/verilator/Vtb
	$(call soak_runs,$(SIM_DIR))

soak-b: $(SIM_DIR_B)/verilator/Vtb
	$(call soak_runs,$(SIM_DIR_B))

# Hand-written faults of stepping B's count unit and its registers, each a patch on a copy of the
# merged RTL that the stepping B runs must catch
STORE_MUTANT_DIR := build/store_mutants
STORE_MUTANT_CASES := tests/cases/store_mutants
STORE_MUTANTS := \
	peak_never_raised \
	peak_kept_at_start \
	drain_unshifted \
	store_forward_lost \
	store_head_drop_early \
	stored_photon_lost \
	lane_last_cycle_late \
	sticky_stored_lost \
	urgent_due_after_shift \
	apb_ready_ignores_request \
	write_mask_top_bit_lost

# Runs in the order tried. A mutant is caught by the first that fails, or by a run that is still
# going after STORE_MUTANT_TIMEOUT seconds.
STORE_MUTANT_RUNS := lane_cut urgent_pairs store_same_word store_flush burst store_cut store_last_write registers store_saturate \
  reset_slow_pclk saturation
STORE_MUTANT_PARALLEL := 4
STORE_MUTANT_TIMEOUT := 300
STORE_MUTANT_RTL ?= $(SIM_RTL_B)
STORE_MUTANT_REPORT = $(STORE_MUTANT_DIR)/store_mutants.txt

.PHONY: store-mutants store-mutants-selftest

# Patch a copy of the RTL, build the probed bench on it and try the runs in turn. The result file
# holds the mutant, its change, the catching run (or survived), and the build and run seconds.
$(STORE_MUTANT_DIR)/%/result: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(STORE_MUTANT_RTL) $(@D)/rtl/
	@patch -s -p1 --fuzz=0 -d $(@D) < $(STORE_MUTANT_CASES)/$*.patch
	@echo "$*: building"
	@date +%s.%N > $(@D)/build.start
	$(call sim_build,$(@D),$(SIM_DEFINES_B),$(addprefix $(@D)/rtl/,$(notdir $(STORE_MUTANT_RTL))) $(SIM_PROBE_B))
	@build_seconds=$$(awk -v a=$$(cat $(@D)/build.start) -v b=$$(date +%s.%N) "BEGIN { printf \"%.0f\", b - a }"); \
	caught=survived; start=$$(date +%s.%N); \
	for run in $(STORE_MUTANT_RUNS); do \
	  log=$(@D)/$$run.log; \
	  timeout $(STORE_MUTANT_TIMEOUT) $(@D)/verilator/Vtb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then caught="$$run (hang)"; break; fi; \
	  verdict="$$($(SIM_VERDICT))"; \
	  if [ "$$verdict" != "BENCH PASS" ] || $(SIM_TROUBLE); then caught=$$run; break; fi; \
	done; \
	run_seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { printf \"%.1f\", b - a }"); \
	change="$$(sed -n '1s/^deliberate test bug: //p' $(STORE_MUTANT_CASES)/$*.patch)"; \
	printf '%s\t%s\t%s\t%s\t%s\n' "$*" "$$change" "$$caught" $$build_seconds $$run_seconds > $@; \
	echo "$*: $$caught after $$build_seconds s of build and $$run_seconds s of runs"
	@rm -rf $(@D)/verilator

# The unmutated copy must pass every run first. Every mutant must then be caught, and one whose
# patch fails to apply or whose bench fails to build fails the check as well.
store-mutants: $(SIM_DIR_B)/verilator/Vtb
	@echo "== unmutated copy"
	$(call sim_runs,$(SIM_DIR_B),$(STORE_MUTANT_RUNS),sim-b)
	@echo "== mutants: $(words $(STORE_MUTANTS)), $(STORE_MUTANT_PARALLEL) at a time"
	@mkdir -p $(STORE_MUTANT_DIR)
	@start=$$(date +%s); \
	$(MAKE) -s -k -j $(STORE_MUTANT_PARALLEL) SIM_JOBS=1 \
	  $(foreach name,$(STORE_MUTANTS),$(STORE_MUTANT_DIR)/$(name)/result); \
	{ printf '%-24s %-18s %7s %7s  %s\n' mutant "caught by" "build s" "runs s" change; \
	  for name in $(STORE_MUTANTS); do \
	    if [ -s $(STORE_MUTANT_DIR)/$$name/result ]; then \
	      awk -F '\t' '{ printf "%-24s %-18s %7s %7s  %s\n", $$1, $$3, $$4, $$5, $$2 }' $(STORE_MUTANT_DIR)/$$name/result; \
	    else \
	      printf '%-24s %-18s %7s %7s  %s\n' $$name error - - "no result, because the patch or the build failed"; \
	    fi; \
	  done; \
	  echo "wall time $$(( $$(date +%s) - start )) s"; } | tee $(STORE_MUTANT_REPORT); \
	missed=""; \
	for name in $(STORE_MUTANTS); do \
	  result=$(STORE_MUTANT_DIR)/$$name/result; \
	  if [ ! -s $$result ] || [ "$$(cut -f 3 $$result)" = survived ]; then missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "store mutants: FAIL, not caught or not run:$$missed" >&2; exit 1; fi; \
	echo "store mutants: PASS, all $(words $(STORE_MUTANTS)) caught ($(STORE_MUTANT_REPORT))"

# A patch that changes only a comment must survive and fail the check
store-mutants-selftest:
	@if $(MAKE) --no-print-directory store-mutants STORE_MUTANTS=unchanged \
	    STORE_MUTANT_CASES=$(STORE_MUTANT_CASES)/selftest STORE_MUTANT_DIR=$(STORE_MUTANT_DIR)/selftest; then \
	  echo "store mutants selftest: FAIL, the check passed an unchanged mutant" >&2; exit 1; fi
	@grep -q '^unchanged  *survived ' $(STORE_MUTANT_DIR)/selftest/store_mutants.txt || \
	  { echo "store mutants selftest: FAIL, the check failed without reporting the survivor" >&2; exit 1; }
	@echo "store mutants selftest: PASS, the unchanged mutant survived and failed the check"
