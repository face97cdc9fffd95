# Top-level rules beside the level rules of tools.mk, which must be included first

# laypnr's own settings for the top. Its tree builder spends skew on setup unless
# bounded, and the top's registers on port paths must stay within 30 ps of the
# mean. The clock tree's arguments replace the flow's, so the buffer list is
# passed on from the layout settings. The routing hook's slew ECO sources
# ROUTED_REPAIR_TCL, laypnr's own repair on the extracted routes, and the global
# route's hook sources GRT_REPAIR_TCL before its repair of slew.
andover_tog_LAYPNR_SETTINGS ?= CTS_ARGS='-buf_list $$(CTS_BUF_LIST) -max_skew 30' \
  TOG_PORT_BUILD=$(abspath $(BUILD))/tog_port ROUTED_REPAIR_TCL=$(abspath tools/top_routed_repair.tcl) \
  GRT_REPAIR_TCL=$(abspath tools/top_grt_repair.tcl)

# The partition's views set the top's outline, its pins and its timing, so the
# netlist and the floorplan follow them.
TOG_PORT_VIEW_FILES = $(addprefix $(BUILD)/tog_port/views/,tog_port.lef tog_port_slow.lib tog_port_fast.lib)
$(andover_tog_NETLIST): $(TOG_PORT_VIEW_FILES)
$(andover_tog_RESULTS)/2_floorplan.odb: $(TOG_PORT_VIEW_FILES) $(BUILD)/tog_port/views/tog_port_slow_budget.lib

# the partition's slow view at its port budgets, which the top's layout times against
$(BUILD)/tog_port/views/tog_port_slow_budget.lib: $(BUILD)/tog_port/views/tog_port_slow.lib \
  scripts/budget_view.py scripts/port_budgets.py signoff/tog_port.toml
	python3 scripts/budget_view.py $< --config signoff/tog_port.toml --late-derate 1.05 --output $@ \
	  > $(@D)/tog_port_slow_budget.log

# the settings that the global route's and the routing hook's repairs source
$(andover_tog_RESULTS)/5_route.odb: tools/top_grt_repair.tcl tools/top_routed_repair.tcl

.PHONY: groute-andover_tog stage-andover_tog ir-andover_tog

# first global route, with the route usage across the spine and strip
groute-andover_tog: $(andover_tog_RESULTS)/5_1_grt.odb
$(andover_tog_RESULTS)/5_1_grt.odb: $(andover_tog_RESULTS)/4_cts.odb
	$(andover_tog_FLOW) do-5_1_grt

# One stage again from the database that the stage before it saved, such as
# STAGE=cts, after a change to that stage's settings or hooks alone. Several
# stages go in order, as STAGE="3_5_place_dp 3_place".
stage-andover_tog:
	$(andover_tog_FLOW) $(addprefix do-,$(STAGE))

# static drop on both supplies of the top's grid, from DEF (the placed layout
# unless given), with each partition drawing the power that the layout settings
# give it
IR_DEF ?= $(andover_tog_WORK)/andover_tog_placed.def
ir-andover_tog:
	$(andover_tog_FLOW) run RUN_SCRIPT=$(abspath flow/andover_tog/ir.tcl) RUN_LOG_NAME_STEM=ir \
	  IR_DEF=$(abspath $(IR_DEF))

# Flat timing of both routed levels, with each partition's netlist and extracted
# wires at its instance, and the partition's port budgets against every context
.PHONY: flat-timing
FLAT = $(abspath $(BUILD))/flat
flat-timing: $(andover_tog_RESULTS)/6_final.odb $(tog_port_RESULTS)/6_final.odb scripts/flat_timing.tcl tools/flat_timer.tcl \
  scripts/port_budgets.py
	mkdir -p $(FLAT)
	for corner in slow fast; do \
	$(andover_tog_FLOW) run RUN_SCRIPT=$(abspath scripts/flat_timing.tcl) RUN_LOG_NAME_STEM=flat_timing_$$corner \
	  FLAT_CORNER=$$corner FLAT_TIMER_TCL=$(abspath tools/flat_timer.tcl) FLAT_PARTITIONS="u_port0 u_port1 u_port2 u_port3" FLAT_REPORT=$(FLAT)/flat_timing_$$corner.rpt \
	  FLAT_PORTS=$(FLAT)/ports_$$corner.csv FLAT_MACRO_LIBS="$(tog_port_MACRO_LIBS)" \
	  FLAT_PARTITION_NETLIST=$(tog_port_RESULTS)/6_final.v FLAT_PARTITION_SPEF=$(tog_port_RESULTS)/6_final.spef \
	  FLAT_TOP_NETLIST=$(andover_tog_RESULTS)/6_final.v FLAT_TOP_SPEF=$(andover_tog_RESULTS)/6_final.spef \
	  FLAT_FUNC_SDC=$(abspath constraints/andover_tog.func.sdc) FLAT_SHIFT_SDC=$(abspath constraints/andover_tog.shift.sdc) \
	  || exit 1; \
	done
	python3 scripts/port_budgets.py $(FLAT)/ports_slow.csv --config signoff/tog_port.toml --report $(FLAT)/port_budgets.rpt
