# tog_port layout settings, by stage

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = tog_port
export DESIGN_NICKNAME = tog_port

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Set with override, because the platform assigns the list after this file. Plain
# flops stay barred, and the scan flops and clock gates are free, so that repair and
# the tree can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*

# synthesis, whose netlist comes in from the synthesis step
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tog_port.func.sdc

# floorplan
# The die is 198.0 um wide, so that two partitions and the spine make a top near
# 520 um wide, and as tall as 63% utilization needed at the frozen RTL: 14,278 um2
# of cells with 29,074 flops, 2,120 um2 more for scan, 14,747 um2 of macros and
# about 1,320 um2 of taps and buffers, 32,465 um2 / 0.63 / 195.858 um = 263.1 um.
# The repaired RTL places at 33,600 um2, and the die may not grow (52,300 um2 at
# most), so the core reaches to one row (0.27 um) inside the die on every side,
# which keeps the rails and end caps inside it; the top keeps its own rows 1.08 um
# from the partition. The core's 976 rows of 3,657 sites (197.478 x 263.520 um).
export DIE_AREA = 0 0 198.018 264.060
export CORE_AREA = 0.270 0.270 197.748 263.790
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

# Synthesis leaves its buffer trees to layout, so the floorplan only drops the few
# buffers left rather than repairing timing before placement.
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# clock tree
# BUFx12f in SLVT for the whole tree: its short insertion delay leaves little for
# the 5% derates to act on, and its thousand or so cells are a small part of the
# SLVT share. Repair waits for the hooks, where the port budgets follow the tree
# and both modes are read.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/tog_port.shift.sdc

# Every repair keeps 15 ps of hold in hand. Flat timing at the top reads hold
# inside a block a few picoseconds worse than the block alone, and detailed
# routing took up to 10.3 ps from a path that global routing had left at 10 ps.
export HOLD_SLACK_MARGIN = 15

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl

# final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
export GDS_ALLOW_EMPTY = fakeram_.*
