# LPHY_TOP REVISION B
# Revision B of the top is a metal-only ECO on revision A's routed database.
# The top keeps its own patched copy of the RTL, with the partition's patch
# applied beside its own, so that the bench runs revision B of both levels.
REVB_TOP_DIR     ?= $(REVB_DIR)/lphy_top
REVB_TOP_RTL     := $(REVB_TOP_DIR)/rtl
REVB_TOP_PATCHES := eco/lphy_top_revb.patch $(REVB_PATCH)
REVB_TOP_FILES   := $(REVB_TOP_DIR)/lphy_top.f
REVB_TOP_DESIGN  := designs/lphy_top_revb.json
REVB_TOP_NET     := $(REVB_TOP_DIR)/synth/lphy_top.v
REVB_TOP_SOURCES := $(REVB_TOP_PATCHES) $(wildcard rtl/*.sv)

# PATCHED RTL
$(REVB_TOP_DIR)/.rtl: $(REVB_TOP_SOURCES)
	rm -rf $(REVB_TOP_RTL)
	@mkdir -p $(REVB_TOP_DIR)
	cp -r rtl $(REVB_TOP_RTL)
	for patch in $(REVB_TOP_PATCHES); do \
		patch -p1 --batch --no-backup-if-mismatch -d $(REVB_TOP_DIR) < $$patch || exit 1; \
	done
	touch $@

$(REVB_TOP_FILES): $(LPHY_TOP_FILES) $(REVB_TOP_DIR)/.rtl
	sed 's|^rtl/|$(REVB_TOP_RTL)/|' $< > $@
	@if grep -qv '^$(REVB_TOP_RTL)/' $@; then echo "$@ names files outside $(REVB_TOP_RTL)"; rm $@; exit 1; fi

# The design file lists every patched source, and each bench run gets
# +revision=B so that the reference model follows the deferred marker.
$(REVB_TOP_DESIGN): design.json scripts/lphy_top_revb_design.py $(REVB_TOP_DIR)/.rtl
	$(PYTHON) scripts/lphy_top_revb_design.py design.json $(REVB_TOP_RTL) $@

# BENCH
REVB_TOP_SIM_DIR  := $(REVB_TOP_DIR)/sim
REVB_TOP_BENCH_F  := $(REVB_TOP_DIR)/bench.f
REVB_TOP_RUNS      = $(shell $(PYTHON) -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(REVB_TOP_DESIGN)"))["bench"]["plusargs"]))')

$(REVB_TOP_BENCH_F): $(REVB_TOP_DESIGN) tb/models.f
	{ $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
		$(REVB_TOP_DESIGN) && cat tb/models.f; } > $@

sim-lphy_top-revb: $(REVB_TOP_BENCH_F)
	@mkdir -p $(REVB_TOP_SIM_DIR)
	@runs="$(REVB_TOP_RUNS)"; test -n "$$runs" || { echo "no bench runs in $(REVB_TOP_DESIGN)"; exit 1; }; \
	failed=0; for run in $$runs; do \
		case $$run in *+revision=B*) ;; *) echo "$$run: no +revision=B"; failed=1; continue;; esac; \
		log=$(REVB_TOP_SIM_DIR)/$$run.log; \
		$(call simulate,$(REVB_TOP_BENCH_F),lphy_tb,1,$$(echo $$run | tr ',' ' ') +period_ns=1,$$log); code=$$?; \
		last=$$(tail -n 1 $$log); echo "$$run: $$last (exit $$code)"; \
		[ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# Revision A's RTL must fail the width run of revision B.
sim-lphy_top-revb-selftest: $(REVB_TOP_BENCH_F)
	@mkdir -p $(REVB_TOP_SIM_DIR)
	sed 's|^$(REVB_TOP_RTL)/tx_gearbox.sv$$|rtl/tx_gearbox.sv|' $(REVB_TOP_BENCH_F) > $(REVB_TOP_SIM_DIR)/selftest.f
	@grep -qx rtl/tx_gearbox.sv $(REVB_TOP_SIM_DIR)/selftest.f || { echo "selftest.f still names the patched gearbox"; exit 1; }
	@if $(call simulate,$(REVB_TOP_SIM_DIR)/selftest.f,lphy_tb,1,+test=width +revision=B +period_ns=1,$(REVB_TOP_SIM_DIR)/selftest.log) && \
		[ "$$(tail -n 1 $(REVB_TOP_SIM_DIR)/selftest.log)" = "BENCH PASS" ]; then \
		echo "revision A's gearbox passed the revision B width run"; exit 1; \
	else \
		echo "revision A's gearbox fails the revision B width run, as it must"; \
	fi

# REFERENCE SYNTHESIS
# The same synthesis as revision A's, with the partition as a black box. Its
# register names give the changed cone, and its stages guide the proof.
revb_top_synth_env = $(lphy_top_env) NETLIST='$(REVB_TOP_NET)' RUN_DIR='$(REVB_TOP_DIR)'

$(REVB_TOP_DIR)/synth/.stamp: $(REVB_TOP_FILES) FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(REVB_TOP_FILES) $(REVB_TOP_SOURCES) $(LPHY_TOP_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(revb_top_synth_env) $(call synthesize,lphy_top,$(REVB_TOP_FILES),$(LPHY_TOP_SDC),$(@D),lane_pair,$(@D)/synth.log))

.PHONY: rtl-lphy_top-revb sim-lphy_top-revb sim-lphy_top-revb-selftest synth-lphy_top-revb
rtl-lphy_top-revb: $(REVB_TOP_FILES) $(REVB_TOP_DESIGN)
synth-lphy_top-revb: $(REVB_TOP_DIR)/synth/.stamp

# ECO
# The ECO reads revision A's final database and extraction, and never runs
# revision A's stages.
revb_top_eco_env = $(lphy_top_late_env) RUN_DIR='$(REVB_TOP_DIR)' ECO_BASE='$(LPHY_TOP_DIR)/final.odb' \
	ECO_BASE_DIR='$(LPHY_TOP_DIR)'

# Revision A's top is brought up to date first, so the ECO never starts from
# a stale database.
$(REVB_TOP_DIR)/.eco_revb: $(LPHY_TOP_DIR)/.gds FORCE
	@test -f $(LPHY_TOP_DIR)/final.odb || { echo "no $(LPHY_TOP_DIR)/final.odb: revision A is not built"; exit 1; }
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/eco_revb.tcl $(LPHY_TOP_COMMON) $(LPHY_TOP_FAST_LIBS) $(LANE_PAIR_FAST_LIB) \
		$(LPHY_TOP_DIR)/final.odb $(LPHY_TOP_DIR)/final_SS.spef $(LPHY_TOP_DIR)/final_FF.spef,\
		$(revb_top_eco_env) $(call place_and_route,$(LPHY_TOP_FLOW)/eco_revb.tcl,$(REVB_TOP_DIR)/eco_revb.log))

# GDS
# Streamed as revision A's top, with revision B's partition when it has been
# built and revision A's otherwise. gds_partition.txt says which.
REVB_TOP_PARTITION_GDS = $(if $(wildcard $(REVB_LANE_PAIR_DIR)/final.gds),$(REVB_LANE_PAIR_DIR)/final.gds,$(LANE_PAIR_GDS))

$(REVB_TOP_DIR)/.gds: $(REVB_TOP_DIR)/.eco_revb FORCE
	$(call stamped,$@,$(LPHY_TOP_FLOW)/stream.py $(REVB_TOP_DIR)/final.def $(LPHY_TOP_GDS_FILES) $(REVB_TOP_PARTITION_GDS) \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_PAIR_LEF),\
		echo "$(REVB_TOP_PARTITION_GDS)" > $(REVB_TOP_DIR)/gds_partition.txt && \
		$(KIT_ENV) PARTITION_LEFS='$(LANE_PAIR_LEF)' GDS_FILES='$(LPHY_TOP_GDS_FILES)' \
		PARTITION_GDS='$(REVB_TOP_PARTITION_GDS)' GDS_ALLOW_EMPTY='$(LPHY_TOP_GDS_EMPTY)' \
		DEF_FILE=$(REVB_TOP_DIR)/final.def GDS_FILE=$(REVB_TOP_DIR)/final.gds \
		klayout -zz -r $(LPHY_TOP_FLOW)/stream.py >$(REVB_TOP_DIR)/stream.log 2>&1)

# EQUIVALENCE
# The partition is a black box at this level: its sources are left out of
# the file list and the reference synthesis gives its pins.
REVB_TOP_EQUIV_FILES := $(REVB_TOP_DIR)/equiv.f

$(REVB_TOP_EQUIV_FILES): $(REVB_TOP_FILES) $(REVB_TOP_DIR)/synth/.stamp
	{ grep -v '/lane_pair\.sv$$' $(REVB_TOP_FILES) && echo $(REVB_TOP_DIR)/synth/lphy_top.ref.v.boxes; } > $@
	@grep -q '^module lane_pair' $(REVB_TOP_DIR)/synth/lphy_top.ref.v.boxes || { echo "no lane_pair box"; rm $@; exit 1; }

equiv-lphy_top-revb: $(REVB_TOP_DIR)/.eco_revb $(REVB_TOP_EQUIV_FILES)
	$(call prove_netlist,lphy_top,$(REVB_TOP_EQUIV_FILES),$(REVB_TOP_DIR)/final.v,\
		$(REVB_TOP_DIR)/synth/stages,$(REVB_TOP_DIR)/equiv,$(SLOW_LIBS) $(MACRO_LIBS))

# Revision A's netlist must fail the same proof.
equiv-lphy_top-revb-selftest: $(REVB_TOP_EQUIV_FILES)
	@if ( $(call prove_netlist,lphy_top,$(REVB_TOP_EQUIV_FILES),$(LPHY_TOP_DIR)/final.v,\
		$(REVB_TOP_DIR)/synth/stages,$(REVB_TOP_DIR)/equiv_selftest,$(SLOW_LIBS) $(MACRO_LIBS)) ) >/dev/null; then \
		echo "revision A's top netlist proved equal to revision B's RTL"; exit 1; \
	else \
		echo "revision A's top netlist differs from revision B's RTL, as it must"; \
	fi

# GDS XOR
# Nothing below M1 may differ from revision A's top, and no cell may move.
REVB_TOP_XOR_ENV = $(KIT_ENV) XOR_REFERENCE=$(LPHY_TOP_DIR)/final.gds

xor-lphy_top-revb: $(REVB_TOP_DIR)/.gds
	@test -f $(LPHY_TOP_DIR)/final.gds || { echo "no $(LPHY_TOP_DIR)/final.gds"; exit 1; }
	$(REVB_TOP_XOR_ENV) XOR_CANDIDATE=$(REVB_TOP_DIR)/final.gds XOR_REPORT=$(REVB_TOP_DIR)/xor.rpt \
		klayout -zz -r scripts/gds_xor.py

# SIGN-OFF
# The design file with the patched sources, the ECO database and the views.
signoff-lphy_top-revb: $(REVB_TOP_DIR)/.gds $(REVB_TOP_DIR)/synth/.stamp $(REVB_TOP_DESIGN)
	$(SIGNOFF) run signoff/lphy_top_revb.toml -j $(SIGNOFF_JOBS) --out build/signoff/lphy_top_revb $(SIGNOFF_FLAGS)

.PHONY: eco-lphy_top-revb final-lphy_top-revb equiv-lphy_top-revb equiv-lphy_top-revb-selftest
.PHONY: xor-lphy_top-revb signoff-lphy_top-revb
eco-lphy_top-revb: $(REVB_TOP_DIR)/.eco_revb
final-lphy_top-revb: $(REVB_TOP_DIR)/.gds
