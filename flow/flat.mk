# ============================================================================
# flat.mk  Flat timing of the top with its eight slices
# ============================================================================

FLAT         ?= $(BUILD)/flat
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF
FLAT_THREADS := 4
STA          ?= sta

# A SPEF name holds % where the corner goes.
FLAT_TOP_NETLIST   ?= $(BUILD)/bcenc_top/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/bcenc_slice/final.v
FLAT_TOP_SPEF      ?= $(BUILD)/bcenc_top/final_%.spef
FLAT_SLICE_SPEF    ?= $(BUILD)/bcenc_slice/final_%.spef
FLAT_SPEF_OPTIONAL ?= 0

# A run waits for the levels that it reads, so that make -j signoff starts
# it after their final stages; a run on other files sets these empty.
FLAT_PREREQ        ?= slice-final top-final
FLAT_ECO_PREREQ    ?= slice-final top-eco

# flat_command(mode, corner, log, settings that override the defaults)
flat_command = env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=flow/constraints/bcenc_top.$(1).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) FLAT_SLICE_SPEF=$(subst %,$(2),$(FLAT_SLICE_SPEF)) \
  FLAT_SPEF_OPTIONAL=$(FLAT_SPEF_OPTIONAL) $(4) \
  $(RUN) $(3:.log=.time) $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit \
  flow/scripts/flat_timing.tcl > $(3) 2>&1

.PHONY: flat-timing flat-timing-selftest

# ----------------------------------------------------------------------------
# Runs, one mode and corner a session
# ----------------------------------------------------------------------------

# Every run goes ahead after a miss and leaves its exit status beside its
# log, so one call lists the misses of all four.
flat-run-%: $(FLAT_PREREQ)
	@mkdir -p $(FLAT)
	@echo "flat timing $*"
	@$(call flat_command,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT)/$*.log); \
	  echo $$? > $(FLAT)/$*.status

flat-timing: $(addprefix flat-run-,$(FLAT_RUNS))
	@for run in $(FLAT_RUNS); do \
	  grep -h '^FIGURE\|^FLAT' $(FLAT)/$$run.log; \
	  echo "$$run $$(tail -1 $(FLAT)/$$run.time)"; \
	done
	@if grep -qvx 0 $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).status); then \
	  echo "flat timing FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# The late change's revision, against its final budgets
# ----------------------------------------------------------------------------
FLAT_ECO := $(BUILD)/flat_eco

.PHONY: flat-timing-eco
flat-eco-run-%: $(FLAT_ECO_PREREQ)
	@mkdir -p $(FLAT_ECO)
	@echo "flat timing of the late change $*"
	@$(call flat_command,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_ECO)/$*.log,\
	  FLAT_SDC=flow/constraints/bcenc_top_eco.$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_TOP_NETLIST=$(BUILD)/bcenc_top_eco/final.v \
	  FLAT_TOP_SPEF=$(BUILD)/bcenc_top_eco/final_$(word 2,$(subst _, ,$*)).spef); \
	  echo $$? > $(FLAT_ECO)/$*.status

flat-timing-eco: $(addprefix flat-eco-run-,$(FLAT_RUNS))
	@for run in $(FLAT_RUNS); do \
	  grep -h '^FIGURE\|^FLAT' $(FLAT_ECO)/$$run.log; \
	  echo "$$run $$(tail -1 $(FLAT_ECO)/$$run.time)"; \
	done
	@if grep -qvx 0 $(foreach run,$(FLAT_RUNS),$(FLAT_ECO)/$(run).status); then \
	  echo "flat timing of the late change FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Self-test on bad inputs
# ----------------------------------------------------------------------------

# Each case must fail with its own message. The SPEF case drops every
# eighth net of the slice SPEF, as many as one slice copy left without
# parasitics. OpenSTA disables the rising arc through an ICGx1 whose SE
# pin is a constant 1, so the clock case leaves every gated register
# without a clock edge.
FLAT_BAD := $(FLAT)/selftest

# flat_expect_fail(case, message, settings that override the defaults)
flat_expect_fail = \
  if $(call flat_command,func,SS,$(FLAT_BAD)/$(1).log,$(3)); then \
    echo "selftest $(1): passed a bad input"; exit 1; fi; \
  if ! grep -q '$(2)' $(FLAT_BAD)/$(1).log; then \
    echo "selftest $(1): failed without '$(2)'"; exit 1; fi; \
  echo "selftest $(1): failed as expected"

flat-timing-selftest:
	@mkdir -p $(FLAT_BAD)

# missing slice SPEF
	@$(call flat_expect_fail,missing,FLAT-FAIL missing file,FLAT_SLICE_SPEF=$(FLAT_BAD)/absent_SS.spef FLAT_SPEF_OPTIONAL=0)

# slice netlist with one unknown cell
	@sed '0,/SDFHx1_ASAP7_75t_R /s//SDFHx1_ASAP7_75t_Z /' $(FLAT_SLICE_NETLIST) > $(FLAT_BAD)/unknown_cell.v
	@$(call flat_expect_fail,link,FLAT-FAIL netlist does not link,FLAT_SLICE_NETLIST=$(FLAT_BAD)/unknown_cell.v)

# slice SPEF short of an eighth of its nets
	@awk '/^\*D_NET/ { count++; drop = (count % 8 == 0) } !drop { print } /^\*END/ { drop = 0 }' \
	  $(subst %,SS,$(FLAT_SLICE_SPEF)) > $(FLAT_BAD)/short_SS.spef
	@$(call flat_expect_fail,spef,FLAT-FAIL .* drivers without parasitics,FLAT_SLICE_SPEF=$(FLAT_BAD)/short_SS.spef FLAT_SPEF_OPTIONAL=0)

# core clock at 400 ps, clock gates held open by scan_enable
	@sed -e 's/-name core_clk -period 943/-name core_clk -period 400/' \
	  -e 's/set_case_analysis 0 \[get_ports scan_enable\]/set_case_analysis 1 [get_ports scan_enable]/' \
	  flow/constraints/bcenc_top.func.sdc > $(FLAT_BAD)/fast_clock.sdc
	@test $$(grep -c 'period 400\|case_analysis 1 \[get_ports scan_enable' $(FLAT_BAD)/fast_clock.sdc) -eq 2
	@$(call flat_expect_fail,clock,FLAT-FAIL setup slack,FLAT_SDC=$(FLAT_BAD)/fast_clock.sdc)
	@grep -q 'FLAT-FAIL .* without a rising clock edge' $(FLAT_BAD)/clock.log || \
	  { echo "selftest clock: gated registers not reported"; exit 1; }

	@echo "flat timing selftest PASS"
