DESIGN := feedback_controller
PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build/$(DESIGN)
RESULTS := $(BUILD_DIR)/results
# Every run uses the same thread count, so that its results repeat.
NUM_CORES := 12
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC ?= $(firstword $(wildcard flow/constraints/func.sdc) $(BUILD_DIR)/scratch.sdc)

KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS := $(BUILD_DIR)/platform
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The ORFS steps named on one command line must run in order, also under make -j.
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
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
	$(FLOW_SDC) $(wildcard flow/constraints/*.tcl) flow/scripts/synth.tcl)
FLOORPLAN_DEPENDENCIES := $(call stamp,floorplan,FLOORPLAN,flow/scripts/floorplan.py flow/scripts/plan.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/pins.tcl flow/scripts/macro_place.tcl flow/scripts/blockages.tcl \
	flow/scripts/tapcell.tcl flow/scripts/pdn.tcl)
PLACE_DEPENDENCIES := $(call stamp,place,PLACEMENT,flow/scripts/netlist.tcl flow/scripts/lane_fences.tcl \
	flow/scripts/scan_stitch.tcl flow/scripts/place_hook.tcl flow/scripts/padding.tcl flow/scripts/resize_pre.tcl \
	flow/scripts/sram_edge.tcl flow/scripts/spares.tcl)
CTS_DEPENDENCIES := $(call stamp,cts,CLOCK TREE,flow/scripts/cts_pre.tcl flow/scripts/core_trunk.tcl \
	flow/scripts/cts_post.tcl flow/scripts/gated_balance.tcl flow/scripts/lane_centre.tcl flow/scripts/netlist.tcl flow/scripts/sram_clocks.tcl flow/scripts/shift_hold.tcl \
	flow/constraints/shift.sdc)
ROUTE_DEPENDENCIES := $(call stamp,route,ROUTING,flow/scripts/route_pre.tcl flow/scripts/route_post.tcl \
	flow/scripts/padding.tcl flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/wire_pieces.py)

.PHONY: synth floorplan place cts route final image check-floorplan check-floorplan-fault wire-pieces wire-pieces-fault edge-report ci ci-layout ci-function ci-early four-state scan-shift bench-mac formal-counters views views-fault integration-figures signoff worst-paths clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_3_place_gp.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# CI: the function checks, the counter proofs and the bench at the other MAC_COUNT
# sizes beside the flow through global placement, then the early sign-off and the floorplan check on the placed database.
# Side by side they take the time of the longest.
SIGNOFF_CONFIG := signoff/feedback_controller.toml
SIGNOFF_OUT := $(PROJECT_DIR)/build/signoff

ci:
	$(MAKE) -j 4 ci-function ci-layout formal-counters bench-mac

ci-layout: place
	$(MAKE) ci-early
	$(MAKE) check-floorplan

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
# The routed ECO runs between detailed routing and fill. Extraction has sessions of its
# own, before and after the repair, since it rewrites the wires of the database that it
# reads. Each step keeps its database, and fill reads the ECO's only if it was written.
# A router stop on a pin without an access point ends the ECO's session, which then
# runs again from the same database, three sessions at most.
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(ROUTE_DEPENDENCIES)
	rm -f $(RESULTS)/5_2_drt.odb $(RESULTS)/5_2_drt_*.spef $(RESULTS)/5_2_eco.odb $(RESULTS)/5_2_eco_*.spef \
		$(RESULTS)/5_2_eco_unroute.txt
	$(ORFS) do-5_1_grt do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_drt.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_1_eco_extract ECO_STAGE=5_2_drt
	test -s $(RESULTS)/5_2_drt_slow.spef -a -s $(RESULTS)/5_2_drt_fast.spef
	for session in 1 2 3; do \
		stem=5_2_2_eco; [ $$session = 1 ] || stem=5_2_2_eco_$$session; \
		$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=$$stem && break; \
		[ $$session -lt 3 ] && [ -s $(RESULTS)/5_2_eco_unroute.txt ] || exit 1; \
	done
	test -s $(RESULTS)/5_2_eco.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_3_eco_check ECO_STAGE=5_2_eco
	test -s $(RESULTS)/5_2_eco_slow.spef -a -s $(RESULTS)/5_2_eco_fast.spef
	cp $(RESULTS)/5_2_eco.odb $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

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

# The check must fail on a placed database with a macro turned by 90 degrees, on one with a lane clock pin
# moved, and on one with a spare gate's input left open.
check-floorplan-fault:
	for fault in rotated-macro moved-pin untied-spare; do \
		$(FLOORPLAN_CHECK) --odb $(RESULTS)/3_3_place_gp.odb --plant $$fault --write $(BUILD_DIR)/fault-$$fault.odb || exit 1; \
		if $(FLOORPLAN_CHECK) --odb $(BUILD_DIR)/fault-$$fault.odb > $(BUILD_DIR)/fault-$$fault.log; then \
			echo "check-floorplan passed the $$fault fault"; exit 1; \
		fi; \
		grep FAIL $(BUILD_DIR)/fault-$$fault.log; \
	done

# The routed ECO's pieces check on two routed DEFs, by default those that the ECO
# wrote last. The check must flag a net with its longest straight wire cut out of a
# copy of the DEF.
PIECES_BEFORE ?= $(RESULTS)/5_2_drt.def
PIECES_AFTER ?= $(RESULTS)/5_2_eco_routed.def
PIECES_SKIP ?= $(RESULTS)/5_2_eco_changed_nets.txt
PIECES_NET ?= clk_core_root
PIECES_CHECK = $(PYTHON) flow/scripts/wire_pieces.py --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef \
	$(SRAM_MACROS:%=--lef $(SRAM_VIEWS)/%.lef)
PIECES_FAULT := $(BUILD_DIR)/fault-pieces

wire-pieces:
	$(PIECES_CHECK) --before $(PIECES_BEFORE) --after $(PIECES_AFTER) $(if $(PIECES_SKIP),--skip $(PIECES_SKIP))

wire-pieces-fault:
	mkdir -p $(PIECES_FAULT)
	$(PYTHON) tests/wire_pieces/cut_wire.py --def $(PIECES_AFTER) --net $(PIECES_NET) --out $(PIECES_FAULT)/cut.def
	$(PIECES_CHECK) --before $(PIECES_AFTER) --after $(PIECES_FAULT)/cut.def > $(PIECES_FAULT)/flagged.txt
	if [ "$$(cut -d ' ' -f 1 $(PIECES_FAULT)/flagged.txt)" != "$(PIECES_NET)" ]; then \
		echo "wire_pieces did not flag exactly $(PIECES_NET) with a wire cut"; exit 1; \
	fi
	cat $(PIECES_FAULT)/flagged.txt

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

# The bench at MAC_COUNT 4 and 8, each on a copy of the RTL with its package changed
# and with cases generated for it, since the sign-off bench may not override parameters.
bench-mac:
	$(PYTHON) tests/mac_count/run_mac_count.py --out $(PROJECT_DIR)/build/mac_count

# The proofs of UPDATE_COUNT and UPDATE_INTERVAL on the update sequencer. Every task
# must end in PASS, so an undecided proof, an unreached cover or a missing tool fails.
FORMAL_OUT := $(PROJECT_DIR)/build/formal
FORMAL_TASKS := count_prove count_cover interval_prove interval_bmc interval_cover

formal-counters:
	rm -rf $(FORMAL_OUT)/update_counters_*
	mkdir -p $(FORMAL_OUT)
	cd tests/formal && sby -f -j 3 --prefix $(FORMAL_OUT)/update_counters update_counters.sby \
		> $(FORMAL_OUT)/update_counters.log 2>&1; \
	status=$$?; \
	for task in $(FORMAL_TASKS); do \
		result=$$(cut -d ' ' -f 1 $(FORMAL_OUT)/update_counters_$$task/status 2>/dev/null); \
		echo "$$task: $${result:-no result}"; \
		[ "$$result" = PASS ] || status=1; \
	done; \
	[ $$status = 0 ] || tail -n 20 $(FORMAL_OUT)/update_counters.log; \
	exit $$status

# The clock reports on a clock-tree or routed database.
include tests/clock_reports/targets.mk

# VIEWS
# What chip integration takes from the block, made from whichever final database
# is current and read back with the tool that consumes each view. Figures and logs
# of the view sessions go to views_work, beside the views.
VIEWS := $(BUILD_DIR)/views
VIEW_WORK := $(BUILD_DIR)/views_work
VIEW_MODES := func shift
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_THREADS ?= 2
VIEW_JOBS ?= 2
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_COUNTS := sky130_sram_2kbyte_1rw1r_32x512_8=4 sky130_sram_1kbyte_1rw1r_32x256_8=3
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef
ARRIVAL_TCL := /opt/signoff/sdc.tcl

# The platform's OpenRCX rules hold a single nominal model, so each corner takes
# the kit's rules for that corner.
RCX_KIT := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 := $(RCX_KIT)/rules.openrcx.sky130A.max.calibre
RCX_tt_025C_1v80 := $(RCX_KIT)/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 := $(RCX_KIT)/rules.openrcx.sky130A.min.calibre

view_libs = $(KIT_LIB)/sky130_fd_sc_hd__$(1).lib $(SRAM_MACROS:%=$(SRAM_VIEWS)/%.lib)
view_log = $(VIEW_WORK)/logs/$(1).log
# A session's log stays in views_work, and its tail is shown when it fails.
view_run = mkdir -p $(VIEWS) $(VIEW_WORK)/logs $(VIEW_WORK)/figures $(@D) && \
	{ $(2) > $(call view_log,$(1)) 2>&1 || { tail -n 20 $(call view_log,$(1)); exit 1; }; }
VIEW_OPENROAD = $(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v \
	$(VIEWS)/$(DESIGN).spares.tsv \
	$(VIEW_CORNERS:%=$(VIEWS)/spef/%.spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/sdc/$(mode)_%.sdc) \
		$(VIEW_CORNERS:%=$(VIEWS)/lib/$(DESIGN)_$(mode)_%.lib))

VIEW_CHECK = $(PYTHON) flow/views/check_views.py --design $(DESIGN) \
	--modes $(VIEW_MODES) --corners $(VIEW_CORNERS) --kit-lib $(KIT_LIB) --sram-views $(SRAM_VIEWS) \
	--sram-gds $(SRAM_KIT)/gds $(SRAM_COUNTS:%=--macro %) --tech-lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef \
	--cell-lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef --jobs $(VIEW_JOBS) \
	--openroad $(OPENROAD) --sta $(STA) --python-exe $(PYTHON_EXE)

views: $(VIEW_FILES)
	$(VIEW_CHECK) --views $(VIEWS) --work $(VIEW_WORK)

# The GDS's own rule follows the flow back to synthesis, so the view follows the
# final database, which the same stage writes just before it.
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/6_final.odb flow/views/gds.py
	$(call view_run,gds,$(PYTHON_EXE) flow/views/gds.py --gds $(RESULTS)/6_final.gds --out $@ \
		--kit-gds $(SRAM_KIT)/gds $(SRAM_MACROS:%=--macro %))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pg.v $(VIEW_WORK)/figures/outline.tsv &: \
		$(RESULTS)/6_final.odb flow/views/abstract.tcl flow/views/ports.tcl
	$(call view_run,abstract,VIEWS_ODB=$< VIEWS_LEF=$(VIEWS)/$(DESIGN).lef VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v \
		VIEWS_PG_NETLIST=$(VIEWS)/$(DESIGN).pg.v VIEWS_OUTLINE=$(VIEW_WORK)/figures/outline.tsv \
		$(VIEW_OPENROAD) flow/views/abstract.tcl)

# Spare cells with their cell, clock domain, region and place, for metal-only ECOs.
$(VIEWS)/$(DESIGN).spares.tsv: $(RESULTS)/6_final.odb flow/views/spares.tcl flow/views/ports.tcl flow/scripts/netlist.tcl
	$(call view_run,spares,VIEWS_ODB=$< VIEWS_SPARES=$@ $(VIEW_OPENROAD) flow/views/spares.tcl)

$(VIEWS)/spef/%.spef: $(RESULTS)/6_final.odb flow/views/extract.tcl
	$(call view_run,extract_$*,VIEWS_ODB=$< VIEWS_CORNER=$* VIEWS_RULES=$(RCX_$*) VIEWS_SPEF=$@ \
		$(OPENROAD) -no_splash -no_init -threads 1 -exit flow/views/extract.tcl)

# Each corner is written in a session of its own, because with several corners
# loaded the fast model gets the slow delays and hides hold misses.
define view_mode_corner
$(VIEWS)/sdc/$(1)_$(2).sdc: $(RESULTS)/6_final.odb $(VIEWS)/spef/$(2).spef $(call view_libs,$(2)) \
		flow/constraints/$(1).sdc flow/constraints/common.tcl $(ARRIVAL_TCL) \
		flow/views/constraints.tcl flow/views/ports.tcl
	$$(call view_run,sdc_$(1)_$(2),VIEWS_LIBS="$(call view_libs,$(2))" VIEWS_ODB=$(RESULTS)/6_final.odb \
		VIEWS_SPEF=$(VIEWS)/spef/$(2).spef VIEWS_FLOW_SDC=flow/constraints/$(1).sdc VIEWS_CORNER=$(2) \
		VIEWS_SDC=$$@ VIEWS_SLACKS=$(VIEW_WORK)/figures/slacks_$(1)_$(2).tsv \
		$(VIEW_OPENROAD) flow/views/constraints.tcl)

$(VIEWS)/lib/$(DESIGN)_$(1)_$(2).lib: $(VIEWS)/$(DESIGN).v $(VIEWS)/spef/$(2).spef $(VIEWS)/sdc/$(1)_$(2).sdc \
		$(ARRIVAL_TCL) flow/views/model.tcl flow/views/ports.tcl
	$$(call view_run,lib_$(1)_$(2),VIEWS_LIBS="$(call view_libs,$(2))" VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v \
		VIEWS_DESIGN=$(DESIGN) VIEWS_SPEF=$(VIEWS)/spef/$(2).spef VIEWS_SDC=$(VIEWS)/sdc/$(1)_$(2).sdc \
		VIEWS_LIB=$$@ VIEWS_LIBRARY=$(DESIGN)_$(1)_$(2) VIEWS_MACROS="$(SRAM_MACROS)" \
		VIEWS_SRAM_PORTS=$(VIEW_WORK)/figures/sram_ports_$(1)_$(2).tsv VIEWS_ARRIVAL_TCL=$(ARRIVAL_TCL) \
		VIEWS_INSERTION=$(VIEW_WORK)/figures/insertion_$(1)_$(2).tsv \
		$(STA) -no_splash -no_init -threads $(VIEW_THREADS) -exit flow/views/model.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_mode_corner,$(mode),$(corner)))))

# The read-back must fail on a copy of the views with one view cut in half.
VIEW_FAULTS := lef:$(DESIGN).lef netlist:$(DESIGN).v gds:$(DESIGN).gds lib:lib/$(DESIGN)_func_ss_100C_1v60.lib \
	sdc:sdc/func_ss_100C_1v60.sdc spares:$(DESIGN).spares.tsv

views-fault: $(VIEW_FILES)
	for fault in $(VIEW_FAULTS); do \
		check=$${fault%%:*}; file=$${fault#*:}; copy=$(VIEW_WORK)/fault-$$check; \
		rm -rf $$copy && mkdir -p $$copy/views/lib $$copy/views/sdc $$copy/views/spef && \
		for view in $(VIEW_FILES:$(VIEWS)/%=%); do ln -s $(VIEWS)/$$view $$copy/views/$$view; done && \
		rm $$copy/views/$$file && head -c $$(( $$(stat -c %s $(VIEWS)/$$file) / 2 )) $(VIEWS)/$$file > $$copy/views/$$file && \
		cp -r $(VIEW_WORK)/figures $$copy/figures || exit 1; \
		if $(VIEW_CHECK) --views $$copy/views --work $$copy --only $$check --modes func --corners ss_100C_1v60 \
				> $$copy/check.log 2>&1; then \
			echo "the read-back passed a cut $$file"; exit 1; \
		fi; \
		grep "^FAIL" $$copy/check.log; \
	done

# The tables of the integration notes, printed from the views of run $(RUN).
integration-figures:
	@test -n "$(RUN)" || { echo "name the run: make integration-figures RUN=name"; exit 1; }
	$(PYTHON) flow/views/figures.py --views $(VIEWS) --work $(VIEW_WORK) --design $(DESIGN) --run $(RUN) \
		> $(VIEW_WORK)/integration_figures.rst
	cat $(VIEW_WORK)/integration_figures.rst

# SIGN-OFF
# Every stage to GDS, then the whole sign-off run, the project's own checks and the views.
# Every check runs even after a miss, so that one run reports them all.
OWN_CHECKS := check-floorplan four-state scan-shift lane-report clock-tree-report
SIGNOFF_ARGS ?=

# The views are written while the sign-off run goes on, since neither reads the other.
signoff: final
	status=0; \
	$(MAKE) -j $(VIEW_JOBS) views > $(BUILD_DIR)/views.log 2>&1 & views=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/feedback_controller || status=1; \
	$(MAKE) -k $(OWN_CHECKS) SCAN_ODB=$(RESULTS)/6_final.odb || status=1; \
	wait $$views || { echo "views failed"; status=1; }; \
	tail -n 20 $(BUILD_DIR)/views.log; \
	exit $$status

# WORST PATHS
# The worst setup and hold path of each clock group, read from the timing reports of
# a sign-off run, into runs/RUN-paths.txt.
SIGNOFF_RUN ?= $(SIGNOFF_OUT)/feedback_controller

worst-paths:
	@test -n "$(RUN)" || { echo "name the run: make worst-paths RUN=name [SIGNOFF_RUN=folder]"; exit 1; }
	$(PYTHON) flow/scripts/worst_paths.py --signoff $(SIGNOFF_RUN) --run $(RUN) --out runs/$(RUN)-paths.txt

clean:
	rm -rf $(BUILD_DIR)
