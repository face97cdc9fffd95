# Synthesis, layout steps and views for each level

GATESYN ?= gatesyn
LAYPNR ?= laypnr
THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff
SYNTH_EFFORT ?= medium

LEVELS ?= tog_port andover_tog

# inputs of each level, which the root Makefile may set before the include
PACKAGES ?= rtl/common/tog_pkg.sv $(filter-out rtl/common/tog_pkg.sv,$(wildcard rtl/*/*_pkg.sv))
tog_port_SOURCES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv rtl/port/*.sv))
tog_port_SDC ?= constraints/tog_port.func.sdc
tog_port_PARAMETERS ?=
tog_port_BLACKBOXES ?=
tog_port_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
tog_port_MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

tog_port_CHECKS ?= $(foreach check,utilization macros pins layers scan vt,scripts/check_$(check).tcl)
tog_port_PLACE_HOOKS ?= $(addprefix flow/tog_port/,scan_stitch.tcl scan_enable.tcl resize_post.tcl regions.tcl rc.tcl place_report.tcl \
  modes.tcl reports.tcl) constraints/tog_port.shift.sdc tools/tog_port_options.tcl
tog_port_CTS_HOOKS ?= $(addprefix flow/tog_port/,cts_pre.tcl cts_post.tcl)
tog_port_ROUTE_HOOKS ?= flow/tog_port/grt_post.tcl flow/tog_port/route_post.tcl tools/tog_port_routed_repair.tcl
tog_port_FINAL_HOOKS ?= flow/tog_port/final_post.tcl

# laypnr's own settings for the partition. Its tree builder spends skew on setup
# unless bounded; 30 ps keeps the registers on port paths within the 30 ps of the
# mean that the partition's budgets allow. The clock tree's arguments replace the
# flow's, so the buffer list is passed on from the layout settings. The options
# of its repairs are set before global placement and stay in the database.
tog_port_LAYPNR_SETTINGS ?= CTS_ARGS='-buf_list $$(CTS_BUF_LIST) -max_skew 30' \
  PRE_GLOBAL_PLACE_TCL=$(abspath tools/tog_port_options.tcl) \
  ROUTED_REPAIR_TCL=$(abspath tools/tog_port_routed_repair.tcl)

andover_tog_SOURCES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv rtl/spine/*.sv)) rtl/port/tog_port.sv
andover_tog_SDC ?= constraints/andover_tog.func.sdc
andover_tog_PARAMETERS ?=
andover_tog_BLACKBOXES ?= tog_port
andover_tog_MACRO_LIBS ?= $(wildcard $(BUILD)/tog_port/views/tog_port_slow.lib)
andover_tog_MACRO_LEFS ?= $(wildcard $(BUILD)/tog_port/views/tog_port.lef)
andover_tog_CHECKS ?= $(wildcard scripts/check_top_*.tcl)

STD_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

KLAYOUT ?= klayout
OPENROAD ?= openroad

# $(1): level, $(2): stage of the database. Each corner's view is written in a
# session of its own, from the SDC without its driving cells.
define write_views
	mkdir -p $($(1)_WORK)/views
	for corner in slow fast typical; do \
	  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/$(1)/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract_$$corner \
	    CORNERS=$$corner SDC_NO_DRIVER=1 LEVEL_SDC=$(abspath $($(1)_SDC)) VIEWS_DIR=$($(1)_WORK)/views \
	    ABSTRACT_SOURCE=$(2) || exit 1; \
	done
endef

# $(1): level, $(2): DEF, $(3): picture
define draw_layout
	mkdir -p $(dir $(3))
	LAYOUT_DEF=$(abspath $(2)) LAYOUT_PICTURE=$(abspath $(3)) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	LAYOUT_LEFS="$(STD_LEFS) $($(1)_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl \
	  > $(basename $(3)).log 2>&1
endef

# $(1): level. The flow runs OpenROAD-flow-scripts with laypnr as its OpenROAD on the
# netlist of synthesis. The -o options keep the flow from running its own synthesis,
# which it would otherwise redo on every call.
define level_rules
$(1)_WORK = $(abspath $(BUILD)/$(1))
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_NETLIST = $$($(1)_WORK)/synth/$(1).v
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$$($(1)_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) $$($(1)_LAYPNR_SETTINGS) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc
$(1)_LATER_HOOKS = $$($(1)_PLACE_HOOKS) $$($(1)_CTS_HOOKS) $$($(1)_ROUTE_HOOKS) $$($(1)_FINAL_HOOKS)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) abstract-$(1) \
  early-views-$(1) pictures-$(1) check-$(1)

synth-$(1): $$($(1)_NETLIST)
$$($(1)_NETLIST): $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(@D)/reports \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_LEFS="$(STD_LEFS) $$($(1)_MACRO_LEFS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $$(@D)/synth.log 2>&1

floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_NETLIST) $$($(1)_SDC) \
  $$(filter-out %/abstract.tcl $$($(1)_LATER_HOOKS),$(wildcard flow/$(1)/*))
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

place-$(1): $$($(1)_WORK)/$(1)_placed.def
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE_HOOKS)
	$$($(1)_FLOW) do-place
$$($(1)_WORK)/$(1)_placed.def: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  ODB_FILE=$$< DEF_FILE=$$@

cts-$(1): $$($(1)_RESULTS)/4_cts.odb
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_CTS_HOOKS)
	$$($(1)_FLOW) do-cts

# global route alone, to judge a change before the detailed route
grt-$(1): $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_FLOW) do-5_1_grt

route-$(1): $$($(1)_RESULTS)/5_route.odb
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_ROUTE_HOOKS)
	$$($(1)_FLOW) do-route

# The DEF and GDS that sign-off reads. The flow streams pins on datatype 251
# alone, which the DRC deck and a top's wires do not see as metal, so the pin
# shapes are copied to the drawn datatype as well.
final-$(1): $$($(1)_WORK)/final/$(1).def $$($(1)_WORK)/final/$(1).gds
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_FINAL_HOOKS)
	$$($(1)_FLOW) do-finish
$$($(1)_WORK)/final/$(1).def: $$($(1)_RESULTS)/6_final.odb
	mkdir -p $$(@D)
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_write_def \
	  ODB_FILE=$$< DEF_FILE=$$@
$$($(1)_WORK)/final/$(1).gds: $$($(1)_RESULTS)/6_final.odb scripts/gds_pins.py
	mkdir -p $$(@D)
	rm -f $$@
	$$($(1)_FLOW) do-gds
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd source=$$($(1)_RESULTS)/6_final.gds -rd target=$$@ \
	  -r scripts/gds_pins.py > $$($(1)_WORK)/final/gds_pins.log 2>&1
	@# KLayout exits 0 when the script stops on an error, so the GDS must exist
	test -s $$@ || { cat $$($(1)_WORK)/final/gds_pins.log; exit 1; }

# One session a corner, or the fast view takes the slow corner's clock-to-output.
# The routed partition gives the views of record; early-views-$(1) writes the same
# files from the tree's database, so that the top can start before routing.
$(1)_ABSTRACT_SOURCE ?= 6_final
abstract-$(1): $$($(1)_WORK)/views/$(1).lef
$$($(1)_WORK)/views/$(1).lef $$($(1)_WORK)/views/$(1)_typical.lib &: $$($(1)_RESULTS)/$$($(1)_ABSTRACT_SOURCE).odb flow/$(1)/abstract.tcl
	$$(call write_views,$(1),$$($(1)_ABSTRACT_SOURCE))
early-views-$(1): $$($(1)_RESULTS)/4_cts.odb
	$$(call write_views,$(1),4_cts)

# pictures of the placed and the routed layout, drawn by OpenROAD from the DEF
pictures-$(1): $$($(1)_WORK)/pictures/$(1)_placed.png $$($(1)_WORK)/pictures/$(1)_routed.png
$$($(1)_WORK)/pictures/$(1)_placed.png: $$($(1)_WORK)/$(1)_placed.def scripts/layout_picture.tcl
	$$(call draw_layout,$(1),$$<,$$@)
$$($(1)_WORK)/pictures/$(1)_routed.png: $$($(1)_WORK)/final/$(1).def scripts/layout_picture.tcl
	$$(call draw_layout,$(1),$$<,$$@)

# checks of the placed layout, each in a session of its own
check-$(1): $$($(1)_WORK)/$(1)_placed.def
	status=0; \
	for check in $$($(1)_CHECKS); do \
	  $$($(1)_FLOW) run RUN_SCRIPT=$(abspath .)/$$$$check RUN_LOG_NAME_STEM=$$$$(basename $$$$check .tcl) \
	    CHECK_DEF=$$(if $$(CHECK_DEF),$$(abspath $$(CHECK_DEF)),$$<) || status=1; \
	done; \
	exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
