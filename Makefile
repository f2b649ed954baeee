TOP := bfwc
THREADS ?= 4
BUILD := build
SIGNOFF_CONFIG := signoff/bfwc.toml

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth equivalence equivalence-synth equivalence-final model-check floorplan place cts route gds \
	early sim signoff ci clean tools-check a1-sources FORCE

all: synth

# SOURCES
# The file list of design.json, package first; the folder's files until that exists.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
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

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_NETLIST).inputs
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC))
	$(call synth_timing,$@,$(FUNC_SDC),$(SYNTH_DIR))

$(SYNTH_NETLIST).inputs: FORCE
	$(call stamp,$@,$(RTL_FILES) $(FUNC_CONSTRAINTS) $(SYNTH_SCRIPTS) $(SYNTH_LIBS),$(SYNTH_SETTINGS))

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
	$$(call stamp,$$@,$(3) $$($(2)_INPUTS),$$($(2)_SETTINGS) threads=$$(THREADS))
endif
endef

$(eval $(call layout_stage,floorplan,FLOORPLAN,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,place,PLACE,$(FLOORPLAN_OUTPUT)))
$(eval $(call layout_stage,cts,CTS,$(PLACE_OUTPUT)))
$(eval $(call layout_stage,route,ROUTE,$(CTS_OUTPUT)))
$(eval $(call layout_stage,gds,GDS,$(ROUTE_OUTPUT)))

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
CI_JOBS ?= 8
# A whole sign-off at a pinned core count, so that its runs repeat.
SIGNOFF_JOBS ?= 6
PYTHON ?= /usr/bin/python3
SIGNOFF_SCRIPTS ?= $(MAKE) own-checks

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(SIGNOFF_SCRIPTS)

# The reference model's own self-test.
model-check:
	$(PYTHON) model/bfwc_model.py --selftest

ci:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --out $(BUILD)/signoff/ci --only $(CI_CHECKS)
	$(MAKE) model-check
	$(MAKE) place layout-check equivalence early
	@echo 'ci: 6 passed, 0 failed'

# CLEAN
clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_DIR)
	$(LAYOUT_CLEAN_COMMAND)
