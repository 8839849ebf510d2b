# ============================================================================
# comparator_faults.mk : comparator stuck-at faults and exact error pair
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
comparator_faults_default_goal := $(.DEFAULT_GOAL)

COMPARATOR_FAULTS := $(BUILD)/comparator_faults

include tools/sim.mk

.PHONY: check-comparator-faults check-comparator-faults-fault check-comparator-rule \
        check-comparator-rule-fault

COMPARATOR_CELLS := $(BUILD)/own/cells/asap7_cells.v
COMPARATOR_SEED  := 1

# ----------------------------------------------------------------------------
# Stuck-at faults
# ----------------------------------------------------------------------------
# The idle block after reset and the tag walk takes one stuck-at fault at a time and must show an
# error code within the bound of 1,024 cycles. The sites are the leaf rails, every cell output, the
# leaf, middle and pair registers, both counters, their fan-out stems and their clears, each stuck at
# 0 and at 1. The master delay stages and the data inputs of the pattern gates are left out, because
# they are exercised only while their bit changes (the specification, section 8.4).
FAULT_BENCH := $(TB_DIR)/l1d_fault_pkg.sv $(wildcard $(TB_DIR)/models/*.sv) tests/comparator/l1d_pair_rule.sv \
               tests/comparator/l1d_compare_faults_tb.sv

# $(call fault_run,folder,log name,plusargs)
fault_run = mkdir -p $(1) && \
    printf '%s\n' $(RTL_FILES) -v $(COMPARATOR_CELLS) $(FAULT_BENCH) > $(1)/$(2).f && \
    $(call simulate,$(1)/$(2).f,l1d_compare_faults_tb,$(COMPARATOR_SEED),$(1)/$(2).log,$(3))

check-comparator-faults: $(COMPARATOR_CELLS)
	@( $(call fault_run,$(COMPARATOR_FAULTS),faults) ); status=$$?; \
	    grep -q '^fault-free idle' $(COMPARATOR_FAULTS)/faults.log || tail -20 $(COMPARATOR_FAULTS)/faults.log; \
	    sed -n -E '/^fault-free idle/,/^(PASS|FAIL) comparator faults/p' $(COMPARATOR_FAULTS)/faults.log; \
	    test $$status -eq 0 && grep -q '^PASS comparator faults' $(COMPARATOR_FAULTS)/faults.log

# Stuck-ats on the master delay of arlen[7:5] and arsize[0], which the idle block holds at 0, cannot
# show, and a bound of 16 cycles is too short for the leaves that take the upper counter bits. Both
# runs must fail and name the faults they missed.
check-comparator-faults-fault: $(COMPARATOR_CELLS)
	@! ( $(call fault_run,$(COMPARATOR_FAULTS)/fault,hidden,+kinds=master_delay +first=380 +last=383) )
	@! ( $(call fault_run,$(COMPARATOR_FAULTS)/fault,bound,+kinds=leaf_rail +first=1000 +last=1031 +bound=16) )
	@sed -n -E '/^kind/,/^(PASS|FAIL) comparator faults/p' $(COMPARATOR_FAULTS)/fault/hidden.log $(COMPARATOR_FAULTS)/fault/bound.log
	@grep -q '^MISSED master_delayed\[382\] stuck-at 0' $(COMPARATOR_FAULTS)/fault/hidden.log
	@grep -q '^MISSED leaf\[511\]' $(COMPARATOR_FAULTS)/fault/bound.log
	@grep -q '^FAIL comparator faults' $(COMPARATOR_FAULTS)/fault/hidden.log
	@grep -q '^FAIL comparator faults' $(COMPARATOR_FAULTS)/fault/bound.log

# ----------------------------------------------------------------------------
# Exact error pair
# ----------------------------------------------------------------------------
# The pair rule monitor is bound into the top-level testbench and predicts fcu_err in every cycle from
# both lanes' outputs, the injection and a model of the pattern counter. The testbench itself may not
# look inside the design, so this runs beside the sign-off bench and not in it.
RULE_BENCH := $(TB_FILES) tests/comparator/l1d_pair_rule.sv \
              tests/comparator/l1d_pair_rule_bind.sv
RULE_TESTS := workload virus lockstep errors reset ordering random

# $(call rule_run,design files,folder,test)
rule_run = mkdir -p $(2) && \
    printf '%s\n' $(1) -v $(COMPARATOR_CELLS) $(RULE_BENCH) > $(2)/$(3).f && \
    $(call simulate,$(2)/$(3).f,l1d_tb,$(COMPARATOR_SEED),$(2)/$(3).log,+test=$(3) +seed=$(COMPARATOR_SEED))

check-comparator-rule: $(COMPARATOR_CELLS)
	@status=0; \
	for test in $(RULE_TESTS); do \
	    ( $(call rule_run,$(RTL_FILES),$(COMPARATOR_FAULTS)/rule,$$test) ) || status=1; \
	    grep -q '^BENCH PASS' $(COMPARATOR_FAULTS)/rule/$$test.log || status=1; \
	    grep -q '^PASS pair rule' $(COMPARATOR_FAULTS)/rule/$$test.log || status=1; \
	    echo "$$test: $$(grep -E '^(BENCH|pair rule|PASS pair|FAIL pair)' $(COMPARATOR_FAULTS)/rule/$$test.log | tr '\n' ' ')"; \
	done; \
	exit $$status

# A copy of the comparator that gives bit i the counter bit of i + 1 stays complementary while the
# lanes agree, so the testbench passes it, but its healthy rail 1 breaks the rule.
RULE_FAULT := $(COMPARATOR_FAULTS)/rule_fault/l1d_compare.sv

check-comparator-rule-fault: $(COMPARATOR_CELLS)
	@mkdir -p $(dir $(RULE_FAULT))
	sed 's/PATTERN_BIT = pattern_bit(index);/PATTERN_BIT = pattern_bit(index + 1);/' $(RTL_DIR)/l1d_compare.sv > $(RULE_FAULT)
	! cmp -s $(RTL_DIR)/l1d_compare.sv $(RULE_FAULT)
	@! ( $(call rule_run,$(patsubst $(RTL_DIR)/l1d_compare.sv,$(RULE_FAULT),$(RTL_FILES)),$(COMPARATOR_FAULTS)/rule_fault,reset) )
	@grep -E '^(BENCH|pair rule|PASS pair|FAIL pair)' $(COMPARATOR_FAULTS)/rule_fault/reset.log
	@grep -q '^BENCH PASS' $(COMPARATOR_FAULTS)/rule_fault/reset.log
	@grep -q '^FAIL pair rule' $(COMPARATOR_FAULTS)/rule_fault/reset.log

.DEFAULT_GOAL := $(comparator_faults_default_goal)
