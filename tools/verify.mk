# Scan shift and reset simulations, and equivalence of the partition with its RTL

POPPY ?= poppy
EQCHECK ?= eqcheck
VERIFY ?= $(BUILD)/verify
EQCHECK_BUDGET_S ?= 3600

CELL_MODELS = $(VERIFY)/cells/asap7_cells.v
FAKERAM_MODELS = $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v
SLOW_LIBS = $(foreach flavour,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*))

# Kit cells that the RTL instantiates: the clock gate, and the inverter and AO22
# of the test-mode reset bypass
REF_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz)

# The fakeram models warn in every cycle that they are enabled with an unknown
# write enable, which the shift does on purpose, so those lines stay in the log only.
SIM_SUMMARY = grep -v '^warning: ce_in=' $(1) | tail -n 40

.PHONY: xcheck ecc-unit burst-unit

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR) $@

# The netlist of a saved stage, $(1): level. The stage and the database can be
# given, such as $(1)_SCAN_STAGE=3_place or a copy of the database elsewhere. A
# level with partitions names their netlists as MODULE=NETLIST in
# $(1)_SCAN_PARTITIONS; they are traced first and simulated with the level.
define scan_sim_rules
$(1)_SCAN_STAGE ?= 6_final
$(1)_SCAN_DB ?= $$($(1)_RESULTS)/$$($(1)_SCAN_STAGE).odb
$(1)_SCAN_DIR = $(VERIFY)/$(1)/scan
$(1)_SCAN_NETLIST ?= $$($(1)_SCAN_DIR)/$(1).v

.PHONY: scan-sim-$(1)

$$($(1)_SCAN_DIR)/$(1).v: $$($(1)_SCAN_DB) scripts/write_netlist.tcl
	mkdir -p $$(@D)
	NETLIST_DB=$$(abspath $$<) NETLIST_OUT=$$(abspath $$@) \
	$(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl > $$(@D)/netlist.log 2>&1

# The trace gives each chain's length and inversion, and the shift is judged
# against it. A chain that the trace cannot follow fails both.
scan-sim-$(1): $$($(1)_SCAN_NETLIST) $$(foreach entry,$$($(1)_SCAN_PARTITIONS),$$(lastword $$(subst =, ,$$(entry)))) \
  $(CELL_MODELS) scripts/scan_trace.py tests/scan/scan_shift_tb.sv
	mkdir -p $$($(1)_SCAN_DIR)
	status=0; \
	python3 scripts/scan_trace.py $$($(1)_SCAN_NETLIST) --top $(1) \
	  $$(foreach entry,$$($(1)_SCAN_PARTITIONS),--partition $$(entry)) \
	  --include $$($(1)_SCAN_DIR)/scan_chains.svh > $$($(1)_SCAN_DIR)/trace.log 2>&1 || status=1; \
	cat $$($(1)_SCAN_DIR)/trace.log; \
	$(POPPY) sim --top scan_shift_tb --threads $(THREADS) -nospecify +define+SCAN_TOP=$(1) $$($(1)_SCAN_DEFINES) \
	  -I $$($(1)_SCAN_DIR) tests/scan/scan_shift_tb.sv $$($(1)_SCAN_NETLIST) \
	  $$(foreach entry,$$($(1)_SCAN_PARTITIONS),$$(lastword $$(subst =, ,$$(entry)))) \
	  $(CELL_MODELS) $(FAKERAM_MODELS) \
	  > $$($(1)_SCAN_DIR)/shift.log 2>&1 || status=1; \
	$$(call SIM_SUMMARY,$$($(1)_SCAN_DIR)/shift.log); \
	exit $$$$status
endef

$(eval $(call scan_sim_rules,tog_port))

# The top's chains run through the routed partition's netlist, and chain 38 is
# clocked by reg_clk, which the shift drives from the same clock.
andover_tog_SCAN_PARTITIONS = tog_port=$(tog_port_SCAN_NETLIST)
andover_tog_SCAN_DEFINES = +define+SCAN_REG_CLOCK
$(eval $(call scan_sim_rules,andover_tog))

# RTL of both levels, which a copy elsewhere can replace (XCHECK_RTL=DIR)
XCHECK_RTL ?= rtl
XCHECK_SOURCES ?= $(XCHECK_RTL)/common/tog_pkg.sv \
  $(filter-out %/tog_pkg.sv,$(wildcard $(XCHECK_RTL)/*/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(wildcard $(XCHECK_RTL)/common/*.sv $(XCHECK_RTL)/port/*.sv $(XCHECK_RTL)/spine/*.sv))

xcheck: $(CELL_MODELS) tests/xcheck/xcheck_tb.sv
	mkdir -p $(VERIFY)/xcheck
	status=0; \
	$(POPPY) sim --top xcheck_tb --threads $(THREADS) tests/xcheck/xcheck_tb.sv $(XCHECK_SOURCES) \
	  $(CELL_MODELS) $(FAKERAM_MODELS) > $(VERIFY)/xcheck/xcheck.log 2>&1 || status=1; \
	$(call SIM_SUMMARY,$(VERIFY)/xcheck/xcheck.log); \
	exit $$status

# Encoder and decoder alone, every single and double error. A copy of the RTL
# elsewhere can replace ours (ECC_RTL=DIR). The log must hold the bench's PASS
# line, so a run that stops early fails.
ECC_RTL ?= rtl
ECC_SOURCES = $(addprefix $(ECC_RTL)/port/,tog_ecc_pkg.sv tog_ecc_encode.sv tog_ecc_decode.sv)
ECC_SEED ?= 1

ecc-unit: $(ECC_SOURCES) tests/ecc/ecc_unit_tb.sv
	mkdir -p $(VERIFY)/ecc
	status=0; \
	$(POPPY) sim --top ecc_unit_tb --threads $(THREADS) --seed $(ECC_SEED) +seed=$(ECC_SEED) \
	  $(ECC_SOURCES) tests/ecc/ecc_unit_tb.sv > $(VERIFY)/ecc/ecc_unit.log 2>&1 || status=1; \
	grep -q '^ecc_unit: PASS' $(VERIFY)/ecc/ecc_unit.log || status=1; \
	tail -n 30 $(VERIFY)/ecc/ecc_unit.log; \
	exit $$status

# Error bursts: the partition at 32 streams with every stream failed at once, and
# four ports' trackers into the spine's error log at every NUM_STREAMS from 8 to 32.
# A copy of the RTL elsewhere can replace ours (BURST_RTL=DIR). Each log must end
# with its bench's PASS line, so a run that stops early fails.
BURST_RTL ?= rtl
BURST_SEED ?= 1
BURST_PACKAGES = $(BURST_RTL)/common/tog_pkg.sv $(BURST_RTL)/port/tog_ecc_pkg.sv
BURST_SOURCES = $(BURST_PACKAGES) \
  $(filter-out $(BURST_PACKAGES),$(wildcard $(BURST_RTL)/common/*.sv $(BURST_RTL)/port/*.sv)) \
  $(BURST_RTL)/spine/tog_skid_station.sv $(BURST_RTL)/spine/tog_error_log.sv
BURST_MODELS = tb/models/ICGx1_ASAP7_75t_R.sv tests/burst/fakeram_models.sv

burst-unit: $(BURST_SOURCES) $(BURST_MODELS) tests/burst/burst_tb.sv tests/burst/burst_spine_tb.sv
	mkdir -p $(VERIFY)/burst
	status=0; \
	for bench in burst burst_spine; do \
	  $(POPPY) sim --top $${bench}_tb --threads $(THREADS) --seed $(BURST_SEED) \
	    $(BURST_SOURCES) $(BURST_MODELS) tests/burst/$${bench}_tb.sv > $(VERIFY)/burst/$$bench.log 2>&1 || status=1; \
	  tail -n 1 $(VERIFY)/burst/$$bench.log | grep -q "^$$bench: PASS$$" || status=1; \
	  grep -v ': warning: ' $(VERIFY)/burst/$$bench.log | tail -n 20; \
	done; \
	exit $$status

# Equivalence of a level's netlist with its RTL. The stages that guide eqcheck
# come from a second run of the level's synthesis, which writes the same netlist,
# since -stages changes nothing in it.
space := $(subst ,, )
comma := ,
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

define stages_rules
$(1)_STAGES = $(VERIFY)/$(1)/stages

$$($(1)_STAGES)/ladder.txt: $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl tools/synth_stages.tcl
	rm -rf $$(@D) $$(@D)_run
	mkdir -p $$(@D)_run
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$(@D)_run/$(1).v SYNTH_REPORTS=$$(@D)_run/reports \
	SYNTH_STAGES=$$(abspath $$(@D)) SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_LEFS="$(STD_LEFS) $$($(1)_MACRO_LEFS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	$(GATESYN) tools/synth_stages.tcl > $$(@D)_run/synth.log 2>&1
endef

$(eval $(call stages_rules,tog_port))

# $(1): level, $(2): target, $(3): netlist, $(4): output ports that the RTL has and
# the netlist has rewired, $(5): inputs held, as name: value. eqcheck refuses a path
# through a link and inputs in its working folder, so it runs in the real folder of
# the check, with its inputs in in/.
define eqcheck_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(1).v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: $(call quoted_list,$(abspath $(SLOW_LIBS) $($(1)_MACRO_LIBS)))
mode: replace
golden_x: free
coarse_cells: true
clock: $(call quoted_list,$(or $($(1)_CLOCKS),clk))
$(if $(word 2,$($(1)_CLOCKS)),control_rule: off)
$(if $(2),constants: {$(2)})
hints: ['in/stages']
budget_wall_s: $(EQCHECK_BUDGET_S)
threads: $(THREADS)
report_json: report.json
log_file: eqcheck.log
endef

define eqcheck_rules
$(1)_$(2)_DIR = $(VERIFY)/$(1)/$(2)

.PHONY: $(2)-$(1)

$$($(1)_$(2)_DIR)/in/ref.v: $$($(1)_SOURCES)
	mkdir -p $$(@D)
	$(GATESYN) ref --top $(1) --threads $(THREADS) --ignore-assertions \
	  $$(foreach lib,$(REF_LIBS) $$($(1)_MACRO_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$($(1)_BLACKBOXES),--blackbox $$(box)) \
	  $$(foreach port,$(4),--remove-port $$(port)) --findings $$@.findings -o $$@ $$($(1)_SOURCES) \
	  > $$(@D)/ref.log 2>&1

$(2)-$(1): $$($(1)_$(2)_DIR)/in/ref.v $$($(1)_STAGES)/ladder.txt $(3) $(if $(4),scripts/drop_ports.py)
	rm -rf $$($(1)_$(2)_DIR)/in/stages
	cp -rl $$($(1)_STAGES) $$($(1)_$(2)_DIR)/in/stages
	cp $(3) $$($(1)_$(2)_DIR)/in/$(1).v
	$(if $(4),python3 scripts/drop_ports.py $$($(1)_$(2)_DIR)/in/$(1).v --top $(1) $(4))
	$$(file > $$($(1)_$(2)_DIR)/job.yaml,$$(call eqcheck_job,$(1),$(5)))
	cd $$$$(cd $$($(1)_$(2)_DIR) && pwd -P) && \
	  /usr/bin/time -f 'eqcheck: %e s wall, %M kB' $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -n 30 run.log; exit $$$$status
endef

$(eval $(call eqcheck_rules,tog_port,equivalence,$(tog_port_NETLIST)))
$(eval $(call eqcheck_rules,tog_port,equivalence-scan,$(tog_port_SCAN_NETLIST),scan_out,scan_en: 0))

# The top's routed netlist, the last of the flow, with the partitions as boxes at
# their pins. Its two clocks are asynchronous, so the crossings' control rule is
# off and glitches on them are not judged here.
andover_tog_CLOCKS = clk reg_clk
$(eval $(call stages_rules,andover_tog))
$(eval $(call eqcheck_rules,andover_tog,equivalence-scan,$(andover_tog_SCAN_NETLIST),scan_out,scan_en: 0))
