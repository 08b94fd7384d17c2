# HAND-OFF READ-BACK
# Every revision's views are read back from the hand-off folder, never from
# the build: the LEF of each level against its GDS's pins, the top's SS
# Liberty against flat timing of the port paths, and the netlists in the
# bench. Each part fails on a difference beyond its tolerance.
READBACK_DIR       ?= build/readback
READBACK_REVISIONS ?= revA revB
PYTHON             ?= python3

# Pin shapes may differ by one LEF database unit. Port timing may differ by
# 5 ps, about the hold difference seen between a partition timed alone and
# timed flat at the top.
READBACK_PIN_TOLERANCE_UM   ?= 0.002
READBACK_TIMING_TOLERANCE_PS ?= 5

# Both sides of the timing read-back see the same port slew and load.
READBACK_SLEW_PS ?= 20
READBACK_LOAD_FF ?= 5

# The resets are bounded by a maximum delay that ignores clock latency,
# which no Liberty check arc can hold, so their figures are listed only.
READBACK_TIMING_EXEMPT ?= rst_core_n rst_rx_n

READBACK_PARTITIONS := u_pair0 u_pair1 u_pair2 u_pair3 u_pair4 u_pair5 u_pair6 u_pair7

readback_design = $(if $(filter revB,$(1)),$(REVB_TOP_DESIGN),design.json)
readback_runs   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(r.replace(" ", ",") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) 2>/dev/null)

# INTACT HAND-OFF
# The folder must hold what its checksums list, and its GDS must be the
# build's, or the read-back would judge files that are no longer current.
readback_source = $(if $(filter revB,$(1)),$(if $(filter lane_pair,$(2)),$(REVB_LANE_PAIR_DIR),$(REVB_TOP_DIR)),$(if \
	$(filter lane_pair,$(2)),$(LANE_PAIR_DIR),$(LPHY_TOP_DIR)))

.PHONY: readback-intact-revA readback-intact-revB
readback-intact-revA readback-intact-revB: readback-intact-%:
	@mkdir -p $(READBACK_DIR)/$*
	@test -f $(HANDOFF_DIR)/$*/SHA256SUMS || { echo "readback: no $(HANDOFF_DIR)/$*/SHA256SUMS, run make handoff"; exit 1; }
	@(cd $(HANDOFF_DIR)/$* && sha256sum --quiet -c SHA256SUMS) || { echo "readback: $(HANDOFF_DIR)/$* differs from its checksums"; exit 1; }
	@cmp -s $(HANDOFF_DIR)/$*/lane_pair/final.gds $(call readback_source,$*,lane_pair)/final.gds && \
		cmp -s $(HANDOFF_DIR)/$*/lphy_top/final.gds $(call readback_source,$*,lphy_top)/final.gds || \
		{ echo "readback: $(HANDOFF_DIR)/$* is older than the build, run make handoff"; exit 1; }
	@echo "readback: $* intact, $$(wc -l < $(HANDOFF_DIR)/$*/SHA256SUMS) files"

# LEF AGAINST GDS PINS
.PHONY: readback-pins-revA readback-pins-revB
readback-pins-revA readback-pins-revB: readback-pins-%: readback-intact-%
	@status=0; for level in lane_pair lphy_top; do \
		$(KIT_ENV) READBACK_LEF=$(HANDOFF_DIR)/$*/$$level/$$level.lef READBACK_GDS=$(HANDOFF_DIR)/$*/$$level/final.gds \
		READBACK_CELL=$$level READBACK_PIN_TOLERANCE_UM=$(READBACK_PIN_TOLERANCE_UM) \
		klayout -zz -r scripts/readback_pins.py >$(READBACK_DIR)/$*/pins_$$level.log 2>&1; code=$$?; \
		grep '^readback_pins' $(READBACK_DIR)/$*/pins_$$level.log; \
		grep -q "^readback_pins: $$level PASS" $(READBACK_DIR)/$*/pins_$$level.log && [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# LIBERTY AGAINST FLAT TIMING
# The top is also timed with the partitions' Liberty in place of their
# netlists. That comparison is listed only, to tell a fault of the top's
# Liberty from one of the partitions' or of the flat extraction.
readback_timing_env = $(KIT_ENV) READBACK_TOP=lphy_top READBACK_SLEW_PS=$(READBACK_SLEW_PS) READBACK_LOAD_FF=$(READBACK_LOAD_FF) \
	READBACK_SDC=$(HANDOFF_DIR)/$(1)/lphy_top/lphy_top.func.sdc

.PHONY: readback-timing-revA readback-timing-revB
readback-timing-revA readback-timing-revB: readback-timing-%: readback-intact-%
	@set -o pipefail; hand=$(HANDOFF_DIR)/$*; out=$(READBACK_DIR)/$*; \
	$(call readback_timing_env,$*) READBACK_SIDE=flat READBACK_TABLE=$$out/timing_flat.txt READBACK_LIBS='$(SLOW_LIBS)' \
		READBACK_NETLISTS="$$hand/lane_pair/final.v $$hand/lphy_top/final.v" READBACK_PARTITIONS='$(READBACK_PARTITIONS)' \
		READBACK_PARTITION_SPEF=$$hand/lane_pair/final_rc_$(HANDOFF_RC_CORNER).spef \
		READBACK_SPEF=$$hand/lphy_top/final_rc_$(HANDOFF_RC_CORNER).spef \
		sta -no_splash -exit scripts/readback_timing.tcl >$$out/timing_flat.log 2>&1; \
	grep '^readback_timing' $$out/timing_flat.log | tail -3; \
	grep -q '^readback_timing: flat PASS' $$out/timing_flat.log || exit 1; \
	$(call readback_timing_env,$*) READBACK_SIDE=model READBACK_TABLE=$$out/timing_model.txt \
		READBACK_CLOCKS_FROM=$$out/timing_flat.txt READBACK_MODEL_LIB=$$hand/lphy_top/lphy_top_SS.lib \
		READBACK_PORTS_FROM=$$hand/lphy_top/final.v \
		sta -no_splash -exit scripts/readback_timing.tcl >$$out/timing_model.log 2>&1; \
	grep '^readback_timing' $$out/timing_model.log | tail -2; \
	grep -q '^readback_timing: model PASS' $$out/timing_model.log || exit 1; \
	$(call readback_timing_env,$*) READBACK_SIDE=hierarchical READBACK_TABLE=$$out/timing_hierarchical.txt \
		READBACK_LIBS='$(SLOW_LIBS) '$$hand/lane_pair/lane_pair_SS.lib READBACK_NETLISTS=$$hand/lphy_top/final.v \
		READBACK_SPEF=$$hand/lphy_top/final_rc_$(HANDOFF_RC_CORNER).spef \
		sta -no_splash -exit scripts/readback_timing.tcl >$$out/timing_hierarchical.log 2>&1; \
	grep -q '^readback_timing: hierarchical PASS' $$out/timing_hierarchical.log || \
		{ grep '^readback_timing' $$out/timing_hierarchical.log | tail -2; exit 1; }; \
	$(PYTHON) scripts/readback_compare.py --flat $$out/timing_hierarchical.txt --model $$out/timing_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --exempt $(READBACK_TIMING_EXEMPT) --label "$* against hierarchical" \
		>$$out/timing_hierarchical_compare.log; \
	grep -v '  ' $$out/timing_hierarchical_compare.log | sed 's/FAIL$$/(listed, not judged)/; s/PASS$$/(listed, not judged)/'; \
	$(PYTHON) scripts/readback_compare.py --flat $$out/timing_flat.txt --model $$out/timing_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --exempt $(READBACK_TIMING_EXEMPT) --label "$* lphy_top SS" \
		| tee $$out/timing_compare.log

# NETLISTS IN THE BENCH
# The routed netlists of both levels replace the RTL under the bench, with
# the kit cells modelled from Liberty, and start from X in four states.
# Every run of the revision's design file must pass.
readback_files = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(sys.argv[2:] + [f for f in design["files"] if f.endswith("_pkg.sv")] + design["bench"]["files"]))'

.PHONY: readback-gatesim-revA readback-gatesim-revB
readback-gatesim-revB: $(REVB_TOP_DESIGN) $(REVB_TOP_DIR)/.rtl
readback-gatesim-revA readback-gatesim-revB: readback-gatesim-%: readback-intact-%
	@hand=$(HANDOFF_DIR)/$*; out=$(READBACK_DIR)/$*/gatesim; design=$(call readback_design,$*); mkdir -p $$out; \
	$(PYTHON) scripts/cell_models.py --liberty $(SLOW_LIBS) --netlist $$hand/lphy_top/final.v $$hand/lane_pair/final.v \
		--known fakeregfile_64x64 lane_pair --output $$out/cells.v >$$out/cells.log 2>&1 || { cat $$out/cells.log; exit 1; }; \
	$(readback_files) $$design $$out/cells.v tb/models/fakeregfile_64x64.sv $$hand/lane_pair/final.v $$hand/lphy_top/final.v \
		>$$out/files.f || exit 1; \
	runs="$(call readback_runs,$(call readback_design,$*))"; test -n "$$runs" || { echo "readback: no bench runs in $$design"; exit 1; }; \
	failed=0; for run in $$runs; do \
		log=$$out/$$run.log; \
		$(call simulate,$$out/files.f,lphy_tb,1,$$(echo $$run | tr ',' ' ') +period_ns=1,$$log); \
		last=$$(tail -n 1 $$log); echo "readback_gatesim: $* $$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

# ALL PARTS
# A part that fails does not stop the others, and the last line gives the
# verdict.
.PHONY: handoff-readback
handoff-readback:
	@mkdir -p $(READBACK_DIR)
	@status=0; for revision in $(READBACK_REVISIONS); do for part in pins timing gatesim; do \
		$(MAKE) --no-print-directory readback-$$part-$$revision || { echo "readback: $$part of $$revision FAIL"; status=1; }; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "handoff-readback: PASS"; else echo "handoff-readback: FAIL"; exit 1; fi

# BAD INPUTS
# A LEF with one pin moved by a track, a Liberty with one output arc 20 ps
# late, and revision A's netlists under revision B's width run must each
# fail. The arc is one that agrees with flat timing before the change. A
# frozen result whose DEFs have changed must not be handed off.
READBACK_CASES ?= $(READBACK_DIR)/cases

.PHONY: handoff-readback-selftest
handoff-readback-selftest: readback-intact-revA $(REVB_TOP_DESIGN) $(REVB_TOP_DIR)/.rtl
	@mkdir -p $(READBACK_CASES)
	@for file in $(READBACK_DIR)/revA/timing_flat.txt $(READBACK_DIR)/revA/timing_model.txt $(READBACK_DIR)/revA/gatesim/cells.v; do \
		test -f $$file || { echo "readback: no $$file, run make readback-timing-revA readback-gatesim-revA first"; exit 1; }; \
	done
	@status=0; hand=$(HANDOFF_DIR)/revA; \
	$(PYTHON) tests/readback/move_lef_pin.py $$hand/lane_pair/lane_pair.lef 'pipe_rx_data[0]' 0.048 $(READBACK_CASES)/moved.lef && \
	if $(KIT_ENV) READBACK_LEF=$(READBACK_CASES)/moved.lef READBACK_GDS=$$hand/lane_pair/final.gds READBACK_CELL=lane_pair \
		klayout -zz -r scripts/readback_pins.py >$(READBACK_CASES)/moved_pin.log 2>&1; then \
		echo "case moved_pin: FAILED, the moved pin passed"; status=1; \
	else \
		grep -m1 'pipe_rx_data\[0\]' $(READBACK_CASES)/moved_pin.log; echo "case moved_pin: fails, as it must"; \
	fi; \
	$(PYTHON) tests/readback/slow_lib_arc.py $$hand/lphy_top/lphy_top_SS.lib 'rx_beat_valid' 20 $(READBACK_CASES)/slow.lib && \
	$(call readback_timing_env,revA) READBACK_SIDE=model READBACK_TABLE=$(READBACK_CASES)/slow_model.txt \
		READBACK_CLOCKS_FROM=$(READBACK_DIR)/revA/timing_flat.txt READBACK_MODEL_LIB=$(READBACK_CASES)/slow.lib \
		READBACK_PORTS_FROM=$$hand/lphy_top/final.v \
		sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_CASES)/slow_model.log 2>&1; \
	if ! $(PYTHON) scripts/readback_compare.py --flat $(READBACK_DIR)/revA/timing_flat.txt --model $(READBACK_DIR)/revA/timing_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports rx_beat_valid >$(READBACK_CASES)/good_arc.log 2>&1; then \
		echo "case slow_arc: FAILED, rx_beat_valid differs before the change (see $(READBACK_CASES)/good_arc.log)"; status=1; \
	elif $(PYTHON) scripts/readback_compare.py --flat $(READBACK_DIR)/revA/timing_flat.txt --model $(READBACK_CASES)/slow_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports rx_beat_valid >$(READBACK_CASES)/slow_arc.log 2>&1; then \
		echo "case slow_arc: FAILED, the slow arc passed"; status=1; \
	else \
		grep -m1 'rx_beat_valid late:' $(READBACK_CASES)/slow_arc.log; echo "case slow_arc: fails, as it must"; \
	fi; \
	$(readback_files) $(REVB_TOP_DESIGN) $(READBACK_DIR)/revA/gatesim/cells.v tb/models/fakeregfile_64x64.sv \
		$$hand/lane_pair/final.v $$hand/lphy_top/final.v >$(READBACK_CASES)/revision.f; \
	if $(call simulate,$(READBACK_CASES)/revision.f,lphy_tb,1,+test=width +revision=B +period_ns=1,$(READBACK_CASES)/revision.log) && \
		[ "$$(tail -n 1 $(READBACK_CASES)/revision.log)" = "BENCH PASS" ]; then \
		echo "case revision: FAILED, revision A's netlists passed revision B's width run"; status=1; \
	else \
		echo "case revision: fails, as it must ($$(tail -n 1 $(READBACK_CASES)/revision.log))"; \
	fi; \
	run=$(firstword $(REVB_FROZEN_RUNS)); \
	if [ ! -f $$run/report.json ]; then \
		echo "case frozen_stale: FAILED, no $$run/report.json to start from"; status=1; \
	else \
		$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
			report["inputs"] = {name: "0" * 64 if name.endswith(".def") else digest for name, digest in report["inputs"].items()}; \
			json.dump(report, open(sys.argv[2], "w"))' $$run/report.json $(READBACK_CASES)/stale_report.json; \
		if $(PYTHON) scripts/frozen_result.py $(READBACK_CASES)/stale_report.json $(READBACK_CASES)/stale_frozen.txt \
			>$(READBACK_CASES)/frozen_stale.log 2>&1; then \
			echo "case frozen_stale: FAILED, a stale frozen result was taken"; status=1; \
		else \
			tail -n 1 $(READBACK_CASES)/frozen_stale.log; echo "case frozen_stale: fails, as it must"; \
		fi; \
	fi; \
	exit $$status
