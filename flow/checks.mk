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
