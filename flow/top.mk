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

# The slice views come from the slice's placed database until its routed
# database exists. A routed source also names its SPEF.
TOP_SLICE_DB   ?= $(BUILD)/bcenc_slice/4_place.odb
TOP_SLICE_SDC  ?= flow/constraints/bcenc_slice.func.sdc
TOP_SLICE_SPEF ?=

TOP_THREADS  := 4
TOP_OPENROAD  = $(OPENROAD) -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top top-views top-synth top-floorplan top-pdn top-place top-check top-clean
top: top-place
top-views:     $(TOP_VIEWS)/bcenc_slice.lef $(TOP_VIEWS)/bcenc_slice_SS.lib \
               $(TOP_VIEWS)/bcenc_slice_TT.lib $(TOP_VIEWS)/bcenc_slice_FF.lib
top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
$(TOP_STAMP)/views.sha256: $(TOP_SLICE_DB) FORCE
	$(call content_stamp,$(TOP_SLICE_DB) $(TOP_SLICE_SDC) $(TOP_SLICE_SPEF) flow/scripts/top_abstract.tcl $(TOP_SETTINGS))

$(TOP_STAMP)/synth.sha256: $(TOP_VIEWS)/bcenc_slice_SS.lib FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_VIEWS)/bcenc_slice_SS.lib flow/scripts/top_synth.tcl flow/scripts/scan_map.v $(TOP_SETTINGS))

$(TOP_STAMP)/floorplan.sha256: $(TOP)/1_synth.v $(TOP_VIEWS)/bcenc_slice.lef FORCE
	$(call content_stamp,$(TOP)/1_synth.v $(TOP_VIEWS)/bcenc_slice.lef flow/scripts/top_floorplan.tcl $(TOP_SETTINGS))

$(TOP_STAMP)/pdn.sha256: $(TOP)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP)/2_floorplan.odb flow/scripts/top_pdn.tcl $(TOP_SETTINGS))

$(TOP_STAMP)/place.sha256: $(TOP)/3_pdn.odb FORCE
	$(call content_stamp,$(TOP)/3_pdn.odb flow/scripts/top_place.tcl $(TOP_SETTINGS) $(TOP_FUNC_SDC))

# ----------------------------------------------------------------------------
# Slice views, one corner a session
# ----------------------------------------------------------------------------
TOP_ABSTRACT = SLICE_DB=$(TOP_SLICE_DB) SLICE_SDC=$(TOP_SLICE_SDC) VIEW_DIR=$(TOP_VIEWS) \
               $(if $(TOP_SLICE_SPEF),SLICE_SPEF=$(TOP_SLICE_SPEF))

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

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
top-check: $(TOP)/4_place.odb
	CHECK_DB=$(TOP)/4_place.odb $(TOP_OPENROAD) -log $(TOP_LOG)/check_floorplan.log flow/scripts/check_floorplan_top

top-clean:
	rm -rf $(TOP)
