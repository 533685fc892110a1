# ============================================================================
# Makefile   flow, checks and sign-off of the TIEQ block
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK      := $(CURDIR)/build/flow
RESULTS   := $(WORK)/results/asap7/tieq/base
CORES     ?= 8

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=base NUM_CORES=$(CORES)

.PHONY: synth floorplan place route final closure early signoff final-checks eco-checks final-stage-slack final-floorplan final-scan final-vt final-clock-tree final-clock-tree-case check-floorplan check-floorplan-cases check-scan check-scan-cases check-reset-x check-ram-clock-gate check-ram-clock-gate-case clean-flow

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
# Results of a stage whose inputs changed are removed first, so that the stage
# and every later one run again.
synth:
	scripts/flow_stamps.sh $(RESULTS) $(WORK)/stamps
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

route: place
	$(ORFS) cts route

final: route
	$(ORFS) finish

# Closure: Vt swap, then slew and clock-leaf repair with incremental routing,
# on the routed database, in a variant of its own that starts from copies of
# the base variant's final database and SDC. Its result is the frozen design
# that sign-off judges.
CLOSURE_RESULTS = $(WORK)/results/asap7/tieq/closure
ORFS_CLOSURE    = $(subst FLOW_VARIANT=base,FLOW_VARIANT=closure,$(ORFS))

closure: final
	mkdir -p $(CLOSURE_RESULTS)
	cp $(RESULTS)/6_final.odb $(CLOSURE_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(CLOSURE_RESULTS)/5_route.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(RESULTS)/scan_chains.txt $(CLOSURE_RESULTS)/
	$(ORFS_CLOSURE) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_vt_swap SWAP_SPEF=$(RESULTS)/6_final.spef
	$(ORFS_CLOSURE) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_route_repair REPAIR_SPEF=$(RESULTS)/6_final.spef
	$(ORFS_CLOSURE) do-6_report do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: place
	signoff run signoff/tieq.toml --early $(RESULTS)/3_place.odb --out build/flow/early

PLACED ?= $(RESULTS)/3_place.odb
CHECK_FLOORPLAN = PLACED=$(PLACED) SYNTH=$(RESULTS)/1_synth.odb \
                  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-floorplan: place
	CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# The check must refuse a config that routes signals above M7.
check-floorplan-cases: place
	! GLOBAL_PLACEMENT=1 CONFIG=tests/cases/config_wrong_layer.mk $(CHECK_FLOORPLAN)
	! GLOBAL_PLACEMENT=1 PATCH=tests/cases/macro_off_track.tcl CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

check-scan: place
	scripts/check_scan_shift.sh $(RESULTS)/3_place.odb

# The check must fail on a chain that skips a flop.
check-scan-cases: place
	! SCAN_CHECK_DIR=build/scan/cases scripts/check_scan_shift.sh --patch tests/cases/scan_skipped_flop.tcl $(RESULTS)/3_place.odb

check-reset-x:
	scripts/check_reset_x.sh

RAM_GATE_CASES = build/ram_clock_gate

check-ram-clock-gate:
	scripts/check_ram_clock_gate.sh

# The check must fail on a write clock gate whose enable is tied high, and
# through the read data on one whose enable is tied low.
check-ram-clock-gate-case:
	mkdir -p $(RAM_GATE_CASES)
	! RAM_GATE_DIR=$(RAM_GATE_CASES)/open scripts/check_ram_clock_gate.sh --patch tests/cases/ram_clock_gate_open.patch > $(RAM_GATE_CASES)/open.log
	tail -n 1 $(RAM_GATE_CASES)/open.log
	grep -q "^RAM CLOCK GATE FAIL: icarus FAIL read data 0, write clock [1-9].*verilator FAIL read data 0, write clock [1-9]" $(RAM_GATE_CASES)/open.log
	! RAM_GATE_DIR=$(RAM_GATE_CASES)/shut scripts/check_ram_clock_gate.sh --patch tests/cases/ram_clock_gate_shut.patch > $(RAM_GATE_CASES)/shut.log
	tail -n 1 $(RAM_GATE_CASES)/shut.log
	grep -q "^RAM CLOCK GATE FAIL: icarus FAIL read data [1-9].*verilator FAIL read data [1-9]" $(RAM_GATE_CASES)/shut.log

# Footprint of the closure views against those of a release. The variables
# FOOTPRINT_REF_LEF and FOOTPRINT_REF_DEF name the release's abstract and
# routed DEF and have no default.
.PHONY: check-footprint check-footprint-case

FOOTPRINT_LEF = build/views/closure/tieq.lef
FOOTPRINT_DEF = $(CLOSURE_RESULTS)/6_final.def

check-footprint:
	@test -n "$(FOOTPRINT_REF_LEF)" -a -n "$(FOOTPRINT_REF_DEF)" || \
	    { echo "check-footprint: set FOOTPRINT_REF_LEF and FOOTPRINT_REF_DEF to the abstract and routed DEF of the reference release"; exit 1; }
	python3 scripts/compare_footprint.py --ref-lef $(FOOTPRINT_REF_LEF) --lef $(FOOTPRINT_LEF) \
	    --ref-def $(FOOTPRINT_REF_DEF) --def $(FOOTPRINT_DEF)

# The comparison must fail on a pin moved by one track and pass on the
# unchanged abstract.
check-footprint-case:
	mkdir -p build/cases
	! python3 scripts/compare_footprint.py --ref-lef tests/cases/footprint_ref.lef \
	    --lef tests/cases/footprint_pin_moved.lef > build/cases/footprint_pin_moved.log
	tail -n 1 build/cases/footprint_pin_moved.log
	grep -q "^  LEF: pin eq_data\[1\] shapes differ" build/cases/footprint_pin_moved.log
	python3 scripts/compare_footprint.py --ref-lef tests/cases/footprint_ref.lef \
	    --lef tests/cases/footprint_ref.lef > build/cases/footprint_ref.log
	tail -n 1 build/cases/footprint_ref.log

# Sign-off of the closure database and the project's own checks on it, then
# the kit-update ECO with its sign-off and checks, then the hand-off views of
# both. Every step runs even when an earlier one fails.
signoff: closure
	status=0; \
	signoff run signoff/tieq.toml || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) final-stage-slack CHECK_VARIANT=closure || status=1; \
	$(MAKE) eco || status=1; \
	signoff run signoff/tieq_eco.toml || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) final-stage-slack CHECK_VARIANT=eco || status=1; \
	$(MAKE) views VIEW_VARIANT=closure || status=1; \
	$(MAKE) views VIEW_VARIANT=eco VIEW_RCX_RULES=$(CURDIR)/build/kit/rcx_patterns.rules || status=1; \
	exit $$status

CHECK_VARIANT ?= closure
CHECK_RESULTS  = $(WORK)/results/asap7/tieq/$(CHECK_VARIANT)
FINAL_CHECKS   = final-floorplan final-scan final-vt final-clock-tree final-clock-tree-case check-reset-x check-ram-clock-gate

final-checks:
	$(MAKE) -k $(FINAL_CHECKS) CHECK_VARIANT=closure

eco-checks:
	$(MAKE) -k $(FINAL_CHECKS) check-banned CHECK_VARIANT=eco BANNED_NETLIST=$(WORK)/results/asap7/tieq/eco/6_final.v

final-floorplan:
	CONFIG=flow/config.mk PLACED=$(CHECK_RESULTS)/6_final.odb SYNTH=$(RESULTS)/1_synth.odb \
	    openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

final-scan:
	SCAN_CHECK_DIR=build/scan/$(CHECK_VARIANT) scripts/check_scan_shift.sh $(CHECK_RESULTS)/6_final.odb

final-vt:
	python3 scripts/check_vt_share.py $(CHECK_RESULTS)/6_final.v

final-clock-tree:
	ODB=$(CHECK_RESULTS)/6_final.odb SPEF=$(CHECK_RESULTS)/6_final.spef \
	    openroad -no_init -no_splash -exit -threads 4 scripts/report_clock_tree.tcl

# The clock-tree report must fail on an open macro clock pin.
final-clock-tree-case:
	mkdir -p build/cases
	! PATCH=tests/cases/macro_clock_open.tcl ODB=$(CHECK_RESULTS)/6_final.odb \
	    openroad -no_init -no_splash -exit -threads 4 scripts/report_clock_tree.tcl > build/cases/clock_tree.log
	grep -q "unconnected" build/cases/clock_tree.log

# Setup slack of the product-tree stages at SS, from sign-off's extraction,
# against the 25 ps margin that the frozen design keeps
STAGE_SIGNOFF = $(if $(filter eco,$(CHECK_VARIANT)),tieq_eco,tieq)

final-stage-slack:
	mkdir -p build/reports
	ODB=$(CHECK_RESULTS)/6_final.odb SPEF=build/signoff/$(STAGE_SIGNOFF)/parasitics/SS.spef \
	    openroad -no_init -no_splash -exit -threads 4 scripts/report_stage_slack.tcl \
	    > build/reports/stage_slack_$(CHECK_VARIANT).txt
	grep -E "^(all|MET|MISS|FAIL| +lane)" build/reports/stage_slack_$(CHECK_VARIANT).txt

clean-flow:
	$(ORFS) clean_all

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Bench, mutants and the kit update's checks run beside the flow, which stops
# after global placement with the scan chains stitched. The checks read that
# database.
CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-checks

ci:
	$(MAKE) -j3 ci-function ci-flow check-kit-cases
	$(MAKE) ci-checks
	@echo "CI PASS"

ci-function:
	signoff run signoff/tieq.toml --only lock,design,bench,mutants,coverage -j 6 --out $(CI_OUT)/function

GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb

ci-flow: synth
	$(ORFS) $(GLOBAL_PLACED)

ci-checks: PLACED = $(GLOBAL_PLACED)
ci-checks:
	signoff run signoff/tieq.toml --early $(GLOBAL_PLACED) --out $(CI_OUT)/early
	GLOBAL_PLACEMENT=1 CONFIG=flow/config.mk $(CHECK_FLOORPLAN)
	! GLOBAL_PLACEMENT=1 CONFIG=tests/cases/config_wrong_layer.mk $(CHECK_FLOORPLAN) > $(CI_OUT)/check_floorplan_case.log
	! GLOBAL_PLACEMENT=1 PATCH=tests/cases/macro_off_track.tcl CONFIG=flow/config.mk $(CHECK_FLOORPLAN) > $(CI_OUT)/macro_off_track_case.log
	grep -q "^FAIL  pin tracks" $(CI_OUT)/macro_off_track_case.log
	scripts/check_scan_shift.sh $(GLOBAL_PLACED)
	! SCAN_CHECK_DIR=$(CI_OUT)/scan_case scripts/check_scan_shift.sh --patch tests/cases/scan_skipped_flop.tcl $(GLOBAL_PLACED) > $(CI_OUT)/scan_case.log
	! python3 scripts/check_vt_share.py tests/cases/vt_share_over.v > $(CI_OUT)/vt_share_case.log
	scripts/check_reset_x.sh
	! XCHECK_DIR=$(CI_OUT)/xcheck_case scripts/check_reset_x.sh --patch tests/cases/reset_x_ready.patch > $(CI_OUT)/xcheck_case.log
	$(MAKE) check-ram-clock-gate check-ram-clock-gate-case
	$(MAKE) check-footprint-case

# ----------------------------------------------------------------------------
# Kit update, ECO, views and pictures
# ----------------------------------------------------------------------------
include flow/kit.mk
include eco/eco.mk
include flow/views.mk
include flow/picture.mk
