# ============================================================================
# eco.mk   kit-update ECO on the frozen database
# ============================================================================

.PHONY: eco

FROZEN ?= closure

FROZEN_RESULTS  = $(WORK)/results/asap7/tieq/$(FROZEN)
KIT_ECO_RESULTS = $(WORK)/results/asap7/tieq/eco
KIT_ECO_KIT     = $(CURDIR)/build/kit

# after an ECO of its own.
FROZEN_SDC = $(firstword $(wildcard $(FROZEN_RESULTS)/6_final.sdc $(FROZEN_RESULTS)/6_1_fill.sdc))

# Threads of the ECO's own step; the report and GDS steps take 2.
KIT_ECO_THREADS ?= $(CORES)

# 1: an edit round with routing when a banned cell, slew, capacitance or hold
# miss remains after the Vt swaps; 0: no round, the misses stay
KIT_ECO_ROUND ?= 1

KIT_ECO_FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=eco \
               LIB_DIR=$(KIT_ECO_KIT)/lib/NLDM \
               LAYER_PARASITICS_FILE=$(KIT_ECO_KIT)/layer_rc.tcl \
               RCX_RULES=$(KIT_ECO_KIT)/rcx_patterns.rules \
               KIT_BANNED_CELLS=$(KIT_ECO_KIT)/banned_cells.txt KIT_ECO_ROUND=$(KIT_ECO_ROUND)

eco: kit
	test -f $(FROZEN_RESULTS)/6_final.odb -a -f $(FROZEN_RESULTS)/6_final.spef -a -n "$(FROZEN_SDC)"
	rm -rf $(KIT_ECO_RESULTS)
	mkdir -p $(KIT_ECO_RESULTS)
	cp $(FROZEN_RESULTS)/6_final.odb  $(KIT_ECO_RESULTS)/5_route.odb
	cp $(FROZEN_RESULTS)/6_final.spef $(KIT_ECO_RESULTS)/5_route.spef
	cp $(FROZEN_SDC)                  $(KIT_ECO_RESULTS)/5_route.sdc
	cp $(FROZEN_RESULTS)/1_2_yosys.v $(FROZEN_RESULTS)/1_synth.sdc $(FROZEN_RESULTS)/scan_chains.txt $(KIT_ECO_RESULTS)/
	$(KIT_ECO_FLOW) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/eco/extract_kit.tcl RUN_LOG_NAME_STEM=5_extract_kit
	$(KIT_ECO_FLOW) NUM_CORES=$(KIT_ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/kit_update.tcl RUN_LOG_NAME_STEM=5_kit_update
	$(KIT_ECO_FLOW) NUM_CORES=2 do-6_report do-gds
	cp $(KIT_ECO_RESULTS)/6_1_fill.sdc $(KIT_ECO_RESULTS)/6_final.sdc
	python3 $(CURDIR)/scripts/check_banned_cells.py $(KIT_ECO_RESULTS)/6_final.v --banned $(KIT_ECO_KIT)/banned_cells.txt
