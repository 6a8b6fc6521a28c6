# Metal-only revisions of the slice and the die

# Revisions, their patches and changes
ECO_REVISIONS := tie sticky respin

ECO_PATCHES_tie := eco/tie_toggle.patch
ECO_PATCHES_sticky := eco/sticky_saturation.patch
ECO_PATCHES_respin := eco/tie_toggle.patch eco/sticky_saturation.patch eco/view_cut.patch eco/apb_core_reset.patch

ECO_CHANGES_tie := tie_toggle
ECO_CHANGES_sticky := sticky_saturation
ECO_CHANGES_respin := tie_toggle sticky_saturation

ECO_BASE := $(SLICE)/8_final.odb

# The changed layouts are timed in the functional mode of sign-off, which
# leaves out the layout flow's reserve at the winner compare
ECO_SDC := $(CURDIR)/constraints/csc_slice_func.sdc

#   $(call eco_revision,REVISION)
define eco_revision
ECO_DIR_$(1) := $(BUILD_DIR)/csc_slice_$(1)
ECO_RTL_$(1) := $$(addprefix $(BUILD_DIR)/csc_slice_$(1)/,$$(RTL_FILES))
ECO_NETS_$(1) := $(if $(filter tie_toggle,$(ECO_CHANGES_$(1))),$(BUILD_DIR)/csc_slice_$(1)/eco_nets.tcl)

.PHONY: eco-rtl-$(1) eco-synth-$(1) eco-$(1) eco-equiv-$(1)
eco-rtl-$(1): $$(ECO_DIR_$(1))/stamps/patched
eco-synth-$(1): $$(ECO_DIR_$(1))/1_synth.v
eco-$(1): $$(ECO_DIR_$(1))/8_final.gds $$(ECO_DIR_$(1))/reports/eco_paths.rpt $$(ECO_DIR_$(1))/1_synth.v

# Patched copy of the RTL
$$(ECO_DIR_$(1))/stamps/rtl: FORCE
	$$(call stamp,$$(RTL_FILES) $$(ECO_PATCHES_$(1)),)

$$(ECO_DIR_$(1))/stamps/patched: $$(ECO_DIR_$(1))/stamps/rtl
	@rm -rf $$(ECO_DIR_$(1))/rtl && mkdir -p $$(ECO_DIR_$(1))/rtl
	cp $$(RTL_FILES) $$(ECO_DIR_$(1))/rtl/
	@for patch in $$(ECO_PATCHES_$(1)); do \
	  echo "patch $$$$patch"; patch -s -p1 -d $$(ECO_DIR_$(1)) < $$$$patch || exit 1; done
	@touch $$@

$$(ECO_RTL_$(1)): $$(ECO_DIR_$(1))/stamps/patched

# Synthesis of the patched copy, with the base slice's settings
$$(ECO_DIR_$(1))/stamps/synth: $$(ECO_DIR_$(1))/stamps/patched FORCE
	$$(call stamp,$$(ECO_RTL_$(1)) tools/synth.tcl $(SLICE_SDC),$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(KEEP_NETS))

$$(ECO_DIR_$(1))/1_synth.v: $$(ECO_DIR_$(1))/stamps/synth
	$$(call run_stage,csc_slice_$(1),synth,env SYNTH_TOP=csc_slice SYNTH_OUT=$$(ECO_DIR_$(1))/synth \
	  SYNTH_RTL="$$(ECO_RTL_$(1))" SYNTH_SDC=$(SLICE_SDC) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH))
	$$(call synth_log_check,$$(ECO_DIR_$(1))/logs/synth.log)
	cp $$(ECO_DIR_$(1))/synth/csc_slice.v $$@

# Nets of the routed base that the change joins, found by simulating the
# base netlist
$$(ECO_DIR_$(1))/eco_nets.tcl: $(SLICE)/8_final.v scripts/eco_nets.py
	$$(call run_stage,csc_slice_$(1),eco_nets,$(PYTHON_EXE) scripts/eco_nets.py --netlist $(SLICE)/8_final.v \
	  --lib $(SLOW_LIBS) --out $$@)

# Spare cells connected on the routed base, then routed again
$$(ECO_DIR_$(1))/stamps/eco: $(ECO_BASE) $$(ECO_NETS_$(1)) FORCE
	$$(call stamp,$(ECO_BASE) $$(ECO_NETS_$(1)) $(SLICE_SETTINGS) $(SLICE_SDC) $(ECO_SDC) $(FLOW_DIR)/csc_slice/eco.tcl $(LAYOUT_HOOKS),$$(ECO_CHANGES_$(1)) $(FAST_LIBS))

$$(ECO_DIR_$(1))/7_route.odb: $$(ECO_DIR_$(1))/stamps/eco
	$$(call run_stage,csc_slice_$(1),eco,env $$(call flow_env,csc_slice) RESULTS_DIR=$$(ECO_DIR_$(1)) \
	  REPORTS_DIR=$$(ECO_DIR_$(1))/reports SDC_FILE=$(ECO_SDC) ECO_BASE=$(ECO_BASE) ECO_NETS=$$(ECO_NETS_$(1)) \
	  ECO_CHANGES="$$(ECO_CHANGES_$(1))" $(PNR) $(FLOW_DIR)/csc_slice/eco.tcl)

# Final database, netlist, parasitics and timing, as for the base
$$(ECO_DIR_$(1))/8_final.odb $$(ECO_DIR_$(1))/8_final.def $$(ECO_DIR_$(1))/8_final.v $$(ECO_DIR_$(1))/8_final.spef &: $$(ECO_DIR_$(1))/7_route.odb $(FLOW_DIR)/common/final.tcl $(ECO_SDC)
	$$(call run_stage,csc_slice_$(1),final,env $$(call flow_env,csc_slice) RESULTS_DIR=$$(ECO_DIR_$(1)) \
	  REPORTS_DIR=$$(ECO_DIR_$(1))/reports SDC_FILE=$(ECO_SDC) $(PNR) $(FLOW_DIR)/common/final.tcl)

$$(ECO_DIR_$(1))/8_final.gds: $$(ECO_DIR_$(1))/8_final.def $(FLOW_DIR)/common/gds.py
	$$(call run_stage,csc_slice_$(1),gds,$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $$(ECO_DIR_$(1))/8_final.def \
	  --top csc_slice --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty 'fake.*' --out $$@)

# Paths through the spares, their distance from the logic they join, and a
# netlist without scan outputs for the equivalence check
$$(ECO_DIR_$(1))/reports/eco_paths.rpt $$(ECO_DIR_$(1))/8_final_equiv.v &: $$(ECO_DIR_$(1))/8_final.odb $(FLOW_DIR)/csc_slice/eco_report.tcl
	$$(call run_stage,csc_slice_$(1),eco_report,env $$(call flow_env,csc_slice) RESULTS_DIR=$$(ECO_DIR_$(1)) \
	  REPORTS_DIR=$$(ECO_DIR_$(1))/reports SDC_FILE=$(ECO_SDC) $(PNR) $(FLOW_DIR)/csc_slice/eco_report.tcl)

# Prove the changed database equal to the patched RTL
eco-equiv-$(1): $$(ECO_DIR_$(1))/8_final_equiv.v $$(ECO_DIR_$(1))/1_synth.v
	$$(call equivalence,$$(ECO_DIR_$(1))/equiv,csc_slice,$$(ECO_DIR_$(1))/8_final_equiv.v,$$(ECO_RTL_$(1)),$(SLOW_LIBS) $(MACRO_LIBS),clk,$$(ECO_DIR_$(1))/synth/stages)
endef

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_revision,$(revision))))

# Every revision, with its proof
.PHONY: eco
eco: $(foreach revision,$(ECO_REVISIONS),eco-$(revision) eco-equiv-$(revision)) die-mend die-equiv-mend die-respin die-equiv-respin

# Views of the respin slice for the respin die, one corner a session, as
# the base slice's are written
ECO_VIEWS := $(BUILD_DIR)/csc_slice_respin/views
ECO_VIEW_SOURCES := $(BUILD_DIR)/csc_slice_respin/8_final.odb $(BUILD_DIR)/csc_slice_respin/8_final.spef

#   $(call eco_view,CORNER,LIBS)
eco_view = $(call run_stage,csc_slice_respin,views_$(1),env $(call flow_env,csc_slice) VIEW_CORNER=$(1) \
  VIEW_DIR=$(ECO_VIEWS) VIEW_DATABASE=$(BUILD_DIR)/csc_slice_respin/8_final.odb \
  VIEW_SPEF=$(BUILD_DIR)/csc_slice_respin/8_final.spef VIEW_LIBS="$(2) $(MACRO_LIBS)" \
  $(PNR) $(FLOW_DIR)/csc_slice/abstract.tcl)

$(BUILD_DIR)/csc_slice_respin/stamps/views: $(ECO_VIEW_SOURCES) FORCE
	$(call stamp,$(ECO_VIEW_SOURCES) $(SLICE_SDC) $(FLOW_DIR)/csc_slice/abstract.tcl $(FLOW_DIR)/common/constraints.tcl \
	  $(FLOW_DIR)/common/setup.tcl,\
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(MACRO_LIBS))

$(ECO_VIEWS)/csc_slice_slow.lib $(ECO_VIEWS)/csc_slice.lef &: $(BUILD_DIR)/csc_slice_respin/stamps/views
	$(call eco_view,slow,$(SLOW_LIBS))

$(ECO_VIEWS)/csc_slice_fast.lib: $(BUILD_DIR)/csc_slice_respin/stamps/views
	$(call eco_view,fast,$(FAST_LIBS))

$(ECO_VIEWS)/csc_slice_typical.lib: $(BUILD_DIR)/csc_slice_respin/stamps/views
	$(call eco_view,typical,$(TYPICAL_LIBS))

# Metal-only revisions of the die's top: the routed base top with a slice
# in its eight places and the top's own changes made from its spare cells.
# The mended base keeps release 1.0's slice and takes the top's two
# changes; the respin takes them with the respin slice. Each stage holds
# the slice's abstract to the base's and times the unchanged top against
# the slice's models before it takes any spare.
DIE_ECO_REVISIONS := mend respin

# The top's changes, and the patched copy of the RTL that each revision is
# proved and simulated against. The mended base patches its own copy; the
# respin's is the respin slice's, which holds all four changes.
DIE_MEND_PATCHES := eco/view_cut.patch eco/apb_core_reset.patch
DIE_ECO_DIR_mend := $(BUILD_DIR)/csc_die_mend
DIE_ECO_RTL_mend := $(addprefix $(DIE_ECO_DIR_mend)/,$(RTL_FILES))
DIE_ECO_PATCHED_mend := $(DIE_ECO_DIR_mend)/stamps/patched
DIE_ECO_DIR_respin := $(BUILD_DIR)/csc_die_respin
DIE_ECO_RTL_respin := $(ECO_RTL_respin)
DIE_ECO_PATCHED_respin := $(ECO_DIR_respin)/stamps/patched

# The slice's layout and views
DIE_ECO_SLICE_mend := $(SLICE)
DIE_ECO_VIEWS_mend := $(SLICE_VIEWS)
DIE_ECO_SLICE_respin := $(BUILD_DIR)/csc_slice_respin
DIE_ECO_VIEWS_respin := $(ECO_VIEWS)

# The answer registers' change goes first, so that its twelve pins held high
# share the spare inverter of the group beside them
DIE_ECO_CHANGES := apb_core_reset view_cut
DIE_RESPIN_CHANGES := $(DIE_ECO_CHANGES)
DIE_RESPIN := $(DIE_ECO_DIR_respin)
DIE_MEND := $(DIE_ECO_DIR_mend)

# Patched copy of the mended base's RTL
$(DIE_MEND)/stamps/rtl: FORCE
	$(call stamp,$(RTL_FILES) $(DIE_MEND_PATCHES),)

$(DIE_MEND)/stamps/patched: $(DIE_MEND)/stamps/rtl
	@rm -rf $(DIE_MEND)/rtl && mkdir -p $(DIE_MEND)/rtl
	cp $(RTL_FILES) $(DIE_MEND)/rtl/
	@for patch in $(DIE_MEND_PATCHES); do \
	  echo "patch $$patch"; patch -s -p1 -d $(DIE_MEND) < $$patch || exit 1; done
	@touch $@

$(DIE_ECO_RTL_mend): $(DIE_MEND)/stamps/patched

.PHONY: die-mend-rtl
die-mend-rtl: $(DIE_MEND)/stamps/patched

#   $(call die_eco,REVISION)
define die_eco
DIE_$(1) := $(DIE_ECO_DIR_$(1))
DIE_$(1)_VIEWS := $(DIE_ECO_VIEWS_$(1))
DIE_$(1)_LIBS := $$(SLOW_LIBS) $$(MACRO_LIBS) $(DIE_ECO_VIEWS_$(1))/csc_slice_slow.lib
DIE_$(1)_FAST_LIBS := $$(FAST_LIBS) $$(MACRO_LIBS) $(DIE_ECO_VIEWS_$(1))/csc_slice_fast.lib
DIE_$(1)_LEFS := $(MACRO_LEFS) $(DIE_ECO_VIEWS_$(1))/csc_slice.lef
die_$(1)_env = $$(call flow_env,csc_die) RESULTS_DIR=$(DIE_ECO_DIR_$(1)) REPORTS_DIR=$(DIE_ECO_DIR_$(1))/reports \
  SLOW_LIBS="$$(DIE_$(1)_LIBS)" FAST_LIBS="$$(DIE_$(1)_FAST_LIBS)" MACRO_LEFS="$$(DIE_$(1)_LEFS)"

.PHONY: die-$(1) die-$(1)-synth die-equiv-$(1)
die-$(1): $(DIE_ECO_DIR_$(1))/8_final.gds $(DIE_ECO_DIR_$(1))/reports/eco_paths.rpt $(DIE_ECO_DIR_$(1))/1_synth.v \
  $(DIE_ECO_VIEWS_$(1))/csc_slice_typical.lib
die-$(1)-synth: $(DIE_ECO_DIR_$(1))/1_synth.v

# Synthesis of the patched top, with the base top's settings. It is the
# reference of the equivalence check and the netlist that sign-off reads.
$(DIE_ECO_DIR_$(1))/stamps/synth: $(DIE_ECO_PATCHED_$(1)) $(DIE_ECO_VIEWS_$(1))/csc_slice_slow.lib \
  $(DIE_ECO_VIEWS_$(1))/csc_slice.lef FORCE
	$$(call stamp,$$(DIE_ECO_RTL_$(1)) tools/synth.tcl $(DIE_SDC) $(DIE_ECO_VIEWS_$(1))/csc_slice_slow.lib \
	  $(DIE_ECO_VIEWS_$(1))/csc_slice.lef, $$(DIE_$(1)_LIBS) $(DONT_USE_CELLS) $(KEEP_NETS))

$(DIE_ECO_DIR_$(1))/1_synth.v: $(DIE_ECO_DIR_$(1))/stamps/synth
	$$(call run_stage,csc_die_$(1),synth,env SYNTH_TOP=csc_die SYNTH_OUT=$(DIE_ECO_DIR_$(1))/synth \
	  SYNTH_RTL="$$(DIE_ECO_RTL_$(1))" SYNTH_SDC=$(DIE_SDC) SYNTH_LIBS="$$(DIE_$(1)_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $$(DIE_$(1)_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH))
	$$(call synth_log_check,$(DIE_ECO_DIR_$(1))/logs/synth.log)
	cp $(DIE_ECO_DIR_$(1))/synth/csc_die.v $$@

# Pins and nets of the routed base top that the changes reconnect, found by
# simulating the base netlist
$(DIE_ECO_DIR_$(1))/eco_nets.tcl: $(DIE)/8_final.v scripts/eco_nets_die.py scripts/eco_nets.py
	$$(call run_stage,csc_die_$(1),eco_nets,$(PYTHON_EXE) scripts/eco_nets_die.py --netlist $(DIE)/8_final.v \
	  --lib $(SLOW_LIBS) --out $$@)

$(DIE_ECO_DIR_$(1))/stamps/eco: $(DIE)/8_final.odb $(DIE)/8_final.spef $(DIE_ECO_DIR_$(1))/eco_nets.tcl \
  $(DIE_ECO_VIEWS_$(1))/csc_slice_slow.lib $(DIE_ECO_VIEWS_$(1))/csc_slice_fast.lib $(DIE_ECO_VIEWS_$(1))/csc_slice.lef FORCE
	$$(call stamp,$(DIE)/8_final.odb $(DIE)/8_final.spef $(DIE_ECO_DIR_$(1))/eco_nets.tcl $(SLICE_VIEWS)/csc_slice.lef \
	  $(DIE_ECO_VIEWS_$(1))/csc_slice.lef $(DIE_ECO_VIEWS_$(1))/csc_slice_slow.lib $(DIE_ECO_VIEWS_$(1))/csc_slice_fast.lib \
	  $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/csc_die/eco.tcl $$(LAYOUT_HOOKS),$(DIE_ECO_CHANGES) $(FAST_LIBS))

$(DIE_ECO_DIR_$(1))/7_route.odb: $(DIE_ECO_DIR_$(1))/stamps/eco
	$$(call run_stage,csc_die_$(1),eco,env $$(die_$(1)_env) ECO_BASE=$(DIE)/8_final.odb \
	  ECO_BASE_SPEF=$(DIE)/8_final.spef ECO_BASE_LEF=$(SLICE_VIEWS)/csc_slice.lef \
	  ECO_SLICE_LEF=$(DIE_ECO_VIEWS_$(1))/csc_slice.lef ECO_NETS=$(DIE_ECO_DIR_$(1))/eco_nets.tcl \
	  ECO_CHANGES="$(DIE_ECO_CHANGES)" $(PNR) $(FLOW_DIR)/csc_die/eco.tcl)

$(DIE_ECO_DIR_$(1))/8_final.odb $(DIE_ECO_DIR_$(1))/8_final.def $(DIE_ECO_DIR_$(1))/8_final.v \
  $(DIE_ECO_DIR_$(1))/8_final.spef &: $(DIE_ECO_DIR_$(1))/7_route.odb $(FLOW_DIR)/common/final.tcl
	$$(call run_stage,csc_die_$(1),final,env $$(die_$(1)_env) $(PNR) $(FLOW_DIR)/common/final.tcl)

# GDS, with the slice's GDS merged
$(DIE_ECO_DIR_$(1))/8_final.gds: $(DIE_ECO_DIR_$(1))/8_final.def $(DIE_ECO_SLICE_$(1))/8_final.gds $(FLOW_DIR)/common/gds.py
	$$(call run_stage,csc_die_$(1),gds,$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(DIE_ECO_DIR_$(1))/8_final.def \
	  --top csc_die --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $$(DIE_$(1)_LEFS) --gds $(CELL_GDS) \
	  $(DIE_ECO_SLICE_$(1))/8_final.gds --allow-empty 'fake.*' --out $$@)

# Paths through the spares and the changed gates at both corners, and a
# netlist without scan outputs, named as the patched synthesis names its
# registers, for the equivalence check
$(DIE_ECO_DIR_$(1))/reports/eco_paths.rpt $(DIE_ECO_DIR_$(1))/8_final_equiv.v &: $(DIE_ECO_DIR_$(1))/8_final.odb \
  $(DIE_ECO_DIR_$(1))/1_synth.v $(FLOW_DIR)/csc_die/eco_report.tcl
	$$(call run_stage,csc_die_$(1),eco_report,env $$(die_$(1)_env) ECO_NETS=$(DIE_ECO_DIR_$(1))/eco_nets.tcl \
	  ECO_REGISTERS=$(DIE_ECO_DIR_$(1))/synth/registers.tsv $(PNR) $(FLOW_DIR)/csc_die/eco_report.tcl)

# Prove the changed top equal to the patched RTL, with the slices compared
# at their pins
die-equiv-$(1): $(DIE_ECO_DIR_$(1))/8_final_equiv.v $(DIE_ECO_DIR_$(1))/1_synth.v
	$$(call equivalence,$(DIE_ECO_DIR_$(1))/equiv,csc_die,$(DIE_ECO_DIR_$(1))/8_final_equiv.v,$$(DIE_ECO_RTL_$(1)),$$(DIE_$(1)_LIBS),clk pclk,$(DIE_ECO_DIR_$(1))/synth/stages)
endef

$(foreach revision,$(DIE_ECO_REVISIONS),$(eval $(call die_eco,$(revision))))

# The names that the respin's other targets use
DIE_RESPIN_LIBS := $(DIE_respin_LIBS)
DIE_RESPIN_FAST_LIBS := $(DIE_respin_FAST_LIBS)
DIE_RESPIN_LEFS := $(DIE_respin_LEFS)
DIE_EQUIV_LIBS := $(DIE_respin_LIBS)

# The proof must fail on the changed top with one connection of the change
# undone: the ready flop's gate takes the base's net again. The layouts are
# taken as built, so that the self-test never starts a layout run.
DIE_EQUIV_SELFTEST := $(BUILD_DIR)/eco_selftest/die_equiv
netlist_pin_net = if (/\s\Q$$ENV{GATE}\E \((.*?)\);/s) { my $$pins = $$1; print $$1 if $$pins =~ /\.\Q$$ENV{PIN}\E\((\S+?)\)/ }
die-equiv-respin-selftest:
	@for file in $(DIE)/8_final.v $(DIE_RESPIN)/8_final_equiv.v $(DIE_RESPIN)/eco_nets.tcl $(DIE_RESPIN)/synth/stages \
	  $(ECO_RTL_respin); do [ -e $$file ] || { echo "die-equiv-respin selftest: missing $$file" >&2; exit 1; }; done
	@rm -rf $(DIE_EQUIV_SELFTEST) && mkdir -p $(DIE_EQUIV_SELFTEST)
	@gate=$$(sed -n 's/^set eco_ready {gate \([^ ]*\) pin \([^ ]*\) .*/\1/p' $(DIE_RESPIN)/eco_nets.tcl); \
	  pin=$$(sed -n 's/^set eco_ready {gate \([^ ]*\) pin \([^ ]*\) .*/\2/p' $(DIE_RESPIN)/eco_nets.tcl); \
	  base=$$(GATE=$$gate PIN=$$pin perl -0777 -ne '$(netlist_pin_net)' $(DIE)/8_final.v); \
	  test -n "$$gate" && test -n "$$base" || { echo "die-equiv-respin selftest: no ready gate in eco_nets.tcl" >&2; exit 1; }; \
	  echo "die-equiv-respin selftest: $$gate/$$pin back on $$base"; \
	  GATE=$$gate PIN=$$pin NET=$$base perl -0777 -pe 's/(\s\Q$$ENV{GATE}\E \(.*?\.\Q$$ENV{PIN}\E\()(\S+?)(\))/$$1$$ENV{NET}$$3/s' \
	  $(DIE_RESPIN)/8_final_equiv.v > $(DIE_EQUIV_SELFTEST)/undone.v
	@! cmp -s $(DIE_RESPIN)/8_final_equiv.v $(DIE_EQUIV_SELFTEST)/undone.v
	@if $(MAKE) --no-print-directory die-equiv-respin-run DIE_EQUIV_FOLDER=$(DIE_EQUIV_SELFTEST)/equiv \
	  DIE_EQUIV_NETLIST=$(DIE_EQUIV_SELFTEST)/undone.v; then \
	  echo "die-equiv-respin selftest: the undone connection passed" >&2; exit 1; fi
	@test "$$(cat $(DIE_EQUIV_SELFTEST)/equiv/status)" = 1 || \
	  { echo "die-equiv-respin selftest: the proof ended without finding the difference" >&2; exit 1; }
	@echo "die-equiv-respin selftest: PASS, the proof fails with one connection undone"

# One proof of a given netlist, for the self-test
.PHONY: die-equiv-respin-run
die-equiv-respin-run:
	$(call equivalence,$(DIE_EQUIV_FOLDER),csc_die,$(DIE_EQUIV_NETLIST),$(ECO_RTL_respin),$(DIE_EQUIV_LIBS),clk pclk,$(DIE_RESPIN)/synth/stages)
