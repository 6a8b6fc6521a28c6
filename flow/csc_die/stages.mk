# csc_die stages: the slice's views, then synthesis through global placement

DIE := $(BUILD_DIR)/csc_die
DIE_SETTINGS := $(FLOW_DIR)/csc_die/settings.tcl $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/scan.tcl
DIE_SDC := constraints/csc_die.sdc
SLICE_VIEWS := $(BUILD_DIR)/csc_slice/views

# The slice's views are written from its routed database and extracted
# wires. SLICE_VIEW_DATABASE=$(BUILD_DIR)/csc_slice/4_place.odb with an
# empty SLICE_VIEW_SPEF gives the placed views, which need no routing.
SLICE_VIEW_DATABASE ?= $(BUILD_DIR)/csc_slice/8_final.odb
SLICE_VIEW_SPEF ?= $(BUILD_DIR)/csc_slice/8_final.spef

# The die sees each slice through its abstract and its slow timing model
DIE_LIBS := $(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/csc_slice_slow.lib
DIE_LEFS := $(MACRO_LEFS) $(SLICE_VIEWS)/csc_slice.lef
DIE_FAST_LIBS := $(FAST_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/csc_slice_fast.lib
die_env = $(call flow_env,csc_die) SLOW_LIBS="$(DIE_LIBS)" FAST_LIBS="$(DIE_FAST_LIBS)" MACRO_LEFS="$(DIE_LEFS)"

.PHONY: slice-abstract die-synth die-floorplan die-scan die-place die-report
.PHONY: die-cts die-grt die-route die-final

slice-abstract: $(SLICE_VIEWS)/csc_slice_slow.lib $(SLICE_VIEWS)/csc_slice_fast.lib $(SLICE_VIEWS)/csc_slice_typical.lib
die-synth: $(DIE)/1_synth.v
die-floorplan: $(DIE)/2_floorplan.odb
die-scan: $(DIE)/3_scan.odb
die-place: $(DIE)/reports/summary.rpt $(DIE)/csc_die_place.png slice-abstract
die-report: $(DIE)/reports/summary.rpt
die-cts: $(DIE)/5_cts.odb
die-grt: $(DIE)/6_grt.odb
die-route: $(DIE)/7_route.odb
die-final: $(DIE)/8_final.gds

# Slice views, one corner a session
$(BUILD_DIR)/csc_slice/stamps/views: $(SLICE_VIEW_DATABASE) FORCE
	$(call stamp,$(SLICE_VIEW_DATABASE) $(SLICE_VIEW_SPEF) $(SLICE_SDC) $(FLOW_DIR)/csc_slice/abstract.tcl \
	  $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/setup.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(MACRO_LIBS))

$(SLICE_VIEWS)/csc_slice_slow.lib $(SLICE_VIEWS)/csc_slice.lef &: $(BUILD_DIR)/csc_slice/stamps/views
	$(call run_stage,csc_slice,views_slow,env $(call flow_env,csc_slice) VIEW_CORNER=slow VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_DATABASE=$(SLICE_VIEW_DATABASE) VIEW_SPEF="$(SLICE_VIEW_SPEF)" VIEW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  $(PNR) $(FLOW_DIR)/csc_slice/abstract.tcl)

$(SLICE_VIEWS)/csc_slice_fast.lib: $(BUILD_DIR)/csc_slice/stamps/views
	$(call run_stage,csc_slice,views_fast,env $(call flow_env,csc_slice) VIEW_CORNER=fast VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_DATABASE=$(SLICE_VIEW_DATABASE) VIEW_SPEF="$(SLICE_VIEW_SPEF)" VIEW_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
	  $(PNR) $(FLOW_DIR)/csc_slice/abstract.tcl)

$(SLICE_VIEWS)/csc_slice_typical.lib: $(BUILD_DIR)/csc_slice/stamps/views
	$(call run_stage,csc_slice,views_typical,env $(call flow_env,csc_slice) VIEW_CORNER=typical VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_DATABASE=$(SLICE_VIEW_DATABASE) VIEW_SPEF="$(SLICE_VIEW_SPEF)" VIEW_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS)" \
	  $(PNR) $(FLOW_DIR)/csc_slice/abstract.tcl)

# Synthesis of the top logic, with the slices as black boxes. The slice's
# Liberty cell takes the place of its RTL.
$(DIE)/stamps/synth: $(SLICE_VIEWS)/csc_slice_slow.lib $(SLICE_VIEWS)/csc_slice.lef FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(DIE_SDC) $(SLICE_VIEWS)/csc_slice_slow.lib $(SLICE_VIEWS)/csc_slice.lef,\
	  $(DIE_LIBS) $(DONT_USE_CELLS) $(KEEP_NETS))

# The top's cell count is printed without the slices
$(DIE)/1_synth.v: $(DIE)/stamps/synth
	$(call run_stage,csc_die,synth,env SYNTH_TOP=csc_die SYNTH_OUT=$(DIE)/synth \
	  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(DIE_SDC) SYNTH_LIBS="$(DIE_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(DIE_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH))
	$(call synth_log_check,$(DIE)/logs/synth.log)
	@grep -E '^ +[0-9]+ +[0-9.]+ +(cells|csc_slice)$$' $(DIE)/synth/cells.rpt | \
	  awk '{count[$$3] = $$1; area[$$3] = $$2} END {printf "   top cells %d, %.1f um2 without the slices\n", \
	  count["cells"] - count["csc_slice"], area["cells"] - area["csc_slice"]}'
	cp $(DIE)/synth/csc_die.v $@

# Floorplan: outline, slices, pins, taps and power grid
$(DIE)/stamps/floorplan: $(DIE)/1_synth.v FORCE
	$(call stamp,$(DIE)/1_synth.v $(SLICE_VIEWS)/csc_slice.lef $(DIE_SETTINGS) \
	  $(FLOW_DIR)/csc_die/areas.tcl $(FLOW_DIR)/csc_die/floorplan.tcl $(FLOW_DIR)/csc_die/pins.tcl \
	  $(FLOW_DIR)/csc_die/pdn.tcl,)

$(DIE)/2_floorplan.odb: $(DIE)/stamps/floorplan
	$(call run_stage,csc_die,floorplan,env $(die_env) $(PNR) $(FLOW_DIR)/csc_die/floorplan.tcl)

# Scan swap
$(DIE)/stamps/scan: $(DIE)/2_floorplan.odb FORCE
	$(call stamp,$(DIE)/2_floorplan.odb $(DIE_SETTINGS) $(FLOW_DIR)/common/scan_swap.tcl,)

$(DIE)/3_scan.odb: $(DIE)/stamps/scan
	$(call run_stage,csc_die,scan,env $(die_env) $(PNR) $(FLOW_DIR)/common/scan_swap.tcl)

# Global placement, spares, scan chains and port buffers
$(DIE)/stamps/place: $(DIE)/3_scan.odb FORCE
	$(call stamp,$(DIE)/3_scan.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/spares.tcl \
	  $(FLOW_DIR)/common/scan_stitch.tcl $(FLOW_DIR)/csc_die/pins.tcl $(FLOW_DIR)/csc_die/areas.tcl \
	  $(FLOW_DIR)/csc_die/spares.tcl $(FLOW_DIR)/csc_die/scan_stitch.tcl $(FLOW_DIR)/csc_die/place.tcl,)

$(DIE)/4_place.odb: $(DIE)/stamps/place
	$(call run_stage,csc_die,place,env $(die_env) $(PNR) $(FLOW_DIR)/csc_die/place.tcl)

# Placed timing at the slow corner, and the checks of the placed database
$(DIE)/stamps/report: $(DIE)/4_place.odb FORCE
	$(call stamp,$(DIE)/4_place.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/report_place.tcl \
	  $(FLOW_DIR)/csc_die/areas.tcl $(FLOW_DIR)/csc_die/report.tcl,)

$(DIE)/reports/summary.rpt: $(DIE)/stamps/report
	$(call run_stage,csc_die,report,env $(die_env) $(PNR) $(FLOW_DIR)/csc_die/report.tcl)
	$(call sdc_names_check,$(DIE)/logs/place.log $(DIE)/logs/report.log)
	@{ cat $(DIE)/reports/placed.rpt; for stage in synth floorplan scan place report; do \
	  printf "%-17s %s s\n" "seconds_$$stage" "$$(cat $(DIE)/logs/$$stage.seconds)"; done; } > $@

# Picture of the placed die
$(DIE)/csc_die_place.png: $(DIE)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DIE)/4_place.def PICTURE_PNG=$@ \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(DIE_LEFS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(DIE)/logs/picture.log 2>&1

# Clock tree, balanced against the slices' insertion delay, with setup and
# hold repaired at both corners
$(DIE)/stamps/cts: $(DIE)/4_place.odb $(SLICE_VIEWS)/csc_slice_fast.lib FORCE
	$(call stamp,$(DIE)/4_place.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/csc_die/clock.tcl $(SLICE_VIEWS)/csc_slice_fast.lib $(LAYOUT_HOOKS),$(FAST_LIBS))

$(DIE)/5_cts.odb: $(DIE)/stamps/cts
	$(call run_stage,csc_die,cts,env $(die_env) $(PNR) $(FLOW_DIR)/common/cts.tcl)

# Global route, with timing repaired on its wires
$(DIE)/stamps/grt: $(DIE)/5_cts.odb FORCE
	$(call stamp,$(DIE)/5_cts.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/grt.tcl \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(DIE)/6_grt.odb: $(DIE)/stamps/grt
	$(call run_stage,csc_die,grt,env $(die_env) $(PNR) $(FLOW_DIR)/common/grt.tcl)

# Fill and detailed route
$(DIE)/stamps/route: $(DIE)/6_grt.odb FORCE
	$(call stamp,$(DIE)/6_grt.odb $(DIE_SETTINGS) $(FLOW_DIR)/common/route.tcl $(LAYOUT_HOOKS),)

$(DIE)/7_route.odb: $(DIE)/stamps/route
	$(call run_stage,csc_die,route,env $(die_env) $(PNR) $(FLOW_DIR)/common/route.tcl)

# Final database, netlist, parasitics and timing
$(DIE)/stamps/final: $(DIE)/7_route.odb FORCE
	$(call stamp,$(DIE)/7_route.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/final.tcl $(LAYOUT_HOOKS),$(FAST_LIBS))

$(DIE)/8_final.odb $(DIE)/8_final.def $(DIE)/8_final.v $(DIE)/8_final.spef &: $(DIE)/stamps/final
	$(call run_stage,csc_die,final,env $(die_env) $(PNR) $(FLOW_DIR)/common/final.tcl)

# GDS, with the eight slices' own GDS merged
$(DIE)/8_final.gds: $(DIE)/8_final.def $(SLICE)/8_final.gds $(FLOW_DIR)/common/gds.py
	$(call run_stage,csc_die,gds,$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(DIE)/8_final.def --top csc_die \
	  --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(DIE_LEFS) --gds $(CELL_GDS) $(SLICE)/8_final.gds \
	  --allow-empty 'fake.*' --out $@)
