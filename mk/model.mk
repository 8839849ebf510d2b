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
model-murphi: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log $(MODEL_BUILD)/pipeline_fill.log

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

# Fill buffer order needs four misses over three lines, more than the full
# pipeline model can afford, so this copy of it runs loads without upsets.
MODEL_FILL_SIZES := REQUESTS:4 LINES:3 FLIPS:0 STORE_REQUESTS:false STUCK_BITS:false

$(MODEL_BUILD)/pipeline_fill.m: $(MODEL_SOURCE)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@.part
	for size in $(MODEL_FILL_SIZES); do \
	  name=$${size%%:*}; value=$${size#*:}; \
	  sed -i "s/^\(  $$name  *: \).*;/\1$$value;/" $@.part; \
	  grep -q "^  $$name  *: $$value;" $@.part || exit 2; \
	done
	mv $@.part $@

$(MODEL_BUILD)/pipeline_fill.c: $(MODEL_BUILD)/pipeline_fill.m
	$(MODEL_CHECK) --output $@ $<

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each run builds one model with one PLANTED_FAULT value, and the checker
# must report an error. The target fails if any planted rule goes unreported.
# The logs stay in the build folder.
MODEL_FAULTS := messages:1 pipeline:1 pipeline:6 pipeline:7 pipeline_fill:5

model-fault: $(MODEL_BUILD)/pipeline_fill.m
	status=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; value=$${fault#*:}; run=$(MODEL_BUILD)/$$name-fault$$value; \
	  source=$(MODEL_SOURCE)/$$name.m; \
	  test -f $$source || source=$(MODEL_BUILD)/$$name.m; \
	  sed "s/^  PLANTED_FAULT  : 0;/  PLANTED_FAULT  : $$value;/" $$source > $$run.m; \
	  grep -q "^  PLANTED_FAULT  : $$value;" $$run.m || exit 2; \
	  $(MODEL_CHECK) --output $$run.c $$run.m || exit 2; \
	  $(MODEL_CC) -o $$run.verifier $$run.c -lpthread || exit 2; \
	  echo "== $$name with PLANTED_FAULT = $$value"; \
	  timeout $(MODEL_LIMIT) $$run.verifier > $$run.log 2>&1; \
	  grep -A2 "error trace for the error\|liveness property" $$run.log | grep -v "^$$" | head -n 2; \
	  grep -A7 "^Status" $$run.log | grep -v "^$$"; \
	  grep -q "error(s) found" $$run.log || { echo "not reported"; status=1; }; \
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
