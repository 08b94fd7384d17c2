# REVISION D
# Revision D is a full-layer stepping. Its sources are a copy of revision A's
# with two patches: the roll-up of revisions B and C as plain RTL, then the
# fixes with their bench cases. Both levels are laid out by revision A's rules
# and scripts, which make runs again with revision D's file lists and build
# folders.
REVD_DIR          ?= build/revd
REVD_SRC          := $(REVD_DIR)/src
REVD_ROLLUP_PATCH := revd/rollup.patch
REVD_PATCHES      := $(REVD_ROLLUP_PATCH) revd/rtl.patch revd/rx_l0p.patch revd/bench.patch revd/bench_rx_l0p.patch \
	revd/rx_l0p_2.patch revd/bench_rx_l0p_2.patch revd/join_guard.patch revd/bench_join_guard.patch \
	revd/lone_end.patch revd/bench_lone_end.patch
REVD_BASE_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv) model/lphy_ref.sv
REVD_LANE_PAIR_DIR := $(REVD_DIR)/lane_pair
REVD_TOP_DIR      := $(REVD_DIR)/lphy_top
REVD_TOP_ECO_DIR  := $(REVD_DIR)/lphy_top_eco
REVD_TOP_RESET_DIR := $(REVD_DIR)/lphy_top_reset
REVD_TOP_FINAL_DIR := $(REVD_TOP_RESET_DIR)
REVD_LANE_PAIR_FILES := $(REVD_DIR)/lane_pair.f
REVD_TOP_FILES    := $(REVD_DIR)/lphy_top.f
REVD_LANE_PAIR_DESIGN := designs/lane_pair_revd.json
REVD_TOP_DESIGN   := designs/lphy_top_revd.json

# $(call revd_tree,DIR,PATCHES): a copy of the RTL, bench and model with the
# patches applied in order.
revd_tree = rm -rf $(1) && mkdir -p $(1)/model && cp -r rtl tb $(1)/ && cp model/lphy_ref.sv $(1)/model/ && \
	for patch in $(2); do \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch >/dev/null || exit 1; \
	done

$(REVD_SRC)/.stamp: $(REVD_PATCHES) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_SRC),$(REVD_PATCHES))
	touch $@

$(REVD_LANE_PAIR_FILES): $(LANE_PAIR_FLOW)/rtl.f $(REVD_SRC)/.stamp
	sed 's|^rtl/|$(REVD_SRC)/rtl/|' $< > $@
	@if grep -qv '^$(REVD_SRC)/rtl/' $@; then echo "$@ names files outside $(REVD_SRC)"; rm $@; exit 1; fi

$(REVD_TOP_FILES): $(LPHY_TOP_FLOW)/rtl.f $(REVD_SRC)/.stamp
	sed 's|^rtl/|$(REVD_SRC)/rtl/|' $< > $@
	@if grep -qv '^$(REVD_SRC)/rtl/' $@; then echo "$@ names files outside $(REVD_SRC)"; rm $@; exit 1; fi

# The design files name the patched sources, and revision C's bench runs with
# +revision=D.
$(REVD_LANE_PAIR_DESIGN): designs/lane_pair.json designs/lphy_top_revc.json scripts/revd_design.py $(REVD_SRC)/.stamp
	$(PYTHON) scripts/revd_design.py designs/lane_pair.json $(REVD_SRC) designs/lphy_top_revc.json $@

$(REVD_TOP_DESIGN): design.json designs/lphy_top_revc.json scripts/revd_design.py $(REVD_SRC)/.stamp
	$(PYTHON) scripts/revd_design.py design.json $(REVD_SRC) designs/lphy_top_revc.json $@

# CONSTRAINTS
# The partition's constraints are revision A's, with rx_state_error and
# rx_end_ahead in the group of outputs to the top and join_wait in the group
# of inputs from it, under the same budgets. skp_adjust_lone is in that group
# by its name.
REVD_SDC_DIR       := $(REVD_DIR)/sdc
REVD_LANE_PAIR_SDC := $(REVD_SDC_DIR)/lane_pair.flow.sdc

$(REVD_SDC_DIR)/lane_pair.%.sdc: flow/sdc/lane_pair.%.sdc revd/revd.mk
	@mkdir -p $(@D)
	sed -e 's/^set top_outputs \[get_ports {rx_type\* \(.*\)}\]$$/set top_outputs [get_ports {rx_type* rx_state_error* rx_end_ahead* \1}]/' \
		-e 's/^set top_inputs \[get_ports {\(.*\) skp_adjust\* \(.*\)}\]$$/set top_inputs [get_ports {\1 skp_adjust* join_wait \2}]/' $< > $@
	@test $$(grep -c 'rx_state_error\* rx_end_ahead\*' $@) -eq 1 || { echo "$@: the group of outputs to the top was not found once"; rm $@; exit 1; }
	@test $$(grep -c 'join_wait' $@) -eq 1 || { echo "$@: the group of inputs from the top was not found once"; rm $@; exit 1; }

.PHONY: rtl-revd
rtl-revd: $(REVD_LANE_PAIR_FILES) $(REVD_TOP_FILES) $(REVD_LANE_PAIR_DESIGN) $(REVD_TOP_DESIGN) \
	$(REVD_SDC_DIR)/lane_pair.flow.sdc $(REVD_SDC_DIR)/lane_pair.func.sdc $(REVD_SDC_DIR)/lane_pair.shift.sdc

# BENCH
REVD_SIM_DIR  := $(REVD_DIR)/sim
REVD_BENCH_F  := $(REVD_DIR)/bench.f
REVD_RUNS      = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(REVD_TOP_DESIGN)"))["bench"]["plusargs"]))')

$(REVD_BENCH_F): $(REVD_TOP_DESIGN) tb/models.f
	{ $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(REVD_TOP_DESIGN) && cat tb/models.f; } > $@

.PHONY: sim-revd
sim-revd: $(REVD_BENCH_F)
	@mkdir -p $(REVD_SIM_DIR)
	@runs="$(REVD_RUNS)"; test -n "$$runs" || { echo "no bench runs in $(REVD_TOP_DESIGN)"; exit 1; }; \
	failed=0; for run in $$runs; do \
		case $$run in *+revision=D*) ;; *) echo "$$run: no +revision=D"; failed=1; continue;; esac; \
		log=$(REVD_SIM_DIR)/$$run.log; \
		$(call simulate,$(REVD_BENCH_F),lphy_tb,1,$$(echo $$run | tr ',' ' ') +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "$$run: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# LAYOUT
# Revision A's stages, run by a second make with revision D's inputs and
# folders. The top's GDS rule brings the partition up to date first.
REVD_LAYOUT_VARS := LANE_PAIR_DIR=$(REVD_LANE_PAIR_DIR) LANE_PAIR_FILES=$(REVD_LANE_PAIR_FILES) \
	LANE_PAIR_SDC=$(REVD_LANE_PAIR_SDC) LANE_PAIR_VIEW_HOOKS=$(VIEW_HOOKS) LPHY_TOP_DIR=$(REVD_TOP_DIR) \
	LPHY_TOP_FILES=$(REVD_TOP_FILES)
REVD_LAYOUT_INPUTS := $(REVD_LANE_PAIR_FILES) $(REVD_TOP_FILES) $(REVD_LANE_PAIR_SDC)

.PHONY: synth-lane_pair-revd final-lane_pair-revd views-lane_pair-revd synth-lphy_top-revd place-lphy_top-revd final-lphy_top-revd
synth-lane_pair-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) synth-lane_pair $(REVD_LAYOUT_VARS)

final-lane_pair-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) final-lane_pair $(REVD_LAYOUT_VARS)

views-lane_pair-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) views-lane_pair $(REVD_LAYOUT_VARS)

synth-lphy_top-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) synth-lphy_top $(REVD_LAYOUT_VARS)

place-lphy_top-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) place-lphy_top $(REVD_LAYOUT_VARS)

final-lphy_top-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) final-lphy_top $(REVD_LAYOUT_VARS)

# SIGN-OFF
signoff-lane_pair-revd: final-lane_pair-revd views-lane_pair-revd $(REVD_LANE_PAIR_DESIGN)
	$(SIGNOFF) run signoff/lane_pair_revd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-lphy_top-revd: reset-eco-lphy_top-revd $(REVD_TOP_DESIGN)
	$(SIGNOFF) run signoff/lphy_top_revd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff-lane_pair-revd signoff-lphy_top-revd

# ROLL-UP PROOF
# Revisions B and C as plain RTL, without the fixes, synthesized and proved
# equal to revision B's patched partition and revision C's patched top.
REVD_ROLLUP_DIR := $(REVD_DIR)/rollup
REVD_ROLLUP_SRC := $(REVD_ROLLUP_DIR)/src

$(REVD_ROLLUP_SRC)/.stamp: $(REVD_ROLLUP_PATCH) $(REVD_BASE_SOURCES)
	$(call revd_tree,$(REVD_ROLLUP_SRC),$(REVD_ROLLUP_PATCH))
	touch $@

$(REVD_ROLLUP_DIR)/lane_pair.f: $(LANE_PAIR_FLOW)/rtl.f $(REVD_ROLLUP_SRC)/.stamp
	sed 's|^rtl/|$(REVD_ROLLUP_SRC)/rtl/|' $< > $@

$(REVD_ROLLUP_DIR)/lphy_top.f: $(LPHY_TOP_FLOW)/rtl.f $(REVD_ROLLUP_SRC)/.stamp
	sed 's|^rtl/|$(REVD_ROLLUP_SRC)/rtl/|' $< > $@

$(REVD_ROLLUP_DIR)/lane_pair/.stamp: $(REVD_ROLLUP_DIR)/lane_pair.f FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $< $(REVD_ROLLUP_SRC)/.stamp $(LANE_PAIR_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lane_pair_env) NETLIST='$(@D)/lane_pair.v' RUN_DIR='$(@D)' \
		$(call synthesize,lane_pair,$<,$(LANE_PAIR_SDC),$(@D),,$(@D)/synth.log))

$(REVD_ROLLUP_DIR)/lphy_top/.stamp: $(REVD_ROLLUP_DIR)/lphy_top.f FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $< $(REVD_ROLLUP_SRC)/.stamp $(LPHY_TOP_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lphy_top_env) NETLIST='$(@D)/lphy_top.v' RUN_DIR='$(@D)' \
		$(call synthesize,lphy_top,$<,$(LPHY_TOP_SDC),$(@D),lane_pair,$(@D)/synth.log))

.PHONY: equiv-revd-rollup equiv-revd-rollup-lane_pair equiv-revd-rollup-lphy_top equiv-revd-rollup-selftest
equiv-revd-rollup: equiv-revd-rollup-lane_pair equiv-revd-rollup-lphy_top

equiv-revd-rollup-lane_pair: $(REVD_ROLLUP_DIR)/lane_pair/.stamp $(REVB_LANE_PAIR_FILES)
	$(call prove_netlist,lane_pair,$(REVB_LANE_PAIR_FILES),$(REVD_ROLLUP_DIR)/lane_pair/lane_pair.v,\
		$(REVD_ROLLUP_DIR)/lane_pair/stages,$(REVD_ROLLUP_DIR)/equiv_lane_pair,$(SLOW_LIBS) $(MACRO_LIBS))

equiv-revd-rollup-lphy_top: $(REVD_ROLLUP_DIR)/lphy_top/.stamp $(REVC_TOP_EQUIV_FILES)
	$(call prove_netlist,lphy_top,$(REVC_TOP_EQUIV_FILES),$(REVD_ROLLUP_DIR)/lphy_top/lphy_top.v,\
		$(REVD_ROLLUP_DIR)/lphy_top/stages,$(REVD_ROLLUP_DIR)/equiv_lphy_top,$(SLOW_LIBS) $(MACRO_LIBS))

# Revision A's netlists differ from revisions B and C, so the same proofs must
# fail on them.
equiv-revd-rollup-selftest: $(REVB_LANE_PAIR_FILES) $(REVC_TOP_EQUIV_FILES) synth-lane_pair synth-lphy_top
	@failed=0; \
	if ( $(call prove_netlist,lane_pair,$(REVB_LANE_PAIR_FILES),$(LANE_PAIR_NET),\
		$(LANE_PAIR_DIR)/synth/stages,$(REVD_ROLLUP_DIR)/selftest_lane_pair,$(SLOW_LIBS) $(MACRO_LIBS)) ) >/dev/null; then \
		echo "revision A's partition netlist proved equal to revision B's RTL"; failed=1; \
	else \
		echo "revision A's partition netlist differs from revision B's RTL, as it must"; \
	fi; \
	if ( $(call prove_netlist,lphy_top,$(REVC_TOP_EQUIV_FILES),$(LPHY_TOP_NET),\
		$(LPHY_TOP_DIR)/synth/stages,$(REVD_ROLLUP_DIR)/selftest_lphy_top,$(SLOW_LIBS) $(MACRO_LIBS)) ) >/dev/null; then \
		echo "revision A's top netlist proved equal to revision C's RTL"; failed=1; \
	else \
		echo "revision A's top netlist differs from revision C's RTL, as it must"; \
	fi; exit $$failed

# TOP PINS
# Revision D's top must keep revision A's outline and pins, so that a chip
# built around revision A takes it unchanged. The SS view session writes each
# top's LEF, as in the hand-off.
REVD_TOP_LEF := $(REVD_TOP_FINAL_DIR)/views/lphy_top.lef

$(LPHY_TOP_DIR)/views/lphy_top.lef: $(LPHY_TOP_DIR)/.15_final $(LANE_PAIR_VIEWS)/.stamp
	@mkdir -p $(@D)
	$(call top_view,$(LPHY_TOP_DIR),$(@D),$(LANE_PAIR_VIEWS),SS)

.PHONY: views-lphy_top-revd check-lphy_top-revd-pins check-lphy_top-revd-pins-selftest
views-lphy_top-revd: reset-eco-lphy_top-revd views-lane_pair-revd
	@mkdir -p $(REVD_TOP_FINAL_DIR)/views
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(REVD_TOP_FINAL_DIR),$(REVD_TOP_FINAL_DIR)/views,$(REVD_LANE_PAIR_DIR)/views,$(corner)) &&) true

check-lphy_top-revd-pins: $(LPHY_TOP_DIR)/views/lphy_top.lef
	@test -f $(REVD_TOP_LEF) || { echo "no $(REVD_TOP_LEF): make views-lphy_top-revd first"; exit 1; }
	$(PYTHON) scripts/lef_compare.py $(LPHY_TOP_DIR)/views/lphy_top.lef $(REVD_TOP_LEF)

# Copies of revision D's LEF with one pin renamed, one pin shape moved by one
# M5 track and the outline grown by one site must each fail.
REVD_PIN_CASES := $(REVD_DIR)/pin_cases

check-lphy_top-revd-pins-selftest: $(LPHY_TOP_DIR)/views/lphy_top.lef
	@test -f $(REVD_TOP_LEF) || { echo "no $(REVD_TOP_LEF): make views-lphy_top-revd first"; exit 1; }
	@rm -rf $(REVD_PIN_CASES) && mkdir -p $(REVD_PIN_CASES)
	sed '0,/^  PIN tx_beat_ready$$/s//  PIN tx_beat_readyx/; s/^  END tx_beat_ready$$/  END tx_beat_readyx/' $(REVD_TOP_LEF) > $(REVD_PIN_CASES)/renamed.lef
	awk '/^  PIN rx_beat_valid$$/ {inside = 1} inside && /^ *RECT / && !done {$$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048); done = 1} {print}' \
		$(REVD_TOP_LEF) > $(REVD_PIN_CASES)/moved.lef
	sed 's/^  SIZE \([0-9.]*\) BY /  SIZE 519.318 BY /' $(REVD_TOP_LEF) > $(REVD_PIN_CASES)/outline.lef
	@failed=0; for case in renamed moved outline; do \
		if cmp -s $(REVD_TOP_LEF) $(REVD_PIN_CASES)/$$case.lef; then echo "$$case: the bad copy equals the LEF"; failed=1; \
		elif $(PYTHON) scripts/lef_compare.py $(LPHY_TOP_DIR)/views/lphy_top.lef $(REVD_PIN_CASES)/$$case.lef > $(REVD_PIN_CASES)/$$case.log 2>&1; then \
			echo "$$case: passed, but must fail"; failed=1; \
		else \
			echo "$$case: fails, as it must: $$(head -n 1 $(REVD_PIN_CASES)/$$case.log)"; \
		fi; \
	done; exit $$failed

# OWN CHECKS
# The project's scripts as for revision A, on revision D's RTL, layouts and
# partition constraints.
REVD_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REVD_TOP_DESIGN)"))["files"]))' 2>/dev/null)
REVD_OWN_CHECKS := scan-shift-lane_pair scan-shift-lphy_top xprop slvt-share rx-latency clock-skew-lane_pair \
	clock-skew-lphy_top flat-timing check-floorplan check-final-utilization hold-cells

.PHONY: own-checks-revd
# The top's final layout is the reset tree ECO's. Its placement checks read
# the flow's placed top.
own-checks-revd: rtl-revd reset-eco-lphy_top-revd
	$(MAKE) -k --no-print-directory $(REVD_OWN_CHECKS) $(REVD_LAYOUT_VARS) OWN_DIR=build/own/revd CHECK_DIR=build/checks/revd \
		CHECK_RTL_DIR=$(REVD_SRC)/rtl \
		RTL_FILES='$(REVD_RTL_FILES)' SKEW_PARTITION_SDC_DIR=$(REVD_SDC_DIR) FLAT_PARTITION_SDC_DIR=$(REVD_SDC_DIR) \
		FLAT_TOP_DIR=$(REVD_TOP_FINAL_DIR) LPHY_TOP_LAYOUT=$(REVD_TOP_FINAL_DIR)/final.def \
		LPHY_TOP_SKEW_DEF=$(REVD_TOP_FINAL_DIR)/final.def HOLD_DEF=$(REVD_TOP_FINAL_DIR)/final.def

# RESET TREE ECO
# The cells of the reset trees between the reset ports and the partitions'
# pins are sized up on the routed database (flow/lphy_top/eco_reset_trees.tcl),
# which flat timing needs on the layout of the join guard. The result is
# revision D's final top.
revd_top_reset_env = $(lphy_top_env) SDC='flow/sdc/lphy_top.func.sdc' RUN_DIR='$(REVD_TOP_RESET_DIR)' \
	ROUTE_THREADS=$(LPHY_TOP_ROUTE_THREADS) ECO_BASE='$(REVD_TOP_DIR)/final.odb' ECO_BASE_DIR='$(REVD_TOP_DIR)' \
	PARTITION_LEFS='$(REVD_LANE_PAIR_DIR)/views/lane_pair.lef' PARTITION_LIBS='$(REVD_LANE_PAIR_DIR)/views/lane_pair_SS.lib'

$(REVD_TOP_RESET_DIR)/.eco: FORCE
	@test -f $(REVD_TOP_DIR)/final.odb || { echo "no $(REVD_TOP_DIR)/final.odb: make final-lphy_top-revd first"; exit 1; }
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/eco_reset_trees.tcl $(LPHY_TOP_FLOW)/settings.tcl $(LPHY_TOP_FLOW)/stage.tcl $(PNR_HOOKS) \
		flow/sdc/lphy_top.func.sdc $(SLOW_LIBS) $(REVD_LANE_PAIR_DIR)/views/lane_pair.lef \
		$(REVD_LANE_PAIR_DIR)/views/lane_pair_SS.lib $(REVD_TOP_DIR)/final.odb $(REVD_TOP_DIR)/final_SS.spef,\
		$(revd_top_reset_env) $(call place_and_route,$(LPHY_TOP_FLOW)/eco_reset_trees.tcl,$(REVD_TOP_RESET_DIR)/eco_reset_trees.log))

$(REVD_TOP_RESET_DIR)/.gds: $(REVD_TOP_RESET_DIR)/.eco FORCE
	$(call stamped,$@,$(LPHY_TOP_FLOW)/stream.py $(REVD_TOP_RESET_DIR)/final.def $(LPHY_TOP_GDS_FILES) $(REVD_LANE_PAIR_DIR)/final.gds \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(REVD_LANE_PAIR_DIR)/views/lane_pair.lef,\
		$(KIT_ENV) PARTITION_LEFS='$(REVD_LANE_PAIR_DIR)/views/lane_pair.lef' GDS_FILES='$(LPHY_TOP_GDS_FILES)' \
		PARTITION_GDS='$(REVD_LANE_PAIR_DIR)/final.gds' GDS_ALLOW_EMPTY='$(LPHY_TOP_GDS_EMPTY)' \
		DEF_FILE=$(REVD_TOP_RESET_DIR)/final.def GDS_FILE=$(REVD_TOP_RESET_DIR)/final.gds \
		klayout -zz -r $(LPHY_TOP_FLOW)/stream.py >$(REVD_TOP_RESET_DIR)/stream.log 2>&1)

.PHONY: reset-eco-lphy_top-revd
reset-eco-lphy_top-revd: final-lphy_top-revd
	$(MAKE) --no-print-directory $(REVD_TOP_RESET_DIR)/.gds

# PORT HOLD ECO
# The top's PIPE receive flops are padded for hold on the routed database,
# timed with the sign-off constraints (flow/lphy_top/eco_port_hold.tcl). The
# layout of revision D's receive-side and L0p changes holds without it, so
# make signoff and CI leave it out. It stays for the layout it was made for.

# The session holds the FF corner alone, as the sign-off's hold timing does.
revd_top_eco_env = $(lphy_top_env) SDC='flow/sdc/lphy_top.func.sdc' RUN_DIR='$(REVD_TOP_ECO_DIR)' \
	TIMING_LIBS='$(LPHY_TOP_FAST_LIBS)' ROUTE_THREADS=$(LPHY_TOP_ROUTE_THREADS) \
	ECO_BASE='$(REVD_TOP_DIR)/final.odb' ECO_BASE_DIR='$(REVD_TOP_DIR)' PARTITION_LEFS='$(REVD_LANE_PAIR_DIR)/views/lane_pair.lef' \
	PARTITION_LIBS='$(REVD_LANE_PAIR_DIR)/views/lane_pair_FF.lib'

$(REVD_TOP_ECO_DIR)/.eco: FORCE
	@test -f $(REVD_TOP_DIR)/final.odb || { echo "no $(REVD_TOP_DIR)/final.odb: make final-lphy_top-revd first"; exit 1; }
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/eco_port_hold.tcl $(LPHY_TOP_FLOW)/settings.tcl $(LPHY_TOP_FLOW)/stage.tcl $(PNR_HOOKS) \
		flow/sdc/lphy_top.func.sdc $(SLOW_LIBS) $(LPHY_TOP_FAST_LIBS) $(REVD_LANE_PAIR_DIR)/views/lane_pair.lef \
		$(REVD_LANE_PAIR_DIR)/views/lane_pair_SS.lib $(REVD_LANE_PAIR_DIR)/views/lane_pair_FF.lib \
		$(REVD_TOP_DIR)/final.odb $(REVD_TOP_DIR)/final_SS.spef $(REVD_TOP_DIR)/final_FF.spef,\
		$(revd_top_eco_env) $(call place_and_route,$(LPHY_TOP_FLOW)/eco_port_hold.tcl,$(REVD_TOP_ECO_DIR)/eco_port_hold.log))

$(REVD_TOP_ECO_DIR)/.gds: $(REVD_TOP_ECO_DIR)/.eco FORCE
	$(call stamped,$@,$(LPHY_TOP_FLOW)/stream.py $(REVD_TOP_ECO_DIR)/final.def $(LPHY_TOP_GDS_FILES) $(REVD_LANE_PAIR_DIR)/final.gds \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(REVD_LANE_PAIR_DIR)/views/lane_pair.lef,\
		$(KIT_ENV) PARTITION_LEFS='$(REVD_LANE_PAIR_DIR)/views/lane_pair.lef' GDS_FILES='$(LPHY_TOP_GDS_FILES)' \
		PARTITION_GDS='$(REVD_LANE_PAIR_DIR)/final.gds' GDS_ALLOW_EMPTY='$(LPHY_TOP_GDS_EMPTY)' \
		DEF_FILE=$(REVD_TOP_ECO_DIR)/final.def GDS_FILE=$(REVD_TOP_ECO_DIR)/final.gds \
		klayout -zz -r $(LPHY_TOP_FLOW)/stream.py >$(REVD_TOP_ECO_DIR)/stream.log 2>&1)

.PHONY: eco-lphy_top-revd
eco-lphy_top-revd: final-lphy_top-revd
	$(MAKE) --no-print-directory $(REVD_TOP_ECO_DIR)/.gds

# CONTINUOUS INTEGRATION
# Revision D's function checks of both levels, its partition's flow through
# detailed placement with the floorplan checks and the equivalence proof of
# the stitched netlist, and both levels' early constraint checks.
.PHONY: function-revd function-lane_pair-revd ci-layout-revd early-revd
function-revd: rtl-revd
	$(SIGNOFF) run signoff/lphy_top_revd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function-revd

function-lane_pair-revd: rtl-revd
	$(SIGNOFF) run signoff/lane_pair_revd.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function-lane_pair-revd

ci-layout-revd: $(REVD_LAYOUT_INPUTS)
	$(MAKE) --no-print-directory stitch-lane_pair equiv-lane_pair check-floorplan check-floorplan-selftest synth-lphy_top \
		$(REVD_LAYOUT_VARS) CHECK_DIR=build/checks/revd CHECK_RTL_DIR=$(REVD_SRC)/rtl

early-revd: ci-layout-revd $(REVD_LANE_PAIR_DESIGN) $(REVD_TOP_DESIGN)
	$(SIGNOFF) run signoff/lane_pair_revd.toml -j $(SIGNOFF_JOBS) --early $(REVD_LANE_PAIR_DIR)/8_scan_stitch.def --out build/signoff/early-lane_pair-revd
	$(SIGNOFF) run signoff/lphy_top_revd.toml -j $(SIGNOFF_JOBS) --early $(REVD_TOP_DIR)/synth/lphy_top.v --out build/signoff/early-lphy_top-revd

# PICTURE
# Revision D's routed top, drawn as the README's picture of revision A is.
.PHONY: image-lphy_top-revd-routed
image-lphy_top-revd-routed: $(REVD_LAYOUT_INPUTS)
	$(MAKE) image-lphy_top-routed $(REVD_LAYOUT_VARS) LPHY_TOP_ROUTED_IMAGE=doc/img/lphy_top_revd_routed.png
