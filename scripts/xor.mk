# Layer XOR of each level changed in metal against its base

XOR_DIR := $(BUILD_DIR)/xor

layer_xor = $(PYTHON_EXE) scripts/layer_xor.py --tech $(LAYOUT_TECH) --lef $(TECH_LEF)

# Base and changed layout of each level. Another level joins with its
# name in XOR_LEVELS and the three variables below.
XOR_LEVELS := slice die mend
XOR_DESIGN_slice := csc_slice
XOR_BASE_slice := $(BUILD_DIR)/csc_slice/8_final.gds
XOR_CHANGED_slice := $(BUILD_DIR)/csc_slice_respin/8_final.gds
XOR_DESIGN_die := csc_die
XOR_BASE_die := $(BUILD_DIR)/csc_die/8_final.gds
XOR_CHANGED_die := $(BUILD_DIR)/csc_die_respin/8_final.gds
XOR_DESIGN_mend := csc_die
XOR_BASE_mend := $(BUILD_DIR)/csc_die/8_final.gds
XOR_CHANGED_mend := $(BUILD_DIR)/csc_die_mend/8_final.gds
XOR_REPORT_mend := csc_die_mend

# The layouts are taken as built, so that a missing one fails the check
# instead of starting a rebuild. Every level here changes its metal, so a
# changed layout that is the base's file byte for byte is stale and fails.
# The report is named after the design, or XOR_REPORT_LEVEL where two
# levels share a design.
#   $(call xor_level,LEVEL)
define xor_level
.PHONY: xor-$(1)
xor-$(1):
	@mkdir -p $(XOR_DIR)
	@echo "== layer XOR of $(XOR_DESIGN_$(1))"
	@if cmp -s $(XOR_BASE_$(1)) $(XOR_CHANGED_$(1)); then \
	  echo "layer XOR: FAIL: $(XOR_CHANGED_$(1)) is the base layout byte for byte, not the revision" >&2; exit 1; fi
	$(layer_xor) --base $(XOR_BASE_$(1)) --changed $(XOR_CHANGED_$(1)) --report $(XOR_DIR)/$(or $(XOR_REPORT_$(1)),$(XOR_DESIGN_$(1))).txt
endef

$(foreach level,$(XOR_LEVELS),$(eval $(call xor_level,$(level))))

.PHONY: xor
xor: $(foreach level,$(XOR_LEVELS),xor-$(level))

# Self-test on the base slice: a missing file, a cut copy, one logic cell
# moved east by a site, one layer deleted, and the base against itself.
# Then the base die given as its own revision.
XOR_SELFTEST := $(XOR_DIR)/selftest
XOR_SELFTEST_BASE := $(XOR_BASE_slice)

# Run the XOR, then hold it to an exit status and a line of its output
#   $(call xor_expect,NAME,STATUS,PATTERN,CHANGED)
define xor_expect
	@echo "xor selftest: $(1)"
	@set -o pipefail; $(layer_xor) --base $(XOR_SELFTEST_BASE) --changed $(4) --report $(XOR_SELFTEST)/$(1).txt 2>&1 \
	  | tee $(XOR_SELFTEST)/$(1).log; status=$$?; \
	  echo "xor selftest: $(1) exits $$status, expected $(2)"; \
	  test $$status -eq $(2) && grep -q '$(3)' $(XOR_SELFTEST)/$(1).log

endef

# The bad inputs are written again on every run. The base is no
# prerequisite, so that the self-test never starts a layout run.
.PHONY: xor-selftest
xor-selftest:
	@mkdir -p $(XOR_SELFTEST)
	$(PYTHON_EXE) scripts/gds_fault.py --gds $(XOR_SELFTEST_BASE) --out $(XOR_SELFTEST)/moved.gds \
	  move --lef $(CELL_LEFS) --site $(PLACE_SITE)
	$(PYTHON_EXE) scripts/gds_fault.py --gds $(XOR_SELFTEST_BASE) --out $(XOR_SELFTEST)/dropped.gds drop --layer 97/0
	head -c 1000000 $(XOR_SELFTEST_BASE) > $(XOR_SELFTEST)/cut.gds
	$(call xor_expect,missing,1,FAIL: no file,$(XOR_SELFTEST)/absent.gds)
	$(call xor_expect,cut,1,FAIL: cannot read,$(XOR_SELFTEST)/cut.gds)
	$(call xor_expect,moved,1,FAIL: differences on [0-9]* layers: [0-9],$(XOR_SELFTEST)/moved.gds)
	$(call xor_expect,dropped,1,FAIL: layers in one layout only: 97/0,$(XOR_SELFTEST)/dropped.gds)
	$(call xor_expect,same,0,PASS,$(XOR_SELFTEST_BASE))
	@echo "xor selftest: die_unchanged"
	@if $(MAKE) --no-print-directory xor-die XOR_CHANGED_die=$(XOR_BASE_die) XOR_DIR=$(XOR_SELFTEST) \
	  > $(XOR_SELFTEST)/die_unchanged.log 2>&1; then echo "xor selftest: the base die passed as the revision" >&2; exit 1; fi
	@grep -q 'is the base layout byte for byte' $(XOR_SELFTEST)/die_unchanged.log
	@echo "xor selftest: PASS, the XOR fails on every bad input and passes the base against itself"
