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

# Set with override, because the platform assigns the list after this file. Plain
# flops stay barred, and the scan flops and clock gates are free, so that repair and
# the tree can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL*

# synthesis, whose netlist comes in from the synthesis step
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tog_port.func.sdc

# floorplan
# The core is 785 rows (211.95 um) high for the 210 um macro columns, and its width
# puts the placed cells, taps and macros at 63% of it. At 8 streams synthesis gives
# 12,616 um2 of cells with 26,030 flops, scan adds 0.0729 um2 a flop (1,898 um2),
# the macros take 14,747 um2, and placement adds about 1,040 um2 of taps and buffers:
# 30,304 um2 / 0.63 / 211.95 um = 226.9 um.
export DIE_AREA = 0 0 229.122 214.110
export CORE_AREA = 1.080 1.080 228.042 213.030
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
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable.tcl

# clock tree, with repair in the hooks once the port budgets follow the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
