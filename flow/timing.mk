# Flat timing of the die and clock reports at the port registers

TIMING_DIR = $(BUILD_DIR)/timing
TIMING_DIE_DIR ?= $(BUILD_DIR)/csc_die_mend
TIMING_SLICE_DIR ?= $(BUILD_DIR)/csc_slice
TIMING_DIE_SPEF ?= $(TIMING_DIE_DIR)/8_final.spef
TIMING_SLICE_SPEF ?= $(TIMING_SLICE_DIR)/8_final.spef
TIMING_SLICE_VIEWS ?= $(TIMING_SLICE_DIR)/views
TIMING_THREADS ?= 4

# Timing of the die through the slice's views, from the sign-off run, for
# the comparison. Empty leaves the comparison out.
DIE_VIEW_TIMING ?= $(BUILD_DIR)/signoff/csc_die/timing

# The APB protection bits reach no register, because the completer serves
# no protection, so they are the only unconstrained endpoints.
TIMING_UNREAD_INPUTS := apb_pprot*

TIMING_MODES := func shift
TIMING_CORNERS := slow fast
timing_libs_slow = $(SLOW_LIBS) $(MACRO_LIBS)
timing_libs_fast = $(FAST_LIBS) $(MACRO_LIBS)
signoff_corner_slow := SS
signoff_corner_fast := FF

#   $(call flat_env,MODE,CORNER)
flat_env = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_THREADS=$(TIMING_THREADS) \
  TIMING_REPORTS=$(TIMING_DIR)/flat/$(1)_$(2) TIMING_LIBS="$(timing_libs_$(2))" \
  DIE_NETLIST=$(TIMING_DIE_DIR)/8_final.v DIE_SPEF=$(TIMING_DIE_SPEF) \
  SLICE_NETLIST=$(TIMING_SLICE_DIR)/8_final.v SLICE_SPEF=$(TIMING_SLICE_SPEF) \
  TIMING_SDC=$(CURDIR)/constraints/csc_die_$(1).sdc TIMING_UNREAD_INPUTS="$(TIMING_UNREAD_INPUTS)" \
  VIEW_TIMING=$(if $(DIE_VIEW_TIMING),$(DIE_VIEW_TIMING)/$(1)/$(signoff_corner_$(2)))

# Time one mode at one corner, and keep its exit status
#   $(call flat_run,MODE,CORNER)
define flat_run
	@echo "== flat timing, $(1) mode, $(2) corner"
	@mkdir -p $(TIMING_DIR)/flat
	@env $(call flat_env,$(1),$(2)) $(PNR) $(FLOW_DIR)/common/flat_timing.tcl \
	  > $(TIMING_DIR)/flat/$(1)_$(2).log 2>&1; echo $$? > $(TIMING_DIR)/flat/$(1)_$(2).status
	@grep -E '^(Flat timing: FAIL|FAIL|PASS)' $(TIMING_DIR)/flat/$(1)_$(2).log || tail -5 $(TIMING_DIR)/flat/$(1)_$(2).log

endef

.PHONY: flat-timing
flat-timing:
	@rm -f $(TIMING_DIR)/flat/*.status
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call flat_run,$(mode),$(corner))))
	@for run in $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner))); do \
	  cat $(TIMING_DIR)/flat/$$run/summary.txt 2> /dev/null || echo "Flat timing of $$run did not finish"; echo; \
	done > $(TIMING_DIR)/flat_timing.txt
	@cat $(TIMING_DIR)/flat_timing.txt
	@failed=0; for status in $(TIMING_DIR)/flat/*.status; do \
	  if [ "$$(cat $$status)" != 0 ]; then echo "flat timing failed: $$(basename $$status .status)" >&2; failed=1; fi; \
	done; \
	echo "Flat timing: table in $(TIMING_DIR)/flat_timing.txt"; exit $$failed

# Each bad input must make the flat timing fail, with the reason given
#   $(call flat_must_fail,CASE,SETTINGS,REASON)
define flat_must_fail
	@echo "== flat timing self-test: $(1)"
	@mkdir -p $(TIMING_DIR)/selftest
	@if env $(call flat_env,func,slow) TIMING_REPORTS=$(TIMING_DIR)/selftest/$(1) VIEW_TIMING= $(2) \
	  $(PNR) $(FLOW_DIR)/common/flat_timing.tcl > $(TIMING_DIR)/selftest/$(1).log 2>&1; then \
	  echo "flat timing passed on $(1), where it must fail" >&2; exit 1; fi
	@if ! grep -F '$(3)' $(TIMING_DIR)/selftest/$(1).log; then \
	  echo "flat timing failed on $(1), but not for its reason ($(3))" >&2; exit 1; fi

endef

.PHONY: flat-timing-selftest
flat-timing-selftest:
	$(call flat_must_fail,tight_period,TIMING_CLK_PERIOD=600,FAIL: negative setup slack)
	$(call flat_must_fail,missing_spef,SLICE_SPEF=$(TIMING_DIR)/selftest/missing.spef,cannot read)
	@awk '/^\*D_NET/ { nets++ } nets > 2000 { exit } { print }' $(TIMING_SLICE_SPEF) > $(TIMING_DIR)/selftest/partial.spef
	$(call flat_must_fail,partial_spef,SLICE_SPEF=$(TIMING_DIR)/selftest/partial.spef,loaded drivers without parasitics)
	$(call flat_must_fail,unexpected_endpoint,TIMING_UNREAD_INPUTS=none,FAIL: unconstrained endpoint apb_pprot)
	@echo "Flat timing self-test: every bad input failed"

slice_view = $(TIMING_SLICE_VIEWS)/csc_slice_$(1).lib

# Report the clock at the port registers of one level at one corner
#   $(call clock_run,LEVEL,CORNER,DATABASE,SPEF,EXTRA_LIBS,VIEW_LIB)
define clock_run
	@echo "== clock report, $(1), $(2) corner"
	@mkdir -p $(TIMING_DIR)/clock
	@env CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) TIMING_THREADS=$(TIMING_THREADS) \
	  CLOCK_LIBS="$(timing_libs_$(2)) $(5)" CLOCK_DATABASE=$(3) CLOCK_SPEF=$(4) \
	  CLOCK_SDC=$(CURDIR)/constraints/$(1)_func.sdc SLICE_VIEW_LIB=$(6) \
	  CLOCK_REPORT=$(TIMING_DIR)/clock/$(1)_$(2).txt \
	  $(PNR) $(FLOW_DIR)/common/clock_report.tcl > $(TIMING_DIR)/clock/$(1)_$(2).log 2>&1 || \
	  { tail -5 $(TIMING_DIR)/clock/$(1)_$(2).log; echo "clock report of $(1) failed" >&2; exit 1; }

endef

.PHONY: clock-report
clock-report:
	$(foreach corner,$(TIMING_CORNERS),$(call clock_run,csc_slice,$(corner),$(TIMING_SLICE_DIR)/8_final.odb,$(TIMING_SLICE_SPEF),,))
	$(foreach corner,$(TIMING_CORNERS),$(call clock_run,csc_die,$(corner),$(TIMING_DIE_DIR)/8_final.odb,$(TIMING_DIE_SPEF),$(call slice_view,$(corner)),$(call slice_view,$(corner))))
	@for level in csc_slice csc_die; do for corner in $(TIMING_CORNERS); do \
	  cat $(TIMING_DIR)/clock/$${level}_$$corner.txt; echo; done; done > $(TIMING_DIR)/clock_report.txt
	@cat $(TIMING_DIR)/clock_report.txt
	@echo "Clock report: table in $(TIMING_DIR)/clock_report.txt"

# Ten worst setup paths at the slow corner and ten worst hold paths at the
# fast corner of each level and mode, on the parasitics and constraints
# that sign-off applied, and the global route's congestion, for the run records. Each
# corner is timed in a session of its own.
RECORD_DIR = $(BUILD_DIR)/records
record_lefs_csc_slice = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
record_lefs_csc_die = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD_DIR)/csc_slice/views/csc_slice.lef
record_libs_csc_slice_slow = $(SLOW_LIBS) $(MACRO_LIBS)
record_libs_csc_slice_fast = $(FAST_LIBS) $(MACRO_LIBS)
record_libs_csc_die_slow = $(SLOW_LIBS) $(MACRO_LIBS) $(BUILD_DIR)/csc_slice/views/csc_slice_slow.lib
record_libs_csc_die_fast = $(FAST_LIBS) $(MACRO_LIBS) $(BUILD_DIR)/csc_slice/views/csc_slice_fast.lib
record_lefs_csc_slice_b = $(record_lefs_csc_slice)
record_lefs_csc_die_b = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BUILD_DIR)/csc_slice_b/views/csc_slice.lef
record_libs_csc_slice_b_slow = $(record_libs_csc_slice_slow)
record_libs_csc_slice_b_fast = $(record_libs_csc_slice_fast)
record_libs_csc_die_b_slow = $(SLOW_LIBS) $(MACRO_LIBS) $(BUILD_DIR)/csc_slice_b/views/csc_slice_slow.lib
record_libs_csc_die_b_fast = $(FAST_LIBS) $(MACRO_LIBS) $(BUILD_DIR)/csc_slice_b/views/csc_slice_fast.lib
# The base die is signed off on its top changed in metal
record_db_csc_die = $(BUILD_DIR)/csc_die_mend/8_final.odb
record_side_slow := max
record_side_fast := min

#   $(call record_run,LEVEL,MODE,CORNER)
define record_run
	@echo "== path records, $(1) $(2) mode, $(3) corner"
	@mkdir -p $(RECORD_DIR)
	@env RECORD_SIDE=$(record_side_$(3)) RECORD_OUT=$(RECORD_DIR)/$(1)_$(2)_$(3).tsv RECORD_THREADS=$(TIMING_THREADS) \
	  RECORD_LEFS="$(record_lefs_$(1))" RECORD_LIBS="$(record_libs_$(1)_$(3))" \
	  RECORD_DB=$(or $(record_db_$(1)),$(BUILD_DIR)/$(1)/8_final.odb) RECORD_SPEF=$(BUILD_DIR)/signoff/$(1)/parasitics/$(signoff_corner_$(3)).spef \
	  RECORD_SDC=$(BUILD_DIR)/signoff/$(1)/timing/$(2)/$(signoff_corner_$(3))/effective.sdc \
	  $(PNR) $(FLOW_DIR)/common/path_records.tcl > $(RECORD_DIR)/$(1)_$(2)_$(3).log 2>&1 || \
	  { tail -5 $(RECORD_DIR)/$(1)_$(2)_$(3).log; echo "path records of $(1) $(2) $(3) failed" >&2; exit 1; }

endef

.PHONY: path-records
path-records:
	$(foreach level,csc_slice csc_die,$(foreach mode,func shift,$(foreach corner,slow fast,$(call record_run,$(level),$(mode),$(corner)))))
	python3 scripts/path_records.py --records $(RECORD_DIR) --logs $(BUILD_DIR) --commit $$(git rev-parse --short HEAD) --out runs/paths.rst

# The same for stepping B's levels. RECORD_COMMIT names the commit that the
# build folder was made from, where that is not the checkout's own.
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: path-records-b
path-records-b:
	$(foreach level,csc_slice_b csc_die_b,$(foreach mode,func shift,$(foreach corner,slow fast,$(call record_run,$(level),$(mode),$(corner)))))
	python3 scripts/path_records.py --records $(RECORD_DIR) --logs $(BUILD_DIR) --commit $(RECORD_COMMIT) \
	  --levels csc_slice_b csc_die_b --target "make path-records-b" --out runs/paths_b.rst

# Flat timing of the respin die, with the respin slice's netlist and wires
.PHONY: flat-timing-respin
flat-timing-respin:
	$(MAKE) --no-print-directory flat-timing TIMING_DIR=$(BUILD_DIR)/timing_respin \
	  TIMING_DIE_DIR=$(BUILD_DIR)/csc_die_respin TIMING_SLICE_DIR=$(BUILD_DIR)/csc_slice_respin \
	  DIE_VIEW_TIMING=$(BUILD_DIR)/signoff/csc_die_respin/timing

# Flat timing and the clock report of stepping B, on its own netlists,
# wires and slice views
TIMING_B := TIMING_DIR=$(BUILD_DIR)/timing_b TIMING_DIE_DIR=$(BUILD_DIR)/csc_die_b \
  TIMING_SLICE_DIR=$(BUILD_DIR)/csc_slice_b DIE_VIEW_TIMING=$(BUILD_DIR)/signoff/csc_die_b/timing

.PHONY: flat-timing-b clock-report-b
flat-timing-b:
	$(MAKE) --no-print-directory flat-timing $(TIMING_B)

clock-report-b:
	$(MAKE) --no-print-directory clock-report $(TIMING_B)
