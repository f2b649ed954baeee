# DESIGN
export DESIGN_NAME = bfwc
export DESIGN_NICKNAME = bfwc
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bfwc.v
# The flow's SDC leaves scan_en and test_mode free; the placed timing report
# reads the functional one.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bfwc_flow.sdc
# The constraints take clk's period from BFWC_CLK_PERIOD_PS (the speed grade's), which the flow
# would otherwise look for as a number in the SDC.
export ABC_CLOCK_PERIOD_IN_PS = $(BFWC_CLK_PERIOD_PS)
export LAYOUT_SDC_FILE := $(SDC_FILE)
export FUNC_SDC_FILE ?= $(PROJECT_DIR)/constraints/bfwc_func.sdc
export CHECKED_SDC_FILES = $(LAYOUT_SDC_FILE) $(FUNC_SDC_FILE) $(PROJECT_DIR)/constraints/bfwc_shift.sdc

# SRAM MASTER
# Every bank is one SRAM master. The Makefile names the configuration's, and A0's stands when the
# flow runs without it.
export SRAM_MASTER ?= fakeram7_256x32
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# CORNERS
# Placement and its timing run at the slow corner, which sets the clock.
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT

# FLOORPLAN
# Core 346.032 x 81.0 um (6408 sites by 300 rows), sized for 52% after the scan
# swap and spare insertion at LANES = 3. The synthesized 8,816 um2 of cells grow
# by the factor seen on the four-lane netlist (10,487 to 12,326 um2 with SDFHx1
# flops, sizing, port buffers, taps and 2.6% spares) to about 10,360 um2. With the
# SRAMs (12 x 351.1 um2 by LEF) that is 14,575 um2, hence 28,030 um2 of core. The
# height leaves 37 um of logic below the SRAM row, and with 300 rows the SRAMs'
# top edge meets the core's with their M4 pins on track.
export CORE_AREA = 1.08 1.08 347.112 82.08
export DIE_AREA = 0 0 348.192 83.16
# The floorplan check holds the placed start to this figure within 1%.
export START_UTILIZATION_PCT = 52

# MACROS AND PINS
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -corner_avoidance 2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export SRAM_HALO = 2
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SRAM_CHANNEL_WIDTH = 14.04
export SRAM_PAIR_GAP = 4.104
export SRAM_ROW_X = 44.064

# SCAN SWAP, TAPS AND GRID
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 40
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl
export SCAN_CHAINS_CLK = 15
export SPARE_GRID = 36 28
export SPARE_SHARE = 0.025
export PIVOT_STAGE_PATTERN = u_pivot.input_*
export PIVOT_FLOOR_STAGE = u_pivot.input_d*
export PIVOT_FLOOR_FIELD = u_pivot.floor_q*

export SKIP_REPORT_METRICS = 1

# SPEED GRADE
# BFWC_GRADE comes from the Makefile: 900m for A0, 1g for the 1 GHz grade. At 1 GHz the pivot
# input stage no longer keeps the specification's 700 ps of setup slack at SS unaided (675 ps in
# the first run), so from the clock tree on the flow holds it there (flow/cts_post.tcl).
ifeq ($(BFWC_GRADE),1g)
export PIVOT_STAGE_RESERVE_PS = 700
GRADE_SETUP_SLACK_MARGIN = 40
# A few scan inputs end under the hold margin after routing (0.1 ps at FF in one run), so the
# grade's route stage ends with a hold ECO on the extracted design (flow/hold_eco.tcl).
export HOLD_ECO_MARGIN_PS = 20
export HOLD_ECO_ROUNDS = 2
export HOLD_ECO_BUFFER = BUFx2_ASAP7_75t_R
else
GRADE_SETUP_SLACK_MARGIN = 20
endif

# CORNERS FROM THE CLOCK TREE ON
# Floorplan and placement stay at SS alone. From the clock tree on, each repair
# sees SS and FF together, with the SRAM's only view in both, so that hold is
# mended at FF.
LATE_STAGE_GOALS = do-cts do-4_% do-route do-grt do-5_% do-finish do-final do-6_% \
  do-gds do-gds-merged do-klayout% run
ifneq ($(filter $(LATE_STAGE_GOALS),$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Repairs keep 20 ps in hand for extraction and for the block's place at the
# top. Without the setup margin a routed run read +17.8 ps. The SRAM's hold
# time of about 50 ps is part of its view, and its inputs take the buffers.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = $(GRADE_SETUP_SLACK_MARGIN)
endif

# CLOCK TREE
# The tree is built on the flow constraints with ideal port delays, then the
# constraints are read again with the tree in place, so that the port budgets
# count from the registers' mean arrival, and only then is timing repaired.
export SRAM_CLOCK_PIN = clk
export CTS_ARGS = -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global_post.tcl

# DETAILED ROUTE, FILL AND FINAL
# Fill cells without metal of their own go in after routing; decaps would need
# room from the routed wires.
override export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail_post.tcl
export POST_FILLCELL_TCL = $(FLOW_DIR)/fill_post.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl

# CONFIGURATION
# A configuration with a floorplan of its own (the compact derivative) overrides the settings
# above in flow/config_GRADE.mk.
-include $(FLOW_DIR)/config_$(BFWC_GRADE).mk
