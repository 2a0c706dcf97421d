# ============================================================================
# model.mk  Throughput model and Murphi models of the scheduler
# ============================================================================

BUILD          ?= build
MODEL_BUILD    := $(BUILD)/model
MODEL_CASES    ?= tests/cases
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_CC       := cc -O2 -mcx16 -pthread
RUMUR          := rumur
RUMUR_FLAGS    := --threads $(MODEL_THREADS) --pack-state off

# A variant runs on one thread, so that its first counterexample, and the
# case written from it, does not depend on thread timing.
VARIANT_FLAGS  := --threads 1 --pack-state off

# Resource configuration of the pipeline model: one collector and three
# operations, so that allocation waits for the collector and for the output
# count. The covers it cannot reach are taken out.
PIPELINE_RESOURCE := \
  -e 's/^  COLLECTORS    : 2;/  COLLECTORS    : 1;/' \
  -e 's/^  OPERATIONS    : 2;/  OPERATIONS    : 3;/' \
  -e 's/^  RESULTS       : 2;/  RESULTS       : 1;/' \
  -e 's/^  OP_KINDS      : 6;/  OP_KINDS      : 4;/' \
  -e 's/^  RESULT_KINDS  : 5;/  RESULT_KINDS  : 2;/' \
  -e '/cover "result merges into its cache entry"/d' \
  -e '/cover "result waits for a clean victim"/d' \
  -e '/cover "two requests meet in one bank"/d' \
  -e '/cover "write-back and result merge in one cycle"/d'

# Final revision: release on last read, with last-use operations in both
# models and a write-back port that another entry may take in any cycle.
PIPELINE_FINAL := \
  -e 's/^  FINAL_REVISION : false;/  FINAL_REVISION : true;/' \
  -e 's/^  WB_HOLD        : false;/  WB_HOLD        : true;/' \
  -e 's/^  RESULT_KINDS  : 5;/  RESULT_KINDS  : 4;/'

MESSAGES_FINAL := \
  -e 's/^  FINAL_REVISION : false;/  FINAL_REVISION : true;/' \
  -e 's/^  OP_KINDS      : 4;/  OP_KINDS      : 5;/'

.PHONY: model model-throughput model-messages model-pipeline model-final model-faults

model: model-throughput model-messages model-pipeline model-final

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

model-throughput:
	python3 model/throughput.py

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------

# Build and run one verifier; a time-out or any error fails.
define model_verify
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1)
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v -e '^	 thread' -e 'liveness constraints' $(MODEL_BUILD)/$(1).log | tail -40; \
	       echo "FAIL $(1)"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$(1).log
	echo "PASS $(1): $$(grep 'rules fired in' $(MODEL_BUILD)/$(1).log)"
endef

model-messages:
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck model/orf_messages.m \
	  -o $(MODEL_BUILD)/orf_messages.c
	$(call model_verify,orf_messages)

$(MODEL_BUILD)/orf_pipeline_resource.m: model/orf_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(PIPELINE_RESOURCE) $< > $@

$(MODEL_BUILD)/orf_pipeline_final.m: model/orf_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed $(PIPELINE_FINAL) $< > $@
	grep -q '^  FINAL_REVISION : true;' $@

$(MODEL_BUILD)/orf_messages_final.m: model/orf_messages.m
	mkdir -p $(MODEL_BUILD)
	sed $(MESSAGES_FINAL) $< > $@
	grep -q '^  FINAL_REVISION : true;' $@

model-pipeline: $(MODEL_BUILD)/orf_pipeline_resource.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection off model/orf_pipeline.m \
	  -o $(MODEL_BUILD)/orf_pipeline.c
	$(call model_verify,orf_pipeline)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection off $(MODEL_BUILD)/orf_pipeline_resource.m \
	  -o $(MODEL_BUILD)/orf_pipeline_resource.c
	$(call model_verify,orf_pipeline_resource)

model-final: $(MODEL_BUILD)/orf_messages_final.m $(MODEL_BUILD)/orf_pipeline_final.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck $(MODEL_BUILD)/orf_messages_final.m \
	  -o $(MODEL_BUILD)/orf_messages_final.c
	$(call model_verify,orf_messages_final)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection off $(MODEL_BUILD)/orf_pipeline_final.m \
	  -o $(MODEL_BUILD)/orf_pipeline_final.c
	$(call model_verify,orf_pipeline_final)

# ----------------------------------------------------------------------------
# Rule variants and their cases
# ----------------------------------------------------------------------------

# Every variant in model/variants.txt must fail with its own message; its
# counterexample is written to tests/cases.
model-faults: $(MODEL_BUILD)/orf_pipeline_resource.m $(MODEL_BUILD)/orf_pipeline_final.m \
              $(MODEL_BUILD)/orf_messages_final.m
	mkdir -p $(MODEL_BUILD)/variants $(MODEL_CASES)
	set -e; grep -v '^#' model/variants.txt | grep -v '^ *$$' | \
	while IFS='|' read -r model config setting name failure purpose; do \
	  model=$$(echo $$model); config=$$(echo $$config); setting=$$(echo $$setting); \
	  name=$$(echo $$name); failure=$$(echo $$failure); purpose=$$(echo $$purpose); \
	  constant=$${setting%%=*}; value=$${setting#*=}; \
	  source=model/$$model.m; deadlock=off; final=; \
	  if [ $$config = resource ]; then source=$(MODEL_BUILD)/orf_pipeline_resource.m; fi; \
	  if [ $$config = final ]; then source=$(MODEL_BUILD)/$${model}_final.m; final=--final; fi; \
	  if [ $$model = orf_messages ]; then deadlock=stuck; fi; \
	  base=$(MODEL_BUILD)/variants/$$name; \
	  sed "s/^\(  $$constant *: \).*;/\1$$value;/" $$source > $$base.m; \
	  grep -q "^  $$constant *: $$value;" $$base.m || { echo "FAIL $$name: no constant $$constant"; exit 1; }; \
	  $(RUMUR) $(VARIANT_FLAGS) --deadlock-detection $$deadlock --counterexample-trace full \
	    $$base.m -o $$base.c; \
	  $(MODEL_CC) $$base.c -o $$base; \
	  if timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; then \
	    echo "FAIL $$name: $$setting passes"; exit 1; fi; \
	  grep -q "$$failure" $$base.log || { echo "FAIL $$name: not \"$$failure\""; exit 1; }; \
	  python3 model/trace_case.py --model $$model --variant "$$setting" --purpose "$$purpose" \
	    $$final --log $$base.log --out $(MODEL_CASES)/$$name.txt; \
	done
