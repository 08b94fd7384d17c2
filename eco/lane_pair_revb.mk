# LANE_PAIR REVISION B
# Revision B is a metal-only ECO on revision A's routed database. Revision A's
# RTL and stages stay as they are, and the patch is applied to a copy.
REVB_DIR             ?= build/revb
REVB_RTL             := $(REVB_DIR)/rtl
REVB_PATCH           := eco/lane_pair_revb.patch
REVB_DESIGN          := designs/lane_pair_revb.json
REVB_LANE_PAIR_DIR   := $(REVB_DIR)/lane_pair
REVB_LANE_PAIR_FILES := $(REVB_DIR)/lane_pair.f
REVB_SOURCES         := $(REVB_PATCH) $(wildcard rtl/*.sv)
PYTHON               ?= python3

# PATCHED RTL
$(REVB_RTL)/.stamp: $(REVB_SOURCES)
	rm -rf $(REVB_RTL)
	@mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_RTL)
	patch -p1 --batch --no-backup-if-mismatch -d $(REVB_DIR) < $(REVB_PATCH)
	touch $@

$(REVB_LANE_PAIR_FILES): $(LANE_PAIR_FILES) $(REVB_RTL)/.stamp
	sed 's|^rtl/|$(REVB_RTL)/|' $< > $@
	@if grep -qv '^$(REVB_RTL)/' $@; then echo "$@ names files outside $(REVB_RTL)"; rm $@; exit 1; fi

$(REVB_DESIGN): designs/lane_pair.json scripts/revb_design.py $(REVB_LANE_PAIR_FILES)
	$(PYTHON) scripts/revb_design.py designs/lane_pair.json $(REVB_LANE_PAIR_FILES) $@

# REFERENCE SYNTHESIS
# The same synthesis as revision A's. Its register names find the cone that
# changed, and its stages are the hints of the equivalence proof.
$(REVB_LANE_PAIR_DIR)/synth/.stamp: $(REVB_LANE_PAIR_FILES) FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(REVB_LANE_PAIR_FILES) $(REVB_SOURCES) $(LANE_PAIR_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lane_pair_env) $(call synthesize,lane_pair,$(REVB_LANE_PAIR_FILES),$(LANE_PAIR_SDC),$(@D),,$(@D)/synth.log))

# ECO
revb_lane_pair_env = $(lane_pair_late_env) RUN_DIR='$(REVB_LANE_PAIR_DIR)' ECO_BASE='$(LANE_PAIR_DIR)/final.odb'

$(REVB_LANE_PAIR_DIR)/.eco_revb: $(LANE_PAIR_DIR)/.gds FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(LANE_PAIR_FLOW)/eco_revb.tcl $(LANE_PAIR_COMMON) $(LANE_PAIR_FAST_LIBS) $(LANE_PAIR_DIR)/final.odb,\
		$(revb_lane_pair_env) $(call place_and_route,$(LANE_PAIR_FLOW)/eco_revb.tcl,$(REVB_LANE_PAIR_DIR)/eco_revb.log))

# GDS
# Streamed exactly as revision A's, so that the XOR compares like with like.
$(REVB_LANE_PAIR_DIR)/.gds: $(REVB_LANE_PAIR_DIR)/.eco_revb FORCE
	$(call stamped,$@,$(LANE_PAIR_FLOW)/stream.py $(REVB_LANE_PAIR_DIR)/final.def $(LANE_PAIR_GDS_FILES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),\
		$(KIT_ENV) GDS_FILES='$(LANE_PAIR_GDS_FILES)' GDS_ALLOW_EMPTY='$(LANE_PAIR_GDS_EMPTY)' \
		DEF_FILE=$(REVB_LANE_PAIR_DIR)/final.def GDS_FILE=$(REVB_LANE_PAIR_DIR)/final.gds \
		klayout -zz -r $(LANE_PAIR_FLOW)/stream.py >$(REVB_LANE_PAIR_DIR)/stream.log 2>&1)

# VIEWS
# One session a corner, as for revision A.
REVB_LANE_PAIR_VIEWS := $(REVB_LANE_PAIR_DIR)/views

revb_view = FLOW_THREADS=$(FLOW_THREADS) SDC='$(LANE_PAIR_SDC)' RUN_DIR='$(REVB_LANE_PAIR_DIR)' VIEW_STAGE=final \
	VIEW_DIR='$(REVB_LANE_PAIR_VIEWS)' $(KIT_ENV) VIEW_CORNER=$(1) TIMING_LIBS='$(2)' \
	$(call place_and_route,$(LPHY_TOP_FLOW)/partition_views.tcl,$(REVB_LANE_PAIR_VIEWS)/views_$(1).log)

$(REVB_LANE_PAIR_VIEWS)/.stamp: $(REVB_LANE_PAIR_DIR)/.eco_revb FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/partition_views.tcl $(LANE_PAIR_SDC) $(SLOW_LIBS) $(LANE_PAIR_TYPICAL_LIBS) \
		$(LANE_PAIR_FAST_LIBS) $(MACRO_LIBS) $(REVB_LANE_PAIR_DIR)/final.odb,\
		$(call revb_view,SS,$(SLOW_LIBS)) && $(call revb_view,TT,$(LANE_PAIR_TYPICAL_LIBS)) && \
		$(call revb_view,FF,$(LANE_PAIR_FAST_LIBS)))

# EQUIVALENCE
# The ECO netlist against the patched RTL, in functional mode.
equiv-lane_pair-revb: $(REVB_LANE_PAIR_DIR)/.eco_revb $(REVB_LANE_PAIR_DIR)/synth/.stamp
	$(call prove_netlist,lane_pair,$(REVB_LANE_PAIR_FILES),$(REVB_LANE_PAIR_DIR)/final.v,\
		$(REVB_LANE_PAIR_DIR)/synth/stages,$(REVB_LANE_PAIR_DIR)/equiv,$(SLOW_LIBS) $(MACRO_LIBS))

# Revision A's netlist must not pass the same proof.
equiv-lane_pair-revb-selftest: $(LANE_PAIR_DIR)/.gds $(REVB_LANE_PAIR_DIR)/synth/.stamp
	@if ( $(call prove_netlist,lane_pair,$(REVB_LANE_PAIR_FILES),$(LANE_PAIR_DIR)/final.v,\
		$(REVB_LANE_PAIR_DIR)/synth/stages,$(REVB_DIR)/equiv_selftest,$(SLOW_LIBS) $(MACRO_LIBS)) ) >/dev/null; then \
		echo "revision A's netlist proved equal to revision B's RTL"; exit 1; \
	else \
		echo "revision A's netlist fails the proof against revision B's RTL, as expected"; \
	fi

# GDS XOR
# Every layer below M1 must match revision A's, and the metal that changed is
# listed.
REVB_XOR_ENV = $(KIT_ENV) XOR_REFERENCE=$(LANE_PAIR_DIR)/final.gds

xor-lane_pair-revb: $(LANE_PAIR_DIR)/.gds $(REVB_LANE_PAIR_DIR)/.gds
	$(REVB_XOR_ENV) XOR_CANDIDATE=$(REVB_LANE_PAIR_DIR)/final.gds XOR_REPORT=$(REVB_LANE_PAIR_DIR)/xor.rpt \
		klayout -zz -r scripts/gds_xor.py

# A copy of revision A with one cell moved by a micrometre must fail.
xor-lane_pair-revb-selftest: $(LANE_PAIR_DIR)/.gds
	@mkdir -p $(REVB_DIR)/xor_selftest
	$(KIT_ENV) MOVE_SOURCE=$(LANE_PAIR_DIR)/final.gds MOVE_TARGET=$(REVB_DIR)/xor_selftest/moved.gds \
		klayout -zz -r scripts/gds_move_cell.py
	@if $(REVB_XOR_ENV) XOR_CANDIDATE=$(REVB_DIR)/xor_selftest/moved.gds XOR_REPORT=$(REVB_DIR)/xor_selftest/xor.rpt \
		klayout -zz -r scripts/gds_xor.py; then \
		echo "the XOR passed a layout with a moved cell"; exit 1; \
	else \
		echo "the XOR failed the moved cell, as expected"; \
	fi

# BENCH
# The top's own RTL around the revision B partition, with the runs of the
# design file. REVB_SIM_PLUSARGS=+revision=B makes the reference model follow
# the top's revision B rule as well.
REVB_SIM_DIR      ?= $(REVB_DIR)/sim
REVB_SIM_PLUSARGS ?=
REVB_BENCH_RUNS   := $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(REVB_DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)

$(REVB_DIR)/bench.f: $(REVB_DESIGN) tb/models.f
	{ $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(REVB_DESIGN) && cat tb/models.f; } > $@

sim-lane_pair-revb: $(REVB_DIR)/bench.f $(REVB_RTL)/.stamp
	@mkdir -p $(REVB_SIM_DIR)
	@test -n "$(REVB_BENCH_RUNS)" || { echo "no bench runs in $(REVB_DESIGN)"; exit 1; }
	@set -o pipefail; failed=0; \
	for run in $(REVB_BENCH_RUNS); do \
		log=$(REVB_SIM_DIR)/$$run.log; \
		$(call simulate,$(REVB_DIR)/bench.f,lphy_tb,1,$$(echo $$run | tr ',' ' ') $(REVB_SIM_PLUSARGS) +period_ns=1,$$log) ; \
		last=$$(tail -1 $$log); echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# TARGETS
.PHONY: rtl-lane_pair-revb synth-lane_pair-revb eco-lane_pair-revb final-lane_pair-revb views-lane_pair-revb
.PHONY: equiv-lane_pair-revb equiv-lane_pair-revb-selftest xor-lane_pair-revb xor-lane_pair-revb-selftest
.PHONY: sim-lane_pair-revb signoff-lane_pair-revb
rtl-lane_pair-revb: $(REVB_LANE_PAIR_FILES) $(REVB_DESIGN)
synth-lane_pair-revb: $(REVB_LANE_PAIR_DIR)/synth/.stamp
eco-lane_pair-revb: $(REVB_LANE_PAIR_DIR)/.eco_revb
final-lane_pair-revb: $(REVB_LANE_PAIR_DIR)/.gds
views-lane_pair-revb: $(REVB_LANE_PAIR_VIEWS)/.stamp

signoff-lane_pair-revb: final-lane_pair-revb views-lane_pair-revb synth-lane_pair-revb $(REVB_DESIGN)
	$(SIGNOFF) run signoff/lane_pair_revb.toml -j $(SIGNOFF_JOBS) --out build/signoff/lane_pair_revb $(SIGNOFF_FLAGS)
