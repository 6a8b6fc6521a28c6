# Tool commands

TOOL_THREADS ?= 8

SYNTH := gatesyn tools/synth.tcl
SYNTH_UNIT := gatesyn tools/synth_unit.tcl
PNR := laypnr -no_splash -threads $(TOOL_THREADS) -exit
FLOW_HOOKS := $(CURDIR)/tools/hooks
SIM := poppy sim
EQUIV := eqcheck

empty :=
space := $(empty) $(empty)
comma := ,

# Stop on a kept wire that synthesis folded into a constant or a port,
# because a metal-only change would then find no net to reconnect
define synth_log_check
	@if grep -E '\[OUT-0(14|27)\]' $(1); then echo "synthesis dropped the kept wires above" >&2; exit 1; fi
endef

# Prove a netlist equal to the RTL with the scan enable held low
#   $(call equivalence,FOLDER,TOP,NETLIST,RTL,LIBS,CLOCKS,STAGES)
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below. The netlist
# comes without scan outputs, and the reference drops them too. The exit
# status is also left in FOLDER/status (1: the designs differ). With more
# than one clock the guard against pulses on clocks and resets is turned
# off, so glitches and crossings are left to the sign-off's crossing check.
define equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/reference.log 2>&1
	cp $(3) $(1)/in/net.v
	cp -r $(7) $(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(5),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma)$(space),$(strip $(6)))]" \
	  $(if $(word 2,$(6)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1800" \
	  "threads: $(TOOL_THREADS)" \
	  "report_json: equivalence.json" \
	  "log_file: equivalence.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status; \
	  grep -E 'Verdict' $(1)/run.log; exit $$status
endef

# Prove a mutant of the RTL equal to the RTL, within a context top
#   $(call mutant_equivalence,FOLDER,TOP,RTL,MUTANT_RTL,LIBS,CLOCKS,CONSTANTS)
# The reference is written from the unchanged RTL and the mutant is
# synthesized, because the checker takes only a gate netlist as its second
# design. The exit status of the check is left in FOLDER/status, so that a
# caller can demand exit 1 from a mutant that must differ.
define mutant_equivalence
	@rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(foreach lib,$(5),--lib $(lib)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/reference.log 2>&1
	gatesyn --top $(2) $(foreach lib,$(5),--lib $(lib)) --threads $(TOOL_THREADS) --same-polarity \
	  --registers keep --stages $(1)/in/stages -o $(1)/in/mutant.v $(4) > $(1)/synthesis.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/mutant.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(5),'$(lib)')))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  $(if $(strip $(6)),"clock: [$(subst $(space),$(comma)$(space),$(strip $(6)))]") \
	  $(if $(strip $(7)),"constants: {$(strip $(7))}") \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 600" \
	  "threads: $(TOOL_THREADS)" \
	  "report_json: equivalence.json" \
	  "log_file: equivalence.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; \
	  grep -E 'Verdict' run.log || echo "no verdict in $(1)/run.log"; }
endef

# Copy the router's congestion table of each layer, and its tightest
# area, from a global route log into the target
#   $(call congestion_tables,LOG)
define congestion_tables
	@awk '/GRT-0096/ { keep = 1 } keep { print } /GRT-9011/ { keep = 0 }' $(1) > $@
	@grep -q '^Total ' $@ || { echo "no congestion table in $(1)" >&2; rm -f $@; exit 1; }
	@cat $@
endef

# Stop early where one of the tools is not installed
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool" >&2; exit 1; }; done

# Four-state simulation of a file list, one thread for the run and four for
# the build
#   $(call four_state_sim,FILELIST,TOP,SEED) PLUSARGS
four_state_sim = $(SIM) --threads 1 --build-threads 4 -f $(1) --top $(2) --seed $(3)
