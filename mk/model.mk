# Murphi models of the tag pipeline, bank and fabric protocol (outside CI)

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Runs that must end without an error: name, model, constant and its value
# (none for the model as written).
MODEL_CHECK := \
  l2c_message:l2c_message:: \
  message-loaded:l2c_message:LOADED:1 \
  message-in-order:l2c_message:LATE_WRITE:0 \
  l2c_pipeline:l2c_pipeline::

# Each plan variant sets one rule back to the plan as first written and must
# fail with the given message: name, model, constant, expected message.
MODEL_PLAN := \
  message-grow:l2c_message:GROW_RELEASE:deadlock \
  message-wake:l2c_message:SET_WAKE:deadlock \
  pipeline-forward:l2c_pipeline:FORWARD:stale \
  pipeline-grow:l2c_pipeline:GROW_RELEASE:answered \
  pipeline-wake:l2c_pipeline:SET_WAKE:answered \
  pipeline-hold:l2c_pipeline:HOLD_REPLAY:order

# Copy model $$model to $$name.m with $$const set to $$value, then build and
# run it on $$threads threads, leaving its exit status in $$status.
define model_run
  if [ -n "$$const" ]; then \
    sed -E "s/^  $$const : [0-9]+;/  $$const : $$value;/" $(MODEL_SRC)/$$model.m > $(MODEL_OUT)/$$name.m; \
    grep -q "^  $$const : $$value;" $(MODEL_OUT)/$$name.m || { echo "FAIL $$name: no constant $$const"; exit 1; }; \
  else \
    cp $(MODEL_SRC)/$$model.m $(MODEL_OUT)/$$name.m; \
  fi; \
  rumur --threads $$threads --pack-state off --deadlock-detection stuck \
    --output $(MODEL_OUT)/$$name.c $(MODEL_OUT)/$$name.m || exit 1; \
  cc -O2 -mcx16 -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || exit 1; \
  timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; \
  status=$$?
endef

.PHONY: model model-check model-plan model-tool

model: model-check model-plan

model-tool:
	@command -v rumur >/dev/null || { echo "rumur is missing: apt-get update && apt-get install -y rumur"; exit 1; }
	@mkdir -p $(MODEL_OUT)

model-check: model-tool
	@for entry in $(MODEL_CHECK); do \
	  IFS=: read name model const value <<< "$$entry"; \
	  threads=$(MODEL_THREADS); \
	  $(model_run); \
	  grep -A2 "^State Space Explored" $(MODEL_OUT)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$$name.log; then \
	    echo "FAIL $$name (status $$status, see $(MODEL_OUT)/$$name.log)"; exit 1; \
	  fi; \
	  echo "PASS $$name"; \
	done

# The plan variant is made by setting the constant to 0, or FORWARD to 1.
# Variants run on one thread, where the search is breadth first and gives the
# same shortest counterexample every time. On four threads pipeline-hold can
# stop first at a stale read hit, which comes from the same fault.
model-plan: model-tool
	@for entry in $(MODEL_PLAN); do \
	  IFS=: read name model const expect <<< "$$entry"; \
	  value=0; [ $$const = FORWARD ] && value=1; \
	  threads=1; \
	  $(model_run); \
	  if [ $$status -eq 124 ] || [ $$status -eq 0 ] || ! grep -qi "$$expect" $(MODEL_OUT)/$$name.log; then \
	    echo "FAIL $$name: expected a counterexample with '$$expect' (status $$status)"; exit 1; \
	  fi; \
	  echo "COUNTEREXAMPLE $$name: $$(grep -m1 -i "$$expect" $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done
