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

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-scan slice-cts slice-grt slice-route slice-eco slice-final slice-check slice-clean
slice: slice-final
slice-synth:     $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn:       $(SLICE)/3_pdn.odb
slice-place:     $(SLICE)/4_place.odb
slice-scan:      $(SLICE)/5_scan.odb
slice-cts:       $(SLICE)/6_cts.odb
slice-grt:       $(SLICE)/7_grt.odb
slice-route:     $(SLICE)/8_route.odb
slice-eco:       $(SLICE)/8_eco.odb
slice-final:     $(SLICE)/final.gds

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

$(SLICE_STAMP)/scan.sha256: $(SLICE)/4_place.odb FORCE
	$(call content_stamp,$(SLICE)/4_place.odb flow/scripts/scan_stitch.tcl flow/scripts/backend_settings.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

$(SLICE_STAMP)/cts.sha256: $(SLICE)/5_scan.odb FORCE
	$(call content_stamp,$(SLICE)/5_scan.odb flow/scripts/cts.tcl flow/scripts/backend_settings.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

$(SLICE_STAMP)/grt.sha256: $(SLICE)/6_cts.odb FORCE
	$(call content_stamp,$(SLICE)/6_cts.odb flow/scripts/grt.tcl flow/scripts/backend_settings.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

$(SLICE_STAMP)/route.sha256: $(SLICE)/7_grt.odb FORCE
	$(call content_stamp,$(SLICE)/7_grt.odb flow/scripts/route.tcl flow/scripts/backend_settings.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

$(SLICE_STAMP)/eco.sha256: $(SLICE)/8_route.odb FORCE
	$(call content_stamp,$(SLICE)/8_route.odb flow/scripts/extract.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_slew.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/backend_settings.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

$(SLICE_STAMP)/final.sha256: $(SLICE)/8_eco.odb FORCE
	$(call content_stamp,$(SLICE)/8_eco.odb flow/scripts/final.tcl flow/scripts/stream.py flow/scripts/backend_settings.tcl $(SLICE_SETTINGS) $(SLICE_FUNC_SDC))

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

$(SLICE)/5_scan.odb: $(SLICE_STAMP)/scan.sha256
	$(RUN) $(SLICE_LOG)/5_scan.time env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/5_scan.log flow/scripts/scan_stitch.tcl > /dev/null

$(SLICE)/6_cts.odb: $(SLICE_STAMP)/cts.sha256
	$(RUN) $(SLICE_LOG)/6_cts.time env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/6_cts.log flow/scripts/cts.tcl > /dev/null

$(SLICE)/7_grt.odb: $(SLICE_STAMP)/grt.sha256
	$(RUN) $(SLICE_LOG)/7_grt.time env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/7_grt.log flow/scripts/grt.tcl > /dev/null

$(SLICE)/8_route.odb: $(SLICE_STAMP)/route.sha256
	$(RUN) $(SLICE_LOG)/8_route.time env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/8_route.log flow/scripts/route.tcl > /dev/null

$(SLICE)/8_eco.odb: $(SLICE_STAMP)/eco.sha256
	env LEVEL=slice EXTRACT_DB=$(SLICE)/8_route.odb EXTRACT_SPEF=$(SLICE)/8_eco_before.spef \
	  $(SLICE_OPENROAD) -log $(SLICE_LOG)/8_eco_extract.log flow/scripts/extract.tcl > /dev/null
	env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/8_eco_clock.log flow/scripts/eco_clock.tcl > /dev/null
	env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/8_eco_slew.log flow/scripts/eco_slew.tcl > /dev/null
	$(RUN) $(SLICE_LOG)/8_eco.time env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/8_eco.log flow/scripts/eco.tcl > $(SLICE_LOG)/8_eco.out

# The database, netlist, parasitics and GDS are written together.
$(SLICE)/final.gds: $(SLICE_STAMP)/final.sha256
	$(RUN) $(SLICE_LOG)/9_final.time env LEVEL=slice $(SLICE_OPENROAD) -log $(SLICE_LOG)/9_final.log flow/scripts/final.tcl > /dev/null
	$(RUN) $(SLICE_LOG)/9_stream.time python3 flow/scripts/stream.py $(SLICE)/final.def $@.new bcenc_slice > $(SLICE_LOG)/9_stream.log
	mv $@.new $@

$(SLICE)/final.odb $(SLICE)/final.v $(SLICE)/final_SS.spef: $(SLICE)/final.gds

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The GUI library draws without a display.
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture_db.tcl > /dev/null

.PHONY: slice-pictures
slice-pictures: $(SLICE)/reports/7_grt_congestion.png $(SLICE)/reports/final.png

$(SLICE)/reports/7_grt_congestion.png: $(SLICE)/7_grt.odb flow/scripts/picture_db.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_CONGESTION=1 $(PICTURE)

$(SLICE)/reports/final.png: $(SLICE)/final.gds flow/scripts/picture_db.tcl
	PICTURE_DB=$(SLICE)/final.odb PICTURE_PNG=$@ $(PICTURE)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
slice-check: $(SLICE)/4_place.odb
	$(SLICE_OPENROAD) -log $(SLICE_LOG)/check_floorplan.log flow/scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(SLICE)
