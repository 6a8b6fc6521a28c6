# csc_slice stages

SLICE := $(BUILD_DIR)/csc_slice
SLICE_SETTINGS := $(FLOW_DIR)/csc_slice/settings.tcl $(FLOW_DIR)/common/setup.tcl
SLICE_SDC := constraints/csc_slice.sdc

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-report slice-equiv ci-place
.PHONY: slice-cts slice-grt slice-route slice-final

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-scan: $(SLICE)/3_scan.odb
slice-place: $(SLICE)/reports/summary.rpt $(SLICE)/csc_slice_place.png
slice-report: $(SLICE)/reports/summary.rpt
slice-cts: $(SLICE)/5_cts.odb
slice-grt: $(SLICE)/6_grt.odb
slice-route: $(SLICE)/7_route.odb
slice-final: $(SLICE)/8_final.gds

# Synthesis
$(SLICE)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SLICE_SDC),$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(KEEP_NETS))

# The netlist is taken on only once its kept nets have been checked
$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	$(call run_stage,csc_slice,synth,env SYNTH_TOP=csc_slice SYNTH_OUT=$(SLICE)/synth \
	  SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SLICE_SDC) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH))
	$(call synth_log_check,$(SLICE)/logs/synth.log)
	python3 scripts/check_kept_nets.py $(SLICE)/synth/csc_slice.v $(foreach pattern,$(KEEP_NETS),'$(pattern)')
	cp $(SLICE)/synth/csc_slice.v $@

# Floorplan, pins, taps and power grid
$(SLICE)/stamps/floorplan: $(SLICE)/1_synth.v FORCE
	$(call stamp,$(SLICE)/1_synth.v $(SLICE_SETTINGS) $(FLOW_DIR)/common/scan.tcl \
	  $(FLOW_DIR)/csc_slice/floorplan.tcl $(FLOW_DIR)/csc_slice/pins.tcl $(FLOW_DIR)/csc_slice/pdn.tcl,)

$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	$(call run_stage,csc_slice,floorplan,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/csc_slice/floorplan.tcl)

# Scan swap
$(SLICE)/stamps/scan: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_SETTINGS) $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/common/scan_swap.tcl,)

$(SLICE)/3_scan.odb: $(SLICE)/stamps/scan
	$(call run_stage,csc_slice,scan,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/common/scan_swap.tcl)

# Global placement, spares and scan chains
$(SLICE)/stamps/place: $(SLICE)/3_scan.odb FORCE
	$(call stamp,$(SLICE)/3_scan.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(FLOW_DIR)/common/scan.tcl \
	  $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/scan_stitch.tcl \
	  $(FLOW_DIR)/csc_slice/pins.tcl $(FLOW_DIR)/csc_slice/band.tcl $(FLOW_DIR)/csc_slice/place.tcl,)

$(SLICE)/4_place.odb: $(SLICE)/stamps/place
	$(call run_stage,csc_slice,place,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/csc_slice/place.tcl)

# Placed timing and checks
$(SLICE)/stamps/report: $(SLICE)/4_place.odb FORCE
	$(call stamp,$(SLICE)/4_place.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(FLOW_DIR)/common/report_place.tcl,)

$(SLICE)/reports/summary.rpt: $(SLICE)/stamps/report
	$(call run_stage,csc_slice,report,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/common/report_place.tcl)
	$(call sdc_names_check,$(SLICE)/logs/place.log $(SLICE)/logs/report.log)
	@{ cat $(SLICE)/reports/placed.rpt; for stage in synth floorplan scan place report; do \
	  printf "%-17s %s s\n" "seconds_$$stage" "$$(cat $(SLICE)/logs/$$stage.seconds)"; done; } > $@

# Draw the placed slice
$(SLICE)/csc_slice_place.png: $(SLICE)/4_place.odb $(FLOW_DIR)/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE)/4_place.def PICTURE_PNG=$@ \
	  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(SLICE)/logs/picture.log 2>&1

# Prove the placed netlist
slice-equiv: $(SLICE)/reports/summary.rpt
	$(call equivalence,$(SLICE)/equiv,csc_slice,$(SLICE)/4_place_equiv.v,$(RTL_FILES),$(SLOW_LIBS) $(MACRO_LIBS),clk,$(SLICE)/synth/stages)

# Hold the placed slice to the floorplan and scan targets
ci-place: slice-place
	python3 scripts/check_floorplan.py --def $(SLICE)/4_place.def --settings $(FLOW_DIR)/csc_slice/settings.tcl \
	  --limits signoff/csc_slice.limits.toml --lef $(CELL_LEFS) $(MACRO_LEFS)

# Clock tree, with setup and hold repaired at both corners
$(SLICE)/stamps/cts: $(SLICE)/4_place.odb FORCE
	$(call stamp,$(SLICE)/4_place.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(FLOW_DIR)/common/cts.tcl \
	  $(FLOW_DIR)/common/clock.tcl $(FLOW_DIR)/csc_slice/clock.tcl $(LAYOUT_HOOKS),$(FAST_LIBS))

$(SLICE)/5_cts.odb: $(SLICE)/stamps/cts
	$(call run_stage,csc_slice,cts,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/common/cts.tcl)

# Global route, with timing repaired on its wires
$(SLICE)/stamps/grt: $(SLICE)/5_cts.odb FORCE
	$(call stamp,$(SLICE)/5_cts.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(FLOW_DIR)/common/grt.tcl \
	  $(LAYOUT_HOOKS),$(FAST_LIBS))

$(SLICE)/6_grt.odb: $(SLICE)/stamps/grt
	$(call run_stage,csc_slice,grt,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/common/grt.tcl)

# Fill and detailed route
$(SLICE)/stamps/route: $(SLICE)/6_grt.odb FORCE
	$(call stamp,$(SLICE)/6_grt.odb $(SLICE)/6_grt.guide $(SLICE_SETTINGS) $(FLOW_DIR)/common/route.tcl \
	  $(LAYOUT_HOOKS),)

$(SLICE)/7_route.odb: $(SLICE)/stamps/route
	$(call run_stage,csc_slice,route,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/common/route.tcl)

# Final database, netlist, parasitics and timing
$(SLICE)/stamps/final: $(SLICE)/7_route.odb FORCE
	$(call stamp,$(SLICE)/7_route.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(FLOW_DIR)/common/final.tcl $(LAYOUT_HOOKS),$(FAST_LIBS))

$(SLICE)/8_final.odb $(SLICE)/8_final.def $(SLICE)/8_final.v $(SLICE)/8_final.spef &: $(SLICE)/stamps/final
	$(call run_stage,csc_slice,final,env $(call flow_env,csc_slice) $(PNR) $(FLOW_DIR)/common/final.tcl)

# GDS, merged from the DEF and the cells' layouts. The SRAMs have no layout.
$(SLICE)/8_final.gds: $(SLICE)/8_final.def $(FLOW_DIR)/common/gds.py
	$(call run_stage,csc_slice,gds,$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py --def $(SLICE)/8_final.def --top csc_slice \
	  --tech $(LAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --allow-empty 'fake.*' --out $@)
