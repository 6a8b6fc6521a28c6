# Scan shift and four-state checks of the routed netlists

SCAN_DIR := build/scan
SCAN_SLICE_NETLIST ?= build/csc_slice/8_final.v
SCAN_DIE_NETLIST ?= build/csc_die_mend/8_final.v
SCAN_SLICE_RECORD ?= build/csc_slice/logs/place.log
SCAN_DIE_RECORD ?= build/csc_die/logs/place.log
SCAN_SEED ?= 1
SCAN_LIBS ?= $(SLOW_LIBS)
SCAN_PYTHON ?= python3
SCAN_MODELS := $(sort $(wildcard tb/models/*.v)) $(sort $(wildcard rtl/macros/*.v))
SCAN_RTL := $(addprefix build/csc_die_mend/,$(sort $(wildcard rtl/*.v)))
SCAN_INPUTS = $(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST) $(SCAN_SLICE_RECORD) $(SCAN_DIE_RECORD)

.PHONY: scan-shift four-state-check scan-selftest

# Stop where an input is missing, since a check that cannot run fails
scan_need = for file in $(1); do [ -f $$file ] || { echo "scan: missing $$file" >&2; exit 1; }; done

# Cell models from the Liberty functions of the masters that both
# netlists use. The listed netlists are found by wildcard, so that this
# rule never asks the layout flow to rebuild them.
$(SCAN_DIR)/cells.v: scripts/scan_cells.py $(wildcard $(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST))
	@$(call scan_need,$(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_PYTHON) scripts/scan_cells.py --lib $(SCAN_LIBS) --netlist $(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST) \
	  --have $(SCAN_MODELS) -o $@

# Flush every chain of one level and compare the lengths with the stitch
# records and the scan flops of the netlists. The result is the exit
# status of the last command.
#   $(call scan_shift,NAME,BENCH,NETLISTS,COMPARE_OPTIONS)
scan_shift = mkdir -p $(dir $(SCAN_DIR)/$(1)); \
  printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(3) tb/scan_check.sv tb/$(2).sv > $(SCAN_DIR)/$(1).f; \
  $(call four_state_sim,$(SCAN_DIR)/$(1).f,$(2),$(SCAN_SEED)) 2>&1 | tee $(SCAN_DIR)/$(1).log | grep -v '^CHAIN'; \
  bench=$${PIPESTATUS[0]}; \
  $(SCAN_PYTHON) scripts/scan_compare.py $(SCAN_DIR)/$(1).log $(4) | tee $(SCAN_DIR)/$(1).chains; \
  compare=$${PIPESTATUS[0]}; \
  [ $$bench -eq 0 ] && [ $$compare -eq 0 ]

# Four-state run of the die bench on a list of sources
#   $(call four_state_die,NAME,SOURCES)
four_state_die = mkdir -p $(dir $(SCAN_DIR)/$(1)); \
  printf '%s\n' $(2) tb/csc_die_xcheck.sv > $(SCAN_DIR)/$(1).f; \
  $(call four_state_sim,$(SCAN_DIR)/$(1).f,csc_die_xcheck,$(SCAN_SEED)) 2>&1 | tee $(SCAN_DIR)/$(1).log; \
  bench=$${PIPESTATUS[0]}; \
  [ $$bench -eq 0 ] && grep -q '^XCHECK PASS' $(SCAN_DIR)/$(1).log

scan-shift: $(SCAN_DIR)/cells.v
	@$(call scan_need,$(SCAN_INPUTS))
	@echo "scan shift: slice, $(SCAN_SLICE_NETLIST)"
	@$(call scan_shift,slice_shift,scan_slice_tb,$(SCAN_SLICE_NETLIST),\
	  --slice-record $(SCAN_SLICE_RECORD) --slice-netlist $(SCAN_SLICE_NETLIST))
	@echo "scan shift: die, $(SCAN_DIE_NETLIST) with the slice's"
	@$(call scan_shift,die_shift,scan_die_tb,$(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST),\
	  --slice-record $(SCAN_SLICE_RECORD) --die-record $(SCAN_DIE_RECORD) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --die-netlist $(SCAN_DIE_NETLIST))
	@echo "scan shift: every chain of both levels passes"

# The RTL run shows what the design itself leaves unknown. The gate run
# is the stronger one, because the RTL ties scan_out low and an unknown
# condition there takes the else branch, where gates pass the unknown on.
four-state-check: $(SCAN_DIR)/cells.v
	@$(call scan_need,$(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST))
	@echo "four-state check: die RTL"; \
	( $(call four_state_die,xcheck_rtl,$(SCAN_MODELS) $(SCAN_RTL)) ); rtl=$$?; \
	echo "four-state check: die gate netlist"; \
	( $(call four_state_die,xcheck_gate,$(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_SLICE_NETLIST) $(SCAN_DIE_NETLIST)) ); gate=$$?; \
	echo "four-state check: RTL $$([ $$rtl -eq 0 ] && echo pass || echo FAIL), gate netlist $$([ $$gate -eq 0 ] && echo pass || echo FAIL)"; \
	[ $$rtl -eq 0 ] && [ $$gate -eq 0 ]

# Each check on a faulty copy of its input. A fault counts as caught only
# where the check fails and its log shows why, so that a run that never
# reached its verdict is not taken for a catch.
#   $(call scan_caught,CHECK,EVIDENCE,FAULT)
SCAN_BAD := $(SCAN_DIR)/selftest

scan_caught = if $(1); then echo "scan self-test: NOT CAUGHT, $(3) passed"; exit 1; \
  elif ! $(2); then echo "scan self-test: NOT CAUGHT, $(3) failed for another reason"; exit 1; \
  else echo "scan self-test: caught, $(3)"; fi

# Evidence of a scan fault: the bench failed, a length differs from the
# record or a scan flop lies on no chain
scan_evidence = cat $(SCAN_BAD)/$(1).log $(SCAN_BAD)/$(1).chains 2>/dev/null | \
  grep -q -e '^SCAN FAIL' -e ' [1-9][0-9]* differ from the record' -e '^scan_compare: flop count differs'

scan-selftest: $(SCAN_DIR)/cells.v
	@$(call scan_need,$(SCAN_INPUTS))
	@mkdir -p $(SCAN_BAD)

	@$(SCAN_PYTHON) scripts/scan_faults.py $(SCAN_SLICE_NETLIST) -o $(SCAN_BAD)/slice_cut.v --cut 0.5
	@$(call scan_caught,( $(call scan_shift,selftest/slice_cut,scan_slice_tb,$(SCAN_BAD)/slice_cut.v,\
	  --slice-record $(SCAN_SLICE_RECORD) --slice-netlist $(SCAN_BAD)/slice_cut.v) ) > $(SCAN_BAD)/slice_cut.out,\
	  $(call scan_evidence,slice_cut),a chain cut in the slice)

	@$(SCAN_PYTHON) scripts/scan_faults.py $(SCAN_SLICE_NETLIST) -o $(SCAN_BAD)/slice_swap.v --swap 0.3 0.7
	@$(call scan_caught,( $(call scan_shift,selftest/slice_swap,scan_slice_tb,$(SCAN_BAD)/slice_swap.v,\
	  --slice-record $(SCAN_SLICE_RECORD) --slice-netlist $(SCAN_BAD)/slice_swap.v) ) > $(SCAN_BAD)/slice_swap.out,\
	  $(call scan_evidence,slice_swap),two scan inputs exchanged in the slice)

	@$(SCAN_PYTHON) scripts/scan_faults.py $(SCAN_SLICE_NETLIST) -o $(SCAN_BAD)/slice_orphan.v --orphan 0.5
	@$(call scan_caught,( $(call scan_shift,selftest/slice_orphan,scan_slice_tb,$(SCAN_BAD)/slice_orphan.v,\
	  --slice-record $(SCAN_SLICE_RECORD) --slice-netlist $(SCAN_BAD)/slice_orphan.v) ) > $(SCAN_BAD)/slice_orphan.out,\
	  $(call scan_evidence,slice_orphan),a scan flop on no chain in the slice)

	@sed -E 's/^(Scan chain 2: )([0-9]+)/\11\2/' $(SCAN_SLICE_RECORD) > $(SCAN_BAD)/slice_stitch.log
	@$(call scan_caught,( $(call scan_shift,selftest/slice_record,scan_slice_tb,$(SCAN_SLICE_NETLIST),\
	  --slice-record $(SCAN_BAD)/slice_stitch.log --slice-netlist $(SCAN_SLICE_NETLIST)) ) > $(SCAN_BAD)/slice_record.out,\
	  $(call scan_evidence,slice_record),a stitch record that differs from the slice)

	@$(SCAN_PYTHON) scripts/scan_faults.py $(SCAN_DIE_NETLIST) -o $(SCAN_BAD)/die_unknown.v --unknown m_axis_tvalid
	@$(call scan_caught,( $(call four_state_die,selftest/die_unknown,$(SCAN_DIR)/cells.v $(SCAN_MODELS) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_BAD)/die_unknown.v) ) > $(SCAN_BAD)/die_unknown.out,\
	  grep -q '^xcheck: m_axis_tvalid unknown' $(SCAN_BAD)/die_unknown.log,m_axis_tvalid driven unknown in the die)

	@$(SCAN_PYTHON) scripts/scan_faults.py $(SCAN_DIE_NETLIST) -o $(SCAN_BAD)/die_float.v --float apb_pready
	@$(call scan_caught,( $(call four_state_die,selftest/die_float,$(SCAN_DIR)/cells.v $(SCAN_MODELS) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_BAD)/die_float.v) ) > $(SCAN_BAD)/die_float.out,\
	  grep -q '^xcheck: apb_pready unknown' $(SCAN_BAD)/die_float.log,apb_pready left floating in the die)

	@echo "scan self-test: every check failed on its faulty input"

# The same checks on the respin's netlists, against the base's stitch
# records, and the RTL run on the patched copy
.PHONY: scan-shift-respin four-state-check-respin
SCAN_RESPIN := SCAN_DIR=build/scan_respin SCAN_SLICE_NETLIST=build/csc_slice_respin/8_final.v \
  SCAN_DIE_NETLIST=build/csc_die_respin/8_final.v SCAN_SLICE_RECORD=build/csc_slice/logs/place.log \
  SCAN_DIE_RECORD=build/csc_die/logs/place.log

scan-shift-respin:
	@$(MAKE) --no-print-directory scan-shift $(SCAN_RESPIN)

four-state-check-respin:
	@$(MAKE) --no-print-directory four-state-check $(SCAN_RESPIN) \
	  SCAN_RTL="$(addprefix build/csc_slice_respin/,$(sort $(wildcard rtl/*.v)))"

# The same checks on stepping B's netlists, against its own stitch records,
# and the RTL run on its merged sources
.PHONY: scan-shift-b four-state-check-b
SCAN_B := SCAN_DIR=build/scan_b SCAN_SLICE_NETLIST=build/csc_slice_b/8_final.v \
  SCAN_DIE_NETLIST=build/csc_die_b/8_final.v SCAN_SLICE_RECORD=build/csc_slice_b/logs/place.log \
  SCAN_DIE_RECORD=build/csc_die_b/logs/place.log

scan-shift-b:
	@$(MAKE) --no-print-directory scan-shift $(SCAN_B)

four-state-check-b:
	@$(MAKE) --no-print-directory four-state-check $(SCAN_B) SCAN_RTL="$(RTL_B_FILES)"
