# CLOCK-GATING RULES ON BAD RTL
# Each case breaks one term of a lane's gate enables in a copy of the RTL. The
# run must fail, and its log must name the gating rule that the case breaks.
GATING_DIR   ?= build/gating
GATING_CASES ?= tests/gating/cases.txt
GATING_RUN   ?= +test=width +period_ns=1

.PHONY: gating-selftest
gating-selftest:
	@mkdir -p $(GATING_DIR)
	$(PYTHON) scripts/gating_cases.py $(GATING_CASES) $(GATING_DIR)
	@status=0; \
	for case in $$(cat $(GATING_DIR)/cases); do \
		log=$(GATING_DIR)/$$case/run.log; \
		rule=$$(cat $(GATING_DIR)/$$case/rule); \
		$(call simulate,$(GATING_DIR)/$$case/rtl.f,lphy_tb,1,$(GATING_RUN),$$log); code=$$?; \
		if [ $$code -ne 0 ] && grep -q "$$rule" $$log; then \
			echo "$$case: fails $$rule, as it must"; \
		else \
			echo "$$case: MISSED (exit $$code, $$rule not named)"; status=1; \
		fi; \
	done; \
	exit $$status

# UNDERFLOW CATCH ON EVERY LANE
# Each case holds bit 0 of one lane's Gray-coded write pointer at 0 where the
# read side takes it, in a copy of the RTL. The reset_rx run must fail on each.
.PHONY: underflow-selftest
underflow-selftest:
	$(MAKE) --no-print-directory gating-selftest GATING_DIR=build/underflow \
		GATING_CASES=tests/underflow/cases.txt GATING_RUN="+test=reset_rx +period_ns=1"
