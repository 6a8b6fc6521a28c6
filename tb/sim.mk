# Bench runs in the simulators

SIM_DIR := build/tb
SIM_RUNS := workload band border window ties saturation period resets registers review burst
SIM_PERIOD_NS := 1.111
SIM_SEED := 1
SIM_JOBS ?= 4
SIM_MODEL := model/csc_model.sv
SIM_BENCH := tb/csc_die_tb.sv
SIM_CELLS := $(sort $(wildcard tb/models/*.v))
SIM_SOURCES = $(SIM_MODEL) $(SIM_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(SIM_BENCH)
SIM_DEPENDS = $(SIM_SOURCES) $(wildcard tb/*.svh)

# The verdict is the last line the bench printed itself, before the simulator's own report
SIM_VERDICT = grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1
SIM_TROUBLE = grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log

# Known misses stand in the pending list as the project's own rows, keyed sim-NAME. A listed run
# that fails is reported as a miss and leaves the target passing, as an open item does in
# sign-off. A listed run that passes fails the target, until its row is removed.
SIM_PENDING := signoff/pending
SIM_LISTED = awk -v key="sim-$$run" '$$1 == key { sub(/^[^ \t]+[ \t]+/, ""); print }' $(SIM_PENDING) 2> /dev/null

# Tell pass, miss and failure apart, and count them
SIM_JUDGE = listed="$$($(SIM_LISTED))"; \
	  first_fail="$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  if [ "$$verdict" = "BENCH PASS" ] && [ -z "$$listed" ]; then \
	    passed=$$((passed + 1)); printf "%-12s pass  %6.1f s\n" $$run $$seconds; \
	  elif [ "$$verdict" = "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); printf "%-12s FAIL  %6.1f s  passes, but $(SIM_PENDING) still lists it\n" $$run $$seconds; \
	  elif [ -n "$$listed" ]; then \
	    missed=$$((missed + 1)); printf "%-12s miss  %6.1f s  %s\n%-12s              listed: %s\n" $$run $$seconds "$$first_fail" "" "$$listed"; \
	  else \
	    failed=$$((failed + 1)); printf "%-12s FAIL  %6.1f s  %s\n" $$run $$seconds "$$first_fail"; \
	  fi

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
	$(call sim_build,$(SIM_DIR),,$(RTL_FILES))

sim-build: $(SIM_DIR)/verilator/Vtb

#   $(call sim_runs,BENCH_DIR,RUNS), every run from the project's root, judged on its last line
define sim_runs
	@passed=0; missed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(1)/verilator/Vtb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  verdict="$$($(SIM_VERDICT))"; \
	  if $(SIM_TROUBLE); then verdict=; fi; \
	  $(SIM_JUDGE); \
	done; \
	printf "all runs %6.1f s\n" $$(awk -v a=$$total_start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	echo "$$passed passed, $$missed listed as missed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

sim: $(SIM_DIR)/verilator/Vtb
	$(call sim_runs,$(SIM_DIR),$(SIM_RUNS))

# Bench of each metal-only revision on its patched copy of the RTL, with the define of its
# changes and their own runs ahead of the others
SIM_REVISIONS := tie sticky respin

SIM_DEFINES_tie := RESPIN_TIE
SIM_DEFINES_sticky := RESPIN_STICKY
SIM_DEFINES_respin := RESPIN

SIM_RUNS_tie := respin_ties $(SIM_RUNS)
SIM_RUNS_sticky := respin_sticky $(SIM_RUNS)
SIM_RUNS_respin := respin_ties respin_sticky $(SIM_RUNS)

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

# The same runs in the four-state simulator, whose command and options come from the tools include
$(SIM_DIR)/sources.f: $(SIM_DEPENDS)
	@mkdir -p $(SIM_DIR)
	@printf "%s\n" +incdir+tb $(SIM_SOURCES) > $@

sim-four-state: $(SIM_DIR)/sources.f
	@passed=0; missed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.four-state.log; \
	  start=$$(date +%s.%N); \
	  $(call four_state_sim,$(SIM_DIR)/sources.f,csc_die_tb,$(SIM_SEED)) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  verdict="$$($(SIM_VERDICT))"; \
	  if [ $$status -ne 0 ] || $(SIM_TROUBLE); then verdict=; fi; \
	  $(SIM_JUDGE); \
	done; \
	echo "$$passed passed, $$missed listed as missed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Random full-rate soak at both windows, outside the sign-off runs, one process a window. It
# fails on a count that differs from the model beyond the drops, and on any drop. The logs are
# line-buffered, so that the progress shown every 20 seconds is current.
SOAK_WINDOWS := 16 8
SOAK_VIEWS ?= 32
SOAK_SEED ?= $(SIM_SEED)

soak: $(SIM_DIR)/verilator/Vtb
	@start=$$(date +%s.%N); \
	for window in $(SOAK_WINDOWS); do \
	  echo "soak at W = $$window: $(SOAK_VIEWS) views of 4096 cycles, seed $(SOAK_SEED), log $(SIM_DIR)/soak_w$$window.log"; \
	  stdbuf -oL $(SIM_DIR)/verilator/Vtb +test=soak +window=$$window +views=$(SOAK_VIEWS) +seed=$(SOAK_SEED) \
	    +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/soak_w$$window.log 2>&1 & \
	done; \
	while [ -n "$$(jobs -r)" ]; do \
	  sleep 20; \
	  for window in $(SOAK_WINDOWS); do \
	    printf "  W = %-2s %s\n" $$window "$$(grep '^\[' $(SIM_DIR)/soak_w$$window.log | tail -n 1)"; \
	  done; \
	done; \
	wait; \
	failed=0; \
	for window in $(SOAK_WINDOWS); do \
	  log=$(SIM_DIR)/soak_w$$window.log; \
	  grep -e '^FIGURE soak_' $$log; \
	  if [ "$$($(SIM_VERDICT))" = "BENCH PASS" ] && ! $(SIM_TROUBLE); then \
	    echo "soak at W = $$window: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "soak at W = $$window: FAIL"; grep -e 'BENCH FAIL' -e '%Error' $$log | head -n 5; \
	  fi; \
	done; \
	printf "soak %6.1f s\n" $$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	[ $$failed -eq 0 ]
