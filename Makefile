# nyeri-csc build

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))

# Stepping B keeps only the files that it changes in rtl_b/ and takes every
# other unit from the frozen 1.0 tree
RTL_B_NAMES := $(sort $(notdir $(wildcard rtl/*.v rtl_b/*.v)))
RTL_B_FILES := $(foreach name,$(RTL_B_NAMES),$(firstword $(wildcard rtl_b/$(name)) rtl/$(name)))

-include tools/tools.mk
-include model/model.mk
-include tb/sim.mk
-include flow/flow.mk
-include flow/units.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/timing.mk
-include scripts/checks.mk
-include scripts/xor.mk
-include scripts/spare_usage.mk
-include scripts/mutant_proofs.mk
-include scripts/respin_mutants.mk
-include tb/scan.mk

SIGNOFF_JOBS ?= 8

# Threads of each whole run where two run side by side
SIGNOFF_RUN_JOBS ?= 7

# Extra options of the whole sign-off runs, such as --record
SIGNOFF_FLAGS ?=

# CI test command: lock, design description, bench, mutants and coverage of
# the base at both levels (release 1.0's slice, and its die with the top's
# two changes on their patched RTL), the respin's bench on its patched RTL,
# and stepping B's design descriptions and bench. Both stepping B levels
# share one bench, so it runs once. The single-change revisions' benches
# run in make signoff. The die's run, the longest, goes beside the others,
# which share no output folder with it.
.PHONY: test test-die test-others
test:
	$(MAKE) -j 2 test-die test-others

test-die:
	$(MAKE) die-mend-rtl
	signoff run signoff/csc_die.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/csc_die.test

test-others:
	signoff run signoff/csc_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/csc_slice.test
	$(MAKE) eco-rtl-respin
	signoff run signoff/csc_die_respin.toml --only design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/csc_die_respin.test
	signoff run signoff/csc_slice_b.toml --only design -j $(SIGNOFF_JOBS) --out build/signoff/csc_slice_b.test
	signoff run signoff/csc_die_b.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/csc_die_b.test

# Every level and revision of release 1.0 and stepping B from RTL to GDS,
# then the whole sign-off of each and the project's own checks (outside
# CI). A die run judges its slice's run through its levels check, so each
# die waits for its slice. The runs go SIGNOFF_PARALLEL at a time. Every
# step runs even after a miss, and the target fails at the end if any step
# failed.
SIGNOFF_CONFIGS := csc_slice csc_slice_b csc_slice_respin csc_die csc_die_b csc_die_respin csc_slice_tie \
  csc_slice_sticky
SIGNOFF_PARALLEL ?= 2
OWN_CHECKS := layout-checks flat-timing flat-timing-respin clock-report scan-shift scan-shift-respin four-state-check \
  four-state-check-respin respin-mutants \
  xor spare-usage \
  layout-checks-b flat-timing-b clock-report-b scan-shift-b four-state-check-b spare-usage-b \
  handoff handoff-compare

.PHONY: signoff signoff-runs own-checks
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-abstract die-final
	$(MAKE) eco
	$(MAKE) slice-b-final
	$(MAKE) slice-b-abstract die-b-final
	@failed=""; \
	$(MAKE) -j $(SIGNOFF_PARALLEL) signoff-runs || failed="$$failed sign-off"; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: no sign-off run failed and every own check passed (a run that is OPEN is not signed off)"

# One whole run a configuration, its verdict (PASS, OPEN or FAIL) kept beside
# its folder. OPEN has every miss in signoff/pending and is not signed off.
SIGNOFF_VERDICTS := $(foreach config,$(SIGNOFF_CONFIGS),build/signoff/$(config).verdict)

signoff-runs:
	@rm -f $(SIGNOFF_VERDICTS)
	@$(MAKE) $(SIGNOFF_VERDICTS)
	@grep -H . $(SIGNOFF_VERDICTS)
	@if grep -l -x OPEN $(SIGNOFF_VERDICTS) > /dev/null; then \
	  echo "signoff: open, with every miss listed in signoff/pending:" $$(grep -l -x OPEN $(SIGNOFF_VERDICTS)); fi
	@! grep -L -x -e PASS -e OPEN $(SIGNOFF_VERDICTS) | grep .

build/signoff/csc_die.verdict: | build/signoff/csc_slice.verdict
build/signoff/csc_die_respin.verdict: | build/signoff/csc_slice_respin.verdict
build/signoff/csc_die_b.verdict: | build/signoff/csc_slice_b.verdict

build/signoff/%.verdict:
	@mkdir -p $(@D)
	@echo "== sign-off of $*"
	@if signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_RUN_JOBS) --out build/signoff/$* > build/signoff/$*.log 2>&1; \
	  then tail -1 build/signoff/$*.log | awk '$$1 == "SIGNOFF" { print $$2; found = 1 } END { if (!found) print "FAIL" }' > $@; \
	  else echo FAIL > $@; fi
	@tail -1 build/signoff/$*.log

# The project's own checks on the built levels and sign-off reports
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed" >&2; exit 1; fi

# Each own check against bad inputs, where it must fail
.PHONY: selftest
selftest: checks-selftest flat-timing-selftest scan-selftest handoff-selftest handoff-compare-selftest \
  mutant-proofs-selftest xor-selftest die-equiv-respin-selftest spare-usage-selftest respin-mutants-selftest \
  band-selftest sim-judge-selftest

# Pictures of both routed levels for the documents, drawn from the final
# DEFs. The die's slices are drawn as their abstracts.
.PHONY: pictures
pictures: build/csc_slice/8_final.def build/csc_die_mend/8_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/csc_slice/8_final.def PICTURE_PNG=doc/images/csc_slice_routed.png \
	  PICTURE_WIDTH=720 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > build/csc_slice/logs/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/csc_die_mend/8_final.def PICTURE_PNG=doc/images/csc_die_routed.png \
	  PICTURE_WIDTH=240 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(MACRO_LEFS) $(SLICE_VIEWS)/csc_slice.lef" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > build/csc_die_mend/logs/picture_routed.log 2>&1

# Pictures of both routed levels of stepping B
.PHONY: pictures-b
pictures-b: build/csc_slice_b/8_final.def build/csc_die_b/8_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/csc_slice_b/8_final.def PICTURE_PNG=doc/images/csc_slice_b_routed.png \
	  PICTURE_WIDTH=720 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > build/csc_slice_b/logs/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/csc_die_b/8_final.def PICTURE_PNG=doc/images/csc_die_b_routed.png \
	  PICTURE_WIDTH=240 TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(MACRO_LEFS) $(SLICE_B_VIEWS)/csc_slice.lef" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > build/csc_die_b/logs/picture_routed.log 2>&1

# Constraints and taps of both levels on their placed databases, one run a
# level, so that make -j runs them side by side
EARLY_LEVELS := csc_slice csc_die
EARLY_LEVELS_B := csc_slice_b csc_die_b

.PHONY: ci-early ci-early-b $(addprefix early-,$(EARLY_LEVELS) $(EARLY_LEVELS_B))
ci-early: $(addprefix early-,$(EARLY_LEVELS))

# The same on stepping B's placed levels
ci-early-b: $(addprefix early-,$(EARLY_LEVELS_B))

$(addprefix early-,$(EARLY_LEVELS) $(EARLY_LEVELS_B)): early-%:
	signoff run signoff/$*.toml --early build/$*/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff/$*.early

.PHONY: help
help:
	@echo "make test      lock, design, bench, mutant and coverage checks (the CI test command)"
	@echo "make sim       every bench run in the simulator"
	@echo "make sim-b     every bench run of stepping B on its RTL, with the count unit probes"
	@echo "make soak-b    the random soak of stepping B at W = 16 and W = 8"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off and the own checks"
	@echo "make slice-b-final, slice-b-abstract, die-b-final  stepping B from its RTL to GDS (stages slice-b-synth"
	@echo "               to slice-b-route and die-b-synth to die-b-route), with its worst paths and congestion"
	@echo "make layout-checks-b, flat-timing-b, clock-report-b, scan-shift-b, four-state-check-b, spare-usage-b"
	@echo "               the own checks of stepping B on its layouts"
	@echo "make pictures-b  pictures of the routed stepping B slice and die in doc/images"
	@echo "make own-checks  layout, flat timing, clock, scan shift, four-state, hand-off and manifest checks"
	@echo "make selftest  every own check on bad inputs, where each must fail"
	@echo "make mutant-proofs  the masked mutants proved equal to the RTL in their context"
	@echo "make xor-slice  layer XOR below M1 of the base and respin slice GDS"
	@echo "make handoff   database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, base, respin"
	@echo "               and stepping B"
	@echo "make handoff-manifest  doc/handoff/MANIFEST.tsv written from build/handoff (HANDOFF_COMMIT names the commit)"
	@echo "make handoff-compare   build/handoff compared with doc/handoff/MANIFEST.tsv"
