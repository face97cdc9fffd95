# Hand-off of the assembled block, from the routed levels that the build holds

# The hand-off never runs the layout. Its first step copies the layout results
# into the hand-off, keeping their dates, and every view is made from those
# copies in a second make, so that no rule of the flow is ever asked for.
HANDOFF = $(abspath $(BUILD))/handoff
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

HANDOFF_LAYOUTS = $(andover_tog_RESULTS)/6_final.odb $(andover_tog_WORK)/final/andover_tog.def \
  $(andover_tog_WORK)/final/andover_tog.gds $(tog_port_RESULTS)/6_final.odb $(tog_port_WORK)/final/tog_port.def \
  $(tog_port_WORK)/final/tog_port.gds $(tog_port_WORK)/views/tog_port.lef $(tog_port_WORK)/views/tog_port_typical.lib

# The flow extracts one set of wires, with the kit's rules, which have a single
# corner, and neither level's rc.tcl gives the fast corner values of its own.
# The fast SPEF is therefore the same extraction as the slow one.
handoff_level_copies = copy $($(1)_RESULTS)/6_final.odb $(HANDOFF)/db/$(1).odb \
  copy $($(1)_WORK)/final/$(1).def $(HANDOFF)/db/$(1).def \
  copy $($(1)_RESULTS)/6_final.v $(HANDOFF)/verilog/$(1).v \
  copy $($(1)_RESULTS)/6_final.spef $(HANDOFF)/spef/$(1)_slow.spef \
  copy $($(1)_RESULTS)/6_final.spef $(HANDOFF)/spef/$(1)_fast.spef \
  copy $($(1)_RESULTS)/1_2_yosys.sdc $(HANDOFF)/.inputs/$(1).func.layout.sdc \
  stamp $($(1)_WORK)/final/$(1).gds $(HANDOFF)/.inputs/$(1).gds
HANDOFF_SNAPSHOT = $(call handoff_level_copies,andover_tog) $(call handoff_level_copies,tog_port) \
  copy $(tog_port_WORK)/views/tog_port.lef $(HANDOFF)/lef/tog_port.lef \
  $(foreach corner,$(HANDOFF_CORNERS),copy $(tog_port_WORK)/views/tog_port_$(corner).lib $(HANDOFF)/lib/tog_port_$(corner).lib)

# The functional SDC of each level is the copy that the flow took when it laid
# the level out, so that the views keep to the layout's constraints while the
# checkout's move on. The flow keeps no copy of the shift SDC, which comes from
# the checkout unless given, such as from the commit that the layout was made at.
HANDOFF_SDC_func_andover_tog = $(HANDOFF)/.inputs/andover_tog.func.layout.sdc
HANDOFF_SDC_func_tog_port = $(HANDOFF)/.inputs/tog_port.func.layout.sdc
andover_tog_HANDOFF_SHIFT_SDC ?= constraints/andover_tog.shift.sdc
tog_port_HANDOFF_SHIFT_SDC ?= constraints/tog_port.shift.sdc
HANDOFF_SDC_shift_andover_tog = $(abspath $(andover_tog_HANDOFF_SHIFT_SDC))
HANDOFF_SDC_shift_tog_port = $(abspath $(tog_port_HANDOFF_SHIFT_SDC))

# $(1): level, $(2): log stem of a session, $(3): files that it wrote. The timer
# only warns of a constraint that names an object the layout lacks, so the
# session's log is searched for one, and what it wrote is removed on a find.
handoff_found_all = ! grep -n "not found" $($(1)_WORK)/logs/asap7/$(1)/base/$(2).log || \
  { echo "handoff: the constraints name objects that the $(1) layout lacks"; rm -f $(3); exit 1; }

# ports whose timing in the slow model is held against the layout's
HANDOFF_PORTS = ig0_valid ig1_data[0] ig3_hdr[127] eg2_ready ig2_ready eg0_valid eg1_data[511] eg3_hdr[0] \
  vd0_valid vd1_seq[15] vd3_sid[0] reg_req reg_addr[2] reg_wdata[0] reg_ack reg_rdata[0] reg_irq

HANDOFF_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/andover_tog_$(corner).lib) \
  $(HANDOFF)/lef/andover_tog.lef $(HANDOFF)/gds/andover_tog.gds \
  $(foreach level,andover_tog tog_port,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level).$(mode).sdc))
HANDOFF_CHECKS = $(addprefix $(HANDOFF)/checks/,lef.log liberty.log model.log gds.log sdc.log)

.PHONY: handoff handoff-views

# A manifest is only there while every check of the views it lists has passed.
handoff:
	rm -f $(HANDOFF)/manifest.csv $(HANDOFF)/README.rst
	python3 scripts/handoff/snapshot.py $(HANDOFF)/.made '$(HANDOFF_COMMIT)' $(abspath $(BUILD)) $(HANDOFF_SNAPSHOT)
	mkdir -p $(HANDOFF)/.made; $(MAKE) --no-print-directory -q $(HANDOFF_LAYOUTS); case $$? in \
	  0) echo current ;; 1) echo behind ;; *) exit 1 ;; esac > $(HANDOFF)/.made/layouts
	for level in andover_tog tog_port; do \
	  cmp -s constraints/$$level.func.sdc $(HANDOFF)/.inputs/$$level.func.layout.sdc && echo $$level func same \
	    || echo $$level func moved; \
	done > $(HANDOFF)/.made/constraints
	echo andover_tog shift $(HANDOFF_SDC_shift_andover_tog) >> $(HANDOFF)/.made/constraints
	echo tog_port shift $(HANDOFF_SDC_shift_tog_port) >> $(HANDOFF)/.made/constraints
	$(MAKE) --no-print-directory handoff-views

# The manifest and the notes are written anew on every call.
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	python3 scripts/handoff/manifest.py $(HANDOFF) --notes scripts/handoff/notes.rst \
	  --commit '$(HANDOFF_COMMIT)' --build $(abspath $(BUILD))

# $(1): file made, which the manifest credits to this commit
handoff_made = echo '$(HANDOFF_COMMIT) $(abspath $(BUILD))' > $(HANDOFF)/.made/$(notdir $(1))

# $(1): check command. Its output is kept as the check's log only when it passes.
define handoff_check
	mkdir -p $(@D)
	$(1) > $@.part 2>&1; status=$$?; cat $@.part; test $$status -eq 0 && mv $@.part $@
	$(call handoff_made,$@)
endef

# Timing models of the top, one corner a session, on the partition's view of that
# corner. The typical corner reads the slow extraction, the only one there is.
HANDOFF_SPEF_slow = $(HANDOFF)/spef/andover_tog_slow.spef
HANDOFF_SPEF_typical = $(HANDOFF)/spef/andover_tog_slow.spef
HANDOFF_SPEF_fast = $(HANDOFF)/spef/andover_tog_fast.spef
HANDOFF_MODEL_SCRIPTS = $(addprefix scripts/handoff/,timing_model.tcl load_timing.tcl port_timing.tcl mark_model.py)

# $(1): corner, $(2): further files that the session writes, $(3): their settings
define handoff_model_rules
$(HANDOFF)/lib/andover_tog_$(1).lib $(2) &: $(HANDOFF)/db/andover_tog.odb $(HANDOFF_SPEF_$(1)) \
  $(HANDOFF)/lib/tog_port_$(1).lib $(HANDOFF_SDC_func_andover_tog) $(HANDOFF_MODEL_SCRIPTS)
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/lef $(HANDOFF)/checks
	$$(andover_tog_FLOW) run RUN_SCRIPT=$(abspath scripts/handoff/timing_model.tcl) \
	  RUN_LOG_NAME_STEM=handoff_model_$(1) CORNERS=$(1) SDC_NO_DRIVER=1 LEVEL_SDC=$(HANDOFF_SDC_func_andover_tog) \
	  HANDOFF_DB=$(HANDOFF)/db/andover_tog.odb HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) \
	  HANDOFF_MACRO_LIBS=$(HANDOFF)/lib/tog_port_$(1).lib HANDOFF_MODEL=$(HANDOFF)/lib/andover_tog_$(1).lib \
	  HANDOFF_PARTITION_PORTS=$(HANDOFF)/checks/partition_ports_$(1).txt $(3)
	$$(call handoff_found_all,andover_tog,handoff_model_$(1),$(HANDOFF)/lib/andover_tog_$(1).lib $(2))
	python3 scripts/handoff/mark_model.py $(HANDOFF)/lib/andover_tog_$(1).lib --corner $(1) \
	  --spef $(notdir $(HANDOFF_SPEF_$(1))) \
	  --partition-ports $(HANDOFF)/checks/partition_ports_$(1).txt
	$$(foreach file,$(HANDOFF)/lib/andover_tog_$(1).lib $(HANDOFF)/checks/partition_ports_$(1).txt $(2),$$(call handoff_made,$$(file));)
endef

$(eval $(call handoff_model_rules,slow,$(HANDOFF)/lef/andover_tog.lef $(HANDOFF)/checks/layout_ports.csv, \
  HANDOFF_LEF=$(HANDOFF)/lef/andover_tog.lef HANDOFF_PORT_TIMING=$(HANDOFF)/checks/layout_ports.csv \
  HANDOFF_PORTS='$(HANDOFF_PORTS)'))
$(eval $(call handoff_model_rules,typical))
$(eval $(call handoff_model_rules,fast))

# Constraints of each level and mode, from a session of the slow corner with the
# driving cells in
HANDOFF_MACRO_LIBS_andover_tog = $(HANDOFF)/lib/tog_port_slow.lib
HANDOFF_MACRO_LIBS_tog_port = $(tog_port_MACRO_LIBS)

# $(1): level, $(2): mode. The written SDC is read back in a session of its own,
# which must time the level exactly as its own SDC did.
define handoff_sdc_rules
$(HANDOFF)/sdc/$(1).$(2).sdc $(HANDOFF)/checks/sdc_$(1).$(2).given.csv &: $(HANDOFF)/db/$(1).odb \
  $(HANDOFF)/spef/$(1)_slow.spef $(HANDOFF_SDC_$(2)_$(1)) $(filter $(HANDOFF)/%,$(HANDOFF_MACRO_LIBS_$(1))) \
  $(HANDOFF_SDC_SCRIPTS)
	mkdir -p $(HANDOFF)/sdc $(HANDOFF)/checks
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath scripts/handoff/write_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$(2) \
	  CORNERS=slow LEVEL_SDC=$(HANDOFF_SDC_$(2)_$(1)) HANDOFF_DB=$(HANDOFF)/db/$(1).odb \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_slow.spef HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_$(1))' \
	  HANDOFF_SDC=$(HANDOFF)/sdc/$(1).$(2).sdc HANDOFF_SDC_TIMING=$(HANDOFF)/checks/sdc_$(1).$(2).given.csv
	$$(call handoff_found_all,$(1),handoff_sdc_$(2),$(HANDOFF)/sdc/$(1).$(2).sdc $(HANDOFF)/checks/sdc_$(1).$(2).given.csv)
	$$(call handoff_made,$(HANDOFF)/sdc/$(1).$(2).sdc)
	$$(call handoff_made,$(HANDOFF)/checks/sdc_$(1).$(2).given.csv)

$(HANDOFF)/checks/sdc_$(1).$(2).readback.csv: $(HANDOFF)/sdc/$(1).$(2).sdc $(HANDOFF_SDC_SCRIPTS)
	$$($(1)_FLOW) run RUN_SCRIPT=$(abspath scripts/handoff/read_sdc.tcl) RUN_LOG_NAME_STEM=handoff_read_sdc_$(2) \
	  CORNERS=slow LEVEL_SDC=$(HANDOFF)/sdc/$(1).$(2).sdc HANDOFF_DB=$(HANDOFF)/db/$(1).odb \
	  HANDOFF_SPEF=$(HANDOFF)/spef/$(1)_slow.spef HANDOFF_MACRO_LIBS='$(HANDOFF_MACRO_LIBS_$(1))' \
	  HANDOFF_SDC_TIMING=$$@
	$$(call handoff_found_all,$(1),handoff_read_sdc_$(2),$$@)
	$$(call handoff_made,$$@)
endef

HANDOFF_SDC_SCRIPTS = $(addprefix scripts/handoff/,write_sdc.tcl read_sdc.tcl load_timing.tcl slack_summary.tcl)
HANDOFF_SDC_PAIRS = $(foreach level,andover_tog tog_port,$(foreach mode,$(HANDOFF_MODES),$(level).$(mode)))
$(foreach level,andover_tog tog_port,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

$(HANDOFF)/checks/sdc.log: $(foreach pair,$(HANDOFF_SDC_PAIRS),$(HANDOFF)/checks/sdc_$(pair).given.csv \
  $(HANDOFF)/checks/sdc_$(pair).readback.csv) scripts/handoff/check_sdc.py
	$(call handoff_check,python3 scripts/handoff/check_sdc.py \
	  $(foreach pair,$(HANDOFF_SDC_PAIRS),$(HANDOFF)/checks/sdc_$(pair).given.csv $(HANDOFF)/checks/sdc_$(pair).readback.csv))

# The top's GDS with the partition's own at its four instances. The kit has no
# layout for the SRAMs, so their cells stay empty.
$(HANDOFF)/gds/andover_tog.gds: $(HANDOFF)/.inputs/andover_tog.gds $(HANDOFF)/.inputs/tog_port.gds \
  scripts/handoff/merge_gds.py
	mkdir -p $(@D)
	python3 scripts/handoff/merge_gds.py $(andover_tog_WORK)/final/andover_tog.gds \
	  $(tog_port_WORK)/final/tog_port.gds --partition tog_port --out $@
	$(call handoff_made,$@)

# read-back checks
$(HANDOFF)/checks/lef.log: $(HANDOFF)/lef/andover_tog.lef $(HANDOFF)/verilog/andover_tog.v $(HANDOFF)/db/andover_tog.def \
  tests/cases/host_bridge_pins.txt scripts/handoff/check_lef.py scripts/handoff/views.py
	$(call handoff_check,python3 scripts/handoff/check_lef.py $(HANDOFF)/lef/andover_tog.lef \
	  $(HANDOFF)/verilog/andover_tog.v --top andover_tog --north tests/cases/host_bridge_pins.txt \
	  --def $(HANDOFF)/db/andover_tog.def)

$(HANDOFF)/checks/liberty.log: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/andover_tog_$(corner).lib) \
  $(HANDOFF)/verilog/andover_tog.v scripts/handoff/check_liberty.py scripts/handoff/views.py
	$(call handoff_check,python3 scripts/handoff/check_liberty.py $(HANDOFF)/verilog/andover_tog.v --top andover_tog \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/andover_tog_$(corner).lib))

# The slow model is timed alone, in a wrapper that only passes its ports through,
# under the clocks and loads of the written SDC.
$(HANDOFF)/checks/model_ports.csv: $(HANDOFF)/lib/andover_tog_slow.lib $(HANDOFF)/checks/layout_ports.csv \
  $(HANDOFF)/sdc/andover_tog.func.sdc $(HANDOFF)/verilog/andover_tog.v scripts/handoff/model_ports.tcl \
  scripts/handoff/port_timing.tcl scripts/handoff/wrapper.py scripts/handoff/views.py
	python3 scripts/handoff/wrapper.py $(HANDOFF)/verilog/andover_tog.v --top andover_tog \
	  --out $(HANDOFF)/checks/model_wrapper.v
	HANDOFF_MODEL=$(HANDOFF)/lib/andover_tog_slow.lib HANDOFF_WRAPPER=$(HANDOFF)/checks/model_wrapper.v \
	HANDOFF_WRAPPER_TOP=andover_tog_model_bench \
	HANDOFF_SDC=$(HANDOFF)/sdc/andover_tog.func.sdc HANDOFF_LAYOUT_PORTS=$(HANDOFF)/checks/layout_ports.csv \
	HANDOFF_PORT_TIMING=$@ $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff/model_ports.tcl \
	  > $(HANDOFF)/checks/model_ports.log 2>&1 || { tail -n 20 $(HANDOFF)/checks/model_ports.log; exit 1; }
	$(foreach file,$@ $(HANDOFF)/checks/model_wrapper.v $(HANDOFF)/checks/model_ports.log,$(call handoff_made,$(file));)

$(HANDOFF)/checks/model.log: $(HANDOFF)/checks/model_ports.csv $(HANDOFF)/checks/layout_ports.csv \
  scripts/handoff/check_model.py
	$(call handoff_check,python3 scripts/handoff/check_model.py $(HANDOFF)/checks/layout_ports.csv \
	  $(HANDOFF)/checks/model_ports.csv --table $(HANDOFF)/checks/model_vs_layout.csv)
	$(call handoff_made,$(HANDOFF)/checks/model_vs_layout.csv)

$(HANDOFF)/checks/gds.log: $(HANDOFF)/gds/andover_tog.gds $(HANDOFF)/lef/andover_tog.lef $(HANDOFF)/lef/tog_port.lef \
  $(HANDOFF)/db/andover_tog.def scripts/handoff/check_gds.py scripts/handoff/views.py
	$(call handoff_check,python3 scripts/handoff/check_gds.py $(HANDOFF)/gds/andover_tog.gds \
	  --lef $(HANDOFF)/lef/andover_tog.lef --partition-lef $(HANDOFF)/lef/tog_port.lef \
	  --def $(HANDOFF)/db/andover_tog.def --top andover_tog --partition tog_port)
