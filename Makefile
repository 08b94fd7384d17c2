# Douala-LPHY build and checks. build/ may be a link to a cache folder.
SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

# RTL AND BENCH
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_RUNS  := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

build/sim/rtl.f: design.json tb/models.f tb/bench.f
	@mkdir -p $(@D)
	{ printf '%s\n' $(RTL_FILES); cat tb/models.f tb/bench.f; } > $@

# One simulator run a bench run; the run's plusargs are in its name, commas for spaces.
.PHONY: sim
sim: $(foreach run,$(BENCH_RUNS),build/sim/$(run).log)

build/sim/%.log: build/sim/rtl.f FORCE
	$(call simulate,build/sim/rtl.f,lphy_tb,1 $(subst $(comma),$(space),$(foreach arg,$(subst $(comma), ,$*),+$(arg))) +period_ns=1,$@.tmp) && \
		tail -1 $@.tmp | grep -qx 'BENCH PASS' && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }

comma := ,
space := $(empty) $(empty)

# FUNCTION SIGN-OFF (the CI's share)
.PHONY: function
function:
	$(SIGNOFF) run signoff/lphy_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

# EARLY CONSTRAINT CHECKS
.PHONY: early
early: place-lane_pair synth-lphy_top
	$(SIGNOFF) run signoff/lane_pair.toml -j $(SIGNOFF_JOBS) --early $(LANE_PAIR_DIR)/6_global_place.def --out build/signoff/early-lane_pair
	$(SIGNOFF) run signoff/lphy_top.toml -j $(SIGNOFF_JOBS) --early $(LPHY_TOP_NET) --out build/signoff/early-lphy_top

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: function place-lane_pair equiv-lane_pair early check-floorplan

.PHONY: all
all: dplace-lane_pair
