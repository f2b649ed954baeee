# PLACE AND ROUTE
# laypnr runs the OpenROAD flow scripts' make flow in place of openroad. The
# layout's own scripts and settings are in flow/. Pictures and checks of the
# placed design run in openroad, which reads laypnr's layouts as DEF only.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= $(or $(THREADS),4)
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_WORK ?= $(CURDIR)/$(BUILD)/flow
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/bfwc/base
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# STAGES
# A configuration's own settings file, where it has one, is an input of every stage.
LAYOUT_CONFIG_FILES = flow/config.mk $(wildcard flow/config_$(GRADE).mk)

# Each stage's command redoes it unconditionally; the top-level Makefile
# decides when from the stage's inputs and settings. The flow copies the SDC
# into its results folder, where the files that it sources must lie beside it.
FLOORPLAN_OUTPUT = $(LAYOUT_RESULTS)/2_floorplan.odb
FLOORPLAN_INPUTS = $(LAYOUT_CONFIG_FILES) flow/pins.tcl flow/macros.tcl flow/scan_swap.tcl \
  flow/tapcell.tcl flow/pdn.tcl $(wildcard constraints/*.sdc) tools/pnr.mk
FLOORPLAN_SETTINGS = $(PNR_VERSION) threads=$(PNR_THREADS)
FLOORPLAN_COMMAND = mkdir -p $(LAYOUT_RESULTS) && cp constraints/*.sdc $(LAYOUT_RESULTS)/ && \
  $(LAYOUT_FLOW) do-yosys-canonicalize do-yosys do-1_synth do-floorplan

PLACE_OUTPUT = $(LAYOUT_RESULTS)/3_5_place_dp.def
PLACE_INPUTS = $(LAYOUT_CONFIG_FILES) flow/post_global_place.tcl flow/place_seed.tcl flow/spares.tcl flow/scan_stitch.tcl \
  flow/post_place.tcl $(wildcard constraints/*.sdc) tools/pnr.mk
PLACE_SETTINGS = $(PNR_VERSION) threads=$(PNR_THREADS)
PLACE_COMMAND = $(LAYOUT_FLOW) do-place

CTS_OUTPUT = $(LAYOUT_RESULTS)/4_cts.odb
CTS_INPUTS = $(LAYOUT_CONFIG_FILES) flow/cts_pre.tcl flow/cts_post.tcl flow/stage_report.tcl \
  $(wildcard constraints/*.sdc) tools/pnr.mk
CTS_SETTINGS = $(PNR_VERSION) threads=$(PNR_THREADS)
CTS_COMMAND = $(LAYOUT_FLOW) do-cts

# Global route, detailed route with antenna repair, and fill cells.
ROUTE_OUTPUT = $(LAYOUT_RESULTS)/5_route.odb
ROUTE_INPUTS = $(LAYOUT_CONFIG_FILES) flow/route_global_pre.tcl flow/route_global_post.tcl \
  flow/route_detail_post.tcl flow/hold_eco.tcl flow/fill_post.tcl \
  flow/stage_report.tcl $(wildcard constraints/*.sdc) tools/pnr.mk
ROUTE_SETTINGS = $(PNR_VERSION) threads=$(PNR_THREADS)
ROUTE_COMMAND = $(LAYOUT_FLOW) do-route

# Final report (DEF, netlist and SPEF, written before extraction), the GDS merge
# in KLayout, the hand-off copies, and the routed timing of each mode.
LAYOUT_FINAL = $(LAYOUT_WORK)/final
ROUTED_DEF = $(LAYOUT_FINAL)/bfwc.def
ROUTED_GDS = $(LAYOUT_FINAL)/bfwc.gds
ROUTED_NETLIST = $(LAYOUT_FINAL)/bfwc.v
ROUTED_SPEF = $(LAYOUT_FINAL)/bfwc.spef
GDS_OUTPUT = $(ROUTED_GDS)
GDS_INPUTS = $(LAYOUT_CONFIG_FILES) flow/final_post.tcl flow/routed_timing.tcl flow/stage_report.tcl \
  $(wildcard constraints/*.sdc) tools/pnr.mk
GDS_SETTINGS = $(PNR_VERSION) threads=$(PNR_THREADS)
GDS_COMMAND = $(LAYOUT_FLOW) do-finish do-gds && mkdir -p $(LAYOUT_FINAL) && \
  cp $(LAYOUT_RESULTS)/6_final.def $(ROUTED_DEF) && \
  cp $(LAYOUT_RESULTS)/6_final.v $(ROUTED_NETLIST) && \
  cp $(LAYOUT_RESULTS)/6_final.spef $(ROUTED_SPEF) && \
  $(call routed_timing,func) && $(call routed_timing,shift) && \
  cp $(LAYOUT_RESULTS)/6_final.gds $(ROUTED_GDS)

# $(call routed_timing,MODE): setup at SS and hold at FF on the extracted final
# design, in a session of its own for each mode.
routed_timing = TIMING_MODE=$(1) TIMING_SDC=$(CURDIR)/constraints/bfwc_$(1).sdc \
  TIMING_SPEF=$(ROUTED_SPEF) $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl \
  RUN_LOG_NAME_STEM=6_timing_$(1) > /dev/null

# The placed netlist has the chains stitched and no taps.
FLOW_NETLIST = $(LAYOUT_RESULTS)/3_place.v
FLOW_NETLIST_SCAN = 1
PLACED_DEF = $(LAYOUT_RESULTS)/3_5_place_dp.def
LAYOUT_CLEAN_COMMAND = rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports \
  $(LAYOUT_WORK)/objects $(LAYOUT_FINAL)

.PHONY: layout-floorplan layout-place layout-cts layout-route layout-gds layout-check \
  layout-picture layout-routed-picture layout-vt-picture

layout-floorplan:
	$(FLOORPLAN_COMMAND)

layout-place:
	$(PLACE_COMMAND)

layout-cts:
	$(CTS_COMMAND)

layout-route:
	$(ROUTE_COMMAND)

layout-gds:
	$(GDS_COMMAND)

# CHECKS AND PICTURE
layout-check:
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_START_DEF=$(LAYOUT_RESULTS)/3_3_place_gp.def \
	  LAYOUT_CONFIG='$(addprefix $(CURDIR)/,$(LAYOUT_CONFIG_FILES))' \
	  openroad -no_splash -no_init -threads $(PNR_THREADS) -exit $(CURDIR)/flow/check_floorplan.tcl

# The compact derivative's, the low-power revision's and the parity derivative's pictures carry
# their names; A0's and the grade's keep theirs.
PICTURE_SUFFIX = $(if $(filter compact lp parity,$(GRADE)),_$(GRADE))

layout-picture:
	mkdir -p doc
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PICTURE=$(CURDIR)/doc/placed$(PICTURE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui $(CURDIR)/flow/picture.tcl

# The routed layout coloured by threshold voltage, one picture for each grade.
VT_PICTURE ?= doc/routed_vt_$(if $(filter 1g compact lp parity,$(GRADE)),$(GRADE),a0).png

layout-vt-picture:
	mkdir -p doc
	LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_PICTURE=$(CURDIR)/$(VT_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui $(CURDIR)/flow/vt_picture.tcl

layout-routed-picture:
	mkdir -p doc
	LAYOUT_DEF=$(ROUTED_DEF) LAYOUT_PICTURE=$(CURDIR)/doc/routed$(PICTURE_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui $(CURDIR)/flow/routed_picture.tcl
