# andover-tog: models, simulation, synthesis, layout and sign-off of both levels

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

# A fresh checkout dates every file anew. Sources whose content the build has
# seen before get their earlier dates back, so that a stage is redone only when
# the content of its inputs changed.
SOURCE_PATHS = Makefile constraints designs flow model rtl scripts signoff tb tests tools
ifneq ($(MAKELEVEL),0)
else
$(info $(shell python3 scripts/keep_dates.py $(BUILD)/.source_dates.json $(SOURCE_PATHS)))
endif

include tools/tools.mk
include tools/top.mk
include tools/verify.mk
include tools/handoff.mk

SIGNOFF ?= signoff
LEVEL_CONFIGS = signoff/tog_port.toml signoff/andover_tog.toml

.PHONY: all model bench coverage mutants flow pictures-placed-andover_tog early checks verify gates handoff signoff ci clean

all: flow

# protocol models, outside CI
model:
	$(MAKE) -f model/Makefile model MODEL_BUILD=$(abspath $(BUILD))/model

# testbench on the RTL, at each level
bench:
	for config in $(LEVEL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config --only lock,design,bench --out $(BUILD)/signoff/bench_$$name || exit 1; \
	done

# line and branch coverage of the RTL by the testbench, from the RTL freeze on
coverage:
	$(SIGNOFF) run signoff/andover_tog.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/coverage_andover_tog

mutants:
	$(SIGNOFF) run signoff/andover_tog.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_andover_tog

# the flow at full size: the partition to its routed views, then the top on them
flow: final-tog_port abstract-tog_port pictures-tog_port
	$(MAKE) final-andover_tog pictures-andover_tog

pictures-placed-andover_tog: $(andover_tog_WORK)/pictures/andover_tog_placed.png

# constraints and taps of each placed level
early: place-tog_port place-andover_tog
	$(SIGNOFF) run signoff/tog_port.toml --early $(BUILD)/tog_port/tog_port_placed.def --out $(BUILD)/signoff/early_tog_port
	$(SIGNOFF) run signoff/andover_tog.toml --early $(BUILD)/andover_tog/andover_tog_placed.def --out $(BUILD)/signoff/early_andover_tog

# the project's own floorplan and scan checks on the placed levels
checks: check-tog_port check-andover_tog

# scan shift through every chain, unknown outputs after reset, netlist against RTL
verify: scan-sim-tog_port scan-sim-andover_tog xcheck ecc-unit burst-unit equivalence-tog_port equivalence-scan-tog_port equivalence-scan-andover_tog

# Sign-off's layout and timing checks on each routed level. A miss that
# signoff/pending lists leaves the verdict open, and any other fails the run.
# The constraint checks (sdc, constrained, exceptions) run in early, on the
# placed levels with the same constraints, since each takes over half an hour
# on a routed level.
GATE_CHECKS = placement,macros,grid,routing,slack
gates: flow
	for config in $(LEVEL_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config --only $(GATE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/gates_$$name || exit 1; \
	done

# The project's sign-off: both levels from the checkout to GDS with every ECO
# stage, the sign-off command's whole run on each level (the partition first,
# since the top reads its views), then the project's own checks. After the flow
# every step runs even when one before it failed, and the summary names each
# one that failed.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 12
SIGNOFF_STEPS = flow signoff-tog_port signoff-andover_tog scan-sim-tog_port scan-sim-andover_tog xcheck \
  flat-timing flat-verdict checks
.PHONY: $(filter signoff-%,$(SIGNOFF_STEPS)) flat-verdict
signoff-tog_port signoff-andover_tog: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/whole_$*

flat-verdict:
	python3 scripts/flat_verdict.py $(BUILD)/flat/flat_timing_slow.rpt $(BUILD)/flat/flat_timing_fast.rpt
	python3 scripts/port_budgets.py $(BUILD)/flat/ports_slow.csv --config signoff/tog_port.toml --strict \
	  --report $(BUILD)/flat/port_budgets.rpt

signoff:
	mkdir -p $(BUILD)
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "=== $$step: $$(( $$(date +%s) - start )) s"; \
	  if [ "$$failed" = " flow" ]; then echo "SIGN-OFF FAILED: flow, nothing else judged"; exit 1; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED: $(SIGNOFF_STEPS)"

# CI runs the simulations on SIMULATION_THREADS beside the layout, which keeps
# THREADS, since the layout repeats exactly only at the thread count that its
# results were taken at. Pictures, the scan shift, the reset check and flat
# timing are left to make signoff.
.PHONY: ci-simulation ci-layout ci-partition ci-top ci-top-routed \
  ci-bench-tog_port ci-bench-andover_tog ci-early-tog_port ci-early-andover_tog \
  ci-gates-tog_port ci-gates-andover_tog
SIMULATION_THREADS ?= 4

# Work side by side goes through separate make calls, not make -j, because the
# flow's own make would take jobs from the job server and run its stages at once.
# $(1) runs in the background into $(BUILD)/$(2).log, printed once $(3) is done.
define beside
	+mkdir -p $(BUILD); \
	$(MAKE) $(1) > $(BUILD)/$(2).log 2>&1 & background=$$!; \
	$(MAKE) $(3); foreground=$$?; \
	wait $$background; background_status=$$?; \
	echo "=== $(2)"; cat $(BUILD)/$(2).log; \
	echo "=== $(2) exit $$background_status, $(3) exit $$foreground"; \
	test $$foreground -eq 0 && test $$background_status -eq 0
endef

ci:
	$(call beside,ci-simulation THREADS=$(SIMULATION_THREADS),ci-simulation,ci-layout)

# mutants beside the testbench of each level and coverage
ci-simulation:
	$(call beside,mutants,ci-mutants,ci-bench-andover_tog ci-bench-tog_port coverage ecc-unit burst-unit)

ci-bench-tog_port ci-bench-andover_tog: ci-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/bench_$*

# The partition to its views, placed and routed DEF, then its checks beside the
# top's layout
ci-layout: abstract-tog_port place-tog_port $(tog_port_WORK)/final/tog_port.def
	$(call beside,ci-partition,ci-partition,ci-top)

ci-partition: ci-gates-tog_port ci-early-tog_port check-tog_port equivalence-scan-tog_port

# the top's placed checks beside its clock tree and routing
ci-top: place-andover_tog
	$(call beside,ci-early-andover_tog check-andover_tog,ci-top-placed,ci-top-routed)

ci-top-routed: $(andover_tog_WORK)/final/andover_tog.def
	$(call beside,equivalence-scan-andover_tog,ci-top-equivalence,ci-gates-andover_tog)

ci-early-tog_port: $(tog_port_WORK)/tog_port_placed.def
ci-early-andover_tog: $(andover_tog_WORK)/andover_tog_placed.def
ci-early-tog_port ci-early-andover_tog: ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/$*_placed.def --out $(BUILD)/signoff/early_$*

ci-gates-tog_port: $(tog_port_WORK)/final/tog_port.def $(tog_port_WORK)/final/tog_port.gds
ci-gates-andover_tog: $(andover_tog_WORK)/final/andover_tog.def $(andover_tog_WORK)/final/andover_tog.gds
ci-gates-tog_port ci-gates-andover_tog: ci-gates-%:
	$(SIGNOFF) run signoff/$*.toml --only $(GATE_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/gates_$*

clean:
	rm -rf $(BUILD)/*
