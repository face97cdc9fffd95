# andover-tog: models, simulation, synthesis, layout and sign-off of both levels

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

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

SIGNOFF ?= signoff
LEVEL_CONFIGS = signoff/tog_port.toml signoff/andover_tog.toml

.PHONY: all model bench coverage mutants flow pictures-placed-andover_tog early checks verify gates ci clean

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
verify: scan-sim-tog_port scan-sim-andover_tog xcheck ecc-unit equivalence-tog_port equivalence-scan-tog_port equivalence-scan-andover_tog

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

# CI runs the simulations (testbench, coverage, mutants) on SIMULATION_THREADS
# beside the layout chain, which keeps THREADS, since the layout repeats exactly
# only at the thread count that its results were taken at. The simulations' log
# is printed at the end.
.PHONY: ci-simulation ci-layout
SIMULATION_THREADS ?= 4
ci-simulation: bench coverage mutants
ci-layout: flow checks early verify gates flat-timing
ci:
	mkdir -p $(BUILD)
	$(MAKE) ci-simulation THREADS=$(SIMULATION_THREADS) > $(BUILD)/ci-simulation.log 2>&1 & simulation=$$!; \
	$(MAKE) ci-layout; layout=$$?; \
	wait $$simulation; simulation_status=$$?; \
	echo "=== simulations (testbench, coverage, mutants)"; cat $(BUILD)/ci-simulation.log; \
	echo "=== layout chain exit $$layout, simulations exit $$simulation_status"; \
	test $$layout -eq 0 && test $$simulation_status -eq 0

clean:
	rm -rf $(BUILD)/*
