# LPHY_TOP REVISION C
# Revision C of the top is a metal-only ECO on revision B's routed database.
# Its patch goes on top of revision B's patches, and it carries the bench's
# new cases with the RTL change. The partition stays at revision B.
REVC_DIR         ?= build/revc
REVC_TOP_DIR     ?= $(REVC_DIR)/lphy_top
REVC_TOP_RTL     := $(REVC_TOP_DIR)/rtl
REVC_TOP_PATCHES := $(REVB_TOP_PATCHES) eco/lphy_top_revc.patch
REVC_TOP_FILES   := $(REVC_TOP_DIR)/lphy_top.f
REVC_TOP_DESIGN  := designs/lphy_top_revc.json
REVC_TOP_NET     := $(REVC_TOP_DIR)/synth/lphy_top.v
REVC_TOP_SOURCES := $(REVC_TOP_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) model/lphy_ref.sv

# BENCH RUNS
# The bench takes twelve runs at most, so revision C's cases are sections of
# existing runs where they can be. The precode run goes on with the core
# reset section and the broken beats at every width, and the reset_rx_slow
# run at +5,600 ppm and the reset_marker run at -5,600 ppm each with the core
# reset and the whole reset_rx run. The reset_core run is dropped, because
# those three carry its section, and reset_rx at -5,600 ppm is the one new
# run.
REVC_TOP_NEW_RUNS     := "+test=reset_rx +ppm=-5600"
REVC_TOP_DROPPED_RUNS := "+test=reset_core"

# PATCHED SOURCES
# RTL, bench and model are copied, because the patch changes all three.
$(REVC_TOP_DIR)/.rtl: $(REVC_TOP_SOURCES)
	rm -rf $(REVC_TOP_RTL) $(REVC_TOP_DIR)/tb $(REVC_TOP_DIR)/model
	@mkdir -p $(REVC_TOP_DIR)
	cp -r rtl $(REVC_TOP_RTL)
	cp -r tb $(REVC_TOP_DIR)/tb
	mkdir -p $(REVC_TOP_DIR)/model && cp model/lphy_ref.sv $(REVC_TOP_DIR)/model/
	for patch in $(REVC_TOP_PATCHES); do \
		patch -p1 --batch --no-backup-if-mismatch -d $(REVC_TOP_DIR) < $$patch || exit 1; \
	done
	touch $@

$(REVC_TOP_FILES): $(LPHY_TOP_FILES) $(REVC_TOP_DIR)/.rtl
	sed 's|^rtl/|$(REVC_TOP_RTL)/|' $< > $@
	@if grep -qv '^$(REVC_TOP_RTL)/' $@; then echo "$@ names files outside $(REVC_TOP_RTL)"; rm $@; exit 1; fi

# The design file lists every patched source and the patched bench, and each
# run gets +revision=C.
$(REVC_TOP_DESIGN): design.json scripts/lphy_top_revc_design.py eco/lphy_top_revc.mk $(REVC_TOP_DIR)/.rtl
	$(PYTHON) scripts/lphy_top_revc_design.py design.json $(REVC_TOP_DIR) $@ $(REVC_TOP_NEW_RUNS) --drop $(REVC_TOP_DROPPED_RUNS)

# BENCH
REVC_TOP_SIM_DIR := $(REVC_TOP_DIR)/sim
REVC_TOP_BENCH_F := $(REVC_TOP_DIR)/bench.f
REVC_TOP_RUNS     = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(REVC_TOP_DESIGN)"))["bench"]["plusargs"]))')

$(REVC_TOP_BENCH_F): $(REVC_TOP_DESIGN) tb/models.f
	{ $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(REVC_TOP_DESIGN) && cat tb/models.f; } > $@

sim-lphy_top-revc: $(REVC_TOP_BENCH_F)
	@mkdir -p $(REVC_TOP_SIM_DIR)
	@runs="$(REVC_TOP_RUNS)"; test -n "$$runs" || { echo "no bench runs in $(REVC_TOP_DESIGN)"; exit 1; }; \
	failed=0; for run in $$runs; do \
		case $$run in *+revision=C*) ;; *) echo "$$run: no +revision=C"; failed=1; continue;; esac; \
		log=$(REVC_TOP_SIM_DIR)/$$run.log; \
		$(call simulate,$(REVC_TOP_BENCH_F),lphy_tb,1,$$(echo $$run | tr ',' ' ') +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "$$run: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# Revision B's RTL with revision C's bench must fail the broken beats, alone
# and in the precode run. Revision B's own bench must fail reset_rx at
# -5,600 ppm, whose power-up check revision C's bench corrects.
REVC_TOP_SELFTEST_RUNS := +test=beat_break +test=precode

sim-lphy_top-revc-selftest: $(REVC_TOP_BENCH_F) $(REVB_TOP_DIR)/.rtl $(REVB_TOP_BENCH_F)
	@mkdir -p $(REVC_TOP_SIM_DIR)
	sed 's|^$(REVC_TOP_RTL)/|$(REVB_TOP_RTL)/|' $(REVC_TOP_BENCH_F) > $(REVC_TOP_SIM_DIR)/selftest.f
	@if grep -q '^$(REVC_TOP_RTL)/' $(REVC_TOP_SIM_DIR)/selftest.f; then echo "selftest.f still names revision C's RTL"; exit 1; fi
	@failed=0; for run in $(REVC_TOP_SELFTEST_RUNS); do \
		log=$(REVC_TOP_SIM_DIR)/selftest_$$run.log; \
		if $(call simulate,$(REVC_TOP_SIM_DIR)/selftest.f,lphy_tb,1,$$run +revision=B +period_ns=1,$$log) && \
			[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "$$run: revision B's RTL passed"; failed=1; \
		else \
			echo "$$run: revision B's RTL fails, as it must: $$(grep -m1 '^ERROR' $$log)"; \
		fi; \
	done; \
	log=$(REVC_TOP_SIM_DIR)/selftest_revb_bench_reset_rx.log; \
	if $(call simulate,$(REVB_TOP_BENCH_F),lphy_tb,1,+test=reset_rx +ppm=-5600 +revision=B +period_ns=1,$$log) && \
		[ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
		echo "+test=reset_rx +ppm=-5600: revision B's bench passed"; failed=1; \
	else \
		echo "+test=reset_rx +ppm=-5600: revision B's bench fails, as it did: $$(grep -m1 '^ERROR' $$log)"; \
	fi; exit $$failed

# REFERENCE SYNTHESIS
revc_top_synth_env = $(lphy_top_env) NETLIST='$(REVC_TOP_NET)' RUN_DIR='$(REVC_TOP_DIR)'

$(REVC_TOP_DIR)/synth/.stamp: $(REVC_TOP_FILES) FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(REVC_TOP_FILES) $(REVC_TOP_SOURCES) $(LPHY_TOP_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(revc_top_synth_env) $(call synthesize,lphy_top,$(REVC_TOP_FILES),$(LPHY_TOP_SDC),$(@D),lane_pair,$(@D)/synth.log))

.PHONY: rtl-lphy_top-revc sim-lphy_top-revc sim-lphy_top-revc-selftest synth-lphy_top-revc
rtl-lphy_top-revc: $(REVC_TOP_FILES) $(REVC_TOP_DESIGN)
synth-lphy_top-revc: $(REVC_TOP_DIR)/synth/.stamp

# ECO
# The ECO reads revision B's final database and extraction. Revision B's top
# is brought up to date first, so the ECO never starts from a stale database.
revc_top_eco_env = $(lphy_top_late_env) RUN_DIR='$(REVC_TOP_DIR)' ECO_BASE='$(REVB_TOP_DIR)/final.odb' \
	ECO_BASE_DIR='$(REVB_TOP_DIR)' PARTITION_LIBS='$(REVB_LANE_PAIR_VIEWS)/lane_pair_SS.lib' \
	PARTITION_FAST_LIBS='$(REVB_LANE_PAIR_VIEWS)/lane_pair_FF.lib'

$(REVC_TOP_DIR)/.eco_revc: $(REVB_TOP_DIR)/.eco_revb $(REVB_LANE_PAIR_VIEWS)/.stamp FORCE
	@test -f $(REVB_TOP_DIR)/final.odb || { echo "no $(REVB_TOP_DIR)/final.odb: revision B is not built"; exit 1; }
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/eco_revc.tcl $(LPHY_TOP_COMMON) $(LPHY_TOP_FAST_LIBS) \
		$(REVB_LANE_PAIR_VIEWS)/lane_pair_SS.lib $(REVB_LANE_PAIR_VIEWS)/lane_pair_FF.lib $(REVB_TOP_DIR)/final.odb $(REVB_TOP_DIR)/final_SS.spef $(REVB_TOP_DIR)/final_FF.spef,\
		$(revc_top_eco_env) $(call place_and_route,$(LPHY_TOP_FLOW)/eco_revc.tcl,$(REVC_TOP_DIR)/eco_revc.log))

# GDS
# Streamed with revision B's partition, as revision B's top is.
$(REVC_TOP_DIR)/.gds: $(REVC_TOP_DIR)/.eco_revc $(REVB_TOP_DIR)/.gds FORCE
	$(call stamped,$@,$(LPHY_TOP_FLOW)/stream.py $(REVC_TOP_DIR)/final.def $(LPHY_TOP_GDS_FILES) $(REVB_TOP_PARTITION_GDS) \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_PAIR_LEF),\
		echo "$(REVB_TOP_PARTITION_GDS)" > $(REVC_TOP_DIR)/gds_partition.txt && \
		$(KIT_ENV) PARTITION_LEFS='$(LANE_PAIR_LEF)' GDS_FILES='$(LPHY_TOP_GDS_FILES)' \
		PARTITION_GDS='$(REVB_TOP_PARTITION_GDS)' GDS_ALLOW_EMPTY='$(LPHY_TOP_GDS_EMPTY)' \
		DEF_FILE=$(REVC_TOP_DIR)/final.def GDS_FILE=$(REVC_TOP_DIR)/final.gds \
		klayout -zz -r $(LPHY_TOP_FLOW)/stream.py >$(REVC_TOP_DIR)/stream.log 2>&1)

# EQUIVALENCE
REVC_TOP_EQUIV_FILES := $(REVC_TOP_DIR)/equiv.f

$(REVC_TOP_EQUIV_FILES): $(REVC_TOP_FILES) $(REVC_TOP_DIR)/synth/.stamp
	{ grep -v '/lane_pair\.sv$$' $(REVC_TOP_FILES) && echo $(REVC_TOP_DIR)/synth/lphy_top.ref.v.boxes; } > $@
	@grep -q '^module lane_pair' $(REVC_TOP_DIR)/synth/lphy_top.ref.v.boxes || { echo "no lane_pair box"; rm $@; exit 1; }

equiv-lphy_top-revc: $(REVC_TOP_DIR)/.eco_revc $(REVC_TOP_EQUIV_FILES)
	$(call prove_netlist,lphy_top,$(REVC_TOP_EQUIV_FILES),$(REVC_TOP_DIR)/final.v,\
		$(REVC_TOP_DIR)/synth/stages,$(REVC_TOP_DIR)/equiv,$(SLOW_LIBS) $(MACRO_LIBS))

# Revision B's netlist must fail the same proof.
equiv-lphy_top-revc-selftest: $(REVC_TOP_EQUIV_FILES)
	@if ( $(call prove_netlist,lphy_top,$(REVC_TOP_EQUIV_FILES),$(REVB_TOP_DIR)/final.v,\
		$(REVC_TOP_DIR)/synth/stages,$(REVC_TOP_DIR)/equiv_selftest,$(SLOW_LIBS) $(MACRO_LIBS)) ) >/dev/null; then \
		echo "revision B's top netlist proved equal to revision C's RTL"; exit 1; \
	else \
		echo "revision B's top netlist differs from revision C's RTL, as it must"; \
	fi

# GDS XOR
# Nothing below M1 may differ from revision B's top or from revision A's, and
# no cell may move. The two comparisons can run side by side.
xor-lphy_top-revc-b: $(REVC_TOP_DIR)/.gds
	@test -f $(REVB_TOP_DIR)/final.gds || { echo "no $(REVB_TOP_DIR)/final.gds"; exit 1; }
	$(KIT_ENV) XOR_REFERENCE=$(REVB_TOP_DIR)/final.gds XOR_CANDIDATE=$(REVC_TOP_DIR)/final.gds \
		XOR_REPORT=$(REVC_TOP_DIR)/xor_revb.rpt klayout -zz -r scripts/gds_xor.py

xor-lphy_top-revc-a: $(REVC_TOP_DIR)/.gds
	@test -f $(LPHY_TOP_DIR)/final.gds || { echo "no $(LPHY_TOP_DIR)/final.gds"; exit 1; }
	$(KIT_ENV) XOR_REFERENCE=$(LPHY_TOP_DIR)/final.gds XOR_CANDIDATE=$(REVC_TOP_DIR)/final.gds \
		XOR_REPORT=$(REVC_TOP_DIR)/xor_reva.rpt klayout -zz -r scripts/gds_xor.py

xor-lphy_top-revc: xor-lphy_top-revc-b xor-lphy_top-revc-a

# SIGN-OFF
signoff-lphy_top-revc: $(REVC_TOP_DIR)/.gds $(REVC_TOP_DIR)/synth/.stamp $(REVC_TOP_DESIGN)
	$(SIGNOFF) run signoff/lphy_top_revc.toml -j $(SIGNOFF_JOBS) --out build/signoff/lphy_top_revc $(SIGNOFF_FLAGS)

.PHONY: eco-lphy_top-revc final-lphy_top-revc equiv-lphy_top-revc equiv-lphy_top-revc-selftest
.PHONY: xor-lphy_top-revc xor-lphy_top-revc-b xor-lphy_top-revc-a signoff-lphy_top-revc
eco-lphy_top-revc: $(REVC_TOP_DIR)/.eco_revc
final-lphy_top-revc: $(REVC_TOP_DIR)/.gds
