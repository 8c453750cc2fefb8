# ============================================================================
# measure.mk  Layout and clock figures of both levels
# ============================================================================

MEASURE_OUT      ?= $(BUILD)/measure
MEASURE_SLICE_DB ?= $(BUILD)/bcenc_slice/final.odb
MEASURE_TOP_DB   ?= $(BUILD)/bcenc_top/final.odb
MEASURE_MODES    := func shift
MEASURE_CORNERS  := SS FF

# measure waits for the final stage of both levels; a run on other
# databases sets MEASURE_PREREQ empty.
MEASURE_PREREQ   ?= slice-final top-final

MEASURE_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads 4

.PHONY: measure measure-slice measure-top measure-selftest

# ----------------------------------------------------------------------------
# Figures of one level
# ----------------------------------------------------------------------------
# $(1) level, $(2) database. Every session runs, and the recipe fails after
# them if one failed. Parasitics come from final_<corner>.spef beside a
# final database, else from the placement.
define measure_level
	@mkdir -p $(MEASURE_OUT)
	@echo "Measuring $(2)"
	@status=0; \
	log=$(MEASURE_OUT)/$(1)_layout.log; \
	MEASURE_DB=$(2) $(MEASURE_OPENROAD) flow/scripts/measure_layout.tcl > $$log 2>&1 || status=1; \
	grep -E '^(FIGURE|PASS|FAIL|NOTE|Misplaced)' $$log; \
	for mode in $(MEASURE_MODES); do \
	  for corner in $(MEASURE_CORNERS); do \
	    spef=$(dir $(2))final_$$corner.spef; \
	    if [ "$(notdir $(2))" != final.odb ] || [ ! -f $$spef ]; then spef=; fi; \
	    log=$(MEASURE_OUT)/$(1)_$${mode}_$$corner.log; \
	    MEASURE_DB=$(2) MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_SPEF=$$spef \
	      $(MEASURE_OPENROAD) flow/scripts/measure_clocks.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FIGURE|PASS|FAIL|NOTE|Parasitics)' $$log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "MEASURE $(1) FAIL (logs in $(MEASURE_OUT))"; exit 1; fi; \
	echo "MEASURE $(1) PASS"
endef

# MEASURE_DB names the database of a single level.
measure-slice:
	$(call measure_level,slice,$(or $(MEASURE_DB),$(MEASURE_SLICE_DB)))

measure-top:
	$(call measure_level,top,$(or $(MEASURE_DB),$(MEASURE_TOP_DB)))

measure: $(MEASURE_PREREQ)
	@status=0; \
	$(MAKE) --no-print-directory measure-slice MEASURE_DB= || status=1; \
	$(MAKE) --no-print-directory measure-top MEASURE_DB= || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Skew allowed between the clock pins, one corner a session
# ----------------------------------------------------------------------------
SKEW_OUT     := $(MEASURE_OUT)/clock_pin_skew
SKEW_CORNERS := SS TT FF
SKEW_ECO_DB  ?= $(BUILD)/bcenc_top_eco/final.odb

# $(1) name, $(2) database, $(3) SDC, $(4) extra settings
define clock_pin_skew
	@mkdir -p $(SKEW_OUT)
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  env CORNER=$$corner SKEW_DB=$(2) SKEW_SDC=$(3) SKEW_REPORT=$(SKEW_OUT)/$(1)_$$corner.rpt $(4) \
	    $(MEASURE_OPENROAD) -log $(SKEW_OUT)/$(1)_$$corner.log flow/scripts/clock_pin_skew.tcl > /dev/null || status=1; \
	  grep -h -E '^(FIGURE|skew window|SKEW-FAIL|Error)' $(SKEW_OUT)/$(1)_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "CLOCK PIN SKEW $(1) FAIL"; exit 1; fi; \
	echo "CLOCK PIN SKEW $(1) PASS"
endef

.PHONY: clock-pin-skew clock-pin-skew-eco clock-pin-skew-selftest
clock-pin-skew: $(MEASURE_PREREQ)
	$(call clock_pin_skew,top,$(MEASURE_TOP_DB),flow/constraints/bcenc_top.func.sdc,$(SKEW_EXTRA))

clock-pin-skew-eco: $(if $(MEASURE_PREREQ),top-eco)
	$(call clock_pin_skew,top_eco,$(SKEW_ECO_DB),flow/constraints/bcenc_top_eco.func.sdc)

# Each case must fail: a database without its parasitics, and ctrl_clk
# moved 2 ps past the late end of the window that the run at FF reported.
clock-pin-skew-selftest:
	@mkdir -p $(SKEW_OUT)/selftest
	@late=$$(awk '/^FIGURE FF_ctrl_clk_late/ {print $$3}' $(SKEW_OUT)/top_FF.log); \
	if [ -z "$$late" ]; then echo "selftest: no FF window in $(SKEW_OUT)/top_FF.log"; exit 1; fi; \
	cp $(MEASURE_TOP_DB) $(SKEW_OUT)/selftest/final.odb; \
	if $(MAKE) --no-print-directory clock-pin-skew MEASURE_PREREQ= MEASURE_TOP_DB=$(SKEW_OUT)/selftest/final.odb \
	  SKEW_OUT=$(SKEW_OUT)/selftest/no_spef > /dev/null 2>&1; then \
	  echo "selftest no_spef: passed a bad input"; exit 1; fi; \
	grep -q 'SKEW-FAIL missing input' $(SKEW_OUT)/selftest/no_spef/top_SS.log || \
	  { echo "selftest no_spef: failed without 'missing input'"; exit 1; }; \
	echo "selftest no_spef: failed as expected"; \
	offset=$$(awk -v late=$$late 'BEGIN {print late + 2}'); \
	if $(MAKE) --no-print-directory clock-pin-skew MEASURE_PREREQ= SKEW_CORNERS=FF \
	  SKEW_OUT=$(SKEW_OUT)/selftest/late SKEW_EXTRA=SKEW_OFFSET=$$offset > /dev/null 2>&1; then \
	  echo "selftest late: passed ctrl_clk $$offset ps late"; exit 1; fi; \
	grep -q 'SKEW-FAIL no skew window' $(SKEW_OUT)/selftest/late/top_FF.log || \
	  { echo "selftest late: failed without 'no skew window'"; exit 1; }; \
	echo "selftest late: failed as expected at $$offset ps"
	@echo "CLOCK PIN SKEW SELFTEST PASS"

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------
# Each check runs on an input with one planted fault and must fail with
# its own FAIL line. The inputs start from the newest database of a level.
MEASURE_SELFTEST       := $(MEASURE_OUT)/selftest
MEASURE_SELFTEST_SLICE ?= $(firstword $(wildcard $(BUILD)/bcenc_slice/final.odb $(BUILD)/bcenc_slice/4_place.odb))
MEASURE_SELFTEST_TOP   ?= $(firstword $(wildcard $(BUILD)/bcenc_top/final.odb $(BUILD)/bcenc_top/4_place.odb))
MEASURE_SLEW_SDC       := tests/cases/measure_clock_slew_limit.sdc
MEASURE_BARE_SPEF      := tests/cases/measure_no_clock_nets.spef

# $(1) level, $(2) fault
define bad_database
	@MEASURE_DB=$(MEASURE_SELFTEST_$(1)) MEASURE_FAULT=$(2) MEASURE_OUT_DB=$(MEASURE_SELFTEST)/$(1)_$(2).odb \
	  $(MEASURE_OPENROAD) flow/scripts/measure_bad_inputs.tcl > $(MEASURE_SELFTEST)/$(1)_$(2).log 2>&1 \
	  || echo "$(1)_$(2): no bad database" >> $(MEASURE_SELFTEST)/missed
endef

# $(1) case, $(2) expected FAIL item, $(3) environment, $(4) script
define expect_fail
	@$(3) $(MEASURE_OPENROAD) flow/scripts/$(4) > $(MEASURE_SELFTEST)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL *$(2) ' $(MEASURE_SELFTEST)/$(1).log; then \
	  echo "CAUGHT  $(1): $(2)"; \
	else \
	  echo "MISSED  $(1): $(2), exit $$status"; \
	  echo "$(1)" >> $(MEASURE_SELFTEST)/missed; \
	fi
endef

measure-selftest:
	@rm -rf $(MEASURE_SELFTEST)
	@mkdir -p $(MEASURE_SELFTEST)
	@touch $(MEASURE_SELFTEST)/missed
	@echo "Bad inputs from $(MEASURE_SELFTEST_SLICE) and $(MEASURE_SELFTEST_TOP)"

	$(call bad_database,SLICE,oversized_core)
	$(call bad_database,SLICE,pin_side)
	$(call bad_database,SLICE,slvt)
	$(call bad_database,TOP,pin_side)
	$(call bad_database,TOP,channel)
	$(call bad_database,TOP,slvt)

	$(call expect_fail,missing_database,database,MEASURE_DB=$(MEASURE_SELFTEST)/missing.odb,measure_layout.tcl)
	$(call expect_fail,slice_utilization,slice_utilization,MEASURE_DB=$(MEASURE_SELFTEST)/SLICE_oversized_core.odb,measure_layout.tcl)
	$(call expect_fail,slice_pin_sides,slice_pin_sides,MEASURE_DB=$(MEASURE_SELFTEST)/SLICE_pin_side.odb,measure_layout.tcl)
	$(call expect_fail,slice_slvt_share,slice_slvt_share,MEASURE_DB=$(MEASURE_SELFTEST)/SLICE_slvt.odb,measure_layout.tcl)
	$(call expect_fail,top_pin_sides,top_pin_sides,MEASURE_DB=$(MEASURE_SELFTEST)/TOP_pin_side.odb,measure_layout.tcl)
	$(call expect_fail,top_channel_width_max,top_channel_width_max,MEASURE_DB=$(MEASURE_SELFTEST)/TOP_channel.odb,measure_layout.tcl)
	$(call expect_fail,top_channel_width_min,top_channel_width_min,MEASURE_DB=$(MEASURE_SELFTEST)/TOP_channel.odb,measure_layout.tcl)
	$(call expect_fail,top_slvt_share,top_slvt_share,MEASURE_DB=$(MEASURE_SELFTEST)/TOP_slvt.odb,measure_layout.tcl)

	$(call expect_fail,slice_skew,slice_core_clk_SS_skew,MEASURE_DB=$(MEASURE_SELFTEST_SLICE) MEASURE_SKEW_LIMIT_PS=1,measure_clocks.tcl)
	$(call expect_fail,slice_clock_slew,slice_func_SS_clock_slew_max,MEASURE_DB=$(MEASURE_SELFTEST_SLICE) MEASURE_EXTRA_SDC=$(MEASURE_SLEW_SDC),measure_clocks.tcl)
	$(call expect_fail,top_skew,top_core_clk_FF_skew,MEASURE_DB=$(MEASURE_SELFTEST_TOP) MEASURE_CORNER=FF MEASURE_SKEW_LIMIT_PS=1,measure_clocks.tcl)
	$(call expect_fail,top_clock_offset,top_ctrl_core_FF_offset_max,MEASURE_DB=$(MEASURE_SELFTEST_TOP) MEASURE_CORNER=FF MEASURE_SKEW_LIMIT_PS=1,measure_clocks.tcl)
	$(call expect_fail,slice_parasitics,parasitics,MEASURE_DB=$(MEASURE_SELFTEST_SLICE) MEASURE_SPEF=$(MEASURE_BARE_SPEF),measure_clocks.tcl)
	$(call expect_fail,top_clock_slew,top_shift_SS_clock_slew_max,MEASURE_DB=$(MEASURE_SELFTEST_TOP) MEASURE_MODE=shift MEASURE_EXTRA_SDC=$(MEASURE_SLEW_SDC),measure_clocks.tcl)

	@if [ -s $(MEASURE_SELFTEST)/missed ]; then \
	  echo "MEASURE SELFTEST FAIL: $$(wc -l < $(MEASURE_SELFTEST)/missed) cases missed"; \
	  exit 1; \
	fi
	@echo "MEASURE SELFTEST PASS"
