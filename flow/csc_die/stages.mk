# csc_die stages: the slice's views, then synthesis through global placement

DIE := $(BUILD_DIR)/csc_die
DIE_SETTINGS := $(FLOW_DIR)/csc_die/settings.tcl $(FLOW_DIR)/common/setup.tcl $(FLOW_DIR)/common/scan.tcl
DIE_SDC := constraints/csc_die.sdc
SLICE_VIEWS := $(BUILD_DIR)/csc_slice/views

# Fast corner of the kit, for the slice's hold view
FAST_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# Typical corner of the kit, for the slice's power view
TYPICAL_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# The slice's views are written from its latest database: the placed one
# until the slice is routed
SLICE_VIEW_DATABASE ?= $(BUILD_DIR)/csc_slice/4_place.odb
SLICE_VIEW_SPEF ?=

# The die sees each slice through its abstract and its slow timing model
DIE_LIBS := $(SLOW_LIBS) $(MACRO_LIBS) $(SLICE_VIEWS)/csc_slice_slow.lib
DIE_LEFS := $(MACRO_LEFS) $(SLICE_VIEWS)/csc_slice.lef
die_env = $(call flow_env,csc_die) SLOW_LIBS="$(DIE_LIBS)" MACRO_LEFS="$(DIE_LEFS)"

.PHONY: slice-abstract die-synth die-floorplan die-scan die-place die-report

slice-abstract: $(SLICE_VIEWS)/csc_slice_slow.lib $(SLICE_VIEWS)/csc_slice_fast.lib $(SLICE_VIEWS)/csc_slice_typical.lib
die-synth: $(DIE)/1_synth.v
die-floorplan: $(DIE)/2_floorplan.odb
die-scan: $(DIE)/3_scan.odb
die-place: $(DIE)/reports/summary.rpt $(DIE)/csc_die_place.png slice-abstract
die-report: $(DIE)/reports/summary.rpt

# Slice views, one corner a session
$(BUILD_DIR)/csc_slice/stamps/views: $(SLICE_VIEW_DATABASE) FORCE
	$(call stamp,$(SLICE_VIEW_DATABASE) $(SLICE_VIEW_SPEF) $(SLICE_SDC) $(FLOW_DIR)/csc_slice/abstract.tcl \
	  $(FLOW_DIR)/common/setup.tcl,$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(MACRO_LIBS))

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
