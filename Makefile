# nyeri-csc build

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))

-include tools/tools.mk
-include model/model.mk
-include tb/sim.mk
-include flow/flow.mk

SIGNOFF_JOBS ?= 8

# CI test command: lock, design description, bench and mutants at both levels
.PHONY: test
test:
	signoff run signoff/csc_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/csc_slice.test
	signoff run signoff/csc_die.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/csc_die.test

# Every level from RTL to GDS, then the whole sign-off of the slice and of
# the die (outside CI). The die's run judges the slice's through its levels
# check, so the slice goes first.
.PHONY: signoff
signoff:
	$(MAKE) slice-final
	$(MAKE) die-final
	signoff run signoff/csc_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/csc_slice
	signoff run signoff/csc_die.toml -j $(SIGNOFF_JOBS) --out build/signoff/csc_die

# Constraints and taps of both levels on their placed databases
.PHONY: ci-early
ci-early:
	signoff run signoff/csc_slice.toml --early build/csc_slice/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff/csc_slice.early
	signoff run signoff/csc_die.toml --early build/csc_die/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff/csc_die.early

.PHONY: help
help:
	@echo "make test      lock, design and bench checks (the CI test command)"
	@echo "make sim       every bench run in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
