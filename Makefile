TOP := bfwc
THREADS ?= 4

# CONFIGURATIONS
# GRADE picks the configuration: the clk period, the build folder, the synthesized netlist, the
# floorplan settings and the sign-off configuration. The default, 900m, builds A0 and its respin
# A1 at 900 MHz in build/. GRADE=1g builds the 1 GHz speed grade bfwc_1g from the same RTL,
# floorplan and pins in build/1g. GRADE=compact lays out A0's synthesized netlist again in the
# smaller outline of the compact derivative bfwc_compact in build/compact. GRADE=lp builds the
# low-power revision bfwc_lp from its own design file (A0's RTL with the patches of lp/ applied, in
# a copy under build/lp/src) in A0's outline and pins in build/lp. GRADE=parity builds the parity
# derivative bfwc_parity from its own design file (A0's RTL and bench with the patches of parity/
# applied, in a copy under build/parity/src), with 256x34 SRAMs, in build/parity. The top-level targets signoff-1g,
# signoff-compact, signoff-lp, the hand-off targets and ci run the others as makes of their own. The period reaches the constraints through BFWC_CLK_PERIOD_PS in every session that make
# starts; each sign-off configuration sets it for its modes.
GRADE ?= 900m
grade_period.900m := 1111
grade_period.1g := 1000
grade_period.compact := 1111
grade_period.lp := 1111
grade_period.parity := 1111
grade_build.900m := build
grade_build.1g := build/1g
grade_build.compact := build/compact
grade_build.lp := build/lp
grade_build.parity := build/parity
grade_signoff.900m := signoff/bfwc.toml
grade_signoff.1g := signoff/bfwc_1g.toml
grade_signoff.compact := signoff/bfwc_compact.toml
grade_signoff.lp := signoff/bfwc_lp.toml
grade_signoff.parity := signoff/bfwc_parity.toml
grade_design.lp := design_lp.json
grade_design.parity := design_parity.json
# The SRAM master of every bank, which synthesis, equivalence and the checks read the views of.
grade_sram.parity := fakeram7_256x34
# The revision gates registers whose enables hold 7 bits or more, the least that takes in the
# column exponents of the sequencer (runs/lp_02_closure.rst).
grade_clock_gate_bits.lp := 7
# The grade's synthesis runs at high effort, which met the period with 2.6% fewer cells than the
# default and routed 4 ps better (runs/grade_1g_02_closure.rst); A0 keeps the default.
grade_synth_effort.1g := high
# The compact derivative takes A0's synthesized netlist as it is.
grade_synth_dir.compact := build/synth
ifeq ($(grade_period.$(GRADE)),)
$(error GRADE is 900m, 1g, compact, lp or parity, not $(GRADE))
endif
export BFWC_GRADE := $(GRADE)
export BFWC_CLK_PERIOD_PS := $(grade_period.$(GRADE))
BUILD := $(grade_build.$(GRADE))
SIGNOFF_CONFIG := $(grade_signoff.$(GRADE))
SYNTH_EFFORT := $(grade_synth_effort.$(GRADE))
CLOCK_GATE_MIN_BITS := $(grade_clock_gate_bits.$(GRADE))
export SRAM_MASTER := $(or $(grade_sram.$(GRADE)),fakeram7_256x32)
# The grade's pins are A0's, read from A0's placed layout, which is built first. The compact
# derivative keeps each pin's edge, layer and order from A0's routed layout.
grade_pin_source.1g := build/flow/results/asap7/bfwc/base/3_5_place_dp.def
grade_pin_source.compact := build/flow/final/bfwc.def
grade_pin_source.lp := build/flow/results/asap7/bfwc/base/3_5_place_dp.def
grade_pin_source.parity := build/flow/results/asap7/bfwc/base/3_5_place_dp.def
export PIN_SOURCE_DEF := $(if $(grade_pin_source.$(GRADE)),$(CURDIR)/$(grade_pin_source.$(GRADE)))
GRADE_1G = $(MAKE) --no-print-directory GRADE=1g
GRADE_COMPACT = $(MAKE) --no-print-directory GRADE=compact
GRADE_LP = $(MAKE) --no-print-directory GRADE=lp
GRADE_PARITY = $(MAKE) --no-print-directory GRADE=parity

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth equivalence equivalence-synth equivalence-final model-check floorplan place cts route gds \
	early sim signoff signoff-a0 signoff-a1 signoff-1g signoff-grade ci clean tools-check a1-sources synth-a1 a1 equivalence-a1 FORCE

all: synth

# SOURCES
# The file list of the configuration's design file, package first; the folder's files until that
# exists.
DESIGN_FILE := $(or $(grade_design.$(GRADE)),design.json)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/bfwc_pkg.sv $(filter-out rtl/bfwc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
FUNC_SDC := constraints/bfwc_func.sdc
FUNC_CONSTRAINTS := $(FUNC_SDC) constraints/bfwc_common.sdc

# CONTENT STAMPS
# A stage is redone when the content of its inputs or its settings change, never for their dates
# alone: each output depends on a stamp beside it that is rewritten only when the digest of its
# inputs and settings changes. Only contents count, not paths, so a fresh clone elsewhere redoes
# nothing whose inputs are the same.
# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(sort $(2)) | cut -c1-64; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:

include tools/tools.mk

ifneq ($(PIN_SOURCE_DEF),)
FLOORPLAN_INPUTS += $(PIN_SOURCE_DEF)

$(PIN_SOURCE_DEF):
	@echo "A0's layout $@ does not exist: build A0 first (make place, or make gds)"; exit 1
endif

# SYNTHESIS
SYNTH_DIR := $(or $(grade_synth_dir.$(GRADE)),$(BUILD)/synth)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

# The layout flow reads the grade's netlist.
export SYNTH_NETLIST_FILES := $(CURDIR)/$(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_NETLIST).inputs
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC))
	$(call synth_timing,$@,$(FUNC_SDC),$(SYNTH_DIR))

$(SYNTH_NETLIST).inputs: FORCE
	$(call stamp,$@,$(RTL_FILES) $(FUNC_CONSTRAINTS) $(SYNTH_SCRIPTS) $(SYNTH_LIBS),$(SYNTH_SETTINGS) period=$(BFWC_CLK_PERIOD_PS))

# LOW-POWER REVISION SOURCES
# The revision's sources are A0's with the patches of lp/ applied, in a copy under its build
# folder, so that rtl/ still builds A0 byte for byte.
LP_SRC := $(grade_build.lp)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_SOURCES := $(LP_SRC)/applied
.PHONY: lp-sources
lp-sources: $(LP_SOURCES)

$(LP_SOURCES): $(LP_SOURCES).inputs
	rm -rf $(LP_SRC)/rtl
	mkdir -p $(LP_SRC)
	cp -r rtl $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(LP_SOURCES).inputs: FORCE
	$(call stamp,$@,$(shell find rtl -type f) $(LP_PATCHES),)

ifeq ($(GRADE),lp)
$(SYNTH_NETLIST).inputs: $(LP_SOURCES)
endif

# PARITY DERIVATIVE SOURCES
# The derivative's RTL and bench are A0's with the patches of parity/ applied to a copy under its
# build folder, the RTL's patches first, so that rtl/ and tb/ still build A0.
PARITY_SRC := $(grade_build.parity)/src
PARITY_RTL_PATCHES := $(sort $(wildcard parity/*_rtl.patch))
PARITY_PATCHES := $(PARITY_RTL_PATCHES) $(sort $(filter-out $(PARITY_RTL_PATCHES),$(wildcard parity/*.patch)))
PARITY_SOURCES := $(PARITY_SRC)/applied
.PHONY: parity-sources
parity-sources: $(PARITY_SOURCES)

$(PARITY_SOURCES): $(PARITY_SOURCES).inputs
	rm -rf $(PARITY_SRC)/rtl $(PARITY_SRC)/tb
	mkdir -p $(PARITY_SRC)
	cp -r rtl tb $(PARITY_SRC)/
	for patch in $(PARITY_PATCHES); do patch -s -p1 -d $(PARITY_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(PARITY_SOURCES).inputs: FORCE
	$(call stamp,$@,$(shell find rtl tb -type f) $(PARITY_PATCHES),)

ifeq ($(GRADE),parity)
$(SYNTH_NETLIST).inputs: $(PARITY_SOURCES)
endif

# LAYOUT
# The layout's own make include gives each stage STAGE_OUTPUT, STAGE_INPUTS, STAGE_SETTINGS and
# STAGE_COMMAND. Each stage also takes the output of the one before.
# $(call layout_stage,TARGET,PREFIX,PREVIOUS OUTPUT)
define layout_stage
ifneq ($$(strip $$($(2)_COMMAND)),)
$(1): $$($(2)_OUTPUT)

$$($(2)_OUTPUT): $$($(2)_OUTPUT).inputs
	$$($(2)_COMMAND)

$$($(2)_OUTPUT).inputs: $(3) FORCE
	$$(call stamp,$$@,$(3) $$($(2)_INPUTS),$$($(2)_SETTINGS) threads=$$(THREADS) period=$$(BFWC_CLK_PERIOD_PS))
endif
endef

$(eval $(call layout_stage,floorplan,FLOORPLAN,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,place,PLACE,$(FLOORPLAN_OUTPUT)))
$(eval $(call layout_stage,cts,CTS,$(PLACE_OUTPUT)))
$(eval $(call layout_stage,route,ROUTE,$(CTS_OUTPUT)))
$(eval $(call layout_stage,gds,GDS,$(ROUTE_OUTPUT)))
$(eval $(call layout_stage,a1,A1_ECO,$(GDS_OUTPUT)))

# EQUIVALENCE
# The last netlist of the layout flow, with its scan chains, against the RTL; the synthesized
# netlist until the flow names one.
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_NETLIST_SCAN ?= 0
FLOW_NETLIST_FROM ?= $(PLACE_OUTPUT)
EQUIVALENCE_DIR := $(BUILD)/equivalence

ifneq ($(FLOW_NETLIST),$(SYNTH_NETLIST))
$(FLOW_NETLIST): $(FLOW_NETLIST_FROM) ;
endif

equivalence: $(EQUIVALENCE_DIR)/flow.pass
equivalence-synth: $(EQUIVALENCE_DIR)/synth.pass
equivalence-final: $(EQUIVALENCE_DIR)/final.pass

$(EQUIVALENCE_DIR)/flow.pass: $(EQUIVALENCE_DIR)/flow.inputs
	$(call equivalent,$(EQUIVALENCE_DIR)/flow,$(FLOW_NETLIST),$(SYNTH_DIR)/stages,$(FLOW_NETLIST_SCAN))
	$(call equivalence_verdict,$(EQUIVALENCE_DIR)/flow) > $@

$(EQUIVALENCE_DIR)/flow.inputs: $(FLOW_NETLIST) FORCE
	$(call stamp,$@,$(RTL_FILES) $(FLOW_NETLIST) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS) scan=$(FLOW_NETLIST_SCAN))

# The routed netlist of the full flow, with its chains.
$(EQUIVALENCE_DIR)/final.pass: $(EQUIVALENCE_DIR)/final.inputs
	$(call equivalent,$(EQUIVALENCE_DIR)/final,$(ROUTED_NETLIST),$(SYNTH_DIR)/stages,1)
	$(call equivalence_verdict,$(EQUIVALENCE_DIR)/final) > $@

$(EQUIVALENCE_DIR)/final.inputs: $(GDS_OUTPUT) FORCE
	$(call stamp,$@,$(RTL_FILES) $(ROUTED_NETLIST) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS) scan=1)

$(EQUIVALENCE_DIR)/synth.pass: $(EQUIVALENCE_DIR)/synth.inputs
	$(call equivalent,$(EQUIVALENCE_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,0)
	$(call equivalence_verdict,$(EQUIVALENCE_DIR)/synth) > $@

$(EQUIVALENCE_DIR)/synth.inputs: $(SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(RTL_FILES) $(SYNTH_NETLIST) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS))

# RESPIN A1
# A1's sources are A0's with the patches of eco/ applied, in a copy under the build folder, so
# that rtl/ and tb/ still build A0.
A1_DIR := $(BUILD)/a1
A1_SRC := $(A1_DIR)/src
A1_PATCHES := $(sort $(wildcard eco/*.patch))
A1_RTL_FILES := $(addprefix $(A1_SRC)/,$(RTL_FILES))
A1_SOURCES := $(A1_SRC)/applied

a1-sources: $(A1_SOURCES)

$(A1_SOURCES): $(A1_SOURCES).inputs
	rm -rf $(A1_SRC)/rtl $(A1_SRC)/tb
	cp -r rtl tb $(A1_SRC)/
	for patch in $(A1_PATCHES); do patch -s -p1 -d $(A1_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

$(A1_SOURCES).inputs: FORCE
	$(call stamp,$@,$(shell find rtl tb -type f) $(A1_PATCHES),)

# A1's synthesized netlist is the reference of its equivalence and sign-off only. A1's layout is
# A0's, changed by script.
A1_SYNTH_DIR := $(A1_DIR)/synth
A1_SYNTH_NETLIST := $(A1_SYNTH_DIR)/$(TOP).v

synth-a1: $(A1_SYNTH_NETLIST)

$(A1_SYNTH_NETLIST): $(A1_SYNTH_NETLIST).inputs
	rm -rf $(A1_SYNTH_DIR)/stages
	$(call synthesize,$(A1_SYNTH_DIR),$(FUNC_SDC),$(A1_RTL_FILES))
	$(call synth_timing,$@,$(FUNC_SDC),$(A1_SYNTH_DIR))

$(A1_SYNTH_NETLIST).inputs: $(A1_SOURCES) FORCE
	$(call stamp,$@,$(A1_RTL_FILES) $(FUNC_CONSTRAINTS) $(SYNTH_SCRIPTS) $(SYNTH_LIBS),$(SYNTH_SETTINGS) period=$(BFWC_CLK_PERIOD_PS))

# A1's routed netlist against A1's RTL, in two proofs: the RTL against A1's synthesized netlist,
# then that netlist against the routed one. The second job reads a copy of the routed netlist in
# which the spare flop of the change carries the name of the RTL register that it holds, found
# from the change's edit record; a rename changes no connection. Against the RTL directly, or
# with the spare flop under its own name, the job found no relation between the registers.
A1_EQUIVALENCE_NETLIST ?= $(A1_NETLIST)
A1_NAMED_NETLIST = $(EQUIVALENCE_DIR)/a1_named.v

equivalence-a1: $(EQUIVALENCE_DIR)/a1.pass

$(EQUIVALENCE_DIR)/a1_synth.pass: $(EQUIVALENCE_DIR)/a1_synth.inputs
	$(call equivalent,$(EQUIVALENCE_DIR)/a1_synth,$(A1_SYNTH_NETLIST),$(A1_SYNTH_DIR)/stages,0,$(A1_RTL_FILES))
	$(call equivalence_verdict,$(EQUIVALENCE_DIR)/a1_synth) > $@

$(EQUIVALENCE_DIR)/a1_synth.inputs: $(A1_SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(A1_RTL_FILES) $(A1_SYNTH_NETLIST) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS))

$(EQUIVALENCE_DIR)/a1.pass: $(EQUIVALENCE_DIR)/a1_synth.pass $(EQUIVALENCE_DIR)/a1.inputs
	python3 scripts/a1_register_names.py --edits $(A1_ECO_DIR)/edits.json --synth $(A1_SYNTH_NETLIST) \
	  --routed $(A1_EQUIVALENCE_NETLIST) --out $(A1_NAMED_NETLIST)
	$(call equivalent,$(EQUIVALENCE_DIR)/a1,$(A1_NAMED_NETLIST),,1,$(A1_RTL_FILES),$(A1_SYNTH_NETLIST))
	{ cat $(EQUIVALENCE_DIR)/a1_synth.pass; $(call equivalence_verdict,$(EQUIVALENCE_DIR)/a1); } > $@

$(EQUIVALENCE_DIR)/a1.inputs: $(A1_ECO_OUTPUT) $(A1_SYNTH_NETLIST) FORCE
	$(call stamp,$@,$(A1_SYNTH_NETLIST) $(A1_EQUIVALENCE_NETLIST) $(A1_ECO_DIR)/edits.json \
	  scripts/a1_register_names.py $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS) scan=1)

# LOW-POWER REVISION AGAINST A0
# The revision's RTL against A0's, with the testbench's SRAM and clock gate models in place of the
# boxes, since a box does not show that a bank without a clock edge keeps its words and rd_out.
.PHONY: equivalence-lp-a0
LP_EQUIVALENCE_DIR ?= $(grade_build.lp)/equivalence
LP_EQUIVALENCE_MODELS ?= tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
A0_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LP_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(grade_design.lp)"))["files"]))')

equivalence-lp-a0: $(LP_EQUIVALENCE_DIR)/lp_a0.pass

$(LP_EQUIVALENCE_DIR)/lp_a0.pass: $(LP_EQUIVALENCE_DIR)/lp_a0.inputs
	$(call rtl_equivalent,$(LP_EQUIVALENCE_DIR)/lp_a0,$(A0_RTL_FILES),$(LP_RTL_FILES),$(LP_EQUIVALENCE_MODELS))
	$(call rtl_equivalence_verdict,$(LP_EQUIVALENCE_DIR)/lp_a0) > $@

$(LP_EQUIVALENCE_DIR)/lp_a0.inputs: $(LP_SOURCES) FORCE
	$(call stamp,$@,$(A0_RTL_FILES) $(LP_RTL_FILES) $(LP_EQUIVALENCE_MODELS) $(RTL_EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS))

# SIMULATION
# The testbench's own command.
SIM_COMMAND ?=

sim:
	@test -n "$(SIM_COMMAND)" || { echo "no simulation command is set (SIM_COMMAND)"; exit 1; }
	$(SIM_COMMAND)

# SIGN-OFF
# The early check takes the placed design, or the synthesized netlist until there is one.
EARLY_INPUT := $(or $(PLACED_DEF),$(SYNTH_NETLIST))
CI_CHECKS ?= lock,design,bench,coverage,mutants
# Four CI lanes run side by side, each with a share of the cores.
CI_JOBS ?= 4
# A whole sign-off at a pinned core count, so that its runs repeat.
SIGNOFF_JOBS ?= 6
PYTHON ?= /usr/bin/python3
SIGNOFF_A1_CONFIG := signoff/bfwc_a1.toml

EARLY_JOBS ?= $(CI_JOBS)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_JOBS) --early $(EARLY_INPUT)

# Both revisions, the 1 GHz grade and the compact derivative, one whole sign-off at a time, each
# followed by the project's own checks. A1's spare counts and its slack into the pivot input stage
# come from its own checks and stand as goals in its configuration. The grade's and the
# derivative's [frozen] tables compare them with A0's routed layout, so A0 is built first.
# SIGNOFF_ARGS adds options to every configuration's run (--record, --release), A1's included,
# and SIGNOFF_A1_ARGS to A1's alone.
SIGNOFF_ARGS ?=
SIGNOFF_A1_ARGS ?=

signoff: signoff-a0 signoff-a1 signoff-1g signoff-compact signoff-lp signoff-parity

signoff-a0: signoff-grade

signoff-grade: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) own-checks

signoff-1g: gds
	$(GRADE_1G) signoff-grade

signoff-compact: gds
	$(GRADE_COMPACT) signoff-grade

# The revision's sign-off also proves its RTL equal to A0's (R28).
signoff-lp: gds
	$(GRADE_LP) signoff-grade
	$(GRADE_LP) equivalence-lp-a0

signoff-parity: gds
	$(GRADE_PARITY) signoff-grade

# The grade's baseline: A0's routed layout and parasitics timed with the grade's constraints,
# setup endpoints at SS by unit and path kind (scripts/setup_classes.tcl).
.PHONY: baseline-1g
baseline-1g: gds
	$(GRADE_1G) setup-classes CHECK_STAGE=routed CHECK_DB=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) \
	  CHECK_CLOCK_TREE=1 CHECK_OUT=$(CURDIR)/build/1g/baseline

signoff-a1: a1 synth-a1 a1-sources
	$(MAKE) spare-check
	$(MAKE) pivot-check $(A1_CHECK_VARIABLES)
	signoff run $(SIGNOFF_A1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) $(SIGNOFF_A1_ARGS) \
	  $$(cat $(A1_SPARE_FIGURES) $(CHECKS_DIR)/a1/pivot_figure.txt | sed 's/^/-D /')
	$(MAKE) own-checks-a1

# The reference model's own self-test.
model-check:
	$(PYTHON) model/bfwc_model.py --selftest

# CONTINUOUS INTEGRATION
# Each step runs whatever the ones before it gave, and the last line counts the steps that passed
# and failed. A1's design and testbench run on its patched sources; its layout needs A0's routed
# one and is left to make signoff. The 1 GHz grade and the compact derivative run A0's RTL and
# bench, which the first step covers at A0's clock, so CI holds their lock, design file,
# floorplan and constraints, the last on their placed layouts. CI builds A0 only to placement, so
# the derivative takes A0's pins from A0's placed layout there, whose signal pins are the routed
# layout's. The low-power revision has RTL of its own, so CI runs its testbench, synthesis,
# placement with the floorplan check and the equivalence of its placed netlist as well, and so
# does the parity derivative.
CI_A1_CHECKS ?= lock,design,bench
CI_GRADE_CHECKS ?= lock,design
CI_PIN_SOURCE = PIN_SOURCE_DEF=$(PLACED_DEF)
CI_LP_STEPS ?= ci-signoff-lp ci-place-lp ci-equivalence-lp ci-early-lp
CI_PARITY_STEPS ?= ci-signoff-parity ci-place-parity ci-equivalence-parity ci-early-parity
# A0's placement comes first, because the other configurations take their pins from it. The
# rest runs in four lanes side by side, whose build folders and sign-off folders do not meet, and
# each lane's log is printed when all have ended.
CI_FIRST ?= ci-place-a0
CI_LANE_A ?= ci-signoff-a0 ci-model ci-equivalence-a0
CI_LANE_B ?= ci-signoff-1g ci-place-1g ci-early-1g ci-signoff-compact ci-place-compact ci-early-compact
CI_LANE_C ?= ci-signoff-a1 $(CI_LP_STEPS) ci-early-a0
CI_LANE_D ?= $(CI_PARITY_STEPS)
CI_LANES = lane_a lane_b lane_c lane_d
ci_lane_steps.lane_a = $(CI_LANE_A)
ci_lane_steps.lane_b = $(CI_LANE_B)
ci_lane_steps.lane_c = $(CI_LANE_C)
ci_lane_steps.lane_d = $(CI_LANE_D)
CI_STEPS = $(CI_FIRST) $(foreach lane,$(CI_LANES),$(ci_lane_steps.$(lane)))
CI_LOGS := $(BUILD)/ci
.PHONY: ci ci-signoff-a0 ci-signoff-a1 ci-model ci-place-a0 ci-equivalence-a0 ci-early-a0 \
  ci-signoff-1g ci-place-1g ci-early-1g ci-signoff-compact ci-place-compact ci-early-compact \
  ci-signoff-lp ci-place-lp ci-equivalence-lp ci-early-lp \
  ci-signoff-parity ci-place-parity ci-equivalence-parity ci-early-parity

# $(call ci_lane,NAME,STEPS): runs the steps one by one, with the step's time, and writes the
# names of those that passed and failed.
define ci_lane
for step in $(2); do \
  start=$$(date +%s); echo "ci step $$step"; \
  if $(MAKE) --no-print-directory $$step; then echo "$$step" >> $(CI_LOGS)/$(1).passed; result=passed; \
  else echo "$$step" >> $(CI_LOGS)/$(1).failed; result=failed; fi; \
  echo "ci step $$step $$result after $$(( $$(date +%s) - start )) s"; \
done
endef

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	$(call ci_lane,first,$(CI_FIRST)); \
	if [ -e $(CI_LOGS)/first.failed ]; then \
	  echo "ci: the lanes run one after the other, since $(CI_FIRST) failed"; \
	  $(foreach lane,$(CI_LANES),{ $(call ci_lane,$(lane),$(ci_lane_steps.$(lane))); } > $(CI_LOGS)/$(lane).log 2>&1;) \
	else \
	  $(foreach lane,$(CI_LANES),{ $(call ci_lane,$(lane),$(ci_lane_steps.$(lane))); } > $(CI_LOGS)/$(lane).log 2>&1 &) \
	  wait; \
	fi; \
	for lane in $(CI_LANES); do echo "ci $$lane"; cat $(CI_LOGS)/$$lane.log; done; \
	passed=$$(cat $(CI_LOGS)/*.passed 2>/dev/null | wc -l || true); \
	failed=$$(cat $(CI_LOGS)/*.failed 2>/dev/null | tr '\n' ' ' | sed 's/ *$$//' || true); \
	total=$$(echo $(CI_STEPS) | wc -w); \
	missing=$$(( total - passed - $$(echo $$failed | wc -w) )); \
	if [ $$missing -ne 0 ]; then failed="$$failed (and $$missing steps without a result)"; fi; \
	echo "ci: $$passed passed, $$(( total - passed )) failed$${failed:+: $$failed}"; \
	test $$passed -eq $$total

ci-signoff-a0:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --out $(BUILD)/signoff/ci --only $(CI_CHECKS)

ci-signoff-a1: a1-sources
	signoff run $(SIGNOFF_A1_CONFIG) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-a1 --only $(CI_A1_CHECKS)

ci-model: model-check

ci-place-a0: place
	$(MAKE) --no-print-directory layout-check

ci-equivalence-a0: equivalence

ci-early-a0: early

ci-signoff-1g:
	signoff run $(grade_signoff.1g) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-1g --only $(CI_GRADE_CHECKS)

ci-place-1g:
	$(GRADE_1G) place layout-check

ci-early-1g:
	$(GRADE_1G) early

ci-signoff-compact:
	signoff run $(grade_signoff.compact) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-compact --only $(CI_GRADE_CHECKS)

ci-place-compact:
	$(GRADE_COMPACT) $(CI_PIN_SOURCE) place layout-check

ci-early-compact:
	$(GRADE_COMPACT) $(CI_PIN_SOURCE) early

ci-signoff-lp:
	$(GRADE_LP) lp-sources
	signoff run $(grade_signoff.lp) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-lp --only $(CI_A1_CHECKS)

ci-place-lp:
	$(GRADE_LP) place layout-check

ci-equivalence-lp:
	$(GRADE_LP) equivalence

ci-early-lp:
	$(GRADE_LP) early

ci-signoff-parity:
	$(GRADE_PARITY) parity-sources
	signoff run $(grade_signoff.parity) -j $(CI_JOBS) --out $(BUILD)/signoff/ci-parity --only $(CI_A1_CHECKS)

ci-place-parity:
	$(GRADE_PARITY) place layout-check

ci-equivalence-parity:
	$(GRADE_PARITY) equivalence

ci-early-parity:
	$(GRADE_PARITY) early

# HAND-OFF
# The views of one revision's routed layout for chip integration. The revision's folder holds
# bfwc.def, .v, .spef and .gds: for A0, and for the 1 GHz grade in its own make (revision 1g), the
# layout flow's final folder; for a later revision build/NAME/final. handoff-1g runs the grade's.
.PHONY: handoff handoff-1g handoff-compact handoff-lp handoff-parity handoff-compare pin-order

handoff-1g: place
	$(GRADE_1G) handoff

handoff-compact: gds
	$(GRADE_COMPACT) handoff

handoff-lp: gds
	$(GRADE_LP) handoff

handoff-parity: gds
	$(GRADE_PARITY) handoff

# The grade is a drop-in for A0 when its abstract has A0's size and pins, shape for shape, and
# its pin order is A0's. The compact derivative keeps A0's pin order, edge by edge and layer by
# layer, in its own outline, so only the order is compared. The low-power revision and the parity
# derivative are drop-ins as the grade is.
HANDOFF_A0_DIR := $(grade_build.900m)/handoff/a0
HANDOFF_1G_DIR := $(grade_build.1g)/handoff/1g
HANDOFF_COMPACT_DIR := $(grade_build.compact)/handoff/compact
HANDOFF_LP_DIR := $(grade_build.lp)/handoff/lp
HANDOFF_PARITY_DIR := $(grade_build.parity)/handoff/parity

handoff-compare:
	$(MAKE) --no-print-directory GRADE=900m HANDOFF_REVISION=a0 handoff
	$(GRADE_1G) HANDOFF_REVISION=1g handoff
	$(GRADE_COMPACT) HANDOFF_REVISION=compact handoff
	$(GRADE_LP) HANDOFF_REVISION=lp handoff
	$(GRADE_PARITY) HANDOFF_REVISION=parity handoff
	python3 scripts/lef_pin_compare.py --lef $(HANDOFF_A0_DIR)/$(TOP).lef $(HANDOFF_1G_DIR)/$(TOP).lef \
	  --pin-order $(HANDOFF_A0_DIR)/$(TOP)_pin_order.rst $(HANDOFF_1G_DIR)/$(TOP)_pin_order.rst
	python3 scripts/lef_pin_compare.py --lef $(HANDOFF_A0_DIR)/$(TOP).lef $(HANDOFF_LP_DIR)/$(TOP).lef \
	  --pin-order $(HANDOFF_A0_DIR)/$(TOP)_pin_order.rst $(HANDOFF_LP_DIR)/$(TOP)_pin_order.rst
	python3 scripts/lef_pin_compare.py --lef $(HANDOFF_A0_DIR)/$(TOP).lef $(HANDOFF_PARITY_DIR)/$(TOP).lef \
	  --pin-order $(HANDOFF_A0_DIR)/$(TOP)_pin_order.rst $(HANDOFF_PARITY_DIR)/$(TOP)_pin_order.rst
	python3 scripts/lef_pin_compare.py --order-only \
	  --pin-order $(HANDOFF_A0_DIR)/$(TOP)_pin_order.rst $(HANDOFF_COMPACT_DIR)/$(TOP)_pin_order.rst

HANDOFF_REVISION ?= $(if $(filter 1g compact lp parity,$(GRADE)),$(GRADE),a0)
HANDOFF_SOURCE ?= $(if $(filter a0 1g compact lp parity,$(HANDOFF_REVISION)),$(BUILD)/flow/final,$(BUILD)/$(HANDOFF_REVISION)/final)
HANDOFF_DIR ?= $(BUILD)/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK ?= $(BUILD)/handoff/work/$(HANDOFF_REVISION)
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
HANDOFF_DEF = $(HANDOFF_SOURCE)/$(TOP).def
# The sessions read the DEF unless HANDOFF_DB names a database. The abstract written from A0's
# final database had no supply pins, where the one from its DEF has them.
HANDOFF_DB ?=
HANDOFF_LAYOUT = $(HANDOFF_DEF) $(HANDOFF_DB) flow/handoff/load.tcl tools/handoff.mk
HANDOFF_SETTINGS = $(HANDOFF_TOOL_VERSION) threads=$(THREADS)

HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef .spef _pin_order.rst) $(HANDOFF_MODELS) $(HANDOFF_SDCS)
handoff_stamps = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/%.inputs,$(1))
.PRECIOUS: $(HANDOFF_WORK)/%.inputs $(HANDOFF_WORK)/sdc/%.sdc

handoff: $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(notdir $@)

# GDS AND NETLIST
# Copied as the layout wrote them.
$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/%: $(HANDOFF_WORK)/%.inputs
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/$* $@

$(call handoff_stamps,$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v): $(HANDOFF_WORK)/%.inputs: FORCE
	$(call stamp,$@,$(HANDOFF_SOURCE)/$*,)

# ABSTRACT
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/$(TOP).lef.inputs
	$(call handoff_session,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log,$@,)

$(HANDOFF_WORK)/$(TOP).lef.inputs: FORCE
	$(call stamp,$@,$(HANDOFF_LAYOUT) flow/handoff/abstract.tcl,$(HANDOFF_SETTINGS))

# PARASITICS
# The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF, as it does in
# sign-off. The first corner's libraries are read only for their units.
HANDOFF_RC_FILES = $(HANDOFF_RC_RULES) $(PLATFORM_DIR)/setRC.tcl $(call handoff_libs,$(firstword $(HANDOFF_CORNERS)))

$(HANDOFF_SPEF): $(HANDOFF_WORK)/$(TOP).spef.inputs
	$(call handoff_session,flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/parasitics.log,$@,$(firstword $(HANDOFF_CORNERS)))

$(HANDOFF_WORK)/$(TOP).spef.inputs: FORCE
	$(call stamp,$@,$(HANDOFF_LAYOUT) $(HANDOFF_RC_FILES) flow/handoff/parasitics.tcl,$(HANDOFF_SETTINGS))

# TIMING MODELS
# One session for each mode and corner, because with several corners loaded the fast model gets
# the slow corner's clock-to-output delays. The models are timed from copies of the constraints
# without set_driving_cell, which would otherwise add the driving cell's delay to every arc.
HANDOFF_MODEL_SDCS := $(patsubst constraints/%,$(HANDOFF_WORK)/sdc/%,$(wildcard constraints/*.sdc))
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	grep -v '^ *set_driving_cell' $< > $@
	if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; exit 1; fi

handoff_model_inputs = $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDCS) flow/handoff/timing_model.tcl \
  $(call handoff_libs,$(call handoff_corner,$*))
handoff_model_variables = HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(TOP)_$(call handoff_mode,$*).sdc HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_LIBRARY=$(TOP)_$*

HANDOFF_RAW_MODELS := $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/raw/%,$(HANDOFF_MODELS))

$(HANDOFF_RAW_MODELS): $(HANDOFF_WORK)/raw/$(TOP)_%.lib: $(HANDOFF_WORK)/raw/$(TOP)_%.lib.inputs
	$(call handoff_session,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/model_$*.log,$@,$(call handoff_corner,$*),$(handoff_model_variables))

$(HANDOFF_RAW_MODELS:=.inputs): $(HANDOFF_WORK)/raw/$(TOP)_%.lib.inputs: $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDCS) FORCE
	$(call stamp,$@,$(handoff_model_inputs),$(HANDOFF_SETTINGS))

# CALIBRATION OF THE MODELS
# The written model's setup and hold tables drift from the block timed flat along the data
# transition axis (hand-off note, section Timing model check). Both views are timed at every
# data transition of those tables, the clocks at 20 ps, and scripts/model_calibrate.py adds the
# difference at each transition to that column of each table. The model check then times the
# corrected model with the clocks at 40 ps, a row that the calibration did not time.
HANDOFF_CALIBRATION_TRANSITIONS ?= 0 5 10 20 40 80 160 320
HANDOFF_CALIBRATION_CLOCK_TRANSITION ?= 20
HANDOFF_CALIBRATION = $(HANDOFF_WORK)/calibration
HANDOFF_CALIBRATION_SETTINGS = $(HANDOFF_SETTINGS) derate=$(HANDOFF_MODEL_DERATE) \
  transitions=$(HANDOFF_CALIBRATION_TRANSITIONS) clock=$(HANDOFF_CALIBRATION_CLOCK_TRANSITION)
handoff_calibration_inputs = $(HANDOFF_WORK)/sdc/$(TOP)_$(call handoff_mode,$*).sdc $(HANDOFF_WORK)/sdc/$(TOP)_common.sdc \
  $(HANDOFF_LEFS) $(call handoff_libs,$(call handoff_corner,$*)) flow/handoff/port_figures.tcl
handoff_calibration_variables = HANDOFF_INPUT_TRANSITION=$(HANDOFF_CALIBRATION_CLOCK_TRANSITION) \
  HANDOFF_DATA_TRANSITIONS='$(HANDOFF_CALIBRATION_TRANSITIONS)' HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(TOP)_$(call handoff_mode,$*).sdc
.PRECIOUS: $(foreach file,flat.txt model.txt wrapper.v,$(HANDOFF_CALIBRATION)/%/$(file)) \
  $(HANDOFF_CALIBRATION)/%/flat.txt.inputs $(HANDOFF_CALIBRATION)/%/model.txt.inputs

$(HANDOFF_CALIBRATION)/%/flat.txt: $(HANDOFF_CALIBRATION)/%/flat.txt.inputs
	$(call handoff_session,flow/handoff/port_figures.tcl,$(@D)/flat.log,$@,$(call handoff_corner,$*),\
	  $(handoff_calibration_variables) HANDOFF_MODEL= HANDOFF_MODEL_DERATE= \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_TOP=$(TOP) HANDOFF_SPEF=$(HANDOFF_SPEF))

$(HANDOFF_CALIBRATION)/%/flat.txt.inputs: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(HANDOFF_MODEL_SDCS) FORCE
	$(call stamp,$@,$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(handoff_calibration_inputs),$(HANDOFF_CALIBRATION_SETTINGS))

$(HANDOFF_CALIBRATION)/%/wrapper.v: $(HANDOFF_WORK)/raw/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v scripts/model_compare.py
	mkdir -p $(@D)
	python3 scripts/model_compare.py wrapper --liberty $< --netlist $(HANDOFF_DIR)/$(TOP).v \
	  --top $(TOP) --wrapper $(TOP)_model --output $@

$(HANDOFF_CALIBRATION)/%/model.txt: $(HANDOFF_CALIBRATION)/%/model.txt.inputs
	$(call handoff_session,flow/handoff/port_figures.tcl,$(@D)/model.log,$@,$(call handoff_corner,$*),\
	  $(handoff_calibration_variables) HANDOFF_MODEL=$(HANDOFF_WORK)/raw/$(TOP)_$*.lib \
	  HANDOFF_MODEL_DERATE='$(HANDOFF_MODEL_DERATE)' HANDOFF_LEFS='$(HANDOFF_LEFS) $(HANDOFF_DIR)/$(TOP).lef' \
	  HANDOFF_NETLIST=$(@D)/wrapper.v HANDOFF_TOP=$(TOP)_model HANDOFF_SPEF=)

$(HANDOFF_CALIBRATION)/%/model.txt.inputs: $(HANDOFF_CALIBRATION)/%/wrapper.v $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODEL_SDCS) FORCE
	$(call stamp,$@,$(@D)/wrapper.v $(HANDOFF_WORK)/raw/$(TOP)_$*.lib $(HANDOFF_DIR)/$(TOP).lef $(handoff_calibration_inputs),$(HANDOFF_CALIBRATION_SETTINGS))

$(HANDOFF_MODELS): $(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/raw/$(TOP)_%.lib $(HANDOFF_CALIBRATION)/%/flat.txt \
  $(HANDOFF_CALIBRATION)/%/model.txt scripts/model_calibrate.py
	python3 scripts/model_calibrate.py --liberty $< --flat $(HANDOFF_CALIBRATION)/$*/flat.txt \
	  --model $(HANDOFF_CALIBRATION)/$*/model.txt --output $@.tmp --report $(HANDOFF_CALIBRATION)/$*/corrections.tsv
	mv $@.tmp $@

# CONSTRAINTS OF EACH MODE
# Written by the timer from the committed SDC, with the tree built and the slow corner loaded, so
# that they source nothing and each port budget names the register clock pin that it counts from.
handoff_sdc_inputs = $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(wildcard constraints/*.sdc) flow/handoff/constraints.tcl \
  $(call handoff_libs,$(firstword $(HANDOFF_CORNERS)))
handoff_sdc_variables = HANDOFF_SDC=constraints/$(TOP)_$*.sdc HANDOFF_SPEF=$(HANDOFF_SPEF)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/$(TOP)_%.sdc.inputs
	$(call handoff_session,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/constraints_$*.log,$@,$(firstword $(HANDOFF_CORNERS)),$(handoff_sdc_variables))

$(call handoff_stamps,$(HANDOFF_SDCS)): $(HANDOFF_WORK)/$(TOP)_%.sdc.inputs: $(HANDOFF_SPEF) FORCE
	$(call stamp,$@,$(handoff_sdc_inputs),$(HANDOFF_SETTINGS))

# PIN ORDER
# The hand-off's copy, and the committed one in doc/, from the same DEF.
$(HANDOFF_DIR)/$(TOP)_pin_order.rst: $(HANDOFF_WORK)/$(TOP)_pin_order.rst.inputs
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_order.py --def $(HANDOFF_DEF) --revision $(HANDOFF_REVISION) --output $@

$(HANDOFF_WORK)/$(TOP)_pin_order.rst.inputs: FORCE
	$(call stamp,$@,$(HANDOFF_DEF) scripts/pin_order.py,)

pin-order:
	python3 scripts/pin_order.py --def $(HANDOFF_DEF) --revision $(HANDOFF_REVISION) --output doc/pin_order.rst

# CLEAN
clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_DIR)
	$(LAYOUT_CLEAN_COMMAND)
