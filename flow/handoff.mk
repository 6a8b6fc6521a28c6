# Hand-off views of each revision and level: the base (release 1.0's slice
# and its die with the top's two changes in metal), the respin and
# stepping B

# The delivered files, and the logs, stamps and scratch files of their
# sessions, kept apart so that build/handoff holds nothing else
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK ?= $(BUILD_DIR)/handoff_work
HANDOFF_REVISIONS := base respin b
HANDOFF_LEVELS := csc_slice csc_die
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_CHECK := $(PYTHON_EXE) scripts/check_handoff.py

# Routed results of each revision and level
HANDOFF_RESULTS_base_csc_slice ?= $(BUILD_DIR)/csc_slice
HANDOFF_RESULTS_base_csc_die ?= $(BUILD_DIR)/csc_die_mend
HANDOFF_RESULTS_respin_csc_slice ?= $(BUILD_DIR)/csc_slice_respin
HANDOFF_RESULTS_respin_csc_die ?= $(BUILD_DIR)/csc_die_respin
HANDOFF_RESULTS_b_csc_slice ?= $(BUILD_DIR)/csc_slice_b
HANDOFF_RESULTS_b_csc_die ?= $(BUILD_DIR)/csc_die_b

# Reports delivered with each level changed in metal only, as
# REVISION_LEVEL, and the goals that write them. They are taken as built, so
# that a missing one stops the hand-off instead of starting a layout run.
HANDOFF_METAL := respin_csc_slice respin_csc_die base_csc_die
HANDOFF_XOR_respin_csc_slice ?= $(BUILD_DIR)/xor/csc_slice.txt
HANDOFF_XOR_respin_csc_die ?= $(BUILD_DIR)/xor/csc_die.txt
HANDOFF_XOR_base_csc_die ?= $(BUILD_DIR)/xor/csc_die_mend.txt
HANDOFF_XOR_GOAL_respin_csc_slice := xor-slice
HANDOFF_XOR_GOAL_respin_csc_die := xor-die
HANDOFF_XOR_GOAL_base_csc_die := xor-mend
HANDOFF_SPARES_respin_csc_slice ?= $(BUILD_DIR)/spares/csc_slice_respin.txt
HANDOFF_SPARES_respin_csc_die ?= $(BUILD_DIR)/spares/csc_die_respin.txt
HANDOFF_SPARES_base_csc_die ?= $(BUILD_DIR)/spares/csc_die_mend.txt
HANDOFF_SPARES_GOAL := spare-usage

# Kit Liberty of each corner
HANDOFF_KIT_LIBS_slow := $(SLOW_LIBS) $(MACRO_LIBS)
HANDOFF_KIT_LIBS_typical := $(TYPICAL_LIBS) $(MACRO_LIBS)
HANDOFF_KIT_LIBS_fast := $(FAST_LIBS) $(MACRO_LIBS)

# Each die is timed with the hand-off model of its own revision's slice at
# the same corner
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_LIBS_$(revision)_csc_slice_$(corner) := $(HANDOFF_KIT_LIBS_$(corner)))\
  $(eval HANDOFF_LIBS_$(revision)_csc_die_$(corner) := $(HANDOFF_KIT_LIBS_$(corner)) \
    $(HANDOFF_DIR)/$(revision)/csc_slice/csc_slice_$(corner).lib)))
$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval HANDOFF_MODELS_$(revision)_csc_slice :=)\
  $(eval HANDOFF_MODELS_$(revision)_csc_die := \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(revision)/csc_slice/csc_slice_$(corner).lib)))

# Abstracts that the constraints are read back with, the die's with its own
# revision's slice
$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval HANDOFF_LEFS_$(revision)_csc_slice := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))\
  $(eval HANDOFF_LEFS_$(revision)_csc_die := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
    $(HANDOFF_DIR)/$(revision)/csc_slice/csc_slice.lef))

# Run a session with its log in the hand-off's logs folder
#   $(call handoff_run,REVISION,LEVEL,STEP,COMMAND)
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "== handoff $(1) $(2) $(3)"
	@if ! $(4) > $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3).log 2>&1; then \
	  tail -20 $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3).log; \
	  echo "handoff $(1) $(2) $(3) failed, see $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3).log" >&2; exit 1; fi
endef

# Check a level's views against its routed DEF. The constraints are read
# back by the open timer alone, as a receiver without the sign-off command
# would read them.
#   $(call handoff_check,REVISION,LEVEL,FOLDER,WORK)
HANDOFF_READER := openroad -no_splash -threads 1 -exit
handoff_check = $(HANDOFF_CHECK) --level $(2) --dir $(3) --def $(HANDOFF_RESULTS_$(1)_$(2))/8_final.def \
  --libs $(HANDOFF_LIBS_$(1)_$(2)_slow) --lefs $(HANDOFF_LEFS_$(1)_$(2)) --session "$(PNR)" \
  --reader "$(HANDOFF_READER)" --work $(4) $(if $(filter $(1)_$(2),$(HANDOFF_METAL)),--xor --spares)

# Constraints that the timing models are written with: the flow's own, as
# for the slice's views in the die's flow, which leave the scan pins free.
# Stepping B's slice has a layout file of its own.
#   $(call handoff_model_sdc,REVISION,LEVEL)
HANDOFF_MODEL_SDC_b_csc_slice := constraints/csc_slice_b.sdc
handoff_model_sdc = $(CURDIR)/$(or $(HANDOFF_MODEL_SDC_$(1)_$(2)),constraints/$(2).sdc)

# Environment of a views session
#   $(call handoff_env,REVISION,LEVEL)
handoff_env = $(call flow_env,$(2)) VIEW_LEVEL=$(2) VIEW_DIR=$(HANDOFF_DIR)/$(1)/$(2) \
  VIEW_WORK=$(HANDOFF_WORK)/work/$(1) VIEW_DATABASE=$(HANDOFF_RESULTS_$(1)_$(2))/8_final.odb \
  VIEW_SPEF=$(HANDOFF_RESULTS_$(1)_$(2))/8_final.spef VIEW_SDC=$(call handoff_model_sdc,$(1),$(2))

# Copy one file into the hand-off when its content changes
#   $(call handoff_copy,STAMP,SOURCE,TARGET,PREREQUISITES,GOAL)
# A source without prerequisites is a report of another goal, named in the
# message when the report is missing.
define handoff_copy
$(1): $(4) FORCE
	$(if $(5),@test -f $(2) || { echo "handoff: $(2) is missing. Run make $(5) first." >&2; exit 1; })
	$$(call stamp,$(2),)

$(3): $(1)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# Views of one revision of one level
#   $(call handoff_level,REVISION,LEVEL)
define handoff_level
HANDOFF_VIEWS_$(1)_$(2) := $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/$(2),.odb .gds .lef .v .spef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) \
  $(if $(filter $(1)_$(2),$(HANDOFF_METAL)),_xor.txt _spares.txt))

# Timing models, one corner a session, and the abstract from the slow one
$(HANDOFF_WORK)/stamps/$(1)/$(2)/timing: $(HANDOFF_RESULTS_$(1)_$(2))/8_final.odb \
  $(HANDOFF_RESULTS_$(1)_$(2))/8_final.spef $(HANDOFF_MODELS_$(1)_$(2)) FORCE
	$$(call stamp,$(HANDOFF_RESULTS_$(1)_$(2))/8_final.odb $(HANDOFF_RESULTS_$(1)_$(2))/8_final.spef \
	  $(sort $(wildcard constraints/$(2)*.sdc)) $(HANDOFF_MODELS_$(1)_$(2)) \
	  $(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/setup.tcl,\
	  $(call handoff_model_sdc,$(1),$(2)) $(TECH_LEF) \
	  $(CELL_LEFS) $(MACRO_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(1)_$(2)_$(corner))))

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.lib $(HANDOFF_DIR)/$(1)/$(2)/$(2).lef &: $(HANDOFF_WORK)/stamps/$(1)/$(2)/timing
	$$(call handoff_run,$(1),$(2),views_slow,env $$(call handoff_env,$(1),$(2)) VIEW_CORNER=slow \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(1)_$(2)_slow)" $$(PNR) $(FLOW_DIR)/common/views.tcl)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_typical.lib: $(HANDOFF_WORK)/stamps/$(1)/$(2)/timing
	$$(call handoff_run,$(1),$(2),views_typical,env $$(call handoff_env,$(1),$(2)) VIEW_CORNER=typical \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(1)_$(2)_typical)" $$(PNR) $(FLOW_DIR)/common/views.tcl)

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_fast.lib: $(HANDOFF_WORK)/stamps/$(1)/$(2)/timing
	$$(call handoff_run,$(1),$(2),views_fast,env $$(call handoff_env,$(1),$(2)) VIEW_CORNER=fast \
	  VIEW_LIBS="$(HANDOFF_LIBS_$(1)_$(2)_fast)" $$(PNR) $(FLOW_DIR)/common/views.tcl)

# List every view with its hash
$(HANDOFF_DIR)/$(1)/$(2)/manifest.sha256: $$(HANDOFF_VIEWS_$(1)_$(2))
	cd $(HANDOFF_DIR)/$(1)/$(2) && sha256sum $$(notdir $$^) > manifest.sha256

# Read every view back
$(HANDOFF_WORK)/stamps/$(1)/$(2)/checked: $(HANDOFF_DIR)/$(1)/$(2)/manifest.sha256 \
  $(HANDOFF_RESULTS_$(1)_$(2))/8_final.def scripts/check_handoff.py
	@echo "== handoff $(1) $(2) check"
	@$$(call handoff_check,$(1),$(2),$(HANDOFF_DIR)/$(1)/$(2),$(HANDOFF_WORK)/work/check_$(1)_$(2))
	@touch $$@

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_WORK)/stamps/$(1)/$(2)/checked
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(revision),$(level)))))

# Constraints of one mode as one file, each port budget written with the
# register that it counts from on the routed level. The session loads every
# corner of the hand-off, the die's with its own revision's slice models.
#   $(call handoff_mode,REVISION,LEVEL,MODE)
define handoff_mode
$(HANDOFF_WORK)/stamps/$(1)/$(2)/constraints_$(3): $(HANDOFF_RESULTS_$(1)_$(2))/8_final.odb \
  $(HANDOFF_RESULTS_$(1)_$(2))/8_final.spef $(HANDOFF_MODELS_$(1)_$(2)) FORCE
	$$(call stamp,$(HANDOFF_RESULTS_$(1)_$(2))/8_final.odb $(HANDOFF_RESULTS_$(1)_$(2))/8_final.spef \
	  $(sort $(wildcard constraints/$(2)*.sdc)) $(HANDOFF_MODELS_$(1)_$(2)) $(FLOW_DIR)/common/views.tcl \
	  $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/setup.tcl,\
	  $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_LIBS_$(1)_$(2)_$(corner))))

$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(3).sdc: $(HANDOFF_WORK)/stamps/$(1)/$(2)/constraints_$(3)
	$$(call handoff_run,$(1),$(2),constraints_$(3),env $$(call handoff_env,$(1),$(2)) VIEW_MODE=$(3) \
	  VIEW_MODE_SDC=$(CURDIR)/constraints/$(2)_$(3).sdc VIEW_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),VIEW_LIBS_$(corner)="$(HANDOFF_LIBS_$(1)_$(2)_$(corner))") \
	  $$(PNR) $(FLOW_DIR)/common/views.tcl)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode,$(revision),$(level),$(mode))))))

# Copy the database, the layout, the netlist and the extracted wires. The
# kit has one set of extraction rules, so one SPEF serves every corner.
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(foreach suffix,odb gds v spef,\
  $(eval $(call handoff_copy,$(HANDOFF_WORK)/stamps/$(revision)/$(level)/$(suffix),\
    $(HANDOFF_RESULTS_$(revision)_$(level))/8_final.$(suffix),$(HANDOFF_DIR)/$(revision)/$(level)/$(level).$(suffix),\
    $(HANDOFF_RESULTS_$(revision)_$(level))/8_final.$(suffix),)))))

# Copy the layer XOR and the spare usage of each level changed in metal
handoff_revision = $(firstword $(subst _, ,$(1)))
handoff_level_of = $(patsubst $(call handoff_revision,$(1))_%,%,$(1))
$(foreach pair,$(HANDOFF_METAL),\
  $(eval $(call handoff_copy,$(HANDOFF_WORK)/stamps/$(call handoff_revision,$(pair))/$(call handoff_level_of,$(pair))/xor,\
    $(HANDOFF_XOR_$(pair)),$(HANDOFF_DIR)/$(call handoff_revision,$(pair))/$(call handoff_level_of,$(pair))/$(call handoff_level_of,$(pair))_xor.txt,,\
    $(HANDOFF_XOR_GOAL_$(pair))))\
  $(eval $(call handoff_copy,$(HANDOFF_WORK)/stamps/$(call handoff_revision,$(pair))/$(call handoff_level_of,$(pair))/spares,\
    $(HANDOFF_SPARES_$(pair)),$(HANDOFF_DIR)/$(call handoff_revision,$(pair))/$(call handoff_level_of,$(pair))/$(call handoff_level_of,$(pair))_spares.txt,,\
    $(HANDOFF_SPARES_GOAL))))

.PHONY: handoff handoff-base handoff-respin handoff-b slice-handoff die-handoff slice-respin-handoff die-respin-handoff
.PHONY: slice-b-handoff die-b-handoff
handoff-base: handoff-base-csc_slice handoff-base-csc_die
handoff-respin: handoff-respin-csc_slice handoff-respin-csc_die
handoff-b: handoff-b-csc_slice handoff-b-csc_die
handoff: handoff-base handoff-respin handoff-b
slice-handoff: handoff-base-csc_slice
die-handoff: handoff-base-csc_die
slice-respin-handoff: handoff-respin-csc_slice
die-respin-handoff: handoff-respin-csc_die
slice-b-handoff: handoff-b-csc_slice
die-b-handoff: handoff-b-csc_die

# Manifest of every delivered file, kept in the repository. The commit is
# the one that the hand-off was built from.
HANDOFF_MANIFEST := doc/handoff/MANIFEST.tsv
HANDOFF_COMMIT ?= $(shell git rev-parse --short=12 HEAD 2>/dev/null)
MANIFEST_SCRIPT := $(PYTHON_EXE) scripts/manifest.py

.PHONY: handoff-manifest handoff-compare
handoff-manifest: handoff
	@echo "== handoff manifest of $(HANDOFF_DIR) at commit $(HANDOFF_COMMIT)"
	$(MANIFEST_SCRIPT) write --dir $(HANDOFF_DIR) --commit "$(HANDOFF_COMMIT)" --command "make handoff-manifest" \
	  --out $(HANDOFF_MANIFEST)

handoff-compare: handoff
	@echo "== handoff compare of $(HANDOFF_DIR) with $(HANDOFF_MANIFEST)"
	$(MANIFEST_SCRIPT) compare --dir $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST)

# Break one view in a copy of a level and see the check fail on it. The
# manifest is written afresh, except where the fault is its own, so that the
# check must find the fault in the view itself.
#   $(call handoff_case,NAME,REVISION,COMMAND,EXPECTED)
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
handoff_source = $(HANDOFF_DIR)/$(1)/csc_slice
handoff_relist = rm manifest.sha256 && sha256sum $$(awk '{print $$2}' $(call handoff_source,$(1))/manifest.sha256) > manifest.sha256
handoff_break = rm $(2) && $(3) > $(2) && $(call handoff_relist,$(1))

define handoff_case
	@rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1)
	@cp -l $(call handoff_source,$(2))/* $(HANDOFF_SELFTEST)/$(1)/
	@cd $(HANDOFF_SELFTEST)/$(1) && $(3)
	@if $(call handoff_check,$(2),csc_slice,$(HANDOFF_SELFTEST)/$(1),$(HANDOFF_SELFTEST)/$(1)/work) \
	  > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff selftest $(1): the check passed a broken view" >&2; exit 1; fi
	@if ! grep -q -e '$(4)' $(HANDOFF_SELFTEST)/$(1).log; then \
	  echo "handoff selftest $(1): the check failed without the words '$(4)', see $(HANDOFF_SELFTEST)/$(1).log" >&2; exit 1; fi
	@echo "   $(1): failed as it should ($(4))"
endef

#   $(call handoff_intact,REVISION)
define handoff_intact
	@rm -rf $(HANDOFF_SELFTEST)/intact_$(1) && mkdir -p $(HANDOFF_SELFTEST)/intact_$(1)
	@cp -l $(call handoff_source,$(1))/* $(HANDOFF_SELFTEST)/intact_$(1)/
	@$(call handoff_check,$(1),csc_slice,$(HANDOFF_SELFTEST)/intact_$(1),$(HANDOFF_SELFTEST)/intact_$(1)/work) \
	  > $(HANDOFF_SELFTEST)/intact_$(1).log 2>&1 || { echo "handoff selftest: the intact $(1) copy fails" >&2; exit 1; }
	@echo "   intact $(1): passes"
endef

.PHONY: handoff-selftest
handoff-selftest: handoff-base-csc_slice handoff-base-csc_die handoff-respin-csc_slice
	@echo "== handoff selftest on copies of $(call handoff_source,base) and $(call handoff_source,respin)"
	$(call handoff_intact,base)
	$(call handoff_intact,respin)
	$(call handoff_case,hash,base,rm csc_slice.v && { cat $(call handoff_source,base)/csc_slice.v; echo; } > csc_slice.v,csc_slice.v does not match its hash)
	$(call handoff_case,missing,base,rm csc_slice.spef,csc_slice.spef is listed but missing)
	$(call handoff_case,unlisted,base,grep -v csc_slice_fast.lib $(call handoff_source,base)/manifest.sha256 > manifest.new && mv manifest.new manifest.sha256,manifest does not list csc_slice_fast.lib)
	$(call handoff_case,lef_size,base,$(call handoff_break,base,csc_slice.lef,sed 's/^  SIZE .*/  SIZE 150 BY 84.24 ;/' $(call handoff_source,base)/csc_slice.lef),MACRO csc_slice is 150)
	$(call handoff_case,lib_port,base,$(call handoff_break,base,csc_slice_slow.lib,sed 's/pin("hit_valid")/pin("hit_valix")/' $(call handoff_source,base)/csc_slice_slow.lib),has no pin hit_valid)
	$(call handoff_case,lib_cut,base,$(call handoff_break,base,csc_slice_typical.lib,head -c 200000 $(call handoff_source,base)/csc_slice_typical.lib),is not a whole Liberty library)
	$(call handoff_case,gds_cut,base,$(call handoff_break,base,csc_slice.gds,head -c 1000000 $(call handoff_source,base)/csc_slice.gds),csc_slice.gds is unreadable)
	$(call handoff_case,odb_cut,base,$(call handoff_break,base,csc_slice.odb,head -c 1000000 $(call handoff_source,base)/csc_slice.odb),csc_slice.odb did not read back)
	$(call handoff_case,odb_level,base,$(call handoff_break,base,csc_slice.odb,cat $(HANDOFF_DIR)/base/csc_die/csc_die.odb),csc_slice.odb holds block csc_die)
	$(call handoff_case,sdc_port,base,$(call handoff_break,base,csc_slice_func.sdc,sed 's/get_ports {view_run /get_ports {view_runs /' $(call handoff_source,base)/csc_slice_func.sdc),names port view_runs)
	$(call handoff_case,sdc_read,base,$(call handoff_break,base,csc_slice_shift.sdc,sed 's/get_ports {view_run /get_ports {view_runs /' $(call handoff_source,base)/csc_slice_shift.sdc),csc_slice_shift.sdc read back with)
	$(call handoff_case,sdc_helper,base,$(call handoff_break,base,csc_slice_func.sdc,sed 's|^set outside \[list .*|source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]|' $(call handoff_source,base)/csc_slice_func.sdc),csc_slice_func.sdc read back with: .*sources /opt/signoff/sdc.tcl)
	$(call handoff_case,sdc_unknown,base,$(call handoff_break,base,csc_slice_shift.sdc,sed 's|^set outside \[list .*|set outside [at_mean_arrival clk]|' $(call handoff_source,base)/csc_slice_shift.sdc),csc_slice_shift.sdc read back with: .*at_mean_arrival)
	$(call handoff_case,sdc_budget,base,$(call handoff_break,base,csc_slice_func.sdc,sed '/drain_valid drain_data/d' $(call handoff_source,base)/csc_slice_func.sdc),csc_slice_func.sdc has 33 output ports missing set_output_delay)
	$(call handoff_case,xor_difference,respin,$(call handoff_break,respin,csc_slice_xor.txt,awk '/^1\/0 /{$$5 = 3} {print}' $(call handoff_source,respin)/csc_slice_xor.txt),csc_slice_xor.txt shows 3 differences on layer 1/0)
	$(call handoff_case,spares_fail,respin,$(call handoff_break,respin,csc_slice_spares.txt,sed 's/^spare usage: .*$$/spare usage: FAIL: flop/' $(call handoff_source,respin)/csc_slice_spares.txt),csc_slice_spares.txt does not end in a pass or a miss listed)
	$(call handoff_case,spares_missing,respin,rm csc_slice_spares.txt && grep -v csc_slice_spares.txt $(call handoff_source,respin)/manifest.sha256 > manifest.new && mv manifest.new manifest.sha256,manifest does not list csc_slice_spares.txt)
	@echo "   every broken copy failed"

# Compare copies of the hand-off with a manifest written from it. Reports
# that name another checkout folder must pass. Each of these faults must
# fail: a byte changed in an exact file, a file removed, a file added,
# a changed count in a report that is compared with its paths cut short,
# and a manifest cut short. The copies are hard-linked, so a file that a
# case changes is written anew.
HANDOFF_COMPARE_SELFTEST := $(HANDOFF_WORK)/compare_selftest
HANDOFF_COMPARE_COPY := $(HANDOFF_COMPARE_SELFTEST)/handoff
HANDOFF_COMPARE_MANIFEST := $(HANDOFF_COMPARE_SELFTEST)/manifest.tsv

#   $(call handoff_compare_case,NAME,COMMAND,EXPECTED,MANIFEST)
define handoff_compare_case
	@rm -rf $(HANDOFF_COMPARE_COPY) && cp -al $(HANDOFF_DIR) $(HANDOFF_COMPARE_COPY)
	@cd $(HANDOFF_COMPARE_COPY) && $(2)
	@if $(MANIFEST_SCRIPT) compare --dir $(HANDOFF_COMPARE_COPY) --manifest $(4) > $(HANDOFF_COMPARE_SELFTEST)/$(1).log 2>&1; then \
	  echo "handoff compare selftest $(1): the compare passed a broken copy" >&2; exit 1; fi
	@if ! grep -q -e '$(3)' $(HANDOFF_COMPARE_SELFTEST)/$(1).log; then \
	  echo "handoff compare selftest $(1): the compare failed without the words '$(3)', see $(HANDOFF_COMPARE_SELFTEST)/$(1).log" >&2; exit 1; fi
	@echo "   $(1): failed as it should ($(3))"
endef

# Write a file anew with one byte changed
#   $(call handoff_flip,PATH,OFFSET)
handoff_flip = cp $(1) $(1).new && mv $(1).new $(1) && printf '~' | dd of=$(1) bs=1 seek=$(2) conv=notrunc status=none

.PHONY: handoff-compare-selftest
handoff-compare-selftest: handoff
	@echo "== handoff compare selftest on hard-linked copies of $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_COMPARE_SELFTEST) && mkdir -p $(HANDOFF_COMPARE_SELFTEST)
	@$(MANIFEST_SCRIPT) write --dir $(HANDOFF_DIR) --commit selftest --command "make handoff-compare-selftest" \
	  --out $(HANDOFF_COMPARE_MANIFEST) > $(HANDOFF_COMPARE_SELFTEST)/write.log 2>&1 || \
	  { echo "handoff compare selftest: no manifest written, see $(HANDOFF_COMPARE_SELFTEST)/write.log" >&2; exit 1; }
	@$(MANIFEST_SCRIPT) compare --dir $(HANDOFF_DIR) --manifest $(HANDOFF_COMPARE_MANIFEST) > $(HANDOFF_COMPARE_SELFTEST)/intact.log 2>&1 || \
	  { echo "handoff compare selftest: the intact hand-off fails, see $(HANDOFF_COMPARE_SELFTEST)/intact.log" >&2; exit 1; }
	@echo "   intact: passes"
	@rm -rf $(HANDOFF_COMPARE_COPY) && cp -al $(HANDOFF_DIR) $(HANDOFF_COMPARE_COPY)
	@cd $(HANDOFF_COMPARE_COPY)/respin && for report in */*_xor.txt */*_spares.txt; do \
	  sed 's#build/#/other/checkout/build/#g' $$report > $$report.new && mv $$report.new $$report; done
	@$(MANIFEST_SCRIPT) compare --dir $(HANDOFF_COMPARE_COPY) --manifest $(HANDOFF_COMPARE_MANIFEST) > $(HANDOFF_COMPARE_SELFTEST)/checkout.log 2>&1 || \
	  { echo "handoff compare selftest: reports of another checkout fail, see $(HANDOFF_COMPARE_SELFTEST)/checkout.log" >&2; exit 1; }
	@echo "   reports of another checkout folder: pass"
	$(call handoff_compare_case,byte,$(call handoff_flip,base/csc_die/csc_die_func.sdc,40),base/csc_die/csc_die_func.sdc differs from its hash,$(HANDOFF_COMPARE_MANIFEST))
	$(call handoff_compare_case,removed,rm respin/csc_slice/csc_slice.lef,respin/csc_slice/csc_slice.lef is listed but missing,$(HANDOFF_COMPARE_MANIFEST))
	$(call handoff_compare_case,added,echo extra > respin/csc_die/notes.txt,respin/csc_die/notes.txt is delivered but not listed,$(HANDOFF_COMPARE_MANIFEST))
	$(call handoff_compare_case,report,rm respin/csc_slice/csc_slice_xor.txt && sed 's/^\(1\/0 .* \)0\( *0\.0000\)$$/\11\2/' $(HANDOFF_DIR)/respin/csc_slice/csc_slice_xor.txt > respin/csc_slice/csc_slice_xor.txt,respin/csc_slice/csc_slice_xor.txt differs with each path cut to its last folder and file,$(HANDOFF_COMPARE_MANIFEST))
	@head -c 300 $(HANDOFF_COMPARE_MANIFEST) > $(HANDOFF_COMPARE_SELFTEST)/cut.tsv
	$(call handoff_compare_case,manifest,true,cut.tsv line [0-9]* is unreadable,$(HANDOFF_COMPARE_SELFTEST)/cut.tsv)
	@echo "   every broken copy failed"
