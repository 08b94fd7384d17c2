# Douala-LPHY build and checks. build/ may be a link to a cache folder.
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/own_checks.mk
include scripts/cell_table.mk
include scripts/proofs.mk
include scripts/gating.mk
include model/model.mk
include eco/lane_pair_revb.mk
include eco/lphy_top_revb.mk
include eco/lphy_top_revc.mk
include revd/revd.mk
include revd/bench.mk
include flow/handoff/handoff.mk
include flow/handoff/readback.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

# RTL AND BENCH
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS  := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
comma := ,

build/sim/rtl.f: design.json tb/models.f tb/bench.f
	@mkdir -p $(@D)
	{ printf '%s\n' $(RTL_FILES); cat tb/models.f tb/bench.f; } > $@

# Every bench run in the simulator, with our models of the kit cells.
.PHONY: sim
sim: build/sim/rtl.f
	@set -o pipefail; failed=0; \
	for run in $(BENCH_RUNS); do \
		log=build/sim/$$run.log; \
		$(call simulate,build/sim/rtl.f,lphy_tb,1,$$(echo $$run | tr ',' ' ') +period_ns=1,$$log); code=$$?; \
		last=$$(tail -1 $$log); echo "$$run: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# A copy of the bench whose precode run ends by waiting for the quiet window
# with the core held in reset must fail on that wait.
QUIET_SELFTEST_DIR := build/sim/quiet_selftest

.PHONY: sim-quiet-selftest
sim-quiet-selftest: build/sim/rtl.f
	rm -rf $(QUIET_SELFTEST_DIR) && mkdir -p $(QUIET_SELFTEST_DIR)
	cp -r tb $(QUIET_SELFTEST_DIR)/tb
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(QUIET_SELFTEST_DIR) < tests/waits/quiet_window_in_reset.patch
	sed 's|^tb/lphy_tb.sv$$|$(QUIET_SELFTEST_DIR)/tb/lphy_tb.sv|' build/sim/rtl.f > $(QUIET_SELFTEST_DIR)/rtl.f
	@grep -qx $(QUIET_SELFTEST_DIR)/tb/lphy_tb.sv $(QUIET_SELFTEST_DIR)/rtl.f || { echo "rtl.f still names tb/lphy_tb.sv"; exit 1; }
	@log=$(QUIET_SELFTEST_DIR)/precode.log; \
	if $(call simulate,$(QUIET_SELFTEST_DIR)/rtl.f,lphy_tb,1,+test=precode +period_ns=1,$$log) && \
		[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
		echo "the bench passed a run whose quiet window never comes"; exit 1; \
	elif ! grep -q '^ERROR.*no quiet window' $$log; then \
		echo "the run failed, but not on the quiet window: $$(grep -m1 '^ERROR' $$log)"; exit 1; \
	else \
		echo "the quiet-window wait fails, as it must: $$(grep -m1 '^ERROR.*no quiet window' $$log)"; \
	fi

# FUNCTION SIGN-OFF (the CI's share)
.PHONY: function function-lane_pair
function:
	$(SIGNOFF) run signoff/lphy_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

function-lane_pair:
	$(SIGNOFF) run signoff/lane_pair.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function-lane_pair

# SHIFT-MODE ENDPOINTS
# Worst slack of the scan-enable and D pins in shift mode, from each sign-off
# run's per-endpoint table.
SHIFT_CLASS_RUNS := lane_pair lane_pair_revb lane_pair_revd lphy_top lphy_top_revb lphy_top_revc lphy_top_revd

.PHONY: endpoint-classes
endpoint-classes:
	$(PYTHON) scripts/endpoint_classes.py $(foreach run,$(SHIFT_CLASS_RUNS),$(foreach corner,SS FF,build/signoff/$(run)/timing/shift/$(corner)))

# EARLY CONSTRAINT CHECKS
.PHONY: early
early: stitch-lane_pair synth-lphy_top
	$(SIGNOFF) run signoff/lane_pair.toml -j $(SIGNOFF_JOBS) --early $(LANE_PAIR_DIR)/8_scan_stitch.def --out build/signoff/early-lane_pair
	$(SIGNOFF) run signoff/lphy_top.toml -j $(SIGNOFF_JOBS) --early $(LPHY_TOP_NET) --out build/signoff/early-lphy_top

# CONTINUOUS INTEGRATION
# Revision D is the design that changes, so CI runs its function checks of
# both levels, its receive-side and L0p cases with their self-test, its
# lane_pair flow through detailed placement, the equivalence proof of its
# stitched netlist, both levels' constraints and the floorplan targets. Revision A's RTL is frozen, so its mutant and coverage figures
# cannot move, and of its function checks only the bench runs, beside
# revision D's. Revision A's flow is revision D's scripts on revision A's
# RTL and constraints.
.PHONY: ci ci-function function-bench
function-bench:
	$(SIGNOFF) run signoff/lphy_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function-bench

ci-function: rtl-revd
	$(MAKE) --no-print-directory -k -j 3 SIGNOFF_JOBS=5 function-revd function-lane_pair-revd function-bench
	$(MAKE) --no-print-directory sim-revd-rx-l0p sim-revd-rx-l0p-selftest sim-revd-rx-l0p-2-selftest sim-revd-join-guard-selftest sim-revd-lone-end-selftest sim-revd-gain-bound sim-revd-read-start sim-revd-read-start-selftest sim-revd-end-ahead sim-revd-end-ahead-selftest sim-revd-mutants-selftest

ci: ci-function early-revd

# WHOLE SIGN-OFF
# Every level from RTL to GDS, every revision, the sign-off command on each,
# the GDS XOR of each ECO, then the project's own scripts. A failing level
# does not stop the others. The partitions are judged first, because the
# top's sign-off reads theirs. A top's sign-off peaks near 23 GB, so no more
# than two run side by side, and revision C's shares the machine with the
# XORs. Revision D's partition and then its top run alone last. The whole run
# records its figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-builds signoff-lane_pair signoff-lphy_top
signoff-lane_pair: final-lane_pair views-lane_pair
	$(SIGNOFF) run signoff/lane_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-lphy_top: final-lphy_top
	$(SIGNOFF) run signoff/lphy_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-builds: final-lane_pair views-lane_pair final-lphy_top final-lane_pair-revb views-lane_pair-revb \
	synth-lane_pair-revb final-lphy_top-revb synth-lphy_top-revb final-lphy_top-revc synth-lphy_top-revc rtl-lphy_top-revc \
	rtl-revd final-lane_pair-revd views-lane_pair-revd final-lphy_top-revd reset-eco-lphy_top-revd

signoff:
	@status=0; \
	$(MAKE) signoff-builds || status=1; \
	$(MAKE) -k -j 2 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record signoff-lane_pair signoff-lane_pair-revb || status=1; \
	$(MAKE) -k -j 2 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record signoff-lphy_top signoff-lphy_top-revb || status=1; \
	$(MAKE) -k -j 5 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff-lphy_top-revc \
		xor-lane_pair-revb xor-lphy_top-revb xor-lphy_top-revc-b xor-lphy_top-revc-a || status=1; \
	$(MAKE) SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff-lane_pair-revd || status=1; \
	$(MAKE) SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff-lphy_top-revd || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-revd || status=1; \
	$(MAKE) sim-revd-rx-l0p sim-revd-rx-l0p-selftest sim-revd-rx-l0p-2-selftest sim-revd-join-guard-selftest sim-revd-lone-end-selftest sim-revd-gain-bound sim-revd-read-start sim-revd-read-start-selftest sim-revd-end-ahead sim-revd-end-ahead-selftest sim-revd-mutants-selftest || status=1; \
	$(MAKE) views-lphy_top-revd check-lphy_top-revd-pins || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-final-utilization || status=1; \
	$(MAKE) hold-cells || status=1; \
	exit $$status

.PHONY: all
all: final-lane_pair views-lane_pair final-lphy_top
