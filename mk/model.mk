# ============================================================================
# model.mk : protocol models and reference model checks
# ============================================================================

MODEL_BUILD   := build/model
MODEL_SOURCE  := model/murphi
MODEL_THREADS ?= 3
MODEL_LIMIT   := 300
MODEL_CC      := cc -O2 -mcx16
MODEL_CHECK   := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_PYTHON  := PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: model model-murphi model-code model-coverage model-fault model-force
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: model-murphi model-code model-coverage

# ----------------------------------------------------------------------------
# Murphi models
# ----------------------------------------------------------------------------
# A run that passes the time limit fails, so a model that grows is cut down
# rather than left half checked.
model-murphi: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CHECK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier model-force
	/usr/bin/time -f "elapsed %e s, %M KB" timeout $(MODEL_LIMIT) $< > $@.part 2>&1 \
	  || { tail -n 60 $@.part; echo "model $* failed"; exit 1; }
	mv $@.part $@
	grep -A7 "^Status" $@ | grep -v "^$$"

model-force:

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Expected to fail: each model is built with PLANTED_FAULT = 1 and the
# checker must report the planted rule. The logs stay in the build folder.
model-fault:
	mkdir -p $(MODEL_BUILD)
	status=0; \
	for name in messages pipeline; do \
	  sed 's/^  PLANTED_FAULT  : 0;/  PLANTED_FAULT  : 1;/' $(MODEL_SOURCE)/$$name.m > $(MODEL_BUILD)/$$name-fault.m; \
	  grep -q '^  PLANTED_FAULT  : 1;' $(MODEL_BUILD)/$$name-fault.m || exit 2; \
	  $(MODEL_CHECK) --output $(MODEL_BUILD)/$$name-fault.c $(MODEL_BUILD)/$$name-fault.m || exit 2; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name-fault.verifier $(MODEL_BUILD)/$$name-fault.c -lpthread || exit 2; \
	  echo "== $$name with PLANTED_FAULT = 1"; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name-fault.verifier > $(MODEL_BUILD)/$$name-fault.log 2>&1 || status=1; \
	  grep -A2 "error trace for the error\|liveness property" $(MODEL_BUILD)/$$name-fault.log | head -n 3; \
	  grep -A3 "^Status" $(MODEL_BUILD)/$$name-fault.log; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Python reference
# ----------------------------------------------------------------------------
model-code:
	$(MODEL_PYTHON) model/test_l1d_code.py

model-coverage:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/coverage.py | tee $(MODEL_BUILD)/coverage.txt
