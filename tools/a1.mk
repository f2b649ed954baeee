# RESPIN A1
# The change is mapped onto A0's spares from the routed netlist and DEF, applied to A0's final
# database with an incremental route in a flow variant of its own, then reported and streamed as
# A0 was. The variant keeps A0's final constraints. A spare whose output the router cannot reach
# (DRT-0073) is avoided and the change mapped again; any other failure stops the loop.
A1_RESULTS = $(LAYOUT_WORK)/results/asap7/bfwc/a1
A1_LOGS = $(LAYOUT_WORK)/logs/asap7/bfwc/a1
A1_REPORTS = $(LAYOUT_WORK)/reports/asap7/bfwc/a1
A1_ECO_DIR = $(CURDIR)/build/a1/eco
A1_FINAL = $(CURDIR)/build/a1/final
A1_DEF = $(A1_FINAL)/bfwc.def
A1_GDS = $(A1_FINAL)/bfwc.gds
A1_NETLIST = $(A1_FINAL)/bfwc.v
A1_SPEF = $(A1_FINAL)/bfwc.spef
A1_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=a1
A1_ECO_OUTPUT = $(A1_GDS)
A1_ECO_INPUTS = flow/a1_eco_map.py flow/a1_eco.tcl \
  flow/config.mk flow/final_post.tcl flow/routed_timing.tcl flow/stage_report.tcl \
  $(wildcard constraints/*.sdc) tools/pnr.mk tools/a1.mk
A1_ECO_SETTINGS = $(PNR_VERSION) threads=$(PNR_THREADS)
A1_ECO_COMMAND = rm -rf $(A1_RESULTS) $(A1_ECO_DIR) && rm -f $(addprefix $(A1_FINAL)/bfwc.,def gds v spef) && \
  mkdir -p $(A1_ECO_DIR) $(A1_RESULTS) $(A1_FINAL) && cp constraints/*.sdc $(A1_RESULTS)/ && \
  for attempt in 1 2 3 4 5 6 7 8; do \
    python3 flow/a1_eco_map.py --netlist $(ROUTED_NETLIST) --def $(ROUTED_DEF) --avoid $(A1_ECO_DIR)/avoid.txt \
      --liberty $(EQUIVALENCE_LIBS) --tcl $(A1_ECO_DIR)/edits.tcl --json $(A1_ECO_DIR)/edits.json || exit 1; \
    A1_START=$(LAYOUT_RESULTS)/6_final.odb A1_EDITS=$(A1_ECO_DIR)/edits.tcl A1_TOUCHED=$(A1_ECO_DIR)/touched.txt \
      $(A1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/a1_eco.tcl RUN_LOG_NAME_STEM=6_a1_eco_$$attempt > /dev/null || true; \
    test -f $(A1_RESULTS)/6_1_fill.odb && break; \
    grep -o 'DRT-0073\] No access point for [^/ ]*' $(A1_LOGS)/6_a1_eco_$$attempt.log \
      | sed 's/.* //' >> $(A1_ECO_DIR)/avoid.txt || exit 1; \
  done && test -f $(A1_RESULTS)/6_1_fill.odb && \
  for stage in 5_route 6_1_fill 6_final; do cp $(LAYOUT_RESULTS)/6_final.sdc $(A1_RESULTS)/$$stage.sdc; done && \
  $(A1_FLOW) do-6_report do-gds && \
  cp $(A1_RESULTS)/6_final.def $(A1_DEF) && cp $(A1_RESULTS)/6_final.v $(A1_NETLIST) && \
  cp $(A1_RESULTS)/6_final.spef $(A1_SPEF) && \
  $(call a1_routed_timing,func) && $(call a1_routed_timing,shift) && \
  cp $(A1_RESULTS)/6_final.gds $(A1_GDS)

a1_routed_timing = TIMING_MODE=$(1) TIMING_SDC=$(CURDIR)/constraints/bfwc_$(1).sdc \
  TIMING_SPEF=$(A1_SPEF) $(A1_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/routed_timing.tcl \
  RUN_LOG_NAME_STEM=6_timing_$(1) > /dev/null

.PHONY: layout-a1
layout-a1:
	$(A1_ECO_COMMAND)
