export DESIGN_NAME = houndfish
export DESIGN_NICKNAME = houndfish
export PLATFORM = asap7

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(DESIGN_DIR)/../rtl/*.sv))
export SDC_FILE = $(DESIGN_DIR)/../constraints/houndfish.sdc
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 925.926
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units above this size in NAND2 equivalents keep their own netlist module, so
# that cells and paths can be traced to them. Smaller wrappers are flattened.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# The register file has one typical view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow times capture and shift in one pass, see the SDC.
export FREE_TEST_PINS = 1

# Timing is reported by the flow's own scripts after placement.
export SKIP_REPORT_METRICS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_replace.tcl

# The outline is fixed, because abutting tiles and the pin order depend on
# it: the core that 46% utilization at an aspect of 0.85 (height over width)
# gave for the netlist of the RTL freeze, with a 2 um margin. The two SRAM rows
# take the west half of the north and south edges, which sets the width.
export DIE_AREA = 0 0 197.325 168.326
export CORE_AREA = 2.052 2.160 195.318 166.320

# The floorplan repairs no timing. Without placement it would size against
# wire-load models and swap cells to SLVT, and the scan enable is not
# buffered yet.
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl

# Rows stop 2 um short of every macro. A 6 um pin channel keeps 2 um of rows
# for the hold buffers that the SRAM inputs need.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/place_repair.tcl

# On the last routed base, placement parasitics showed none of the 75 slew
# misses that global-route parasitics showed, and those read a quarter below
# sign-off's. Placement therefore repairs slew and load with margins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# The clock tree and routing stages repair to the same setup margin as
# place_repair.tcl.
export SETUP_SLACK_MARGIN = 45

# clock tree
# Hold is repaired at the fast corner with 10 ps beyond the SDC's 8 ps of
# uncertainty, which covers the gap between placement estimates and the
# extracted parasitics.
export HOLD_SLACK_MARGIN = 10
# The tree builder's arguments, which replace all of the stage's own (see
# the clock-tree record, Release 1.1). BUFx12 LVT is the one buffer it
# builds with. The gates' tree clusters at most two gates within 15 um, and
# no dummy loads are added: they were 1,703 inverters on the 1.0 tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-macro_clustering_size 2 -macro_clustering_max_diameter 15 -dont_use_dummy_load
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_finish.tcl

# cts_tree.tcl: gated leaves merged in pairs up to 16 registers within
# 20 um, trunk buffers SLVT, leaf buffers BUFx6f LVT, gated branches within
# 8 ps of the free mean and leaves within 10 ps of the mean at SS.
export CTS_LEAF_SINKS = 16
export CTS_LEAF_SPAN = 20
export CTS_TRUNK_FLAVOUR = SL
export CTS_LEAF_BUF = BUFx6f_ASAP7_75t_L
export CTS_BRANCH_TOLERANCE = 8
export CTS_BRANCH_DELAY_BUF = BUFx4f_ASAP7_75t_SL
export CTS_LEAF_TOLERANCE = 10

# The port budgets follow the tree, so timing is repaired in POST_CTS_TCL
# after the SDC has been read again. ORFS unsets SDC_FILE before that.
export SKIP_CTS_REPAIR_TIMING = 1
export HOUNDFISH_SDC = $(SDC_FILE)

# routing
# Timing is repaired before global routing, in route_prepare.tcl, so the
# stage's own repair is skipped.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/route_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# finishing
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/report_final.tcl
