# csc_slice stepping B stages

# Stepping B runs the 1.0 slice's scripts on its own RTL, with its own
# settings and layout constraints, into its own folder. Synthesis reads the
# 1.0 constraint file, whose reserve at the winner compare applies only to
# the layout stages.
SLICE_B := $(BUILD_DIR)/csc_slice_b
SLICE_B_SETTINGS := $(FLOW_DIR)/csc_slice_b/settings.tcl $(SLICE_SETTINGS)
SLICE_B_SDC := constraints/csc_slice_b.sdc
SLICE_B_CONSTRAINTS := $(SLICE_B_SDC) $(SLICE_SDC)

# No net is kept for a metal-only change (flow/csc_slice_b/settings.tcl)
KEEP_NETS_B :=

slice_b_env = $(call flow_env,csc_slice) FLOW_SETTINGS=$(FLOW_DIR)/csc_slice_b/settings.tcl \
  RESULTS_DIR=$(SLICE_B) REPORTS_DIR=$(SLICE_B)/reports NETLIST=$(SLICE_B)/1_synth.v \
  SDC_FILE=$(CURDIR)/$(SLICE_B_SDC)

.PHONY: slice-b-synth slice-b-floorplan slice-b-scan slice-b-place slice-b-report slice-b-equiv
.PHONY: slice-b-cts slice-b-grt slice-b-route slice-b-final slice-b-paths

slice-b-synth: $(SLICE_B)/1_synth.v
slice-b-floorplan: $(SLICE_B)/2_floorplan.odb
slice-b-scan: $(SLICE_B)/3_scan.odb
slice-b-place: $(SLICE_B)/reports/summary.rpt $(SLICE_B)/csc_slice_place.png
slice-b-report: $(SLICE_B)/reports/summary.rpt
slice-b-cts: $(SLICE_B)/5_cts.odb
slice-b-grt: $(SLICE_B)/6_grt.odb $(SLICE_B)/reports/congestion_layers.rpt
slice-b-route: $(SLICE_B)/7_route.odb
slice-b-final: $(SLICE_B)/reports/summary.rpt $(SLICE_B)/8_final.gds $(SLICE_B)/reports/congestion_layers.rpt slice-b-paths

# Synthesis
$(SLICE_B)/stamps/synth: FORCE
	$(call stamp,$(RTL_B_FILES) tools/synth.tcl $(SLICE_SDC),$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(KEEP_NETS_B))

$(SLICE_B)/1_synth.v: $(SLICE_B)/stamps/synth
	$(call run_stage,csc_slice_b,synth,env SYNTH_TOP=csc_slice SYNTH_OUT=$(SLICE_B)/synth \
	  SYNTH_RTL="$(RTL_B_FILES)" SYNTH_SDC=$(SLICE_SDC) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS_B)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH))
	cp $(SLICE_B)/synth/csc_slice.v $@

# Floorplan, pins, taps and power grid
$(SLICE_B)/stamps/floorplan: $(SLICE_B)/1_synth.v FORCE
	$(call stamp,$(SLICE_B)/1_synth.v $(SLICE_B_SETTINGS) $(SLICE_B_CONSTRAINTS) $(FLOW_DIR)/common/scan.tcl \
	  $(FLOW_DIR)/csc_slice/floorplan.tcl $(FLOW_DIR)/csc_slice/pins.tcl $(FLOW_DIR)/csc_slice/pdn.tcl,)

$(SLICE_B)/2_floorplan.odb: $(SLICE_B)/stamps/floorplan
	$(call run_stage,csc_slice_b,floorplan,env $(slice_b_env) $(PNR) $(FLOW_DIR)/csc_slice/floorplan.tcl)

# Scan swap
$(SLICE_B)/stamps/scan: $(SLICE_B)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_B)/2_floorplan.odb $(SLICE_B_SETTINGS) $(FLOW_DIR)/common/scan.tcl \
	  $(FLOW_DIR)/common/scan_swap.tcl,)

$(SLICE_B)/3_scan.odb: $(SLICE_B)/stamps/scan
	$(call run_stage,csc_slice_b,scan,env $(slice_b_env) $(PNR) $(FLOW_DIR)/common/scan_swap.tcl)

# Global placement with the store held in the band, spares and scan chains
$(SLICE_B)/stamps/place: $(SLICE_B)/3_scan.odb FORCE
	$(call stamp,$(SLICE_B)/3_scan.odb $(SLICE_B_SETTINGS) $(SLICE_B_CONSTRAINTS) $(FLOW_DIR)/common/scan.tcl \
	  $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/scan_stitch.tcl \
	  $(FLOW_DIR)/csc_slice/pins.tcl $(FLOW_DIR)/csc_slice/band.tcl $(FLOW_DIR)/csc_slice/place.tcl,)

$(SLICE_B)/4_place.odb: $(SLICE_B)/stamps/place
	$(call run_stage,csc_slice_b,place,env $(slice_b_env) $(PNR) $(FLOW_DIR)/csc_slice/place.tcl)

# Placed timing and checks
$(SLICE_B)/stamps/report: $(SLICE_B)/4_place.odb FORCE
	$(call stamp,$(SLICE_B)/4_place.odb $(SLICE_B_SETTINGS) $(SLICE_B_CONSTRAINTS) \
	  $(FLOW_DIR)/common/report_place.tcl,)

$(SLICE_B)/reports/summary.rpt: $(SLICE_B)/stamps/report
	$(call run_stage,csc_slice_b,report,env $(slice_b_env) $(PNR) $(FLOW_DIR)/common/report_place.tcl)
	$(call sdc_names_check,$(SLICE_B)/logs/place.log $(SLICE_B)/logs/report.log)
	@{ cat $(SLICE_B)/reports/placed.rpt; for stage in synth floorplan scan place report; do \
	  printf "%-17s %s s\n" "seconds_$$stage" "$$(cat $(SLICE_B)/logs/$$stage.seconds)"; done; } > $@

# Draw the placed slice
$(SLICE_B)/csc_slice_place.png: $(SLICE_B)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_B)/4_place.def PICTURE_PNG=$@ \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(SLICE_B)/logs/picture.log 2>&1

# Prove the placed netlist
slice-b-equiv: $(SLICE_B)/reports/summary.rpt
	$(call equivalence,$(SLICE_B)/equiv,csc_slice,$(SLICE_B)/4_place_equiv.v,$(RTL_B_FILES),$(SLOW_LIBS) $(MACRO_LIBS),clk,$(SLICE_B)/synth/stages)

# Clock tree, with setup and hold repaired at both corners
$(SLICE_B)/stamps/cts: $(SLICE_B)/4_place.odb FORCE
	$(call stamp,$(SLICE_B)/4_place.odb $(SLICE_B_SETTINGS) $(SLICE_B_CONSTRAINTS) $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/csc_slice/clock.tcl $(LAYOUT_HOOKS),$(FAST_LIBS))

$(SLICE_B)/5_cts.odb: $(SLICE_B)/stamps/cts
	$(call run_stage,csc_slice_b,cts,env $(slice_b_env) $(PNR) $(FLOW_DIR)/common/cts.tcl)

# Global route, with timing repaired on its wires, and the congestion of
# each layer from the router's tables before and after the repair
$(SLICE_B)/stamps/grt: $(SLICE_B)/5_cts.odb FORCE
	$(call stamp,$(SLICE_B)/5_cts.odb $(SLICE_B_SETTINGS) $(SLICE_B_CONSTRAINTS) $(FLOW_DIR)/common/grt.tcl \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(SLICE_B)/6_grt.odb $(SLICE_B)/6_grt.guide &: $(SLICE_B)/stamps/grt
	$(call run_stage,csc_slice_b,grt,env $(slice_b_env) $(PNR) $(FLOW_DIR)/common/grt.tcl)

$(SLICE_B)/reports/congestion_layers.rpt: $(SLICE_B)/6_grt.odb
	$(call congestion_tables,$(SLICE_B)/logs/grt.log)

# Fill and detailed route
$(SLICE_B)/stamps/route: $(SLICE_B)/6_grt.odb FORCE
	$(call stamp,$(SLICE_B)/6_grt.odb $(SLICE_B)/6_grt.guide $(SLICE_B_SETTINGS) $(FLOW_DIR)/common/route.tcl \
	  $(LAYOUT_HOOKS),)

$(SLICE_B)/7_route.odb: $(SLICE_B)/stamps/route
	$(call run_stage,csc_slice_b,route,env $(slice_b_env) $(PNR) $(FLOW_DIR)/common/route.tcl)

# Final database, netlist, parasitics and timing
$(SLICE_B)/stamps/final: $(SLICE_B)/7_route.odb FORCE
	$(call stamp,$(SLICE_B)/7_route.odb $(SLICE_B_SETTINGS) $(SLICE_B_CONSTRAINTS) $(FLOW_DIR)/common/final.tcl \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(SLICE_B)/8_final.odb $(SLICE_B)/8_final.def $(SLICE_B)/8_final.v $(SLICE_B)/8_final.spef &: $(SLICE_B)/stamps/final
	$(call run_stage,csc_slice_b,final,env $(slice_b_env) $(PNR) $(FLOW_DIR)/common/final.tcl)

# GDS, merged from the DEF and the cells' layouts. The SRAMs have no layout.
$(SLICE_B)/8_final.gds: $(SLICE_B)/8_final.def $(FLOW_DIR)/common/gds.py
	$(call run_stage,csc_slice_b,gds,$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(SLICE_B)/8_final.def --top csc_slice \
	  --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty 'fake.*' --out $@)

# Ten worst setup paths at the slow corner and hold paths at the fast one,
# each mode and corner in a session of its own, on the global route and on
# the extracted wires
SLICE_B_PATH_REPORTS := $(foreach stage,grt final,$(foreach mode,$(PATH_MODES),$(foreach corner,$(PATH_CORNERS),\
  $(SLICE_B)/reports/paths_$(stage)_$(mode)_$(corner).rpt)))

slice-b-paths: $(SLICE_B_PATH_REPORTS)

$(SLICE_B)/reports/paths_grt_%.rpt: $(SLICE_B)/6_grt.odb $(FLOW_DIR)/common/mode_paths.tcl
	$(call mode_paths,csc_slice_b,grt_$*,$(call path_mode,$*),$(call path_corner,$*),$(SLICE_B)/6_grt.odb,,\
	  $(FLOW_DIR)/csc_slice_b/settings.tcl,$(MACRO_LIBS),$(MACRO_LEFS),constraints/csc_slice_$(call path_mode,$*).sdc,$@)

$(SLICE_B)/reports/paths_final_%.rpt: $(SLICE_B)/8_final.spef $(FLOW_DIR)/common/mode_paths.tcl
	$(call mode_paths,csc_slice_b,final_$*,$(call path_mode,$*),$(call path_corner,$*),$(SLICE_B)/8_final.odb,\
	  $(SLICE_B)/8_final.spef,,$(MACRO_LIBS),$(MACRO_LEFS),constraints/csc_slice_$(call path_mode,$*).sdc,$@)

# Hold the placed stepping B slice to the floorplan and scan targets
.PHONY: ci-place-b
ci-place-b: slice-b-place
	python3 scripts/check_floorplan.py --def $(SLICE_B)/4_place.def --settings $(FLOW_DIR)/csc_slice/settings.tcl \
	  --limits signoff/csc_slice.limits.toml --lef $(CELL_LEFS) $(MACRO_LEFS)
