export DESIGN_NAME = cbc_chip
export DESIGN_NICKNAME = cbc_chip
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# sources
# FLOW_VERILOG_FILES replaces the RTL list where a netlist stands in for it.
RTL_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
export VERILOG_FILES = $(if $(FLOW_VERILOG_FILES),$(FLOW_VERILOG_FILES),$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# libraries and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.05
# Wire parasitics fitted to the extraction of record 015's route (scripts/fit_parasitics.py, run
# record 016). With the platform's figures the global-route estimate read the nets above 0.1 pF
# 30% short of their extracted capacitance at the slow corner.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# synthesis
# The pads go on the dont-use list, or ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142
# Yosys's own generic mapping inside synth runs ABC on the flat chip with no required time, so it
# recovers area on every cone up to the depth of the deepest one and leaves ripple structures that
# the library mapping after it cannot undo. Without it, and with the ABC steps of flow/synth.tcl, the
# worst register-to-register logic at the slow corner before any wire fell from 5.48 to 4.42 ns and
# the multiplier's product stage from 5.10 to 3.57 ns, for 5,300 um2 more cells and scan flops than
# record 028's netlist.
export SYNTH_ARGS = -noabc
# This variable takes the place of the platform's Kogge-Stone carry map in the synth arguments. The
# value is yosys's default latch report, so carry chains keep yosys's own Brent-Kung form. The
# Kogge-Stone form cost 34,000 um2 more cells for 0.36 ns less on the worst cone, and the
# floorplan check's window, which ended at 56% then, had no room for them.
export SYNTH_OPERATIONS_ARGS = -latches info
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export REMOVE_ABC_BUFFERS = 1
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
# The floorplan generator writes die, core, pad ring, macros and keep-out from the plan's tables.
export FLOORPLAN_OUT = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pad.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macro.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pads.tcl
export MACRO_PLACE_HALO = 10 10
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70

# placement
# Scan chains are stitched after global placement, by location, with the bus channel held to a
# lower density before it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export DONT_BUFFER_PORTS = 1
# Timing-driven global placement, now that the placement estimate follows the extraction.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1
# The longest wire that one cell drives, derived in flow/place_resize.tcl and used by every repair.
export MAX_WIRE_LENGTH_UM = 1000
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_cluster.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_connect.tcl

# clock tree
# Liberty's fanout limit of 8 binds the leaves. The repair after the tree runs in the post
# hook, once the constraints have been read again with the tree built. Clock gates and SRAMs
# form their own tree below each group gate: clustered across the whole core, its leaves drove
# gates a millimetre apart. Buffers 200 um apart, not 100, took two levels off the engine's
# branches (0.7 ns at global route).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-macro_clustering_size 4 -macro_clustering_max_diameter 100 -distance_between_buffers 200
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# routing
# Fill cells without decap, which breaks Metal1 spacing next to some cells.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# The core clock is balanced after global route, against its parasitics.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
# The stock repair after global route is skipped: its incremental route alone ran single-threaded
# for over 30 minutes. The balance hook repairs setup and hold after the tree is balanced, on
# global-route parasitics read back from a file (flow/grt_repair.tcl), and the ECO stage after
# routing repairs again on the extraction (flow/eco.mk).
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired after detailed routing only. Repaired at global route, the diodes' own
# incremental route ran single-threaded for over 15 minutes without an end.
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing ends after 24 rounds at most. A route still far from clean by then is judged
# from its markers rather than run longer. Its antennas are repaired in the ECO stage, which routes
# the repaired nets again with congestion allowed. The route stage's own repair stopped record 018's
# first route on GRT-0183 (heap underflow in 3D maze routing) on a trunk net under the double-width
# rule, after it had turned off the rule on two others to relieve congestion.
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Hold and removal at the test inputs, on the shift constraints, before detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_post.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
