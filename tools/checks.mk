# OWN CHECKS
# CHECK_STAGE (placed, cts or routed) picks the design that the checks read: the routed one once
# the layout include names it, else the placed one. CHECK_NETLIST, CHECK_DEF and CHECK_DB can
# also be given alone. The file guards itself because it may be read twice (included by tools.mk
# and named with -f).
ifndef CHECKS_MAKEFILE
CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
.PHONY: own-checks scan-check reset-check slvt-check clock-check pivot-check hold-report hold-classes setup-classes \
  own-checks-a1 spare-check layer-check route-check

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
LAYOUT_REPORTS = $(subst /results/,/reports/,$(LAYOUT_RESULTS))

CHECK_STAGE ?= $(if $(ROUTED_DEF),routed,placed)
stage_netlist.placed = $(FLOW_NETLIST)
stage_netlist.routed = $(ROUTED_NETLIST)
stage_def.placed = $(PLACED_DEF)
stage_def.routed = $(ROUTED_DEF)
stage_database.placed = $(PLACED_DEF)
stage_database.cts = $(CTS_OUTPUT)
stage_database.routed = $(ROUTED_DEF)
stage_spef.routed = $(ROUTED_SPEF)
stage_tree.placed = 0
stage_tree.cts = 1
stage_tree.routed = 1
CHECK_NETLIST ?= $(stage_netlist.$(CHECK_STAGE))
CHECK_DEF ?= $(stage_def.$(CHECK_STAGE))
CHECK_DB ?= $(stage_database.$(CHECK_STAGE))
CHECK_SPEF ?= $(stage_spef.$(CHECK_STAGE))
CHECK_CLOCK_TREE ?= $(or $(stage_tree.$(CHECK_STAGE)),0)
CHECK_OUT ?= $(CHECKS_DIR)/$(CHECK_STAGE)

# $(call need,FILE,CHECK NAME)
need = test -s $(1) || { echo "$(2) FAIL: $(1) does not exist"; exit 1; }

# SIMULATION MODELS
# The kit's RVT models, written again for LVT and SLVT, with the project's clock gate and SRAM.
CELL_KIT := $(PLATFORM_DIR)/verilog/stdcell
OWN_MODELS := tb/models/$(SRAM_MASTER).sv tb/models/ICGx1_ASAP7_75t_R.sv
CELL_MODELS := $(CHECKS_DIR)/cells.v
SIM_MODELS = $(CELL_MODELS) $(OWN_MODELS)

$(CELL_MODELS): scripts/cell_models.py $(OWN_MODELS) $(wildcard $(CELL_KIT)/*.v)
	mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit $(CELL_KIT) --own $(OWN_MODELS) --output $@

# Four-state simulation with the cells' timing off: every net starts unknown.
FOUR_STATE_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# $(call simulate,LOG,VERDICT PREFIX,ARGUMENTS)
# The bench prints its own PASS or FAIL line; a run that ends without one fails.
define simulate
$(FOUR_STATE_SIM) $(3) > $(1) 2>&1 || true; \
grep -v ': warning: \|^poppy: warning: ' $(1) | tail -n 40; \
grep -q '^$(2) PASS' $(1) || { grep -q '^$(2) FAIL' $(1) || echo "$(2) FAIL: the simulation ended without a verdict (see $(1))"; exit 1; }
endef

# SCAN SHIFT
# The chains are traced in the netlist against the layout's chain order, which gives each
# chain's length and scan_out polarity, and then flushed in simulation. Shifting drives the
# banks' ports at random, so the run tells the SRAM model to let reads of unwritten words pass
# (+sram_unwritten_reads); the parity derivative's model stops at such a read otherwise, and A0's
# ignores the option.
CHAIN_REPORT ?= $(LAYOUT_REPORTS)/scan_chains.txt
SCAN_SEED ?= 1

scan-check: $(CELL_MODELS)
	@$(call need,$(CHECK_NETLIST),SCAN SHIFT)
	@$(call need,$(CHAIN_REPORT),SCAN SHIFT)
	@mkdir -p $(CHECK_OUT)
	@echo "scan shift: $(CHECK_NETLIST)"
	@python3 scripts/scan_chains.py --netlist $(CHECK_NETLIST) --models $(SIM_MODELS) \
	  --report $(CHAIN_REPORT) --arguments $(CHECK_OUT)/chains.args \
	  || { echo "SCAN SHIFT FAIL: the chains do not trace"; exit 1; }
	@$(call simulate,$(CHECK_OUT)/scan.log,SCAN SHIFT,$(SIM_MODELS) $(CHECK_NETLIST) \
	  tb/scan/bfwc_scan_tb.sv --top bfwc_scan_tb --seed $(SCAN_SEED) +seed=$(SCAN_SEED) +sram_unwritten_reads \
	  -f $(CHECK_OUT)/chains.args)

# RESET
# Both resets at the specification's minimum from an unknown start, on the synthesized netlist
# and on the layout's.
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)
RESET_NS ?= 50
RESET_SEED ?= 1

reset-check: $(CELL_MODELS)
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	for netlist in $(RESET_NETLISTS); do \
	  log=$(CHECK_OUT)/reset_$$(basename $$netlist .v).log; \
	  echo "reset: $$netlist"; \
	  ( $(call need,$$netlist,RESET X); \
	    $(call simulate,$$log,RESET X,$(SIM_MODELS) $$netlist tb/reset/bfwc_reset_tb.sv \
	      --top bfwc_reset_tb --seed $(RESET_SEED) +seed=$(RESET_SEED) +reset_ns=$(RESET_NS)) ) \
	    || failed="$$failed $$netlist"; \
	done; \
	if [ -n "$$failed" ]; then echo "RESET CHECK FAIL:$$failed"; exit 1; fi; \
	echo "RESET CHECK PASS: $(RESET_NETLISTS)"

# SLVT SHARE
# The specification's limit on SLVT cells, as a share of the placed standard cells.
SLVT_LIMIT_PCT ?= 28

slvt-check:
	@python3 scripts/slvt_share.py --def $(CHECK_DEF) --limit $(SLVT_LIMIT_PCT)

# TIMING
# Both timing checks run in the layout tool at the slow corner, with the derates of the SDC.
CHECK_TIMER = laypnr -no_splash -threads $(CHECK_THREADS) -exit
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
CHECK_LIBS = $(foreach vt,R L SL,$(call slow_libs,$(vt))) $(LIB_DIR)/$(SRAM_MASTER).lib
CHECK_SDC ?= $(FUNC_SDC)

# $(call time_design,SCRIPT,REPORT,LOG,VERDICT PREFIX,SETTINGS)
define time_design
CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
  CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS)' CHECK_SDC=$(CHECK_SDC) \
  CHECK_PLATFORM=$(PLATFORM_DIR) CHECK_REPORT=$(2) $(5) \
  $(CHECK_TIMER) $(1) > $(3) 2>&1 || true; \
grep -v '^\[INFO\|^read \|^$$' $(3) | tail -n 20; \
grep -q '^$(4) PASS' $(3) || { grep -q '^$(4) FAIL' $(3) || echo "$(4) FAIL: the timer ended without a verdict (see $(3))"; exit 1; }
endef

# CLOCK TREE
# Insertion delay and skew of each clock, and the registers on port paths within the larger of
# 5% of the period and 30 ps of the mean arrival.
CLOCK_WINDOW_PERCENT ?= 5
CLOCK_WINDOW_PS ?= 30

clock-check:
	@mkdir -p $(CHECK_OUT)
	@echo "clock tree: $(CHECK_DB)"
	@$(call time_design,scripts/clock_tree.tcl,$(CHECK_OUT)/port_registers.txt,$(CHECK_OUT)/clock.log,CLOCK TREE,\
	  CLOCK_WINDOW_PERCENT=$(CLOCK_WINDOW_PERCENT) CLOCK_WINDOW_PS=$(CLOCK_WINDOW_PS))

# PIVOT INPUT STAGE
# Setup slack into the stage that the respin's pivot floor feeds.
PIVOT_STAGE ?= u_pivot.input_*
PIVOT_SLACK_PS ?= 700

pivot-check:
	@mkdir -p $(CHECK_OUT)
	@echo "pivot input stage: $(CHECK_DB)"
	@$(call time_design,scripts/pivot_slack.tcl,$(CHECK_OUT)/pivot_paths.txt,$(CHECK_OUT)/pivot.log,PIVOT SLACK,\
	  PIVOT_STAGE='$(PIVOT_STAGE)' PIVOT_SLACK_PS=$(PIVOT_SLACK_PS))
	@sed -n 's/^PIVOT SLACK PASS: \([-0-9.]*\) ps.*/pivot_stage_slack_ps=\1/p' $(CHECK_OUT)/pivot.log \
	  > $(CHECK_OUT)/pivot_figure.txt

# HOLD ENDPOINTS
# The worst hold endpoints at FF by class, for the records; a report, not a check.
HOLD_COUNT ?= 10

hold-report:
	@mkdir -p $(CHECK_OUT)
	@echo "hold endpoints at FF: $(CHECK_DB)"
	@$(call time_design,scripts/hold_endpoints.tcl,$(CHECK_OUT)/hold_endpoints.txt,$(CHECK_OUT)/hold.log,HOLD ENDPOINTS,\
	  HOLD_COUNT=$(HOLD_COUNT) CHECK_LIBS='$(call handoff_libs,FF)')
	@cat $(CHECK_OUT)/hold_endpoints.txt

# HOLD BUFFERS BY CLASS
# The repair's hold buffers of the routed layout at FF, each with the endpoint that it serves, by
# mode and by the clock gates of the launching and capturing registers, with every scan hop and
# the clock arrival of gated and ungated sinks; a report, not a check. CHECK_SDC picks the mode.
HOLD_BUFFER_PATTERN ?= ^hold[0-9]+$$
HOLD_CLASS_MODE ?= $(patsubst bfwc_%.sdc,%,$(notdir $(CHECK_SDC)))

hold-classes:
	@mkdir -p $(CHECK_OUT)
	@echo "hold buffers by class at FF ($(HOLD_CLASS_MODE)): $(CHECK_DB)"
	@$(call time_design,scripts/hold_buffer_classes.tcl,$(CHECK_OUT)/hold_classes_$(HOLD_CLASS_MODE).txt,\
	  $(CHECK_OUT)/hold_classes_$(HOLD_CLASS_MODE).log,HOLD BUFFER CLASSES,\
	  HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' CHECK_LIBS='$(call handoff_libs,FF)')

# SETUP ENDPOINTS BY CLASS
# Every setup endpoint at SS within SETUP_CLASS_MARGIN_PS of failing, grouped by unit and path
# kind, for the closure records; a report, not a check.
SETUP_CLASS_MARGIN_PS ?= 20

setup-classes:
	@mkdir -p $(CHECK_OUT)
	@echo "setup endpoints by class: $(CHECK_DB)"
	@$(call time_design,scripts/setup_classes.tcl,$(CHECK_OUT)/setup_classes.txt,$(CHECK_OUT)/setup_classes.log,SETUP CLASSES,\
	  SETUP_CLASS_MARGIN_PS=$(SETUP_CLASS_MARGIN_PS))

# RESPIN A1
# The same checks on A1's routed layout, with the floor in the pivot stage and a slack target
# of its own there, and the respin's own: the spares used by each change and those left, the
# layers below V1 against A0's GDS, the wiring of other nets against A0's DEF, and the two
# equivalence proofs that take A1's routed netlist to A1's RTL (make equivalence-a1).
A1_PIVOT_SLACK_PS ?= 0
A1_SPARE_FIGURES = $(A1_ECO_DIR)/spare_figures.txt
A1_CHECKS = scan-check reset-check slvt-check clock-check pivot-check spare-check layer-check route-check equivalence-a1
A1_CHECK_VARIABLES = CHECK_STAGE=a1 CHECK_NETLIST=$(A1_NETLIST) CHECK_DEF=$(A1_DEF) CHECK_DB=$(A1_DEF) \
  CHECK_SPEF=$(A1_SPEF) CHECK_CLOCK_TREE=1 CHECK_OUT=$(CHECKS_DIR)/a1 \
  RESET_NETLISTS='$(A1_SYNTH_NETLIST) $(A1_NETLIST)' PIVOT_SLACK_PS=$(A1_PIVOT_SLACK_PS)

spare-check:
	@$(call need,$(A1_NETLIST),SPARE COUNT)
	@python3 scripts/a1_spare_count.py --start $(ROUTED_NETLIST) --final $(A1_NETLIST) --figures $(A1_SPARE_FIGURES) \
	  --clusters $(A1_ECO_DIR)/spares_left.csv

# KLayout's Python module comes with the interpreter that PYTHON_EXE names.
layer-check:
	@test -n "$(PYTHON_EXE)" || { echo "LAYER CHECK FAIL: PYTHON_EXE names no interpreter with KLayout"; exit 1; }
	@$(call need,$(A1_GDS),LAYER CHECK)
	@$(PYTHON_EXE) scripts/a1_layer_check.py $(ROUTED_GDS) $(A1_GDS)

route-check:
	@$(call need,$(A1_DEF),ROUTE COMPARE)
	@python3 scripts/a1_route_compare.py $(ROUTED_DEF) $(A1_DEF)

own-checks-a1:
	@failed=""; \
	for check in $(A1_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECKS_MAKEFILE) $$check \
	    $(A1_CHECK_VARIABLES) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "A1 OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "A1 OWN CHECKS PASS"

own-checks:
	@failed=""; \
	for check in scan-check reset-check slvt-check clock-check pivot-check equivalence-final; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(CHECKS_MAKEFILE) $$check \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
endif
