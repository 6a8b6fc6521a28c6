# Layout flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(CURDIR)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD_DIR := $(CURDIR)/build
PYTHON_EXE ?= python3
LAYOUT_HOOKS = $(wildcard $(FLOW_HOOKS)/*.tcl)

# Kit views, slow corner, LVT first
VT_FLAVOURS := LVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram7_256x32.lib

# Fast corner, for hold repair and the hold view
FAST_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# Typical corner, for the power view
TYPICAL_LIBS := $(foreach vt,$(VT_FLAVOURS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# Cells kept out of the netlist: the kit's smallest sizes, which crowd the
# pins, scan flops and clock gates (placed by the flow or the RTL only),
# and the flops without a scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

# Nets that the metal-only changes of release 1.0 reconnect
KEEP_NETS := *tie_break *status_reserved *count_saturate *view_boundary

# Pass the views and paths to a stage script. A stage reads the settings of
# its level from FLOW_SETTINGS, which a stepping of the level may replace.
flow_env = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(TOOL_THREADS) \
  DESIGN=$(1) FLOW_SETTINGS=$(FLOW_DIR)/$(1)/settings.tcl \
  RESULTS_DIR=$(BUILD_DIR)/$(1) REPORTS_DIR=$(BUILD_DIR)/$(1)/reports \
  NETLIST=$(BUILD_DIR)/$(1)/1_synth.v SDC_FILE=$(CURDIR)/constraints/$(1).sdc \
  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  SLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FAST_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" EXTRACTION_RULES=$(EXTRACTION_RULES) FLOW_HOOKS=$(FLOW_HOOKS) \
  PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) TAP_DISTANCE=$(TAP_DISTANCE)

# Each stage saves its database under build/LEVEL/ and depends on a stamp
# that holds a hash of its inputs. The stamp is rewritten only when the hash
# moves, so a stage runs again when the content of its inputs changes, not
# their dates.
#   $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run a stage with its log and wall time in build/LEVEL/logs
#   $(call run_stage,LEVEL,STAGE,COMMAND)
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "== $(1) $(2)"
	@start=$$(date +%s); \
	  if ! $(3) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1; then \
	    tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log" >&2; exit 1; \
	  fi; \
	  echo "$$(( $$(date +%s) - start ))" > $(BUILD_DIR)/$(1)/logs/$(2).seconds; \
	  echo "   $(2) took $$(cat $(BUILD_DIR)/$(1)/logs/$(2).seconds) s"
endef

# Stop on a constraint that names nothing
define sdc_names_check
	@if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1); then \
	  echo "the constraints name objects that match nothing" >&2; exit 1; fi
endef

# Worst paths of one mode at one corner of a stage's database: setup at
# the slow corner, hold at the fast one. Without parasitics the level is
# routed globally again with the layers of its settings.
#   $(call mode_paths,LEVEL,STEP,MODE,CORNER,DATABASE,SPEF,SETTINGS,MORE_LIBS,MACRO_LEFS,SDC,REPORT)
PATH_MODES := func shift
PATH_CORNERS := slow fast
path_libs_slow = $(SLOW_LIBS)
path_libs_fast = $(FAST_LIBS)
path_mode = $(word 1,$(subst _, ,$(1)))
path_corner = $(word 2,$(subst _, ,$(1)))
mode_paths = $(call run_stage,$(1),paths_$(2),env FLOW_DIR=$(FLOW_DIR) FLOW_HOOKS=$(FLOW_HOOKS) \
  FLOW_THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(strip $(9))" PATHS_LIBS="$(path_libs_$(4)) $(strip $(8))" PATHS_MODE=$(3) PATHS_CORNER=$(4) \
  EXTRACTION_RULES=$(EXTRACTION_RULES) PATHS_DATABASE=$(strip $(5)) PATHS_SPEF="$(strip $(6))" \
  PATHS_SETTINGS="$(strip $(7))" \
  PATHS_SDC=$(CURDIR)/$(strip $(10)) PATHS_REPORT=$(11) $(PNR) $(FLOW_DIR)/common/mode_paths.tcl)

.PHONY: FORCE
FORCE:

include $(FLOW_DIR)/csc_slice/stages.mk
include $(FLOW_DIR)/csc_die/stages.mk
include $(FLOW_DIR)/csc_slice_b/stages.mk
include $(FLOW_DIR)/csc_die_b/stages.mk
