# TOOLS
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  $$tool --version | head -1; \
	done

# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# The SRAM master of every bank; a configuration may name another.
SRAM_MASTER ?= fakeram7_256x32
SYNTH_VTS ?= R L
slow_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)VT_SS_nldm_*.lib*))
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(call slow_libs,$(vt))) $(LIB_DIR)/$(SRAM_MASTER).lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef

# SYNTHESIS
# Barred: the weak xp cells as the platform bars them, scan flops (swapped in after the
# floorplan), flops without a scan twin, latches, and clock gates other than the ICGx1 that the
# RTL instantiates. DFFASRHQNx1 stays for the reset synchronizers, the only asynchronous flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPTS := tools/synth.tcl tools/synth_timing.tcl
# The default effort is the tool's own; a grade may name another.
SYNTH_EFFORT ?=
# CLOCK_GATE_MIN_BITS, where a configuration sets it, turns register enables of at least so many
# bits into ICGx1 clock gates; left empty, synthesis gates nothing beyond the RTL's own gates.
CLOCK_GATE_MIN_BITS ?=
SYNTH_SETTINGS = $(SYNTH_VERSION) vt=$(SYNTH_VTS) dont_use=$(SYNTH_DONT_USE)$(if $(SYNTH_EFFORT), effort=$(SYNTH_EFFORT))$(if $(CLOCK_GATE_MIN_BITS), gating=$(CLOCK_GATE_MIN_BITS))

# $(call synthesize,DIR,SDC[,RTL FILES])
synthesize = mkdir -p $(1); SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(2) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	SYNTH_RTL='$(or $(3),$(RTL_FILES))' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' gatesyn tools/synth.tcl 2>&1 | tee $(1)/synth.log; \
	if grep -q 'SDC-002' $(1)/synth.log; then echo "synthesis: a constraint was not applied (SDC-002 in $(1)/synth.log)"; exit 1; fi

# Timing of the synthesized netlist at the slow corner, before placement (no wires).
synth_timing = TIMING_TOP=$(TOP) TIMING_NETLIST=$(1) TIMING_SDC=$(2) TIMING_OUT=$(3) \
	TIMING_LIBS='$(SYNTH_LIBS)' laypnr -no_splash -threads $(THREADS) -exit tools/synth_timing.tcl \
	> $(3)/timing.log 2>&1

# EQUIVALENCE
# Every threshold voltage, since the layout may swap cells to another one.
EQUIVALENCE_LIBS := $(foreach vt,R L SL,$(call slow_libs,$(vt))) $(LIB_DIR)/$(SRAM_MASTER).lib
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIVALENCE_SCRIPTS := tools/eqcheck.sh
EQUIVALENCE_SETTINGS = $(SYNTH_VERSION) $(EQUIVALENCE_VERSION) wall=$(EQUIVALENCE_WALL_S) x=$(EQUIVALENCE_GOLDEN_X)
EQUIVALENCE_WALL_S ?= 3600
EQUIVALENCE_GOLDEN_X ?= free

# equivalent WORKDIR,NETLIST,HINTS,SCAN[,RTL FILES[,GOLDEN NETLIST]]
# With a golden netlist the RTL serves only for the SRAM boxes' ports, and no hints are given.
equivalent = EQ_TOP=$(TOP) EQ_LIBS='$(EQUIVALENCE_LIBS)' EQ_THREADS=$(THREADS) EQ_WALL_S=$(EQUIVALENCE_WALL_S) \
	EQ_GOLDEN_X=$(EQUIVALENCE_GOLDEN_X) EQ_GOLDEN=$(6) \
	EQ_SCAN=$(4) tools/eqcheck.sh $(1) $(2) '$(3)' -- $(or $(5),$(RTL_FILES)) 2>&1 | tee $(1).log

# The verdict line of a passed proof, kept beside the stamp.
equivalence_verdict = grep -h Verdict $(1)/eqcheck.log

# RTL against RTL with simulation models in place of boxes. The candidate is read as generic gates,
# which synthesis needs a library of some inverter, NAND and flip-flop for.
RTL_EQUIVALENCE_LIBS := $(foreach group,INVBUF SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
RTL_EQUIVALENCE_SCRIPTS := tools/eqcheck_rtl.sh tools/rtl_gates.tcl

# $(call rtl_equivalent,WORKDIR,GOLDEN FILES,CANDIDATE FILES,MODEL FILES)
rtl_equivalent = EQ_TOP=$(TOP) EQ_LIBS='$(RTL_EQUIVALENCE_LIBS)' EQ_THREADS=$(THREADS) EQ_WALL_S=$(EQUIVALENCE_WALL_S) \
	EQ_GOLDEN_RTL='$(2)' EQ_CANDIDATE_RTL='$(3)' EQ_MODELS='$(4)' tools/eqcheck_rtl.sh $(1) 2>&1 | tee $(1).log

rtl_equivalence_verdict = grep -h Verdict $(1)/translation/eqcheck.log $(1)/revision/eqcheck.log

# LAYOUT
-include tools/pnr.mk
-include tools/a1.mk

# CHECKS
include tools/checks.mk

# HAND-OFF
include tools/handoff.mk
