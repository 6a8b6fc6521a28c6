# csc_die stepping B stages: the stepping B slice's views, then the die

# Stepping B's die runs the 1.0 die's scripts and settings on its own RTL,
# around the stepping B slice, into its own folder
DIE_B := $(BUILD_DIR)/csc_die_b
SLICE_B_VIEWS := $(SLICE_B)/views
SLICE_B_VIEW_DATABASE ?= $(SLICE_B)/8_final.odb
SLICE_B_VIEW_SPEF ?= $(SLICE_B)/8_final.spef

DIE_B_LIBS := $(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_B_VIEWS)/csc_slice_slow.lib
DIE_B_LEFS := $(MACRO_LEFS) $(SLICE_B_VIEWS)/csc_slice.lef
DIE_B_FAST_LIBS := $(FAST_LIBS) $(MACRO_LIBS) $(SLICE_B_VIEWS)/csc_slice_fast.lib
die_b_env = $(call flow_env,csc_die) RESULTS_DIR=$(DIE_B) REPORTS_DIR=$(DIE_B)/reports NETLIST=$(DIE_B)/1_synth.v \
  SLOW_LIBS="$(DIE_B_LIBS)" FAST_LIBS="$(DIE_B_FAST_LIBS)" MACRO_LEFS="$(DIE_B_LEFS)"

.PHONY: slice-b-abstract die-b-synth die-b-floorplan die-b-scan die-b-place die-b-report
.PHONY: die-b-cts die-b-grt die-b-route die-b-final die-b-paths

slice-b-abstract: $(SLICE_B_VIEWS)/csc_slice_slow.lib $(SLICE_B_VIEWS)/csc_slice_fast.lib \
  $(SLICE_B_VIEWS)/csc_slice_typical.lib
die-b-synth: $(DIE_B)/1_synth.v
die-b-floorplan: $(DIE_B)/2_floorplan.odb
die-b-scan: $(DIE_B)/3_scan.odb
die-b-place: $(DIE_B)/reports/summary.rpt $(DIE_B)/csc_die_place.png slice-b-abstract
die-b-report: $(DIE_B)/reports/summary.rpt
die-b-cts: $(DIE_B)/5_cts.odb
die-b-grt: $(DIE_B)/6_grt.odb $(DIE_B)/reports/congestion_layers.rpt
die-b-route: $(DIE_B)/7_route.odb
die-b-final: $(DIE_B)/reports/summary.rpt $(DIE_B)/8_final.gds $(DIE_B)/reports/congestion_layers.rpt die-b-paths

# Slice views, one corner a session, with the layout's constraints. The
# 1.0 reserve at the winner compare would raise the model's minimum period
# by its 120 ps.
$(SLICE_B)/stamps/views: $(SLICE_B_VIEW_DATABASE) FORCE
	$(call stamp,$(SLICE_B_VIEW_DATABASE) $(SLICE_B_VIEW_SPEF) $(SLICE_B_CONSTRAINTS) \
	  $(FLOW_DIR)/csc_slice/abstract.tcl $(FLOW_DIR)/common/constraints.tcl $(FLOW_DIR)/common/setup.tcl,\
	  $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(MACRO_LIBS))

#   $(call slice_b_view,CORNER,LIBS)
slice_b_view = $(call run_stage,csc_slice_b,views_$(1),env $(slice_b_env) VIEW_CORNER=$(1) VIEW_DIR=$(SLICE_B_VIEWS) \
  VIEW_DATABASE=$(SLICE_B_VIEW_DATABASE) VIEW_SPEF="$(SLICE_B_VIEW_SPEF)" VIEW_LIBS="$(2) $(MACRO_LIBS)" \
  $(PNR) $(FLOW_DIR)/csc_slice/abstract.tcl)

$(SLICE_B_VIEWS)/csc_slice_slow.lib $(SLICE_B_VIEWS)/csc_slice.lef &: $(SLICE_B)/stamps/views
	$(call slice_b_view,slow,$(SLOW_LIBS))

$(SLICE_B_VIEWS)/csc_slice_fast.lib: $(SLICE_B)/stamps/views
	$(call slice_b_view,fast,$(FAST_LIBS))

$(SLICE_B_VIEWS)/csc_slice_typical.lib: $(SLICE_B)/stamps/views
	$(call slice_b_view,typical,$(TYPICAL_LIBS))

# Synthesis of the top logic, with the slices as black boxes
$(DIE_B)/stamps/synth: $(SLICE_B_VIEWS)/csc_slice_slow.lib $(SLICE_B_VIEWS)/csc_slice.lef FORCE
	$(call stamp,$(RTL_B_FILES) tools/synth.tcl $(DIE_SDC) $(SLICE_B_VIEWS)/csc_slice_slow.lib \
	  $(SLICE_B_VIEWS)/csc_slice.lef,$(DIE_B_LIBS) $(DONT_USE_CELLS) $(KEEP_NETS_B))

$(DIE_B)/1_synth.v: $(DIE_B)/stamps/synth
	$(call run_stage,csc_die_b,synth,env SYNTH_TOP=csc_die SYNTH_OUT=$(DIE_B)/synth \
	  SYNTH_RTL="$(RTL_B_FILES)" SYNTH_SDC=$(DIE_SDC) SYNTH_LIBS="$(DIE_B_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(DIE_B_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS_B)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH))
	@grep -E '^ +[0-9]+ +[0-9.]+ +(cells|csc_slice)$$' $(DIE_B)/synth/cells.rpt | \
	  awk '{count[$$3] = $$1; area[$$3] = $$2} END {printf "   top cells %d, %.1f um2 without the slices\n", \
	  count["cells"] - count["csc_slice"], area["cells"] - area["csc_slice"]}'
	cp $(DIE_B)/synth/csc_die.v $@

# Floorplan: outline, slices, pins, taps and power grid
$(DIE_B)/stamps/floorplan: $(DIE_B)/1_synth.v FORCE
	$(call stamp,$(DIE_B)/1_synth.v $(SLICE_B_VIEWS)/csc_slice.lef $(DIE_SETTINGS) \
	  $(FLOW_DIR)/csc_die/areas.tcl $(FLOW_DIR)/csc_die/floorplan.tcl $(FLOW_DIR)/csc_die/pins.tcl \
	  $(FLOW_DIR)/csc_die/pdn.tcl,)

$(DIE_B)/2_floorplan.odb: $(DIE_B)/stamps/floorplan
	$(call run_stage,csc_die_b,floorplan,env $(die_b_env) $(PNR) $(FLOW_DIR)/csc_die/floorplan.tcl)

# Scan swap
$(DIE_B)/stamps/scan: $(DIE_B)/2_floorplan.odb FORCE
	$(call stamp,$(DIE_B)/2_floorplan.odb $(DIE_SETTINGS) $(FLOW_DIR)/common/scan_swap.tcl,)

$(DIE_B)/3_scan.odb: $(DIE_B)/stamps/scan
	$(call run_stage,csc_die_b,scan,env $(die_b_env) $(PNR) $(FLOW_DIR)/common/scan_swap.tcl)

# Global placement, spares, scan chains and port buffers
$(DIE_B)/stamps/place: $(DIE_B)/3_scan.odb FORCE
	$(call stamp,$(DIE_B)/3_scan.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/spares.tcl \
	  $(FLOW_DIR)/common/scan_stitch.tcl $(FLOW_DIR)/csc_die/pins.tcl $(FLOW_DIR)/csc_die/areas.tcl \
	  $(FLOW_DIR)/csc_die/spares.tcl $(FLOW_DIR)/csc_die/scan_stitch.tcl $(FLOW_DIR)/csc_die/place.tcl,)

$(DIE_B)/4_place.odb: $(DIE_B)/stamps/place
	$(call run_stage,csc_die_b,place,env $(die_b_env) $(PNR) $(FLOW_DIR)/csc_die/place.tcl)

# Placed timing at the slow corner, and the checks of the placed database
$(DIE_B)/stamps/report: $(DIE_B)/4_place.odb FORCE
	$(call stamp,$(DIE_B)/4_place.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/report_place.tcl \
	  $(FLOW_DIR)/csc_die/areas.tcl $(FLOW_DIR)/csc_die/report.tcl,)

$(DIE_B)/reports/summary.rpt: $(DIE_B)/stamps/report
	$(call run_stage,csc_die_b,report,env $(die_b_env) $(PNR) $(FLOW_DIR)/csc_die/report.tcl)
	$(call sdc_names_check,$(DIE_B)/logs/place.log $(DIE_B)/logs/report.log)
	@{ cat $(DIE_B)/reports/placed.rpt; for stage in synth floorplan scan place report; do \
	  printf "%-17s %s s\n" "seconds_$$stage" "$$(cat $(DIE_B)/logs/$$stage.seconds)"; done; } > $@

# Picture of the placed die
$(DIE_B)/csc_die_place.png: $(DIE_B)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(DIE_B)/4_place.def PICTURE_PNG=$@ \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(DIE_B_LEFS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(DIE_B)/logs/picture.log 2>&1

# Clock tree, balanced against the slices' insertion delay, with setup and
# hold repaired at both corners
$(DIE_B)/stamps/cts: $(DIE_B)/4_place.odb $(SLICE_B_VIEWS)/csc_slice_fast.lib FORCE
	$(call stamp,$(DIE_B)/4_place.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/csc_die/clock.tcl $(SLICE_B_VIEWS)/csc_slice_fast.lib \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(DIE_B)/5_cts.odb: $(DIE_B)/stamps/cts
	$(call run_stage,csc_die_b,cts,env $(die_b_env) $(PNR) $(FLOW_DIR)/common/cts.tcl)

# Global route, with timing repaired on its wires, and the congestion of
# each layer
$(DIE_B)/stamps/grt: $(DIE_B)/5_cts.odb FORCE
	$(call stamp,$(DIE_B)/5_cts.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/grt.tcl \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(DIE_B)/6_grt.odb $(DIE_B)/6_grt.guide &: $(DIE_B)/stamps/grt
	$(call run_stage,csc_die_b,grt,env $(die_b_env) $(PNR) $(FLOW_DIR)/common/grt.tcl)

$(DIE_B)/reports/congestion_layers.rpt: $(DIE_B)/6_grt.odb
	$(call congestion_tables,$(DIE_B)/logs/grt.log)

# Fill and detailed route
$(DIE_B)/stamps/route: $(DIE_B)/6_grt.odb FORCE
	$(call stamp,$(DIE_B)/6_grt.odb $(DIE_B)/6_grt.guide $(DIE_SETTINGS) $(FLOW_DIR)/common/route.tcl \
	  $(LAYOUT_HOOKS),)

$(DIE_B)/7_route.odb: $(DIE_B)/stamps/route
	$(call run_stage,csc_die_b,route,env $(die_b_env) $(PNR) $(FLOW_DIR)/common/route.tcl)

# Final database, netlist, parasitics and timing
$(DIE_B)/stamps/final: $(DIE_B)/7_route.odb FORCE
	$(call stamp,$(DIE_B)/7_route.odb $(DIE_SETTINGS) $(DIE_SDC) $(FLOW_DIR)/common/final.tcl \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(DIE_B)/8_final.odb $(DIE_B)/8_final.def $(DIE_B)/8_final.v $(DIE_B)/8_final.spef &: $(DIE_B)/stamps/final
	$(call run_stage,csc_die_b,final,env $(die_b_env) $(PNR) $(FLOW_DIR)/common/final.tcl)

# GDS, with the eight stepping B slices' GDS merged
$(DIE_B)/8_final.gds: $(DIE_B)/8_final.def $(SLICE_B)/8_final.gds $(FLOW_DIR)/common/gds.py
	$(call run_stage,csc_die_b,gds,$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(DIE_B)/8_final.def --top csc_die \
	  --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(DIE_B_LEFS) --gds $(CELL_GDS) $(SLICE_B)/8_final.gds \
	  --allow-empty 'fake.*' --out $@)

# Ten worst setup paths at the slow corner and hold paths at the fast one,
# each mode and corner in a session of its own with the slice's view of
# that corner, on the global route and on the extracted wires
DIE_B_PATH_REPORTS := $(foreach stage,grt final,$(foreach mode,$(PATH_MODES),$(foreach corner,$(PATH_CORNERS),\
  $(DIE_B)/reports/paths_$(stage)_$(mode)_$(corner).rpt)))

die-b-paths: $(DIE_B_PATH_REPORTS)

$(DIE_B)/reports/paths_grt_%.rpt: $(DIE_B)/6_grt.odb $(FLOW_DIR)/common/mode_paths.tcl
	$(call mode_paths,csc_die_b,grt_$*,$(call path_mode,$*),$(call path_corner,$*),$(DIE_B)/6_grt.odb,,\
	  $(FLOW_DIR)/csc_die/settings.tcl,$(MACRO_LIBS) $(SLICE_B_VIEWS)/csc_slice_$(call path_corner,$*).lib,$(DIE_B_LEFS),\
	  constraints/csc_die_$(call path_mode,$*).sdc,$@)

$(DIE_B)/reports/paths_final_%.rpt: $(DIE_B)/8_final.spef $(FLOW_DIR)/common/mode_paths.tcl
	$(call mode_paths,csc_die_b,final_$*,$(call path_mode,$*),$(call path_corner,$*),$(DIE_B)/8_final.odb,\
	  $(DIE_B)/8_final.spef,,$(MACRO_LIBS) $(SLICE_B_VIEWS)/csc_slice_$(call path_corner,$*).lib,$(DIE_B_LEFS),\
	  constraints/csc_die_$(call path_mode,$*).sdc,$@)
