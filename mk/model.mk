# Murphi models of the tag pipeline, bank and fabric protocol (outside CI)

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# address space of one search in KiB (ulimit -v)
MODEL_MEMORY := 4194304

# Runs that must end without an error: name, model, settings (NAME=VALUE,
# comma separated) and nothing after the last colon. The last two turn off
# a guard that the models do not need at their sizes, and they pass.
MODEL_CHECK := \
  l2c_message:l2c_message:: \
  message-loaded:l2c_message:LOADED=1: \
  message-in-order:l2c_message:LATE_WRITE=0: \
  l2c_pipeline:l2c_pipeline:: \
  pipeline-four:l2c_pipeline:REQUESTS=4,ROTATION_HOLD=0: \
  message-store-in-order:l2c_message:STORE_LAST=0: \
  pipeline-no-write-skip:l2c_pipeline:WRITE_SKIP=0:

# Each plan variant sets one or two rules back to the plan as first written,
# or leaves one out, and must fail with the given message (a grep pattern,
# dots for spaces and apostrophes).
MODEL_PLAN := \
  message-grow:l2c_message:GROW_RELEASE=0:deadlock \
  message-wake:l2c_message:SET_WAKE=0:deadlock \
  message-store-first:l2c_message:STORE_FIRST=0:does.not.own \
  message-head-wait:l2c_message:HEAD_WAIT=0:fill.beat.reaches \
  pipeline-forward:l2c_pipeline:FORWARD=1:stale \
  pipeline-grow:l2c_pipeline:GROW_RELEASE=0:answered \
  pipeline-wake:l2c_pipeline:SET_WAKE=0:answered \
  pipeline-hold:l2c_pipeline:HOLD_REPLAY=0:order \
  pipeline-same-cycle:l2c_pipeline:SAME_WAKE=0:answered \
  pipeline-no-read-slot:l2c_pipeline:WRITE_SLOTS=3:answered \
  pipeline-first-slots:l2c_pipeline:WRITE_SLOTS=3,WRITE_WAKE=0:answered \
  pipeline-context:l2c_pipeline:CONTEXT_HOLD=0:another.write \
  pipeline-responses:l2c_pipeline:RESPONSE_COUNT=0:response.queue.overflow \
  pipeline-head-wait:l2c_pipeline:HEAD_WAIT=0:fill.beat.reaches \
  pipeline-early-store-done:l2c_pipeline:EARLY_CHECK=0:write.beat.reaches

# Copy model $$model to $$name.m with $$settings applied, then build and run
# it on $$threads threads, leaving its exit status in $$status.
define model_run
  cp $(MODEL_SRC)/$$model.m $(MODEL_OUT)/$$name.m; \
  for setting in $${settings//,/ }; do \
    const=$${setting%=*}; value=$${setting#*=}; \
    sed -i -E "s/^  $$const : [0-9]+;/  $$const : $$value;/" $(MODEL_OUT)/$$name.m; \
    grep -q "^  $$const : $$value;" $(MODEL_OUT)/$$name.m || { echo "FAIL $$name: no constant $$const"; exit 1; }; \
  done; \
  rumur --threads $$threads --pack-state off --deadlock-detection stuck \
    --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m || exit 1; \
  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || exit 1; \
  (ulimit -v $(MODEL_MEMORY); timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1); \
  status=$$?
endef

# A run that must fail may not time out, and its message must be found.
define model_expect
  if [ $$status -eq 124 ] || [ $$status -eq 0 ] || ! grep -qi "$$expect" $(MODEL_OUT)/$$name.log; then \
    echo "FAIL $$name: expected a counterexample with '$$expect' (status $$status)"; exit 1; \
  fi
endef

.PHONY: model model-check model-plan model-tool

model: model-check model-plan

model-tool:
	@command -v rumur >/dev/null || { echo "rumur is missing: apt-get update && apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_OUT)

model-check: model-tool
	@for entry in $(MODEL_CHECK); do \
	  IFS=: read name model settings expect <<< "$$entry"; \
	  threads=$(MODEL_THREADS); \
	  $(model_run); \
	  grep -A2 "^State Space Explored" $(MODEL_OUT)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    echo "FAIL $$name (status $$status, see $(MODEL_OUT)/$$name.log)"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

# Variants run on one thread, where the search is breadth first
# and gives the same shortest counterexample every time. On four threads
# pipeline-hold can stop first at a read miss that returns stale data,
# which comes from the same fault.
model-plan: model-tool
	@for entry in $(MODEL_PLAN); do \
	  IFS=: read name model settings expect <<< "$$entry"; \
	  threads=1; \
	  $(model_run); \
	  $(model_expect); \
	  grep -A2 "^State Space Explored" $(MODEL_OUT)/$$name.log | tail -1; \
	  echo "COUNTEREXAMPLE $$name: $$(grep -m1 -i "$$expect" $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done
