# ============================================================================
# top.mk  Top-level stages from slice views to a placed database
# ============================================================================

TOP       := $(BUILD)/bcenc_top
TOP_LOG   := $(TOP)/logs
TOP_STAMP := $(TOP)/stamps
TOP_VIEWS := $(TOP)/views

TOP_RTL ?= rtl/common/bcenc_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_synchronizer.sv \
           $(filter-out %/bcenc_pkg.sv %/clock_gate.sv %/reset_synchronizer.sv %/sram_%.sv,$(wildcard rtl/common/*.sv)) \
           $(wildcard rtl/top/*.sv)
export TOP_RTL

TOP_SETTINGS   := flow/scripts/settings.tcl flow/scripts/top_settings.tcl
TOP_FUNC_SDC   := flow/constraints/bcenc_top.func.sdc
TOP_SHIFT_SDC  := flow/constraints/bcenc_top.shift.sdc

# The slice views come from the routed slice and its parasitics. CI, which
# stops at placement, names the placed database and no parasitics instead.
TOP_SLICE_DB   ?= $(BUILD)/bcenc_slice/final.odb
TOP_SLICE_SDC  ?= flow/constraints/bcenc_slice.func.sdc
TOP_SLICE_SPEF ?= $(BUILD)/bcenc_slice/final_SS.spef

TOP_THREADS  := 4
TOP_OPENROAD  = $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-scan top-cts top-grt top-route top-eco-repair top-final top-check top-clean
top: top-final
top-views:     $(TOP_VIEWS)/bcenc_slice.lef $(TOP_VIEWS)/bcenc_slice_SS.lib \
               $(TOP_VIEWS)/bcenc_slice_TT.lib $(TOP_VIEWS)/bcenc_slice_FF.lib
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
top-scan:      $(TOP)/5_scan.odb
top-cts:       $(TOP)/6_cts.odb
top-grt:       $(TOP)/7_grt.odb
top-route:     $(TOP)/8_route.odb
top-eco-repair: $(TOP)/8_eco.odb
top-final:     $(TOP)/final.gds

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
$(TOP_STAMP)/views.sha256: $(TOP_SLICE_DB) FORCE
	$(call content_stamp,$(TOP_SLICE_DB) $(TOP_SLICE_SDC) $(TOP_SLICE_SPEF) flow/scripts/top_abstract.tcl $(TOP_SETTINGS))

# Synthesis reads the slice view only for its ports, so the slice's RTL
# stands for it in the stamp and new timing in the view reruns nothing.
$(TOP_STAMP)/synth.sha256: FORCE | $(TOP_VIEWS)/bcenc_slice_SS.lib
	$(call content_stamp,$(TOP_RTL) rtl/slice/bcenc_slice.sv flow/scripts/top_synth.tcl flow/scripts/scan_map.v $(TOP_SETTINGS))

$(TOP_STAMP)/floorplan.sha256: $(TOP)/1_synth.v $(TOP_VIEWS)/bcenc_slice.lef FORCE
	$(call content_stamp,$(TOP)/1_synth.v $(TOP_VIEWS)/bcenc_slice.lef flow/scripts/top_floorplan.tcl $(TOP_SETTINGS))

$(TOP_STAMP)/pdn.sha256: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.odb flow/scripts/top_pdn.tcl $(TOP_SETTINGS))

# Placement repairs against the slice's slow view, so new timing in it
# places again: the top of T12 was placed with an earlier slice's view,
# and its placement differs from one made with the view of S4c (run PRE1).
$(TOP_STAMP)/place.sha256: $(TOP)/3_pdn.odb $(TOP_VIEWS)/bcenc_slice_SS.lib FORCE
	$(call content_stamp,$(TOP)/3_pdn.odb $(TOP_VIEWS)/bcenc_slice_SS.lib flow/scripts/top_place.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC))

TOP_BACKEND := flow/scripts/backend_settings.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC)

# Every stage from the tree on reads the slice's views at more than one
# corner. With the slow view alone named here, the typical and fast views
# of an earlier slice stayed in place while the slow one was rebuilt.
TOP_SLICE_VIEWS := $(TOP_VIEWS)/bcenc_slice.lef $(TOP_VIEWS)/bcenc_slice_SS.lib \
                   $(TOP_VIEWS)/bcenc_slice_TT.lib $(TOP_VIEWS)/bcenc_slice_FF.lib

# Scan stitching reads the slice's views at every corner; in a serial build
# from an empty folder they were not yet written (run PRE1).
$(TOP_STAMP)/scan.sha256: $(TOP)/4_place.odb $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP)/4_place.odb $(TOP_SLICE_VIEWS) flow/scripts/scan_stitch.tcl $(TOP_BACKEND))

$(TOP_STAMP)/cts.sha256: $(TOP)/5_scan.odb $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP)/5_scan.odb $(TOP_SLICE_VIEWS) flow/scripts/top_cts.tcl $(TOP_BACKEND))

$(TOP_STAMP)/grt.sha256: $(TOP)/6_cts.odb $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP)/6_cts.odb $(TOP_SLICE_VIEWS) flow/scripts/top_grt.tcl $(TOP_BACKEND))

$(TOP_STAMP)/route.sha256: $(TOP)/7_grt.odb $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP)/7_grt.odb $(TOP_SLICE_VIEWS) flow/scripts/route.tcl $(TOP_BACKEND))

$(TOP_STAMP)/eco.sha256: $(TOP)/8_route.odb $(TOP_SLICE_VIEWS) $(SLICE)/final.gds FORCE
	$(call content_stamp,$(TOP)/8_route.odb $(TOP_SLICE_VIEWS) $(SLICE)/final.v $(SLICE)/final_SS.spef $(SLICE)/final_FF.spef flow/scripts/extract.tcl flow/scripts/flat_timing.tcl flow/scripts/eco_flat_hold.tcl flow/scripts/eco_port_gate.tcl flow/scripts/eco_clock.tcl flow/scripts/eco_slew.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl $(TOP_BACKEND))

$(TOP_STAMP)/vt.sha256: $(TOP)/8_eco.odb $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP)/8_eco.odb $(TOP_SLICE_VIEWS) flow/scripts/extract.tcl flow/scripts/eco_vt.tcl $(TOP_BACKEND))

$(TOP_STAMP)/final.sha256: $(TOP)/8_eco_vt.odb $(SLICE)/final.gds $(TOP_SLICE_VIEWS) FORCE
	$(call content_stamp,$(TOP)/8_eco_vt.odb $(SLICE)/final.gds $(TOP_SLICE_VIEWS) flow/scripts/final.tcl flow/scripts/stream.py $(TOP_BACKEND))

# ----------------------------------------------------------------------------
# Slice views, one corner a session
# ----------------------------------------------------------------------------
TOP_ABSTRACT = SLICE_DB=$(TOP_SLICE_DB) SLICE_SDC=$(TOP_SLICE_SDC) VIEW_DIR=$(TOP_VIEWS) \
               $(if $(TOP_SLICE_SPEF),SLICE_SPEF=$(TOP_SLICE_SPEF)) $(if $(TOP_SLICE_TREE),SLICE_TREE=1)

$(TOP_VIEWS)/bcenc_slice.lef $(TOP_VIEWS)/bcenc_slice_SS.lib &: $(TOP_STAMP)/views.sha256
	@mkdir -p $(TOP_LOG)
	$(RUN) $(TOP_LOG)/0_views_SS.time env $(TOP_ABSTRACT) CORNER=SS WRITE_LEF=1 \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/0_views_SS.log flow/scripts/top_abstract.tcl > /dev/null

$(TOP_VIEWS)/bcenc_slice_%.lib: $(TOP_STAMP)/views.sha256
	@mkdir -p $(TOP_LOG)
	$(RUN) $(TOP_LOG)/0_views_$*.time env $(TOP_ABSTRACT) CORNER=$* \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/0_views_$*.log flow/scripts/top_abstract.tcl > /dev/null

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(TOP)/1_synth.v: $(TOP_STAMP)/synth.sha256
	@mkdir -p $(TOP_LOG)
	$(RUN) $(TOP_LOG)/1_synth.time $(YOSYS) -q -l $(TOP_LOG)/1_synth.log -c flow/scripts/top_synth.tcl > /dev/null

$(TOP)/2_floorplan.odb: $(TOP_STAMP)/floorplan.sha256
	$(RUN) $(TOP_LOG)/2_floorplan.time $(TOP_OPENROAD) -log $(TOP_LOG)/2_floorplan.log flow/scripts/top_floorplan.tcl > /dev/null

$(TOP)/3_pdn.odb: $(TOP_STAMP)/pdn.sha256
	$(RUN) $(TOP_LOG)/3_pdn.time $(TOP_OPENROAD) -log $(TOP_LOG)/3_pdn.log flow/scripts/top_pdn.tcl > /dev/null

# The layout picture needs the GUI library without a display.
$(TOP)/4_place.odb: $(TOP_STAMP)/place.sha256
	$(RUN) $(TOP_LOG)/4_place.time env QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/4_place.log flow/scripts/top_place.tcl > /dev/null

$(TOP)/5_scan.odb: $(TOP_STAMP)/scan.sha256
	$(RUN) $(TOP_LOG)/5_scan.time env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/5_scan.log flow/scripts/scan_stitch.tcl > /dev/null

$(TOP)/6_cts.odb: $(TOP_STAMP)/cts.sha256
	$(RUN) $(TOP_LOG)/6_cts.time env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/6_cts.log flow/scripts/top_cts.tcl > /dev/null

$(TOP)/7_grt.odb: $(TOP_STAMP)/grt.sha256
	$(RUN) $(TOP_LOG)/7_grt.time env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/7_grt.log flow/scripts/top_grt.tcl > /dev/null

$(TOP)/8_route.odb: $(TOP_STAMP)/route.sha256
	$(RUN) $(TOP_LOG)/8_route.time env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/8_route.log flow/scripts/route.tcl > /dev/null

# The repair stage's flat timing of the routed top at one corner, which
# lists the endpoints under 20 ps that slices feed (eco_flat_hold.tcl)
eco_flat_hold_settings = FLAT_TOP_NETLIST=$(TOP)/8_eco_before.v FLAT_TOP_SPEF=$(TOP)/8_eco_before.spef \
  FLAT_SLICE_NETLIST=$(SLICE)/final.v FLAT_SLICE_SPEF=$(SLICE)/final_$(1).spef FLAT_SPEF_OPTIONAL=0 \
  FLAT_HOLD_OUT=$(TOP)/8_eco_flat_hold_$(1).txt FLAT_HOLD_BELOW=20

$(TOP)/8_eco.odb: $(TOP_STAMP)/eco.sha256
	env LEVEL=top EXTRACT_DB=$(TOP)/8_route.odb EXTRACT_SPEF=$(TOP)/8_eco_before.spef \
	  EXTRACT_VERILOG=$(TOP)/8_eco_before.v \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco_extract.log flow/scripts/extract.tcl > /dev/null
	rm -f $(TOP)/8_eco_flat_hold_SS.txt $(TOP)/8_eco_flat_hold_FF.txt
	-$(call flat_command,func,SS,$(TOP_LOG)/8_eco_flat_hold_SS.log,$(call eco_flat_hold_settings,SS))
	-$(call flat_command,func,FF,$(TOP_LOG)/8_eco_flat_hold_FF.log,$(call eco_flat_hold_settings,FF))
	test -s $(TOP)/8_eco_flat_hold_SS.txt && test -s $(TOP)/8_eco_flat_hold_FF.txt
	env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco_gate.log flow/scripts/eco_port_gate.tcl > /dev/null
	env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco_clock.log flow/scripts/eco_clock.tcl > /dev/null
	env LEVEL=top ECO_FLAT_HOLD=$(TOP)/8_eco_flat_hold_SS.txt \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco_slew.log flow/scripts/eco_slew.tcl > /dev/null
	$(RUN) $(TOP_LOG)/8_eco.time env LEVEL=top ECO_FLAT_HOLD=$(TOP)/8_eco_flat_hold_FF.txt \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco.log flow/scripts/eco.tcl > $(TOP_LOG)/8_eco.out

# Last hold misses below the port clock gates, by flavour swap on the
# routed database (eco_vt.tcl)
$(TOP)/8_eco_vt.odb: $(TOP_STAMP)/vt.sha256
	env LEVEL=top EXTRACT_DB=$(TOP)/8_eco.odb EXTRACT_SPEF=$(TOP)/8_eco_vt_before.spef \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco_vt_extract.log flow/scripts/extract.tcl > /dev/null
	$(RUN) $(TOP_LOG)/8_eco_vt.time env LEVEL=top \
	  $(TOP_OPENROAD) -log $(TOP_LOG)/8_eco_vt.log flow/scripts/eco_vt.tcl > /dev/null

$(TOP)/final.gds: $(TOP_STAMP)/final.sha256
	$(RUN) $(TOP_LOG)/9_final.time env LEVEL=top $(TOP_OPENROAD) -log $(TOP_LOG)/9_final.log flow/scripts/final.tcl > /dev/null
	$(RUN) $(TOP_LOG)/9_stream.time python3 flow/scripts/stream.py $(TOP)/final.def $@.new bcenc_top \
	  $(TOP_VIEWS)/bcenc_slice.lef $(SLICE)/final.gds > $(TOP_LOG)/9_stream.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Bump feed points for sign-off
# ----------------------------------------------------------------------------
# The generated file is committed, so that a sign-off run of a checkout
# reads the feed points of the grid that its scripts build.
.PHONY: top-bumps
top-bumps: signoff/bcenc_top.power.toml

signoff/bcenc_top.power.toml: $(TOP)/3_pdn.odb flow/scripts/bump_sources.tcl
	$(TOP_OPENROAD) -log $(TOP_LOG)/3_bumps.log flow/scripts/bump_sources.tcl > /dev/null

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
.PHONY: top-pictures
top-pictures: $(TOP)/reports/7_grt_congestion.png $(TOP)/reports/final.png

$(TOP)/reports/7_grt_congestion.png: $(TOP)/7_grt.odb flow/scripts/picture_db.tcl
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_CONGESTION=1 $(PICTURE)

$(TOP)/reports/final.png: $(TOP)/final.gds flow/scripts/picture_db.tcl
	PICTURE_DB=$(TOP)/final.odb PICTURE_PNG=$@ $(PICTURE)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
top-check: $(TOP)/4_place.odb
	CHECK_DB=$(TOP)/4_place.odb $(TOP_OPENROAD) -log $(TOP_LOG)/check_floorplan.log flow/scripts/check_floorplan_top

top-clean:
	rm -rf $(TOP)
