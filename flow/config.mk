export DESIGN_NAME = feedback_controller
export DESIGN_NICKNAME = feedback_controller
export PLATFORM = sky130hd

export PROJECT_DIR BUILD_DIR
SCRIPTS = $(PROJECT_DIR)/flow/scripts
SRAM_VIEWS = $(BUILD_DIR)/platform
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# SOURCES AND VIEWS
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_MACROS:%=$(SRAM_VIEWS)/%.lef)
export ADDITIONAL_LIBS = $(SRAM_MACROS:%=$(SRAM_VIEWS)/%.lib)
export ADDITIONAL_GDS = $(SRAM_MACROS:%=$(SRAM_KIT)/gds/%.gds)

# CORNERS
# The SRAMs have a typical view only, so it stands in both corners and the SDC derates it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# -noabc and the empty adder map keep the Kogge-Stone adders and Booth multipliers
# of the coarse pass. Yosys's generic ABC pass folded the adders into ripple chains.
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE =
# ABC maps every module against a required time of 11.0 ns in place of the least
# delay, which recovers area on paths with slack. The 2.3 ns below the period leave
# room for what ABC does not see: wires, scan flops, derates and the clock trees.
export SYNTH_SCRIPT = $(SCRIPTS)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 11000

# FLOORPLAN
-include $(BUILD_DIR)/floorplan.mk
export PLACE_SITE = unithd
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(SCRIPTS)/blockages.tcl
export TAPCELL_TCL = $(SCRIPTS)/tapcell.tcl
export PDN_TCL = $(SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
# The logic band has room to spare, so cells spread out for the router.
export PLACE_DENSITY = 0.45
# The resizer would pick a delay cell as port buffer, which slows every lane bit.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/place_hook.tcl
export PRE_RESIZE_TCL = $(SCRIPTS)/resize_pre.tcl
# SRAM edge cells: a buffer or tie cell beside every SRAM pin and output port.
export SRAM_EDGE = 1
export PRE_DETAIL_PLACE_TCL = $(SCRIPTS)/padding.tcl

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the SDC has been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(SCRIPTS)/cts_post.tcl
export FLOW_SHIFT_SDC_FILE = $(PROJECT_DIR)/flow/constraints/shift.sdc
# Clusters of up to 16 flops within 50 um. With 30 within 80 um (route-trunk) the
# leaves came out as strips up to 427 um long below the taps, and 759 clock pins saw
# more than 150 ps of slew at tt at placement; with 16 within 50 um, one did.
# cts_pre.tcl adds -clk_nets with the core trunk's taps, the gated nets, the lanes and
# pclk, so that the builder makes only the local trees and leaves the trunk as placed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 \
	-sink_clustering_max_diameter 50 -root_buf sky130_fd_sc_hd__clkbuf_16 \
	-buf_list {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL, and in up to three rounds after
# detailed routing, each of which reroutes the changed nets.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export OR_SEED = 1
