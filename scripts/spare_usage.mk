# Spare cell usage

# The layouts are read from SPARE_BUILD, which may be another checkout's
# build folder, and the reports go to this one.
SPARE_BUILD ?= $(BUILD_DIR)
SPARE_DIR := $(BUILD_DIR)/spares

spare_usage = $(PYTHON_EXE) scripts/spare_usage.py

# Requirements, Targets: a flop and a gate group within 20 um of any point.
# Each level holds the reach that its spares leave to it; a miss passes only
# where the pending list gives it as row spare-DESIGN_REVISION with a figure
# that the layout does not exceed.
SPARE_REACH_LIMIT := 20
SPARE_PENDING := signoff/pending
spare_judge = --reach-limit $(SPARE_REACH_LIMIT) --pending $(SPARE_PENDING)

# Each change of a combined revision was also made alone, and its labels
# are read from that revision's record
SPARE_ALONE_tie_toggle := tie
SPARE_ALONE_sticky_saturation := sticky

# Levels and revisions, as DESIGN_REVISION
SPARE_LEVELS := $(addprefix csc_slice_,$(ECO_REVISIONS)) $(addprefix csc_die_,$(DIE_ECO_REVISIONS))

SPARE_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
SPARE_DIE_LEFS := $(SPARE_LEFS) $(SPARE_BUILD)/csc_slice/views/csc_slice.lef

# Command of one slice revision, writing OUTPUT.txt and OUTPUT.line
#   $(call spare_slice,REVISION,CHANGED_DEF,SPARE_RECORD,OUTPUT[,PENDING_LIST])
spare_slice = $(spare_usage) level --design csc_slice --revision $(1) \
  --base $(SPARE_BUILD)/csc_slice/8_final.def --changed $(2) --lef $(SPARE_LEFS) \
  --spares $(3) --paths $(SPARE_BUILD)/csc_slice_$(1)/reports/eco_paths.rpt \
  $(foreach change,$(ECO_CHANGES_$(1)),--change $(change)=$(SPARE_BUILD)/csc_slice_$(SPARE_ALONE_$(change))/reports/eco_spares.rpt) \
  --report $(4).txt --line $(4).line --reach-limit $(SPARE_REACH_LIMIT) --pending $(or $(5),$(SPARE_PENDING))

# The die's top makes both of its changes in one revision, whose stage
# writes a record of each change beside the whole one. The mended base and
# the respin make the same changes on the same routed top.
#   $(call spare_die,CHANGED_DEF,SPARE_RECORD,OUTPUT[,REVISION])
spare_die = $(spare_usage) level --design csc_die --revision $(or $(4),respin) \
  --base $(SPARE_BUILD)/csc_die/8_final.def --changed $(1) --lef $(SPARE_DIE_LEFS) \
  --spares $(2) --paths $(SPARE_BUILD)/csc_die_$(or $(4),respin)/reports/eco_paths.rpt \
  $(foreach change,$(DIE_ECO_CHANGES),--change $(change)=$(SPARE_BUILD)/csc_die_$(or $(4),respin)/reports/eco_spares_$(change).rpt) \
  --report $(3).txt --line $(3).line $(spare_judge)

# Every level runs even after a miss, then the summary holds them together.
# Nothing here starts a layout run, so a missing layout fails the report.
.PHONY: spare-usage
spare-usage:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/*.line $(SPARE_DIR)/failed
	@$(foreach revision,$(ECO_REVISIONS),echo "== spare usage of csc_slice_$(revision)"; \
	  $(call spare_slice,$(revision),$(SPARE_BUILD)/csc_slice_$(revision)/8_final.def,\
	  $(SPARE_BUILD)/csc_slice_$(revision)/reports/eco_spares.rpt,$(SPARE_DIR)/csc_slice_$(revision)) \
	  || echo csc_slice_$(revision) >> $(SPARE_DIR)/failed;)
	@$(foreach revision,$(DIE_ECO_REVISIONS),echo "== spare usage of csc_die_$(revision)"; \
	  $(call spare_die,$(SPARE_BUILD)/csc_die_$(revision)/8_final.def,$(SPARE_BUILD)/csc_die_$(revision)/reports/eco_spares.rpt,\
	  $(SPARE_DIR)/csc_die_$(revision),$(revision)) || echo csc_die_$(revision) >> $(SPARE_DIR)/failed;)
	$(spare_usage) summary --out $(SPARE_DIR)/summary.txt $(foreach level,$(SPARE_LEVELS),$(SPARE_DIR)/$(level).line)
	@if [ -s $(SPARE_DIR)/failed ]; then echo "spare usage: FAIL: $$(tr '\n' ' ' < $(SPARE_DIR)/failed)"; exit 1; fi

# Self-test on the tie revision: one spare flop moved east by a site, the
# clock pin of a flop that the change took moved onto its group's tie net,
# a missing record, a cut layout, the revision as built (its reach miss
# listed), and its reach miss against a pending list without the row, with
# a better figure than the layout's and with no figure. On the respin
# die, a record that leaves out one spare that the layout took.
SPARE_SELFTEST := $(SPARE_DIR)/selftest
SPARE_SELFTEST_DEF := $(SPARE_BUILD)/csc_slice_tie/8_final.def
SPARE_SELFTEST_RECORD := $(SPARE_BUILD)/csc_slice_tie/reports/eco_spares.rpt
SPARE_SITE_DBU := 54
SPARE_SELFTEST_DIE_RECORD := $(SPARE_BUILD)/csc_die_respin/reports/eco_spares.rpt

# Run one case, then hold it to an exit status and a line of its output
#   $(call spare_expect,NAME,STATUS,PATTERN,CHANGED_DEF,SPARE_RECORD[,PENDING_LIST])
define spare_expect
	@echo "spare usage selftest: $(1)"
	@set -o pipefail; $(call spare_slice,tie,$(4),$(5),$(SPARE_SELFTEST)/$(1),$(6)) 2>&1 | tee $(SPARE_SELFTEST)/$(1).log; \
	  status=$$?; echo "spare usage selftest: $(1) exits $$status, expected $(2)"; \
	  test $$status -eq $(2) && grep -q '$(3)' $(SPARE_SELFTEST)/$(1).log

endef

# The bad copies are written again on every run, and each must differ from
# the revision, or the case would test nothing
.PHONY: spare-usage-selftest
spare-usage-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	awk '$$2 == "spare_0_0_flop" { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += $(SPARE_SITE_DBU); break } } { print }' \
	  $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/moved.def
	! cmp -s $(SPARE_SELFTEST_DEF) $(SPARE_SELFTEST)/moved.def
	flop=$$(awk '$$3 ~ /^SDF/ { print $$2; exit }' $(SPARE_SELFTEST_RECORD)); group=$${flop%_flop}; \
	  test -n "$$flop" && sed -e "s/ ( $$flop CLK )//" -e "s/( $${group}_tie L )/( $${group}_tie L ) ( $$flop CLK )/" \
	  $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/clock.def && \
	  test $$(grep -c "( $$flop CLK )" $(SPARE_SELFTEST)/clock.def) -eq 1 && \
	  grep -q "( $${group}_tie L ) ( $$flop CLK )" $(SPARE_SELFTEST)/clock.def
	head -c 4000000 $(SPARE_SELFTEST_DEF) > $(SPARE_SELFTEST)/cut.def
	$(call spare_expect,moved,1,FAIL components moved: 1,$(SPARE_SELFTEST)/moved.def,$(SPARE_SELFTEST_RECORD))
	$(call spare_expect,clock,1,FAIL spare_.*_flop changed its clock,$(SPARE_SELFTEST)/clock.def,$(SPARE_SELFTEST_RECORD))
	$(call spare_expect,missing,2,cannot run: no spare record,$(SPARE_SELFTEST_DEF),$(SPARE_SELFTEST)/absent.rpt)
	$(call spare_expect,cut,2,cannot run: .* has no complete COMPONENTS section,$(SPARE_SELFTEST)/cut.def,$(SPARE_SELFTEST_RECORD))
	$(call spare_expect,same,0,spare usage: MISS listed as spare-csc_slice_tie,$(SPARE_SELFTEST_DEF),$(SPARE_SELFTEST_RECORD))
	grep -v '^spare-csc_slice_tie[[:space:]]' $(SPARE_PENDING) > $(SPARE_SELFTEST)/unlisted.pending
	! cmp -s $(SPARE_PENDING) $(SPARE_SELFTEST)/unlisted.pending
	sed -E '/^spare-csc_slice_tie[[:space:]]/s/reach_left_um=[0-9.]+$$/reach_left_um=20.5/' $(SPARE_PENDING) > $(SPARE_SELFTEST)/better.pending
	! cmp -s $(SPARE_PENDING) $(SPARE_SELFTEST)/better.pending
	sed -E '/^spare-csc_slice_tie[[:space:]]/s/ Figures: .*$$//' $(SPARE_PENDING) > $(SPARE_SELFTEST)/no_figure.pending
	! cmp -s $(SPARE_PENDING) $(SPARE_SELFTEST)/no_figure.pending
	$(call spare_expect,reach_unlisted,1,FAIL reach left .* misses the 20 um target.*lists no row spare-csc_slice_tie,$(SPARE_SELFTEST_DEF),$(SPARE_SELFTEST_RECORD),$(SPARE_SELFTEST)/unlisted.pending)
	$(call spare_expect,reach_worse,1,FAIL reach left .* is worse than the 20.5 um,$(SPARE_SELFTEST_DEF),$(SPARE_SELFTEST_RECORD),$(SPARE_SELFTEST)/better.pending)
	$(call spare_expect,reach_no_figure,2,cannot run: the row spare-csc_slice_tie .* does not end in,$(SPARE_SELFTEST_DEF),$(SPARE_SELFTEST_RECORD),$(SPARE_SELFTEST)/no_figure.pending)
	head -n -1 $(SPARE_SELFTEST_DIE_RECORD) > $(SPARE_SELFTEST)/die_short.rpt
	test $$(wc -l < $(SPARE_SELFTEST)/die_short.rpt) -ge 2
	@echo "spare usage selftest: die_unlisted"
	@set -o pipefail; $(call spare_die,$(SPARE_BUILD)/csc_die_respin/8_final.def,$(SPARE_SELFTEST)/die_short.rpt,\
	  $(SPARE_SELFTEST)/die_unlisted) 2>&1 | tee $(SPARE_SELFTEST)/die_unlisted.log; status=$$?; \
	  echo "spare usage selftest: die_unlisted exits $$status, expected 1"; \
	  test $$status -eq 1 && grep -q 'FAIL 1 spares taken in the layout and not in the record' $(SPARE_SELFTEST)/die_unlisted.log
	@echo "spare usage selftest: PASS, the report fails on every bad input and passes the tie revision as built"

# Stepping B takes no spare: each level is read against itself, so that
# every spare must be free, with its share and reach on the new layout
SPARE_B_LEVELS := csc_slice csc_die
SPARE_B_LEFS_csc_slice := $(SPARE_LEFS)
SPARE_B_LEFS_csc_die := $(SPARE_LEFS) $(SPARE_BUILD)/csc_slice_b/views/csc_slice.lef

#   $(call spare_b,LEVEL)
spare_b = $(spare_usage) level --design $(1) --revision b --base $(SPARE_BUILD)/$(1)_b/8_final.def \
  --changed $(SPARE_BUILD)/$(1)_b/8_final.def --lef $(SPARE_B_LEFS_$(1)) \
  --report $(SPARE_DIR)/$(1)_b.txt --line $(SPARE_DIR)/$(1)_b.line $(spare_judge)

.PHONY: spare-usage-b
spare-usage-b:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(foreach level,$(SPARE_B_LEVELS),$(SPARE_DIR)/$(level)_b.line) $(SPARE_DIR)/failed_b
	@$(foreach level,$(SPARE_B_LEVELS),echo "== spare usage of $(level)_b"; \
	  $(call spare_b,$(level)) || echo $(level)_b >> $(SPARE_DIR)/failed_b;)
	$(spare_usage) summary --out $(SPARE_DIR)/summary_b.txt $(foreach level,$(SPARE_B_LEVELS),$(SPARE_DIR)/$(level)_b.line)
	@if [ -s $(SPARE_DIR)/failed_b ]; then echo "spare usage: FAIL: $$(tr '\n' ' ' < $(SPARE_DIR)/failed_b)"; exit 1; fi
