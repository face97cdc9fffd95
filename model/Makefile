# Murphi models of the release and purge protocol

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= $(MODEL_DIR)../build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SETTINGS ?=

# Runs of each model, with the constants they change. The streams runs have
# two streams of one class, the classes runs posted and non-posted TLPs of
# one stream (the pipeline without untrusted traffic, which its streams run
# covers), and the purge run four descriptors at the full latencies, the
# smallest pipeline in which egress back-pressure can hold up a purge.
MODEL_RUNS := messages_streams messages_classes pipeline_streams pipeline_classes pipeline_purge

messages_streams_SETTINGS :=
messages_classes_SETTINGS := NUM_STREAMS=1 NUM_CLASSES=2
pipeline_streams_SETTINGS :=
pipeline_classes_SETTINGS := NUM_STREAMS=1 NUM_CLASSES=2 UNTRUSTED_TRAFFIC=false
pipeline_purge_SETTINGS := NUM_STREAMS=1 NUM_DESCS=4 NUM_ENTRIES=4 MAX_BEATS=1 \
  RELEASE_DEPTH=1 GROUP_SIZE=1 LS_LATENCY=3 PR_LATENCY=4 EG_DEPTH=6

# An earlier specification's rules, for model-original. Three of its five runs
# fail, each on one of the holes that the rules now in force close.
MODEL_ORIGINAL := KEEP_EARLY_FAIL=false BIND_ENDS_FREEZE=false MARK_FOLLOWS_NUMBERS=false \
  DISCARD_AHEAD=false

# The messages model reports a state in which nothing can fire, and the
# pipeline model, whose clock can always fire, a state that no cycle changes.
messages_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

model_source = $(MODEL_DIR)$(firstword $(subst _, ,$(1))).m
model_deadlock = $($(firstword $(subst _, ,$(1)))_DEADLOCK)
model_override = sed -e '' $(foreach s,$(1),-e 's/^\(  $(firstword $(subst =, ,$(s))) : \).*;/\1$(lastword $(subst =, ,$(s)));/')

.PHONY: model model-original

model: $(foreach r,$(MODEL_RUNS),$(MODEL_BUILD)/$(r).log)
	@failed=0; \
	for r in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$r.log; \
	  states=$$(grep -A2 'State Space Explored' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if grep -q 'No error found' $$log; then \
	    echo "pass  $$r: $$states"; \
	  else \
	    echo "FAIL  $$r: $$(grep -A2 'trace for the error' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed = 0

model-original:
	$(MAKE) -f $(MODEL_DIR)Makefile model MODEL_BUILD=$(MODEL_BUILD)/original \
	  MODEL_SETTINGS="$(MODEL_ORIGINAL) $(MODEL_SETTINGS)"

$(MODEL_BUILD):
	mkdir -p $@

# generate, compile and run; the log keeps the result, so that every run
# is reported before the target fails
define model_run
$(MODEL_BUILD)/$(1).m: $(call model_source,$(1)) $(MODEL_DIR)Makefile | $(MODEL_BUILD)
	$(call model_override,$($(1)_SETTINGS) $(MODEL_SETTINGS)) $$< > $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(call model_deadlock,$(1)) \
	  --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$< -lpthread

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	-$$< > $$@ 2>&1
endef

$(foreach r,$(MODEL_RUNS),$(eval $(call model_run,$(r))))
