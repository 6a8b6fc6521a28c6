# Hand-off views of each level

# The routed results that the views are taken from, and where they go
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SLICE_RESULTS ?= $(BUILD_DIR)/csc_slice
HANDOFF_DIE_RESULTS ?= $(BUILD_DIR)/csc_die
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff.py

# Kit Liberty of each corner
HANDOFF_KIT_LIBS_slow := $(SLOW_LIBS) $(MACRO_LIBS)
HANDOFF_KIT_LIBS_typical := $(TYPICAL_LIBS) $(MACRO_LIBS)
HANDOFF_KIT_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)

# The die is timed with the slice's hand-off model of the same corner
HANDOFF_SLICE := $(HANDOFF_DIR)/csc_slice
HANDOFF_LIBS_csc_slice_slow := $(HANDOFF_KIT_LIBS_slow)
HANDOFF_LIBS_csc_slice_typical := $(HANDOFF_KIT_LIBS_typical)
HANDOFF_LIBS_csc_slice_fast := $(HANDOFF_KIT_LIBS_fast)
HANDOFF_LIBS_csc_die_slow := $(HANDOFF_KIT_LIBS_slow) $(HANDOFF_SLICE)/csc_slice_slow.lib
HANDOFF_LIBS_csc_die_typical := $(HANDOFF_KIT_LIBS_typical) $(HANDOFF_SLICE)/csc_slice_typical.lib
HANDOFF_LIBS_csc_die_fast := $(HANDOFF_KIT_LIBS_fast) $(HANDOFF_SLICE)/csc_slice_fast.lib
HANDOFF_MODELS_csc_slice :=
HANDOFF_MODELS_csc_die := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/csc_slice_$(corner).lib)

# Run a session with its log in the hand-off's logs folder
#   $(call handoff_run,LEVEL,STEP,COMMAND)
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== handoff $(1) $(2)"
	@if ! $(3) > $(HANDOFF_DIR)/logs/$(1)_$(2).log 2>&1; then \
	  tail -20 $(HANDOFF_DIR)/logs/$(1)_$(2).log; \
	  echo "handoff $(1) $(2) failed, see $(HANDOFF_DIR)/logs/$(1)_$(2).log" >&2; exit 1; fi
endef

# Check a level's views against its routed DEF
#   $(call handoff_check,LEVEL,FOLDER,RESULTS,WORK)
handoff_check = $(HANDOFF_CHECK) --level $(1) --dir $(2) --def $(3)/8_final.def \
  --libs $(HANDOFF_LIBS_$(1)_slow) --session "$(PNR)" --work $(4)

# Constraints that the timing models are written with: the flow's own, as
# for the slice's views in the die's flow, which leave the scan pins free
#   $(call handoff_model_sdc,LEVEL)
handoff_model_sdc = $(CURDIR)/constraints/$(1).sdc

# Environment of a views session
#   $(call handoff_env,LEVEL,RESULTS)
handoff_env = $(call flow_env,$(1)) VIEW_LEVEL=$(1) VIEW_DIR=$(HANDOFF_DIR)/$(1) \
  VIEW_WORK=$(HANDOFF_DIR)/work VIEW_DATABASE=$(2)/8_final.odb VIEW_SPEF=$(2)/8_final.spef \
  VIEW_SDC=$(call handoff_model_sdc,$(1))

# Views of one level
#   $(call handoff_level,LEVEL,RESULTS)
define handoff_level
$(1)_HANDOFF_VIEWS := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)

# Copy the layout, the netlist and the extracted wires. The kit has one set
# of extraction rules, so one SPEF serves every corner.
$(HANDOFF_DIR)/stamps/$(1)/gds: $(2)/8_final.gds FORCE
	$$(call stamp,$(2)/8_final.gds,)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/stamps/$(1)/gds
	@mkdir -p $$(@D)
	cp $(2)/8_final.gds $$@

$(HANDOFF_DIR)/stamps/$(1)/netlist: $(2)/8_final.v FORCE
	$$(call stamp,$(2)/8_final.v,)

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/stamps/$(1)/netlist
	@mkdir -p $$(@D)
	cp $(2)/8_final.v $$@

$(HANDOFF_DIR)/stamps/$(1)/spef: $(2)/8_final.spef FORCE
	$$(call stamp,$(2)/8_final.spef,)

$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_DIR)/stamps/$(1)/spef
	@mkdir -p $$(@D)
	cp $(2)/8_final.spef $$@

# Write each mode's constraints as one file
$(HANDOFF_DIR)/stamps/$(1)/constraints: FORCE
	$$(call stamp,$(sort $(wildcard constraints/$(1)*.sdc)) $(FLOW_DIR)/common/views.tcl,$(HANDOFF_MODES))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc) &: $(HANDOFF_DIR)/stamps/$(1)/constraints
	$$(call handoff_run,$(1),constraints,env $$(call handoff_env,$(1),$(2)) \
	  VIEW_MODE_SDCS="$(foreach mode,$(HANDOFF_MODES),$(mode) $(CURDIR)/constraints/$(1)_$(mode).sdc)" \
	  $$(PNR) $(FLOW_DIR)/common/views.tcl)

# Timing models, one corner a session, and the abstract from the slow one
$(HANDOFF_DIR)/stamps/$(1)/timing: $(2)/8_final.odb $(2)/8_final.spef $(HANDOFF_MODELS_$(1)) FORCE
	$$(call stamp,$(2)/8_final.odb $(2)/8_final.spef $(sort $(wildcard constraints/$(1)*.sdc)) $(HANDOFF_MODELS_$(1)) \
	  $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/setup.tcl,$(call handoff_model_sdc,$(1)) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(1)_$(corner))))

$(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1).lef &: $(HANDOFF_DIR)/stamps/$(1)/timing
	$$(call handoff_run,$(1),views_slow,env $$(call handoff_env,$(1),$(2)) VIEW_CORNER=slow \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(1)_slow)" $$(PNR) $(FLOW_DIR)/common/views.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_typical.lib: $(HANDOFF_DIR)/stamps/$(1)/timing
	$$(call handoff_run,$(1),views_typical,env $$(call handoff_env,$(1),$(2)) VIEW_CORNER=typical \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(1)_typical)" $$(PNR) $(FLOW_DIR)/common/views.tcl)

$(HANDOFF_DIR)/$(1)/$(1)_fast.lib: $(HANDOFF_DIR)/stamps/$(1)/timing
	$$(call handoff_run,$(1),views_fast,env $$(call handoff_env,$(1),$(2)) VIEW_CORNER=fast \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(1)_fast)" $$(PNR) $(FLOW_DIR)/common/views.tcl)

# List every view with its hash
$(HANDOFF_DIR)/$(1)/manifest.sha256: $$($(1)_HANDOFF_VIEWS)
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$(notdir $$^) > manifest.sha256

# Read every view back
$(HANDOFF_DIR)/stamps/$(1)/checked: $(HANDOFF_DIR)/$(1)/manifest.sha256 $(2)/8_final.def scripts/check_handoff.py
	@echo "== handoff $(1) check"
	@$$(call handoff_check,$(1),$(HANDOFF_DIR)/$(1),$(2),$(HANDOFF_DIR)/work/check_$(1))
	@touch $$@
endef

$(eval $(call handoff_level,csc_slice,$(HANDOFF_SLICE_RESULTS)))
$(eval $(call handoff_level,csc_die,$(HANDOFF_DIE_RESULTS)))

.PHONY: slice-handoff die-handoff handoff handoff-selftest
slice-handoff: $(HANDOFF_DIR)/stamps/csc_slice/checked
die-handoff: $(HANDOFF_DIR)/stamps/csc_die/checked
handoff: slice-handoff die-handoff

# Break one view in a copy of the slice's and see the check fail on it. The
# manifest is written afresh, except where the fault is its own, so that the
# check must find the fault in the view itself.
#   $(call handoff_case,NAME,COMMAND,EXPECTED)
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
handoff_relist = rm manifest.sha256 && sha256sum $$(awk '{print $$2}' $(HANDOFF_SLICE)/manifest.sha256) > manifest.sha256
handoff_break = rm $(1) && $(2) > $(1) && $(handoff_relist)

define handoff_case
	@rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1)
	@cp -l $(HANDOFF_SLICE)/* $(HANDOFF_SELFTEST)/$(1)/
	@cd $(HANDOFF_SELFTEST)/$(1) && $(2)
	@if $(call handoff_check,csc_slice,$(HANDOFF_SELFTEST)/$(1),$(HANDOFF_SLICE_RESULTS),$(HANDOFF_SELFTEST)/$(1)/work) \
	  > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff selftest $(1): the check passed a broken view" >&2; exit 1; fi
	@if ! grep -q -e '$(3)' $(HANDOFF_SELFTEST)/$(1).log; then \
	  echo "handoff selftest $(1): the check failed without the words '$(3)', see $(HANDOFF_SELFTEST)/$(1).log" >&2; exit 1; fi
	@echo "   $(1): failed as it should ($(3))"
endef

handoff-selftest: $(HANDOFF_DIR)/stamps/csc_slice/checked
	@echo "== handoff selftest on copies of $(HANDOFF_SLICE)"
	@rm -rf $(HANDOFF_SELFTEST)/intact && mkdir -p $(HANDOFF_SELFTEST)/intact
	@cp -l $(HANDOFF_SLICE)/* $(HANDOFF_SELFTEST)/intact/
	@$(call handoff_check,csc_slice,$(HANDOFF_SELFTEST)/intact,$(HANDOFF_SLICE_RESULTS),$(HANDOFF_SELFTEST)/intact/work) \
	  > $(HANDOFF_SELFTEST)/intact.log 2>&1 || { echo "handoff selftest: the intact copy fails" >&2; exit 1; }
	@echo "   intact: passes"
	$(call handoff_case,hash,rm csc_slice.v && { cat $(HANDOFF_SLICE)/csc_slice.v; echo; } > csc_slice.v,csc_slice.v does not match its hash)
	$(call handoff_case,missing,rm csc_slice.spef,csc_slice.spef is listed but missing)
	$(call handoff_case,unlisted,grep -v csc_slice_fast.lib $(HANDOFF_SLICE)/manifest.sha256 > manifest.new && mv manifest.new manifest.sha256,manifest does not list csc_slice_fast.lib)
	$(call handoff_case,lef_size,$(call handoff_break,csc_slice.lef,sed 's/^  SIZE .*/  SIZE 150 BY 84.24 ;/' $(HANDOFF_SLICE)/csc_slice.lef),MACRO csc_slice is 150)
	$(call handoff_case,lib_port,$(call handoff_break,csc_slice_slow.lib,sed 's/pin("hit_valid")/pin("hit_valix")/' $(HANDOFF_SLICE)/csc_slice_slow.lib),has no pin hit_valid)
	$(call handoff_case,lib_cut,$(call handoff_break,csc_slice_typical.lib,head -c 200000 $(HANDOFF_SLICE)/csc_slice_typical.lib),is not a whole Liberty library)
	$(call handoff_case,gds_cut,$(call handoff_break,csc_slice.gds,head -c 1000000 $(HANDOFF_SLICE)/csc_slice.gds),csc_slice.gds is unreadable)
	$(call handoff_case,sdc_port,$(call handoff_break,csc_slice_func.sdc,sed 's/get_ports {view_run /get_ports {view_runs /' $(HANDOFF_SLICE)/csc_slice_func.sdc),names port view_runs)
	$(call handoff_case,sdc_read,$(call handoff_break,csc_slice_shift.sdc,sed 's/get_ports {view_run /get_ports {view_runs /' $(HANDOFF_SLICE)/csc_slice_shift.sdc),csc_slice_shift.sdc read back with)
	@echo "   every broken copy failed"
