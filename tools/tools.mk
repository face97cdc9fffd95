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

andover_tog_SOURCES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/common/*.sv rtl/spine/*.sv)) rtl/port/tog_port.sv
andover_tog_SDC ?= constraints/andover_tog.func.sdc
andover_tog_PARAMETERS ?=
andover_tog_BLACKBOXES ?= tog_port
andover_tog_MACRO_LIBS ?= $(wildcard $(BUILD)/tog_port/views/tog_port_slow.lib)
andover_tog_MACRO_LEFS ?= $(wildcard $(BUILD)/tog_port/views/tog_port.lef)
andover_tog_CHECKS ?= $(wildcard scripts/check_top_*.tcl)

STD_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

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
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) abstract-$(1) check-$(1)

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
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_NETLIST) $$($(1)_SDC) $(filter-out %/abstract.tcl,$(wildcard flow/$(1)/*))
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

place-$(1): $$($(1)_WORK)/$(1)_placed.def
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb
	$$($(1)_FLOW) do-place
$$($(1)_WORK)/$(1)_placed.def: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	  ODB_FILE=$$< DEF_FILE=$$@

cts-$(1): $$($(1)_RESULTS)/4_cts.odb
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb
	$$($(1)_FLOW) do-cts

route-$(1): $$($(1)_RESULTS)/5_route.odb
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb
	$$($(1)_FLOW) do-route

final-$(1): $$($(1)_WORK)/$(1)_final.def
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_FLOW) do-finish
$$($(1)_WORK)/$(1)_final.def: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=6_write_def \
	  ODB_FILE=$$< DEF_FILE=$$@

# One session a corner, or the fast view takes the slow corner's clock-to-output.
# An earlier stage (tog_port_ABSTRACT_SOURCE=3_place) gives views for a first top.
$(1)_ABSTRACT_SOURCE ?= 6_final
abstract-$(1): $$($(1)_WORK)/views/$(1).lef
$$($(1)_WORK)/views/$(1).lef: $$($(1)_RESULTS)/$$($(1)_ABSTRACT_SOURCE).odb
	mkdir -p $$(@D)
	for corner in slow fast; do \
	  $$($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/$(1)/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract_$$$$corner \
	    CORNERS=$$$$corner SDC_NO_DRIVER=1 LEVEL_SDC=$(abspath $$($(1)_SDC)) VIEWS_DIR=$$(@D) \
	    ABSTRACT_SOURCE=$$($(1)_ABSTRACT_SOURCE) || exit 1; \
	done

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
