# Layout checks

CHECK_PYTHON ?= python3
CHECK_DIR := build/checks

# Inputs, the final layouts and the sign-off output folders. Utilization is
# judged where the outline is derived, on the scan netlist before spares,
# taps and buffers are added.
CHECK_SLICE_DEF ?= build/csc_slice/8_final.def
CHECK_SLICE_SCAN_DEF ?= build/csc_slice/3_scan.def
CHECK_SLICE_PLACE_DEF ?= build/csc_slice/4_place.def
CHECK_SLICE_SETTINGS ?= flow/csc_slice/settings.tcl
CHECK_DIE_DEF ?= build/csc_die_mend/8_final.def
CHECK_SLICE_LEF ?= build/csc_slice/views/csc_slice.lef
CHECK_SLICE_SIGNOFF ?= build/signoff/csc_slice
CHECK_DIE_SIGNOFF ?= build/signoff/csc_die
CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

# Targets of the requirements. A figure given as "53%" or "about 2%" is
# taken as met when the measurement rounds to it, hence the half-point
# tolerances.
CHECK_SLVT_LIMIT := 0.35
CHECK_UTILIZATION := 0.53
CHECK_UTILIZATION_TOLERANCE := 0.005
CHECK_CHANNEL_LIMIT := 12
CHECK_SLICE_COUNT := 8
CHECK_SPARE_REACH := 20
CHECK_SPARE_SHARE := 0.02
CHECK_SPARE_TOLERANCE := 0.005
CHECK_IR_DROP_LIMIT := 3

# Commands of the checks on the final layouts
check_vt_slice = $(CHECK_PYTHON) scripts/check_vt.py --def $(CHECK_SLICE_DEF) --lef $(CHECK_LEFS) \
  --limit $(CHECK_SLVT_LIMIT)
check_vt_die = $(CHECK_PYTHON) scripts/check_vt.py --def $(CHECK_DIE_DEF) --lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) \
  --limit $(CHECK_SLVT_LIMIT)
check_utilization_slice = $(CHECK_PYTHON) scripts/check_utilization.py --def $(CHECK_SLICE_SCAN_DEF) --lef $(CHECK_LEFS) \
  --settings $(CHECK_SLICE_SETTINGS) --target $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE)
check_channels_die = $(CHECK_PYTHON) scripts/check_channels.py --def $(CHECK_DIE_DEF) --lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) \
  --block csc_slice --count $(CHECK_SLICE_COUNT) --limit $(CHECK_CHANNEL_LIMIT)
check_spares_slice = $(CHECK_PYTHON) scripts/check_spares.py --def $(CHECK_SLICE_DEF) --lef $(CHECK_LEFS) \
  --settings $(CHECK_SLICE_SETTINGS) --reach $(CHECK_SPARE_REACH) --share $(CHECK_SPARE_SHARE) \
  --tolerance $(CHECK_SPARE_TOLERANCE)
check_spares_die = $(CHECK_PYTHON) scripts/check_spares.py --def $(CHECK_DIE_DEF) --lef $(CHECK_LEFS) $(CHECK_SLICE_LEF) \
  --settings flow/csc_die/settings.tcl --reach $(CHECK_SPARE_REACH) --share $(CHECK_SPARE_SHARE) \
  --tolerance $(CHECK_SPARE_TOLERANCE)
check_ir = $(CHECK_PYTHON) scripts/check_ir.py --slice $(CHECK_SLICE_SIGNOFF) --die $(CHECK_DIE_SIGNOFF) \
  --slice-limits signoff/csc_slice.limits.toml --die-limits signoff/csc_die.limits.toml --limit $(CHECK_IR_DROP_LIMIT)

LAYOUT_CHECKS := vt_slice vt_die utilization_slice channels_die spares_slice spares_die ir

# Floorplan and scan targets of the placed slice, and the units that the
# slice's settings hold in the band between the banks. Legalization and the
# clock tree's placement steps move a unit's cells up to about 2 um once its
# region is released.
CHECK_BAND_MARGIN := 2
check_floorplan_slice = $(CHECK_PYTHON) scripts/check_floorplan.py --def $(CHECK_SLICE_PLACE_DEF) \
  --settings $(CHECK_SLICE_SETTINGS) --limits signoff/csc_slice.limits.toml --lef $(CHECK_LEFS)
check_band_slice = $(CHECK_PYTHON) scripts/check_band.py --def $(CHECK_SLICE_DEF) --lef $(CHECK_LEFS) \
  --settings $(CHECK_SLICE_SETTINGS) --margin $(CHECK_BAND_MARGIN)

# Run a check with its log in build/checks, and note it if it fails
#   $(call layout_check,NAME)
define layout_check
	@set -o pipefail; $(check_$(1)) | tee $(CHECK_DIR)/$(1).log || echo $(1) >> $(CHECK_DIR)/failed

endef

# Run every check, then fail if any of them failed
.PHONY: layout-checks
layout-checks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/failed
	$(foreach name,$(LAYOUT_CHECKS),$(call layout_check,$(name)))
	@if [ -s $(CHECK_DIR)/failed ]; then echo "layout checks: FAIL: $$(tr '\n' ' ' < $(CHECK_DIR)/failed)"; exit 1; fi
	@echo "layout checks: PASS"

# Run one check alone, such as make layout-check-spares-die
LAYOUT_CHECK_TARGETS := $(addprefix layout-check-,$(subst _,-,$(LAYOUT_CHECKS)))
.PHONY: $(LAYOUT_CHECK_TARGETS)
$(LAYOUT_CHECK_TARGETS): layout-check-%:
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(check_$(subst -,_,$*)) | tee $(CHECK_DIR)/$(subst -,_,$*).log

# Self-test inputs. The block has too many SLVT cells, too few cells for
# its core and two spare groups side by side in a corner. The two slices
# of the die stand 20 um apart.
SELFTEST := $(CHECK_DIR)/selftest

define selftest_block
VERSION 5.8 ;
DESIGN selftest_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 13 ;
    - u_macro fakeregfile_128x64 + FIXED ( 20000 3000 ) N ;
    - u_logic0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_logic1 INVx1_ASAP7_75t_SL + PLACED ( 2592 2160 ) N ;
    - u_logic2 INVx1_ASAP7_75t_SL + PLACED ( 3024 2160 ) N ;
    - u_logic3 INVx1_ASAP7_75t_SL + PLACED ( 3456 2160 ) N ;
    - u_logic4 INVx1_ASAP7_75t_L + PLACED ( 3888 2160 ) N ;
    - spare_0_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_0_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - spare_0_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - spare_0_1_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 2592 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
endef

define selftest_die
VERSION 5.8 ;
DESIGN selftest_die ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 200000 ) ;
COMPONENTS 2 ;
    - u_slice0 csc_slice + FIXED ( 7344 6480 ) N ;
    - u_slice1 csc_slice + FIXED ( 7344 110720 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
endef

define selftest_slice_lef
VERSION 5.8 ;
MACRO csc_slice
  CLASS BLOCK ;
  SIZE 157.68 BY 84.24 ;
END csc_slice
END LIBRARY
endef

# Write an IR report as the sign-off command does
#   $(call selftest_ir,FILE,NET,VOLTS,PERCENT)
define selftest_ir
	@mkdir -p $(dir $(1))
	@printf 'Net              : %s\nWorstcase IR drop: %s V\nPercentage drop  : %s %%\n' $(2) $(3) $(4) > $(1)
endef

$(SELFTEST):
	@mkdir -p $@

$(SELFTEST)/block.def: scripts/checks.mk | $(SELFTEST)
	$(file >$@,$(selftest_block))
	@echo "checks selftest: wrote $@"

$(SELFTEST)/die.def: scripts/checks.mk | $(SELFTEST)
	$(file >$@,$(selftest_die))
	@echo "checks selftest: wrote $@"

$(SELFTEST)/slice.lef: scripts/checks.mk | $(SELFTEST)
	$(file >$@,$(selftest_slice_lef))
	@echo "checks selftest: wrote $@"

# Derive passing, unplaced and cut copies
$(SELFTEST)/block_lvt.def: $(SELFTEST)/block.def
	sed 's/_SL /_L /' $< > $@

$(SELFTEST)/block_cut.def: $(SELFTEST)/block.def
	sed '/^END COMPONENTS/d' $< > $@

$(SELFTEST)/block_unplaced.def: $(SELFTEST)/block.def
	sed 's/+ PLACED ( 3456 2160 ) N/+ UNPLACED/' $< > $@

$(SELFTEST)/die_close.def: $(SELFTEST)/die.def
	sed 's/( 7344 110720 )/( 7344 95040 )/' $< > $@

$(SELFTEST)/die_cut.def: $(SELFTEST)/die.def
	sed '/^END COMPONENTS/d' $< > $@

# Reports of a slice low enough, one whose sum with the die passes the
# limit, the die, and a die
# report without its percentage line
$(SELFTEST)/ir.stamp: scripts/checks.mk | $(SELFTEST)
	$(call selftest_ir,$(SELFTEST)/slice_low/ir/VDD.log,VDD,3.50e-03,0.50)
	$(call selftest_ir,$(SELFTEST)/slice_low/ir/VSS.log,VSS,3.50e-03,0.50)
	$(call selftest_ir,$(SELFTEST)/slice_high/ir/VDD.log,VDD,1.40e-02,2.00)
	$(call selftest_ir,$(SELFTEST)/slice_high/ir/VSS.log,VSS,3.50e-03,0.50)
	$(call selftest_ir,$(SELFTEST)/die/ir/VDD.log,VDD,8.40e-03,1.20)
	$(call selftest_ir,$(SELFTEST)/die/ir/VSS.log,VSS,8.40e-03,1.20)
	$(call selftest_ir,$(SELFTEST)/die_cut/ir/VDD.log,VDD,8.40e-03,1.20)
	@sed -i '/^Percentage/d' $(SELFTEST)/die_cut/ir/VDD.log
	$(call selftest_ir,$(SELFTEST)/die_cut/ir/VSS.log,VSS,8.40e-03,1.20)
	@touch $@

# Run a check and hold it to an exit status: 0 pass, 1 miss, 2 cannot run
#   $(call expect,NAME,STATUS,COMMAND)
define expect
	@$(3) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
	  echo "checks selftest: $(1) exits $$status, expected $(2): $$(tail -n 1 $(SELFTEST)/$(1).log)"; \
	  test $$status -eq $(2)
endef

SELFTEST_INPUTS := $(addprefix $(SELFTEST)/,block.def block_lvt.def block_cut.def block_unplaced.def \
  die.def die_close.def die_cut.def slice.lef ir.stamp)

# Fail every check on its bad input, and pass it where a passing copy is cheap
.PHONY: checks-selftest
checks-selftest: $(SELFTEST_INPUTS)
	$(call expect,vt_pass,0,$(CHECK_PYTHON) scripts/check_vt.py --def $(SELFTEST)/block_lvt.def --lef $(CHECK_LEFS) --limit $(CHECK_SLVT_LIMIT))
	$(call expect,vt_miss,1,$(CHECK_PYTHON) scripts/check_vt.py --def $(SELFTEST)/block.def --lef $(CHECK_LEFS) --limit $(CHECK_SLVT_LIMIT))
	$(call expect,vt_unplaced,2,$(CHECK_PYTHON) scripts/check_vt.py --def $(SELFTEST)/block_unplaced.def --lef $(CHECK_LEFS) --limit $(CHECK_SLVT_LIMIT))
	$(call expect,utilization_miss,1,$(CHECK_PYTHON) scripts/check_utilization.py --def $(SELFTEST)/block.def --lef $(CHECK_LEFS) \
	  --settings flow/csc_slice/settings.tcl --target $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE))
	$(call expect,utilization_cut,2,$(CHECK_PYTHON) scripts/check_utilization.py --def $(SELFTEST)/block_cut.def --lef $(CHECK_LEFS) \
	  --settings flow/csc_slice/settings.tcl --target $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE))
	$(call expect,spares_miss,1,$(CHECK_PYTHON) scripts/check_spares.py --def $(SELFTEST)/block.def --lef $(CHECK_LEFS) \
	  --settings flow/csc_slice/settings.tcl --reach $(CHECK_SPARE_REACH) --share $(CHECK_SPARE_SHARE) --tolerance $(CHECK_SPARE_TOLERANCE))
	$(call expect,spares_cut,2,$(CHECK_PYTHON) scripts/check_spares.py --def $(SELFTEST)/block_cut.def --lef $(CHECK_LEFS) \
	  --settings flow/csc_slice/settings.tcl --reach $(CHECK_SPARE_REACH) --share $(CHECK_SPARE_SHARE) --tolerance $(CHECK_SPARE_TOLERANCE))
	$(call expect,channels_pass,0,$(CHECK_PYTHON) scripts/check_channels.py --def $(SELFTEST)/die_close.def --lef $(SELFTEST)/slice.lef \
	  --block csc_slice --count 2 --limit $(CHECK_CHANNEL_LIMIT))
	$(call expect,channels_miss,1,$(CHECK_PYTHON) scripts/check_channels.py --def $(SELFTEST)/die.def --lef $(SELFTEST)/slice.lef \
	  --block csc_slice --count 2 --limit $(CHECK_CHANNEL_LIMIT))
	$(call expect,channels_cut,2,$(CHECK_PYTHON) scripts/check_channels.py --def $(SELFTEST)/die_cut.def --lef $(SELFTEST)/slice.lef \
	  --block csc_slice --count 2 --limit $(CHECK_CHANNEL_LIMIT))
	$(call expect,ir_pass,0,$(CHECK_PYTHON) scripts/check_ir.py --slice $(SELFTEST)/slice_low --die $(SELFTEST)/die \
	  --slice-limits signoff/csc_slice.limits.toml --die-limits signoff/csc_die.limits.toml --limit $(CHECK_IR_DROP_LIMIT))
	$(call expect,ir_miss,1,$(CHECK_PYTHON) scripts/check_ir.py --slice $(SELFTEST)/slice_high --die $(SELFTEST)/die \
	  --slice-limits signoff/csc_slice.limits.toml --die-limits signoff/csc_die.limits.toml --limit $(CHECK_IR_DROP_LIMIT))
	$(call expect,ir_cut,2,$(CHECK_PYTHON) scripts/check_ir.py --slice $(SELFTEST)/slice_low --die $(SELFTEST)/die_cut \
	  --slice-limits signoff/csc_slice.limits.toml --die-limits signoff/csc_die.limits.toml --limit $(CHECK_IR_DROP_LIMIT))
	@echo "checks selftest: PASS, every check fails on its bad input"

# Stepping B: the same checks on its layouts and sign-off folders, with the
# floorplan check of the placed slice and the band check
LAYOUT_CHECKS_B := floorplan_slice $(LAYOUT_CHECKS) band_slice
CHECK_B := CHECK_DIR=build/checks_b CHECK_SLICE_DEF=build/csc_slice_b/8_final.def \
  CHECK_SLICE_SCAN_DEF=build/csc_slice_b/3_scan.def CHECK_SLICE_PLACE_DEF=build/csc_slice_b/4_place.def \
  CHECK_SLICE_SETTINGS=flow/csc_slice_b/settings.tcl CHECK_DIE_DEF=build/csc_die_b/8_final.def \
  CHECK_SLICE_LEF=build/csc_slice_b/views/csc_slice.lef CHECK_SLICE_SIGNOFF=build/signoff/csc_slice_b \
  CHECK_DIE_SIGNOFF=build/signoff/csc_die_b

.PHONY: layout-checks-b
layout-checks-b:
	@$(MAKE) --no-print-directory layout-checks $(CHECK_B) LAYOUT_CHECKS="$(LAYOUT_CHECKS_B)"

# Self-test of the band check. The slice holds one bank macro of each bank,
# two store flops in the band between them and a write register beside
# them. A copy with a store flop far below the band must fail, and one
# without a store cannot run.
define selftest_band
VERSION 5.8 ;
DESIGN selftest_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 84240 ) ;
COMPONENTS 5 ;
    - u_count.u_bank0_sram0.u_macro fakeregfile_128x64 + FIXED ( 40000 49536 ) N ;
    - u_count.u_bank1_sram0.u_macro fakeregfile_128x64 + FIXED ( 40000 1080 ) FS ;
    - u_count.u_store.valid\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 42000 40500 ) N ;
    - u_count.u_store.slots\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 44000 42120 ) N ;
    - u_count.write_value\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 50000 42120 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
endef

$(SELFTEST)/band.def: scripts/checks.mk | $(SELFTEST)
	$(file >$@,$(selftest_band))
	@echo "checks selftest: wrote $@"

$(SELFTEST)/band_out.def: $(SELFTEST)/band.def
	sed 's/+ PLACED ( 42000 40500 ) N/+ PLACED ( 10000 20000 ) N/' $< > $@

$(SELFTEST)/band_empty.def: $(SELFTEST)/band.def
	sed -e '/u_store/d' -e 's/^COMPONENTS 5 ;/COMPONENTS 3 ;/' $< > $@

check_band_on = $(CHECK_PYTHON) scripts/check_band.py --def $(1) --lef $(CHECK_LEFS) \
  --settings flow/csc_slice_b/settings.tcl --margin $(CHECK_BAND_MARGIN)

.PHONY: band-selftest
band-selftest: $(addprefix $(SELFTEST)/,band.def band_out.def band_empty.def)
	$(call expect,band_pass,0,$(call check_band_on,$(SELFTEST)/band.def))
	$(call expect,band_miss,1,$(call check_band_on,$(SELFTEST)/band_out.def))
	$(call expect,band_empty,2,$(call check_band_on,$(SELFTEST)/band_empty.def))
	@echo "checks selftest: PASS, the band check fails on its bad inputs"
