# Synthesis of one unit or slice alone, for area trials. The unit takes the
# slow corner and the level's settings, with constraints/csc_unit.sdc unless
# the slice's own constraints are named.
#
#   make unit-synth UNIT=csc_count_store
#   make unit-synth UNIT=csc_count UNIT_RTL='$(RTL_FILES)' UNIT_TAG=1.0
#   make unit-synth UNIT=csc_slice UNIT_SDC=constraints/csc_slice.sdc UNIT_PARAMETERS=WINDOW_SLOTS=18 UNIT_TAG=b-slots18
#
# UNIT_REPORT_TO names groups of cells, each of which gets a report of the
# worst path into it (paths_N.rpt).

UNIT ?= csc_count_store
UNIT_RTL ?= $(RTL_B_FILES)
UNIT_SDC ?= constraints/csc_unit.sdc
UNIT_PARAMETERS ?=
UNIT_REPORT_TO ?=
UNIT_TAG ?= b
UNIT_DIR = $(BUILD_DIR)/units/$(UNIT)-$(UNIT_TAG)

.PHONY: unit-synth
unit-synth:
	@mkdir -p $(UNIT_DIR)
	@echo "== synthesis of $(UNIT) ($(UNIT_TAG)) into $(UNIT_DIR)"
	env SYNTH_TOP=$(UNIT) SYNTH_OUT=$(UNIT_DIR) SYNTH_RTL="$(UNIT_RTL)" SYNTH_SDC=$(UNIT_SDC) \
	  SYNTH_PARAMETERS="$(UNIT_PARAMETERS)" SYNTH_REPORT_TO="$(UNIT_REPORT_TO)" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_KEEP_NETS="$(KEEP_NETS)" SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_UNIT) > $(UNIT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	$(call synth_log_check,$(UNIT_DIR)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(UNIT_DIR)/results.rpt

# Outline that the slice floorplan derives from a slice netlist made above
#   make unit-floorplan UNIT=csc_slice UNIT_TAG=b
.PHONY: unit-floorplan
unit-floorplan:
	@mkdir -p $(UNIT_DIR)/floorplan
	env $(call flow_env,csc_slice) RESULTS_DIR=$(UNIT_DIR)/floorplan REPORTS_DIR=$(UNIT_DIR)/floorplan \
	  NETLIST=$(UNIT_DIR)/csc_slice.v $(PNR) $(FLOW_DIR)/csc_slice/floorplan.tcl > $(UNIT_DIR)/floorplan/floorplan.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/floorplan/floorplan.log; exit 1; }
	@grep '^Floorplan:' $(UNIT_DIR)/floorplan/floorplan.log
