FOUR_STATE := build/four_state
FOUR_STATE_FAULT := $(FOUR_STATE)/fault

.PHONY: four-state four-state-fault

# FOUR-STATE SIMULATION
four-state:
	scripts/four_state.sh . $(FOUR_STATE)/clean

# The patch removes the reset of the output valid flop, so the check must fail and name m_axis_tvalid.
four-state-fault:
	rm -rf $(FOUR_STATE_FAULT)
	mkdir -p $(FOUR_STATE_FAULT)
	cp -r rtl $(FOUR_STATE_FAULT)/rtl
	patch -s -p1 -d $(FOUR_STATE_FAULT) < tests/faults/four_state_tvalid_reset.patch
	@if scripts/four_state.sh $(FOUR_STATE_FAULT) $(FOUR_STATE_FAULT) > $(FOUR_STATE_FAULT)/check.log 2>&1; then \
	  cat $(FOUR_STATE_FAULT)/check.log; \
	  echo "four-state-fault: the check passed with the fault in place"; \
	  exit 1; \
	fi
	@cat $(FOUR_STATE_FAULT)/check.log
	@grep -q "m_axis_tvalid is" $(FOUR_STATE_FAULT)/run.log || \
	  { echo "four-state-fault: the check failed without naming m_axis_tvalid"; exit 1; }
	@echo "four-state-fault: the check failed on the fault, as it must"

# BENCH WITH ASSERTIONS
# The sign-off bench is built without the RTL's assertions; this build enables them for every run.
BENCH_ASSERTIONS := build/bench_assertions
BENCH_ASSERTIONS_FAULT := $(BENCH_ASSERTIONS)/fault

.PHONY: bench-assertions bench-assertions-fault

bench-assertions:
	scripts/bench_assertions.sh

# The patch cuts the lane's head delay, so the SRAM wrappers' single-access assertions must fire.
bench-assertions-fault:
	rm -rf $(BENCH_ASSERTIONS_FAULT)
	mkdir -p $(BENCH_ASSERTIONS_FAULT)
	cp -r rtl $(BENCH_ASSERTIONS_FAULT)/rtl
	patch -s -p1 -d $(BENCH_ASSERTIONS_FAULT) < tests/faults/short_head_delay.patch
	@if BENCH_ASSERTIONS_OUT=$(BENCH_ASSERTIONS_FAULT)/out BENCH_ASSERTIONS_RTL=$(BENCH_ASSERTIONS_FAULT)/rtl \
	  scripts/bench_assertions.sh > $(BENCH_ASSERTIONS_FAULT)/check.log 2>&1; then \
	  cat $(BENCH_ASSERTIONS_FAULT)/check.log; \
	  echo "bench-assertions-fault: the check passed with the fault in place"; \
	  exit 1; \
	fi
	@tail -3 $(BENCH_ASSERTIONS_FAULT)/check.log
	@grep -q "Assertion failed" $(BENCH_ASSERTIONS_FAULT)/out/run.*.log || \
	  { echo "bench-assertions-fault: the check failed without an assertion"; exit 1; }
	@echo "bench-assertions-fault: the check failed on the fault, as it must"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
