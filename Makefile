# nyeri-csc build

SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))

-include tools/tools.mk
-include model/model.mk
-include tb/sim.mk
-include flow/flow.mk

.PHONY: help
help:
	@echo "make test      lock, design and bench checks (the CI test command)"
	@echo "make sim       every bench run in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
