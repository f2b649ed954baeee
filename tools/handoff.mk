# HAND-OFF VIEWS
# laypnr writes each view in a session of its own with the layout scripts of ../flow/handoff,
# from the revision's routed DEF, or from the database that HANDOFF_DB names.
HANDOFF_TOOL = laypnr -no_splash -threads $(THREADS) -exit
HANDOFF_TOOL_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
HANDOFF_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
HANDOFF_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# $(call handoff_libs,CORNER): every threshold voltage at SS, TT or FF, with the SRAM's only view.
# The library dates are the platform's own, because a newer SIMPLE library lies beside the FF one.
handoff_lib_names = AO_$(1)VT_$(2)_nldm_211120.lib.gz INVBUF_$(1)VT_$(2)_nldm_220122.lib.gz \
  OA_$(1)VT_$(2)_nldm_211120.lib.gz SIMPLE_$(1)VT_$(2)_nldm_211120.lib.gz SEQ_$(1)VT_$(2)_nldm_220123.lib
handoff_libs = $(foreach vt,R L SL,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call handoff_lib_names,$(vt),$(1)))) \
  $(LIB_DIR)/fakeram7_256x32.lib

# $(call handoff_session,SCRIPT,LOG,OUTPUT,CORNER,VARIABLES)
# An empty CORNER reads no Liberty. A session that fails shows the end of its log.
handoff_session = @echo "laypnr $(1): $(3)"; mkdir -p $(dir $(2)) $(dir $(3)); \
  HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DB='$(HANDOFF_DB)' HANDOFF_LEFS='$(HANDOFF_LEFS)' \
  HANDOFF_LIBS='$(if $(4),$(call handoff_libs,$(4)))' HANDOFF_OUTPUT=$(3) $(5) \
  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(HANDOFF_RC_RULES) \
  $(HANDOFF_TOOL) $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; \
  test -s $(3) || { echo "$(3) was not written (see $(2))"; exit 1; }
