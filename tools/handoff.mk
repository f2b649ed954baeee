# HAND-OFF VIEWS
# laypnr writes each view in a session of its own with the layout scripts of ../flow/handoff,
# from the revision's routed DEF, or from the database that HANDOFF_DB names.
HANDOFF_TOOL = laypnr -no_splash -threads $(THREADS) -exit
HANDOFF_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
HANDOFF_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# $(call handoff_libs,CORNER): every threshold voltage at SS, TT or FF, with the SRAM's only view.
# The library dates are the platform's own, because a newer SIMPLE library lies beside the FF one.
handoff_lib_names = AO_$(1)VT_$(2)_nldm_211120.lib.gz INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
  OA_$(1)VT_$(2)_nldm_211120.lib.gz SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz SEQ_$(1)VT_$(2)_nldm_220123.lib
handoff_libs = $(foreach vt,R L SL,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call handoff_lib_names,$(vt),$(1)))) \
  $(LIB_DIR)/$(SRAM_MASTER).lib

# $(call handoff_session,SCRIPT,LOG,OUTPUT,CORNER,VARIABLES)
# An empty CORNER reads no Liberty. A session that fails shows the end of its log.
handoff_session = @echo "laypnr $(1): $(3)"; mkdir -p $(dir $(2)) $(dir $(3)); \
  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DB='$(HANDOFF_DB)' HANDOFF_LEFS='$(HANDOFF_LEFS)' \
  HANDOFF_LIBS='$(if $(4),$(call handoff_libs,$(4)))' HANDOFF_OUTPUT=$(3) $(5) \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(HANDOFF_RC_RULES) \
  $(HANDOFF_TOOL) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; \
  test -s $(3) || { echo "$(3) was not written (see $(2))"; exit 1; }

# TIMING MODEL CHECK
# Every port figure of each model against the block timed flat from its routed netlist and SPEF,
# with the same constraints. laypnr times each view, mode and corner in a session of its
# own, because with several corners loaded the fast view gets the slow delays. The model is
# timed in a wrapper that holds one instance of it. scripts/model_compare.py fails on a
# difference over its tolerance, on a path that one view has and the other lacks, and on a port
# without figures that no stated rule explains.
# This file is read before the Makefile sets the hand-off's folders and modes, so the rules below
# are written on the build folder alone and take the revision, clock transition and case from the
# stem REVISION/TRANSITIONps/MODE_CORNER, and the target runs them in a second make once the
# views are built.
.PHONY: timing-model-check
HANDOFF_CHECK_ROOT := $(BUILD)/handoff/check
HANDOFF_CHECK_CORNERS ?= SS TT FF
HANDOFF_CHECK_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode)_$(corner)))
# The block's own cell derate, early and late, given to the model cell. The views are timed with
# the constraints that the models were written from (no driving cell) and one input transition in
# ps, clocks included, at each of two rows of the clock axis that the calibration (20 ps) did not
# time. Both are points of the models' slew axes.
HANDOFF_MODEL_DERATE ?= 0.95 1.05
HANDOFF_CHECK_TRANSITIONS ?= 40 160
check_row_results = $(foreach case,$(HANDOFF_CHECK_CASES),$(HANDOFF_CHECK_ROOT)/$(HANDOFF_REVISION)/$(1)ps/$(case)/compare.txt)
HANDOFF_CHECK_RESULTS = $(foreach transition,$(HANDOFF_CHECK_TRANSITIONS),$(call check_row_results,$(transition)))
HANDOFF_CHECK_SCRIPTS = flow/handoff/port_figures.tcl tools/handoff.mk
.PRECIOUS: $(foreach file,flat.txt model.txt wrapper.v,$(HANDOFF_CHECK_ROOT)/%/$(file) $(HANDOFF_CHECK_ROOT)/%/$(file).inputs)

timing-model-check: handoff
	@$(MAKE) --no-print-directory HANDOFF_REVISION=$(HANDOFF_REVISION) $(HANDOFF_CHECK_RESULTS)
	@cat $(HANDOFF_CHECK_RESULTS)
	@$(foreach transition,$(HANDOFF_CHECK_TRANSITIONS),echo "timing model check of $(HANDOFF_REVISION), \
	  clocks at $(transition) ps: $$(cat $(call check_row_results,$(transition)) | { grep -c 'MODEL CHECK PASS' || true; }) \
	  of $(words $(HANDOFF_CHECK_CASES)) cases passed";)
	@if grep -q 'MODEL CHECK FAIL' $(HANDOFF_CHECK_RESULTS); then \
	  echo "timing model check of $(HANDOFF_REVISION) failed in: $$(grep -l 'MODEL CHECK FAIL' $(HANDOFF_CHECK_RESULTS) \
	    | sed 's|^$(HANDOFF_CHECK_ROOT)/$(HANDOFF_REVISION)/||; s|/compare.txt$$||' | tr '\n' ' ')"; exit 1; fi
	@echo "timing model check of $(HANDOFF_REVISION): $(words $(HANDOFF_CHECK_RESULTS)) cases passed"

# $(call check_case,STEM): MODE_CORNER of a stem REVISION/TRANSITIONps/MODE_CORNER, and the files
# and settings of that case.
check_case = $(notdir $(1))
check_transition = $(patsubst %ps,%,$(notdir $(patsubst %/,%,$(dir $(1)))))
check_model = $(HANDOFF_DIR)/$(TOP)_$(call check_case,$(1)).lib
check_sdc = $(HANDOFF_WORK)/sdc/$(TOP)_$(call handoff_mode,$(call check_case,$(1))).sdc
check_libs = $(call handoff_libs,$(call handoff_corner,$(call check_case,$(1))))
check_inputs = $(call check_sdc,$(1)) $(HANDOFF_WORK)/sdc/$(TOP)_common.sdc $(HANDOFF_LEFS) $(call check_libs,$(1)) \
  $(HANDOFF_CHECK_SCRIPTS)
check_settings = $(HANDOFF_SETTINGS) derate=$(HANDOFF_MODEL_DERATE) transition=$(call check_transition,$(1))

# FLAT TIMING
$(HANDOFF_CHECK_ROOT)/%/flat.txt: $(HANDOFF_CHECK_ROOT)/%/flat.txt.inputs
	$(call handoff_session,flow/handoff/port_figures.tcl,$(@D)/flat.log,$@,$(call handoff_corner,$(call check_case,$*)),\
	  HANDOFF_MODEL= HANDOFF_MODEL_DERATE= HANDOFF_INPUT_TRANSITION=$(call check_transition,$*) \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_TOP=$(TOP) \
	  HANDOFF_SDC=$(call check_sdc,$*) HANDOFF_SPEF=$(HANDOFF_SPEF))

$(HANDOFF_CHECK_ROOT)/%/flat.txt.inputs: FORCE
	$(call stamp,$@,$(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(call check_inputs,$*),$(call check_settings,$*))

# MODEL IN A WRAPPER
$(HANDOFF_CHECK_ROOT)/%/wrapper.v: $(HANDOFF_CHECK_ROOT)/%/wrapper.v.inputs
	python3 scripts/model_compare.py wrapper --liberty $(call check_model,$*) --netlist $(HANDOFF_DIR)/$(TOP).v \
	  --top $(TOP) --wrapper $(TOP)_model --output $@

$(HANDOFF_CHECK_ROOT)/%/wrapper.v.inputs: FORCE
	$(call stamp,$@,$(call check_model,$*) $(HANDOFF_DIR)/$(TOP).v scripts/model_compare.py,)

$(HANDOFF_CHECK_ROOT)/%/model.txt: $(HANDOFF_CHECK_ROOT)/%/model.txt.inputs
	$(call handoff_session,flow/handoff/port_figures.tcl,$(@D)/model.log,$@,$(call handoff_corner,$(call check_case,$*)),\
	  HANDOFF_MODEL=$(call check_model,$*) HANDOFF_MODEL_DERATE='$(HANDOFF_MODEL_DERATE)' \
	  HANDOFF_INPUT_TRANSITION=$(call check_transition,$*) \
	  HANDOFF_LEFS='$(HANDOFF_LEFS) $(HANDOFF_DIR)/$(TOP).lef' HANDOFF_NETLIST=$(@D)/wrapper.v \
	  HANDOFF_TOP=$(TOP)_model HANDOFF_SDC=$(call check_sdc,$*) HANDOFF_SPEF=)

$(HANDOFF_CHECK_ROOT)/%/model.txt.inputs: $(HANDOFF_CHECK_ROOT)/%/wrapper.v FORCE
	$(call stamp,$@,$(@D)/wrapper.v $(call check_model,$*) $(HANDOFF_DIR)/$(TOP).lef $(call check_inputs,$*),$(call check_settings,$*))

# COMPARISON
# Kept as a record whether it passes or fails, so that the target above reports every case.
$(HANDOFF_CHECK_ROOT)/%/compare.txt: $(HANDOFF_CHECK_ROOT)/%/flat.txt $(HANDOFF_CHECK_ROOT)/%/model.txt scripts/model_compare.py
	python3 scripts/model_compare.py compare --flat $(@D)/flat.txt --model $(@D)/model.txt \
	  --liberty $(call check_model,$*) --mode $(call handoff_mode,$(call check_case,$*)) \
	  --corner $(call handoff_corner,$(call check_case,$*)) --transition $(call check_transition,$*) \
	  --derate '$(HANDOFF_MODEL_DERATE)' \
	  --output $(@D)/compare.tsv > $@.tmp 2>&1 || true
	grep -q 'MODEL CHECK \(PASS\|FAIL\)' $@.tmp
	mv $@.tmp $@
