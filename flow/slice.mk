# ============================================================================
# slice.mk  Slice stages from RTL to a placed database
# ============================================================================

SLICE       := $(BUILD)/bcenc_slice
SLICE_LOG   := $(SLICE)/logs
SLICE_STAMP := $(SLICE)/stamps

# The design file lists patterns, expanded here in their order without repeats.
ifneq ($(wildcard designs/bcenc_slice.json),)
SLICE_RTL ?= $(shell python3 -c 'import glob, json; files = [f for p in json.load(open("designs/bcenc_slice.json"))["files"] for f in sorted(glob.glob(p))]; print(" ".join(dict.fromkeys(files)))')
else
SLICE_RTL ?= rtl/common/bcenc_pkg.sv $(filter-out %/bcenc_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/slice/*.sv)
endif
export SLICE_RTL

SLICE_SETTINGS := flow/scripts/settings.tcl
SLICE_FUNC_SDC := flow/constraints/bcenc_slice.func.sdc

SLICE_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-check slice-clean
slice: slice-place
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn:       $(SLICE)/3_pdn.odb
slice-place:     $(SLICE)/4_place.odb

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp names the previous checkpoint as a prerequisite, so that checkpoint
# is brought up to date before its checksum is taken.
$(SLICE_STAMP)/synth.sha256: FORCE
	$(call content_stamp,$(SLICE_RTL) flow/scripts/synth.tcl flow/scripts/scan_map.v $(SLICE_SETTINGS))

$(SLICE_STAMP)/floorplan.sha256: $(SLICE)/1_synth.v FORCE
	$(call content_stamp,$(SLICE)/1_synth.v flow/scripts/floorplan.tcl $(SLICE_SETTINGS))

$(SLICE_STAMP)/pdn.sha256: $(SLICE)/2_floorplan.odb FORCE
	$(call content_stamp,$(SLICE)/2_floorplan.odb flow/scripts/pdn.tcl $(SLICE_SETTINGS))

$(SLICE_STAMP)/place.sha256: $(SLICE)/3_pdn.odb FORCE
	$(call content_stamp,$(SLICE)/3_pdn.odb flow/scripts/place.tcl flow/scripts/picture.py $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(SLICE)/1_synth.v: $(SLICE_STAMP)/synth.sha256
	@mkdir -p $(SLICE_LOG)
	$(RUN) $(SLICE_LOG)/1_synth.time $(YOSYS) -q -l $(SLICE_LOG)/1_synth.log -c flow/scripts/synth.tcl > /dev/null

$(SLICE)/2_floorplan.odb: $(SLICE_STAMP)/floorplan.sha256
	$(RUN) $(SLICE_LOG)/2_floorplan.time $(SLICE_OPENROAD) -log $(SLICE_LOG)/2_floorplan.log flow/scripts/floorplan.tcl > /dev/null

$(SLICE)/3_pdn.odb: $(SLICE_STAMP)/pdn.sha256
	$(RUN) $(SLICE_LOG)/3_pdn.time $(SLICE_OPENROAD) -log $(SLICE_LOG)/3_pdn.log flow/scripts/pdn.tcl > /dev/null

$(SLICE)/4_place.odb: $(SLICE_STAMP)/place.sha256
	$(RUN) $(SLICE_LOG)/4_place.time $(SLICE_OPENROAD) -log $(SLICE_LOG)/4_place.log flow/scripts/place.tcl > /dev/null
	python3 flow/scripts/picture.py $(SLICE)/4_place.def $(SLICE)/reports/4_place.png

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
slice-check: $(SLICE)/4_place.odb
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/check_floorplan.log flow/scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(SLICE)
