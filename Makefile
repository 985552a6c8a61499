DESIGN := feedback_controller
PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build/$(DESIGN)
RESULTS := $(BUILD_DIR)/results
NUM_CORES := 8
PYTHON ?= python3
OPENROAD ?= openroad

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= $(firstword $(wildcard flow/constraints/func.sdc) $(BUILD_DIR)/scratch.sdc)

KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS := $(BUILD_DIR)/platform
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(BUILD_DIR)/logs \
	REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
	NUM_CORES=$(NUM_CORES) "RTL_FILES=$(RTL_FILES)" SDC_FILE=$(abspath $(FLOW_SDC)) \
	"LIB_FILES=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_MACROS:%=$(SRAM_VIEWS)/%.lib)"

# Each stage reruns when the content of its inputs changes: its own sections of
# flow/config.mk, its scripts and, for synthesis, the RTL and the SDC. Dates don't
# count, so a fresh checkout reuses the results of a build folder that it finds.
# A missing input leaves a target that has no rule, which stops make.
stamp = $(shell mkdir -p $(BUILD_DIR)/stamps && \
	{ awk '/^\# [A-Z ]+$$/ {section = substr($$0, 3)} section ~ /^($(2))$$/' flow/config.mk && sha256sum $(3); } > $(BUILD_DIR)/stamps/$(1).new && \
	(cmp -s $(BUILD_DIR)/stamps/$(1).new $(BUILD_DIR)/stamps/$(1) || cp $(BUILD_DIR)/stamps/$(1).new $(BUILD_DIR)/stamps/$(1)) && \
	echo $(BUILD_DIR)/stamps/$(1) || echo missing-input-of-$(1))

VIEW_DEPENDENCIES := $(call stamp,views,SOURCES AND VIEWS,flow/platform/sram_views.py)
SYNTH_DEPENDENCIES := $(call stamp,synth,SOURCES AND VIEWS|CORNERS|SYNTHESIS,$(RTL_FILES) design.json \
	$(FLOW_SDC) $(wildcard flow/constraints/*.tcl))
FLOORPLAN_DEPENDENCIES := $(call stamp,floorplan,FLOORPLAN,flow/scripts/floorplan.py flow/scripts/plan.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/pins.tcl flow/scripts/macro_place.tcl flow/scripts/blockages.tcl \
	flow/scripts/tapcell.tcl flow/scripts/pdn.tcl)
PLACE_DEPENDENCIES := $(call stamp,place,PLACEMENT,flow/scripts/netlist.tcl flow/scripts/lane_fences.tcl \
	flow/scripts/scan_stitch.tcl flow/scripts/place_hook.tcl flow/scripts/padding.tcl flow/scripts/resize_pre.tcl \
	flow/scripts/sram_edge.tcl)
CTS_DEPENDENCIES := $(call stamp,cts,CLOCK TREE,flow/scripts/cts_pre.tcl flow/scripts/core_trunk.tcl \
	flow/scripts/cts_post.tcl flow/scripts/netlist.tcl flow/scripts/sram_clocks.tcl flow/scripts/shift_hold.tcl \
	flow/constraints/shift.sdc)
ROUTE_DEPENDENCIES := $(call stamp,route,ROUTING,flow/scripts/route_pre.tcl flow/scripts/route_post.tcl \
	flow/scripts/padding.tcl)

.PHONY: synth floorplan place cts route final image check-floorplan check-floorplan-fault edge-report ci ci-function ci-early four-state scan-shift signoff clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# CI: the function checks, the flow through global placement, the early sign-off and the floorplan check.
SIGNOFF_CONFIG := signoff/feedback_controller.toml
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff

ci: ci-function place ci-early check-floorplan

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# KIT VIEWS
$(SRAM_VIEWS)/%.lef $(SRAM_VIEWS)/%.lib: $(VIEW_DEPENDENCIES)
	$(PYTHON) flow/platform/sram_views.py --out $(SRAM_VIEWS)

# SYNTHESIS
# The flow reads the SDC from a copy beside its results, so the files that it sources go there too.
$(RESULTS)/1_synth.odb: $(SYNTH_DEPENDENCIES) \
		$(SRAM_MACROS:%=$(SRAM_VIEWS)/%.lef) $(SRAM_MACROS:%=$(SRAM_VIEWS)/%.lib)
	mkdir -p $(RESULTS)
	cp $(wildcard flow/constraints/*.tcl) $(RESULTS)/
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN
$(BUILD_DIR)/floorplan.mk: $(RESULTS)/1_synth.odb $(FLOORPLAN_DEPENDENCIES)
	$(OPENROAD) -python -exit -no_splash flow/scripts/floorplan.py \
		--odb $(RESULTS)/1_synth.odb --out $(BUILD_DIR)

$(RESULTS)/2_floorplan.odb: $(BUILD_DIR)/floorplan.mk $(FLOORPLAN_DEPENDENCIES)
	$(ORFS) do-floorplan

# PLACEMENT
# CI stops after global placement, which stitches the scan chains and runs the checks.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_DEPENDENCIES)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(PLACE_DEPENDENCIES)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
# The shift hold repair writes a database of its own, which then becomes the stage's
# result, so that each step's database stays in the results folder.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_DEPENDENCIES)
	rm -f $(RESULTS)/4_2_shift_hold.odb
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $(RESULTS)/4_2_shift_hold.odb
	cp $(RESULTS)/4_2_shift_hold.odb $(RESULTS)/4_cts.odb

# ROUTING
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_DEPENDENCIES)
	$(ORFS) do-route

# ORFS's own target for the GDS follows dates back to synthesis, and on a reused
# build folder it started the whole flow again, so the merge runs as do-gds.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# PICTURE
# A small picture of a stage's database: cells coloured by unit, macros, blockages and pins.
STAGE ?= 3_3_place_gp
image:
	$(OPENROAD) -python -exit -no_splash flow/scripts/layout_image.py \
		--odb $(RESULTS)/$(STAGE).odb --json $(BUILD_DIR)/$(STAGE).json
	$(PYTHON_EXE) flow/scripts/layout_image.py --json $(BUILD_DIR)/$(STAGE).json --png $(BUILD_DIR)/$(STAGE).png

# CHECKS
# These read what the flow has built and build nothing themselves.
FLOORPLAN_CHECK := $(OPENROAD) -python -exit -no_splash tests/check_floorplan.py --plan $(BUILD_DIR)/floorplan.json

check-floorplan:
	$(FLOORPLAN_CHECK) --odb $(RESULTS)/3_3_place_gp.odb

# The check must fail on a placed database with a macro turned by 90 degrees and on one with a lane clock pin moved.
check-floorplan-fault:
	for fault in rotated-macro moved-pin; do \
		$(FLOORPLAN_CHECK) --odb $(RESULTS)/3_3_place_gp.odb --plant $$fault --write $(BUILD_DIR)/fault-$$fault.odb || exit 1; \
		if $(FLOORPLAN_CHECK) --odb $(BUILD_DIR)/fault-$$fault.odb > $(BUILD_DIR)/fault-$$fault.log; then \
			echo "check-floorplan passed the $$fault fault"; exit 1; \
		fi; \
		grep FAIL $(BUILD_DIR)/fault-$$fault.log; \
	done

# The edge cells of the SRAM pins and output ports on a placed or later database,
# which must have its SDC beside it. It fails on release-2's placed database.
EDGE_ODB ?= $(RESULTS)/3_place.odb

edge-report:
	EDGE_ODB=$(EDGE_ODB) $(OPENROAD) -exit -no_splash tests/sram_edge/edge_report.tcl

# OWN CHECKS
# The four-state run on the RTL and on the synthesized netlist, and the scan shift through every chain.
SCAN_ODB ?= $(or $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/6_final.odb)),$(RESULTS)/6_final.odb)

four-state: synth
	$(PYTHON) tests/four_state/run_four_state.py
	$(PYTHON) tests/four_state/run_four_state.py --netlist $(RESULTS)/1_2_yosys.v

scan-shift:
	OPENROAD=$(OPENROAD) $(PYTHON) tests/scan_shift/run_scan_shift.py --odb $(SCAN_ODB)

# The clock reports on a clock-tree or routed database.
include tests/clock_reports/targets.mk

# SIGN-OFF
# Every stage to GDS, then the whole sign-off run and the project's own checks.
# Every check runs even after a miss, so that one run reports them all.
OWN_CHECKS := check-floorplan four-state scan-shift lane-report clock-tree-report
SIGNOFF_ARGS ?=

signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/feedback_controller || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SCAN_ODB=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)
