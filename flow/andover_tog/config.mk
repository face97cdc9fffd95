# andover_tog layout settings, by stage

export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = andover_tog
export DESIGN_NICKNAME = andover_tog

# libraries
# The partition enters as its abstract and one timing view a corner, each
# written in a session of its own. At the slow corner the top reads the
# partition at its budgets, every budgeted port moved out to the time that its
# budget leaves the partition, so that the top's part of each partition path
# closes within the budget in all four contexts and not only within the period.
# Hold reads the partition's fast view as it is.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
TOG_PORT_BUILD ?= $(PROJECT_DIR)/build/tog_port
export TOG_PORT_VIEWS ?= $(TOG_PORT_BUILD)/views
TOG_PORT_LEF = $(TOG_PORT_VIEWS)/tog_port.lef
export ADDITIONAL_LEFS = $(TOG_PORT_LEF)
export ADDITIONAL_LIBS = $(TOG_PORT_VIEWS)/tog_port_slow_budget.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOG_PORT_VIEWS)/tog_port_slow_budget.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOG_PORT_VIEWS)/tog_port_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/rc.tcl

# Set with override, because the platform assigns the list after this file. The
# bars are those of synthesis, but the scan twins and the clock gates are free,
# so that repair and the tree can size them. The DC clock gates stay barred:
# their enable needs 58 to 73 ps of setup at the slow corner against 34 to 41 ps
# for the others, and a station's gate enable comes from a partition's ready.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DHL* DLL* ICG*DC_*

# synthesis: the netlist comes from the team's own synthesis step
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/andover_tog.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/andover_tog.shift.sdc

# floorplan
# The outline follows from the partition's SIZE in its abstract, W across and H
# up. Across: two partitions, each with the edge margin, and the spine between
# them, 2 x (2.16 + W) + 120. Up: the edge margin, the south partition, the
# channel, the north partition and the strip, 2.16 + 2 x H + 12 + 70. Both are
# rounded up, to the site (0.054 um) across and to the row (0.27 um) up. With the
# partition at 198.018 x 264.060 um this gives 520.398 x 612.360 um, and the
# 5,336 north pins (M5 every 96 nm, M7 every 256 nm, 14.3 pins a micron) span
# 372.6 um, 72% of the edge. The north pair's place is rounded down to the grid
# of the partition's M4 and M6 pins, so the channel comes out just under 12 um.
export TOP_EDGE_MARGIN = 2.16
export TOP_SPINE = 120
export TOP_CHANNEL = 12
export TOP_STRIP = 70
TOP_CORE_MARGIN = 1.08
TOG_PORT_SIZE = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(TOG_PORT_LEF))
TOP_OUTLINE = $(shell echo $(TOG_PORT_SIZE) | awk '{ \
  width = 2 * ($(TOP_EDGE_MARGIN) + $$1) + $(TOP_SPINE); \
  height = $(TOP_EDGE_MARGIN) + 2 * $$2 + $(TOP_CHANNEL) + $(TOP_STRIP); \
  printf "%.3f %.3f", 0.054 * int(width / 0.054 + 0.999), 0.27 * int(height / 0.27 + 0.999) }')
export DIE_AREA = 0 0 $(TOP_OUTLINE)
export CORE_AREA = $(shell echo $(TOP_OUTLINE) | awk '{ \
  printf "%.3f %.3f %.3f %.3f", $(TOP_CORE_MARGIN), $(TOP_CORE_MARGIN), \
    $$1 - $(TOP_CORE_MARGIN), $$2 - $(TOP_CORE_MARGIN) }')
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/taps.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Synthesis leaves its buffer trees to layout, so the floorplan drops the few
# buffers left rather than repairing timing before anything is placed.
export REMOVE_ABC_BUFFERS = 1

# placement
# The spine and strip are mostly wiring, so the cells are spread thin.
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/test_nets.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl

# clock tree
# BUFx12f in SLVT for the whole tree, as in the partition, so that both levels'
# trees see the derates alike. Repair waits for the hooks, where the port budgets
# follow the tree and both modes are read.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repairs before routing keep 20 ps of setup in hand, which the northern hops
# lost to the global routes' detours and to the stations' clock coming later
# on routed clock nets. Hold keeps 10 ps, because detailed routing took up to
# 9 ps of hold from the partitions' output paths at the fast corner.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# routing
# Signals route on M2 to M7, and M1 keeps to the cells' pins and rails. M8 and M9
# carry the grid alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_post.tcl

# final
# The partition's GDS is merged once its routed layout exists. Until then its
# cell stays empty in the top's GDS. The SRAMs have no layout of their own at
# either level.
TOG_PORT_GDS = $(wildcard $(TOG_PORT_BUILD)/final/tog_port.gds)
export ADDITIONAL_GDS = $(TOG_PORT_GDS)
export GDS_ALLOW_EMPTY = fakeram_.*$(if $(TOG_PORT_GDS),,|tog_port)
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_post.tcl

# drop analysis
# A partition's timing view carries no power. Its routed layout, with its
# extracted wires and 10% activity at the inputs, draws 139 mW at the slow
# corner, SRAMs included, so each copy counts 140 mW.
export TOG_PORT_POWER_MW = 140
