# Bench runs in the simulators

SIM_DIR := build/tb
SIM_RUNS := workload band border window1 window4 ties saturation period core_reset apb_reset registers review
SIM_PERIOD_NS := 1.111
SIM_SEED := 1
SIM_MODEL := model/csc_model.sv
SIM_BENCH := tb/csc_die_tb.sv
SIM_CELLS := $(sort $(wildcard tb/models/*.v))
SIM_SOURCES = $(SIM_MODEL) $(SIM_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(SIM_BENCH)
SIM_DEPENDS = $(SIM_SOURCES) $(wildcard tb/*.svh)

# The verdict is the last line the bench printed itself, before the simulator's own report
SIM_VERDICT = grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $$log | tail -n 1
SIM_TROUBLE = grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log

.PHONY: sim sim-build sim-four-state

$(SIM_DIR)/verilator/Vtb: $(SIM_DEPENDS)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module csc_die_tb \
	  --build-jobs 4 --Mdir $(SIM_DIR)/verilator -o Vtb +incdir+tb $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator-build.log 2>&1 || { tail -40 $(SIM_DIR)/verilator-build.log; exit 1; }

sim-build: $(SIM_DIR)/verilator/Vtb

# Every run from the project's root, judged on its last line
sim: $(SIM_DIR)/verilator/Vtb
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/Vtb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  if [ "$$($(SIM_VERDICT))" = "BENCH PASS" ] && ! $(SIM_TROUBLE); then \
	    passed=$$((passed + 1)); printf "%-12s pass  %6.1f s\n" $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf "%-12s FAIL  %6.1f s  %s\n" $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  fi; \
	done; \
	printf "all runs %6.1f s\n" $$(awk -v a=$$total_start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same runs in the four-state simulator, whose command and options come from the tools include
$(SIM_DIR)/sources.f: $(SIM_DEPENDS)
	@mkdir -p $(SIM_DIR)
	@printf "%s\n" +incdir+tb $(SIM_SOURCES) > $@

sim-four-state: $(SIM_DIR)/sources.f
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.four-state.log; \
	  start=$$(date +%s.%N); \
	  $(call four_state_sim,$(SIM_DIR)/sources.f,csc_die_tb,$(SIM_SEED)) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  if [ $$status -eq 0 ] && [ "$$($(SIM_VERDICT))" = "BENCH PASS" ] && ! $(SIM_TROUBLE); then \
	    passed=$$((passed + 1)); printf "%-12s pass  %6.1f s\n" $$run $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf "%-12s FAIL  %6.1f s  %s\n" $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
