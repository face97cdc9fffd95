# andover_tog layout settings, by stage

export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = andover_tog
export DESIGN_NICKNAME = andover_tog

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# The partition enters as its abstract and its slow timing view.
export TOG_PORT_VIEWS ?= $(PROJECT_DIR)/build/tog_port/views
TOG_PORT_LEF = $(TOG_PORT_VIEWS)/tog_port.lef
export ADDITIONAL_LEFS = $(TOG_PORT_LEF)
export ADDITIONAL_LIBS = $(TOG_PORT_VIEWS)/tog_port_slow.lib

# synthesis: the netlist comes from the team's own synthesis step
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/andover_tog.func.sdc

# floorplan
# The outline follows from the partition's size in its abstract. Across: two
# partitions with their edge margins and the spine. Up: the margin, two
# partitions, the channel between them and the north strip. Both are rounded up
# to the site and row grid.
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
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# placement
# The spine and strip are mostly wiring, so the cells are spread thin.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing
# Signals route on M2 to M7, and M1 keeps to the cells' pins and rails.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/cuts.tcl
