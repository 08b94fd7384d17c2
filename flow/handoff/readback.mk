# HAND-OFF READ-BACK
# Every revision's views are read back from the hand-off folder, never from
# the build: the LEF of each level against its GDS's pins, each level's
# Liberty of each corner against timing of its netlists at that corner, the
# SDCs on the netlists, and the netlists in the bench. Each part fails on a
# difference beyond its tolerance.
READBACK_DIR       ?= build/readback
READBACK_REVISIONS ?= revA revB revC revD
PYTHON             ?= python3

# Pin shapes may differ by one LEF database unit. Port timing may differ by
# 5 ps, about the hold difference seen between a partition timed alone and
# timed flat at the top.
READBACK_PIN_TOLERANCE_UM   ?= 0.002
READBACK_TIMING_TOLERANCE_PS ?= 5

# Both sides of the timing read-back see the same port slew, and each
# output the load that the sign-off constraints give it.
READBACK_SLEW_PS ?= 20
READBACK_CORNERS ?= SS TT FF

# The resets are bounded by a maximum delay that ignores clock latency,
# which no Liberty check arc can hold, so their figures are listed only.
READBACK_TIMING_EXEMPT ?= rst_core_n rst_rx_n

READBACK_PARTITIONS := u_pair0 u_pair1 u_pair2 u_pair3 u_pair4 u_pair5 u_pair6 u_pair7

readback_design = $(if $(filter revB,$(1)),$(REVB_TOP_DESIGN),$(if $(filter revC,$(1)),$(REVC_TOP_DESIGN),$(if \
	$(filter revD,$(1)),$(REVD_TOP_DESIGN),design.json)))
readback_runs   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(r.replace(" ", ",") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) 2>/dev/null)

# INTACT HAND-OFF
# The folder must hold what its checksums list, and its GDS must be the
# build's, or the read-back would judge files that are no longer current.
# Revision C's partition is revision B's.
readback_source = $(if $(filter revD,$(1)),$(if $(filter lane_pair,$(2)),$(REVD_LANE_PAIR_DIR),$(REVD_TOP_FINAL_DIR)),$(if \
	$(filter revB revC,$(1)),$(if $(filter lane_pair,$(2)),$(REVB_LANE_PAIR_DIR),$(if \
	$(filter revC,$(1)),$(REVC_TOP_DIR),$(REVB_TOP_DIR))),$(if $(filter lane_pair,$(2)),$(LANE_PAIR_DIR),$(LPHY_TOP_DIR))))

.PHONY: readback-intact-revA readback-intact-revB readback-intact-revC readback-intact-revD
readback-intact-revA readback-intact-revB readback-intact-revC readback-intact-revD: readback-intact-%:
	@mkdir -p $(READBACK_DIR)/$*
	@test -f $(HANDOFF_DIR)/$*/SHA256SUMS || { echo "readback: no $(HANDOFF_DIR)/$*/SHA256SUMS, run make handoff"; exit 1; }
	@(cd $(HANDOFF_DIR)/$* && sha256sum --quiet -c SHA256SUMS) || { echo "readback: $(HANDOFF_DIR)/$* differs from its checksums"; exit 1; }
	@cmp -s $(HANDOFF_DIR)/$*/lane_pair/final.gds $(call readback_source,$*,lane_pair)/final.gds && \
		cmp -s $(HANDOFF_DIR)/$*/lphy_top/final.gds $(call readback_source,$*,lphy_top)/final.gds || \
		{ echo "readback: $(HANDOFF_DIR)/$* is older than the build, run make handoff"; exit 1; }
	@echo "readback: $* intact, $$(wc -l < $(HANDOFF_DIR)/$*/SHA256SUMS) files"

# LEF AGAINST GDS PINS
.PHONY: readback-pins-revA readback-pins-revB readback-pins-revC readback-pins-revD
readback-pins-revA readback-pins-revB readback-pins-revC readback-pins-revD: readback-pins-%: readback-intact-%
	@status=0; for level in lane_pair lphy_top; do \
		$(KIT_ENV) READBACK_LEF=$(HANDOFF_DIR)/$*/$$level/$$level.lef READBACK_GDS=$(HANDOFF_DIR)/$*/$$level/final.gds \
		READBACK_CELL=$$level READBACK_PIN_TOLERANCE_UM=$(READBACK_PIN_TOLERANCE_UM) \
		klayout -zz -r scripts/readback_pins.py >$(READBACK_DIR)/$*/pins_$$level.log 2>&1; code=$$?; \
		grep '^readback_pins' $(READBACK_DIR)/$*/pins_$$level.log; \
		grep -q "^readback_pins: $$level PASS" $(READBACK_DIR)/$*/pins_$$level.log && [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# FLAT EXTRACTION
# Flat timing reads one SPEF, merged from the top's and one partition SPEF
# per instance, so that a net that crosses a partition edge is one net with
# all of its wire.
READBACK_FLAT_SPEF = $(READBACK_DIR)/$(1)/flat_rc_$(HANDOFF_RC_CORNER).spef

$(call READBACK_FLAT_SPEF,revA) $(call READBACK_FLAT_SPEF,revB) $(call READBACK_FLAT_SPEF,revC) \
		$(call READBACK_FLAT_SPEF,revD): \
		$(READBACK_DIR)/%/flat_rc_$(HANDOFF_RC_CORNER).spef: scripts/flat_spef.py $(HANDOFF_DIR)/%/SHA256SUMS
	@mkdir -p $(@D)
	@$(PYTHON) scripts/flat_spef.py --top $(HANDOFF_DIR)/$*/lphy_top/final_rc_$(HANDOFF_RC_CORNER).spef \
		--partition $(HANDOFF_DIR)/$*/lane_pair/final_rc_$(HANDOFF_RC_CORNER).spef --instances $(READBACK_PARTITIONS) \
		--output $@.part >$(@D)/flat_spef.log 2>&1 || { cat $(@D)/flat_spef.log; rm -f $@.part; exit 1; }
	@mv $@.part $@ && tail -n 1 $(@D)/flat_spef.log

# LIBERTY AGAINST TIMING OF THE NETLISTS
# At each corner the top is timed twice from its netlist: with the
# partitions' Liberty of that corner in place of their netlists
# (hierarchical), and flat with the partitions' netlists and the merged
# extraction. The top's Liberty of that corner, timed with the
# constraints' derates as the chip times it, must agree with both within
# the tolerance. The model side takes the ports' clocks and loads from the
# hierarchical table.
readback_timing_env = $(KIT_ENV) READBACK_TOP=lphy_top READBACK_SLEW_PS=$(READBACK_SLEW_PS) \
	READBACK_SDC=$(HANDOFF_DIR)/$(1)/lphy_top/lphy_top.func.sdc

# $(call readback_side,REVISION,CORNER,SIDE,ENV): the side's table and log
# are $(READBACK_DIR)/REVISION/timing_SIDE_CORNER.txt and .log.
readback_side = $(call readback_timing_env,$(1)) READBACK_SIDE=$(3) \
	READBACK_TABLE=$(READBACK_DIR)/$(1)/timing_$(3)_$(2).txt $(4) \
	sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_DIR)/$(1)/timing_$(3)_$(2).log 2>&1; \
	grep '^readback_timing' $(READBACK_DIR)/$(1)/timing_$(3)_$(2).log | tail -2 | sed "s/^/  $(2) /"; \
	grep -q '^readback_timing: $(3) PASS' $(READBACK_DIR)/$(1)/timing_$(3)_$(2).log

# $(call readback_judge,REVISION,CORNER,SIDE)
readback_judge = $(PYTHON) scripts/readback_compare.py --flat $(READBACK_DIR)/$(1)/timing_$(3)_$(2).txt \
	--model $(READBACK_DIR)/$(1)/timing_model_$(2).txt --tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) \
	--exempt $(READBACK_TIMING_EXEMPT) --label "$(1) lphy_top $(2) against $(3)" \
	>$(READBACK_DIR)/$(1)/timing_compare_$(3)_$(2).log; code=$$?; \
	grep -v '  ' $(READBACK_DIR)/$(1)/timing_compare_$(3)_$(2).log | head -n 40; [ $$code -eq 0 ]

.PHONY: readback-timing-revA readback-timing-revB readback-timing-revC readback-timing-revD
readback-timing-revA readback-timing-revB readback-timing-revC readback-timing-revD: readback-timing-%: readback-intact-% $(READBACK_DIR)/%/flat_rc_$(HANDOFF_RC_CORNER).spef
	@hand=$(HANDOFF_DIR)/$*; status=0; for corner in $(READBACK_CORNERS); do \
		libs=$$(echo '$(SLOW_LIBS)' | sed "s/_SS_/_$${corner}_/g"); \
		$(call readback_side,$*,$$corner,hierarchical,READBACK_LIBS="$$libs $$hand/lane_pair/lane_pair_$$corner.lib" \
			READBACK_NETLISTS=$$hand/lphy_top/final.v READBACK_SPEF=$$hand/lphy_top/final_rc_$(HANDOFF_RC_CORNER).spef) || \
			{ status=1; continue; }; \
		$(call readback_side,$*,$$corner,model,READBACK_CLOCKS_FROM=$(READBACK_DIR)/$*/timing_hierarchical_$$corner.txt \
			READBACK_MODEL_LIB=$$hand/lphy_top/lphy_top_$$corner.lib READBACK_PORTS_FROM=$$hand/lphy_top/final.v) || \
			{ status=1; continue; }; \
		$(call readback_judge,$*,$$corner,hierarchical) || status=1; \
		$(call readback_side,$*,$$corner,flat,READBACK_LIBS="$$libs" READBACK_PARTITIONS='$(READBACK_PARTITIONS)' \
			READBACK_NETLISTS="$$hand/lane_pair/final.v $$hand/lphy_top/final.v" \
			READBACK_SPEF=$(call READBACK_FLAT_SPEF,$*)) || { status=1; continue; }; \
		$(call readback_judge,$*,$$corner,flat) || status=1; \
	done; exit $$status

# PARTITION LIBERTY AGAINST ITS OWN TIMING
# Each corner's lane_pair Liberty against the partition's netlist and
# extraction timed alone with its sign-off constraints. Besides the resets,
# pair_id is bounded by a maximum delay that ignores clock latency.
READBACK_PARTITION_EXEMPT ?= rst_core_n rst_rx_n pair_id[0] pair_id[1] pair_id[2]

readback_partition_env = $(KIT_ENV) READBACK_TOP=lane_pair READBACK_SLEW_PS=$(READBACK_SLEW_PS) \
	READBACK_SDC=$(HANDOFF_DIR)/$(1)/lane_pair/lane_pair.func.sdc

# $(call readback_partition_side,REVISION,CORNER,SIDE,ENV)
readback_partition_side = $(call readback_partition_env,$(1)) READBACK_SIDE=$(3) \
	READBACK_TABLE=$(READBACK_DIR)/$(1)/partition_$(3)_$(2).txt $(4) \
	sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_DIR)/$(1)/partition_$(3)_$(2).log 2>&1; \
	grep '^readback_timing' $(READBACK_DIR)/$(1)/partition_$(3)_$(2).log | tail -2 | sed "s/^/  $(2) /"; \
	grep -q '^readback_timing: $(3) PASS' $(READBACK_DIR)/$(1)/partition_$(3)_$(2).log

.PHONY: readback-partition-revA readback-partition-revB readback-partition-revC readback-partition-revD
readback-partition-revA readback-partition-revB readback-partition-revC readback-partition-revD: readback-partition-%: readback-intact-%
	@hand=$(HANDOFF_DIR)/$*; out=$(READBACK_DIR)/$*; status=0; for corner in $(READBACK_CORNERS); do \
		libs=$$(echo '$(SLOW_LIBS)' | sed "s/_SS_/_$${corner}_/g"); \
		$(call readback_partition_side,$*,$$corner,flat,READBACK_LIBS="$$libs" READBACK_NETLISTS=$$hand/lane_pair/final.v \
			READBACK_SPEF=$$hand/lane_pair/final_rc_$(HANDOFF_RC_CORNER).spef) || { status=1; continue; }; \
		$(call readback_partition_side,$*,$$corner,model,READBACK_CLOCKS_FROM=$$out/partition_flat_$$corner.txt \
			READBACK_MODEL_LIB=$$hand/lane_pair/lane_pair_$$corner.lib READBACK_PORTS_FROM=$$hand/lane_pair/final.v) || \
			{ status=1; continue; }; \
		$(PYTHON) scripts/readback_compare.py --flat $$out/partition_flat_$$corner.txt --model $$out/partition_model_$$corner.txt \
			--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --exempt $(READBACK_PARTITION_EXEMPT) \
			--label "$* lane_pair $$corner against its netlist" >$$out/partition_compare_$$corner.log; code=$$?; \
		grep -v '  ' $$out/partition_compare_$$corner.log | head -n 40; [ $$code -eq 0 ] || status=1; \
	done; exit $$status

# SHIFT-MODE LIBERTY
# Each level's shift Liberty is held to its netlists' timing with its shift
# SDC, as the functional one is: the top hierarchical (with the partition's
# shift Liberty) and flat, the partition alone, at every corner. scan_en is
# timed against both clocks, so it has a row for each. The netlist sides
# hold the test enable of every clock gate at 0 (READBACK_MODE=shift), because
# the timer passes no rising edge through a gate whose test enable is 1. The sessions are
# independent but for each model side, which takes its clocks and loads
# from a netlist side, and a sub-make runs READBACK_JOBS of them at a time
# (at most 8), each single-threaded.
READBACK_JOBS ?= 4

# $(call shift_session,LEVEL,SIDE,ENV): $@ is the table, $* the revision
shift_session = @mkdir -p $(@D); rm -f $@; $(KIT_ENV) READBACK_TOP=$(1) READBACK_SLEW_PS=$(READBACK_SLEW_PS) READBACK_MODE=shift \
	READBACK_SDC=$(HANDOFF_DIR)/$*/$(1)/$(1).shift.sdc READBACK_SIDE=$(2) READBACK_TABLE=$@ READBACK_REPORT_PORTS=scan_en $(3) \
	sta -no_splash -exit scripts/readback_timing.tcl >$(basename $@).log 2>&1; \
	grep -q '^readback_timing: $(2) PASS' $(basename $@).log || { rm -f $@; grep '^readback_timing' $(basename $@).log | tail -2; exit 1; }

define shift_rules
$(READBACK_DIR)/%/shift/top_hierarchical_$(1).txt:
	$$(call shift_session,lphy_top,hierarchical,READBACK_LIBS="$$(call handoff_libs,$(1)) $(HANDOFF_DIR)/$$*/lane_pair/lane_pair_shift_$(1).lib" \
		READBACK_NETLISTS=$(HANDOFF_DIR)/$$*/lphy_top/final.v READBACK_SPEF=$(HANDOFF_DIR)/$$*/lphy_top/final_rc_$(HANDOFF_RC_CORNER).spef)

$(READBACK_DIR)/%/shift/top_model_$(1).txt: $(READBACK_DIR)/%/shift/top_hierarchical_$(1).txt
	$$(call shift_session,lphy_top,model,READBACK_CLOCKS_FROM=$$< READBACK_MODEL_LIB=$(HANDOFF_DIR)/$$*/lphy_top/lphy_top_shift_$(1).lib \
		READBACK_PORTS_FROM=$(HANDOFF_DIR)/$$*/lphy_top/final.v)

$(READBACK_DIR)/%/shift/top_flat_$(1).txt:
	$$(call shift_session,lphy_top,flat,READBACK_LIBS="$$(call handoff_libs,$(1))" READBACK_PARTITIONS='$(READBACK_PARTITIONS)' \
		READBACK_NETLISTS="$(HANDOFF_DIR)/$$*/lane_pair/final.v $(HANDOFF_DIR)/$$*/lphy_top/final.v" \
		READBACK_SPEF=$(READBACK_DIR)/$$*/flat_rc_$(HANDOFF_RC_CORNER).spef)

$(READBACK_DIR)/%/shift/partition_flat_$(1).txt:
	$$(call shift_session,lane_pair,flat,READBACK_LIBS="$$(call handoff_libs,$(1))" READBACK_NETLISTS=$(HANDOFF_DIR)/$$*/lane_pair/final.v \
		READBACK_SPEF=$(HANDOFF_DIR)/$$*/lane_pair/final_rc_$(HANDOFF_RC_CORNER).spef)

$(READBACK_DIR)/%/shift/partition_model_$(1).txt: $(READBACK_DIR)/%/shift/partition_flat_$(1).txt
	$$(call shift_session,lane_pair,model,READBACK_CLOCKS_FROM=$$< READBACK_MODEL_LIB=$(HANDOFF_DIR)/$$*/lane_pair/lane_pair_shift_$(1).lib \
		READBACK_PORTS_FROM=$(HANDOFF_DIR)/$$*/lane_pair/final.v)

.PRECIOUS: $(READBACK_DIR)/%/shift/top_hierarchical_$(1).txt $(READBACK_DIR)/%/shift/partition_flat_$(1).txt
endef
$(foreach corner,$(READBACK_CORNERS),$(eval $(call shift_rules,$(corner))))

# The flat sides come first, because they take longest.
readback_shift_tables = $(foreach corner,$(READBACK_CORNERS),$(READBACK_DIR)/$(1)/shift/top_flat_$(corner).txt) \
	$(foreach corner,$(READBACK_CORNERS),$(foreach side,top_model partition_model,$(READBACK_DIR)/$(1)/shift/$(side)_$(corner).txt))

# $(call shift_judge,REVISION,LEVEL,CORNER,AGAINST,NETLIST_TABLE,MODEL_TABLE,EXEMPT)
shift_judge = out=$(READBACK_DIR)/$(1)/shift; \
	if [ ! -f $$out/$(5)_$(3).txt ] || [ ! -f $$out/$(6)_$(3).txt ]; then \
		echo "readback: $(1) $(2) shift $(3): no $(5) or $(6) table, see $$out/*_$(3).log"; status=1; \
	else \
		$(PYTHON) scripts/readback_compare.py --flat $$out/$(5)_$(3).txt --model $$out/$(6)_$(3).txt \
			--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --exempt $(7) --label "$(1) $(2) shift $(3) against $(4)" \
			>$$out/compare_$(2)_$(4)_$(3).log; code=$$?; \
		grep -v '  ' $$out/compare_$(2)_$(4)_$(3).log | head -n 40; [ $$code -eq 0 ] || status=1; \
	fi

.PHONY: readback-shift-sessions-revA readback-shift-sessions-revB readback-shift-sessions-revC readback-shift-sessions-revD
readback-shift-sessions-revA readback-shift-sessions-revB readback-shift-sessions-revC readback-shift-sessions-revD: readback-shift-sessions-%: readback-intact-% \
		$(READBACK_DIR)/%/flat_rc_$(HANDOFF_RC_CORNER).spef
	@$(MAKE) --no-print-directory -k -j$(READBACK_JOBS) $(call readback_shift_tables,$*)

.PHONY: readback-shift-judge-revA readback-shift-judge-revB readback-shift-judge-revC readback-shift-judge-revD
readback-shift-judge-revA readback-shift-judge-revB readback-shift-judge-revC readback-shift-judge-revD: readback-shift-judge-%:
	@status=0; for corner in $(READBACK_CORNERS); do \
		$(call shift_judge,$*,lphy_top,$$corner,hierarchical,top_hierarchical,top_model,$(READBACK_TIMING_EXEMPT)); \
		$(call shift_judge,$*,lphy_top,$$corner,flat,top_flat,top_model,$(READBACK_TIMING_EXEMPT)); \
		$(call shift_judge,$*,lane_pair,$$corner,netlist,partition_flat,partition_model,$(READBACK_PARTITION_EXEMPT)); \
	done; exit $$status

.PHONY: readback-shift-revA readback-shift-revB readback-shift-revC readback-shift-revD
readback-shift-revA readback-shift-revB readback-shift-revC readback-shift-revD: readback-shift-%: readback-intact-% \
		$(READBACK_DIR)/%/flat_rc_$(HANDOFF_RC_CORNER).spef
	@rm -rf $(READBACK_DIR)/$*/shift
	@$(MAKE) --no-print-directory readback-shift-sessions-$* || true
	@$(MAKE) --no-print-directory readback-shift-judge-$*

# SDCS ON THE NETLISTS
# Each level's func and shift SDC, read on the handed-off netlist and
# extraction of that level (the top with the partition's SS Liberty), must
# name nothing that the netlist lacks and give no message at all.
READBACK_SDC_MODES ?= func shift

# $(call readback_sdc_run,REVISION,LEVEL,SDC,OUT): OUT.log, OUT.rpt (what the
# timer said) and OUT.written.sdc (the constraints as it holds them).
readback_sdc_run = hand=$(HANDOFF_DIR)/$(1); $(KIT_ENV) READBACK_SIDE=sdc READBACK_TOP=$(2) READBACK_SDC=$(3) \
	READBACK_TABLE=$(4).txt READBACK_LIBS='$(SLOW_LIBS) '$$([ $(2) = lphy_top ] && echo $$hand/lane_pair/lane_pair_SS.lib) \
	READBACK_NETLISTS=$$hand/$(2)/final.v READBACK_SPEF=$$hand/$(2)/final_rc_$(HANDOFF_RC_CORNER).spef \
	sta -no_splash -exit scripts/readback_timing.tcl >$(4).log 2>&1; code=$$?; \
	grep '^readback_timing' $(4).log; grep -q '^readback_timing: sdc PASS$$' $(4).log && [ $$code -eq 0 ]

.PHONY: readback-sdc-revA readback-sdc-revB readback-sdc-revC readback-sdc-revD
readback-sdc-revA readback-sdc-revB readback-sdc-revC readback-sdc-revD: readback-sdc-%: readback-intact-%
	@status=0; for level in lane_pair lphy_top; do for mode in $(READBACK_SDC_MODES); do \
		$(call readback_sdc_run,$*,$$level,$(HANDOFF_DIR)/$*/$$level/$$level.$$mode.sdc,$(READBACK_DIR)/$*/sdc_$${level}_$$mode) || \
			status=1; \
	done; done; exit $$status

# NETLISTS IN THE BENCH
# The routed netlists of both levels replace the RTL under the bench, with
# the kit cells modelled from Liberty, and start from X in four states.
# Every run of the revision's design file must pass.
readback_files = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(sys.argv[2:] + [f for f in design["files"] if f.endswith("_pkg.sv")] + design["bench"]["files"]))'

.PHONY: readback-gatesim-revA readback-gatesim-revB readback-gatesim-revC readback-gatesim-revD
readback-gatesim-revB: $(REVB_TOP_DESIGN) $(REVB_TOP_DIR)/.rtl
readback-gatesim-revC: $(REVC_TOP_DESIGN) $(REVC_TOP_DIR)/.rtl
readback-gatesim-revD: $(REVD_TOP_DESIGN) $(REVD_SRC)/.stamp
readback-gatesim-revA readback-gatesim-revB readback-gatesim-revC readback-gatesim-revD: readback-gatesim-%: readback-intact-%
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
# verdict. The shift-mode sessions of every revision run in the background
# beside the other parts, which run one session at a time, so together they
# keep to READBACK_JOBS. Their flat extractions are merged first so that no
# two makes write one.
.PHONY: handoff-readback
handoff-readback: $(foreach revision,$(READBACK_REVISIONS),$(call READBACK_FLAT_SPEF,$(revision)))
	@mkdir -p $(READBACK_DIR)
	@rm -rf $(foreach revision,$(READBACK_REVISIONS),$(READBACK_DIR)/$(revision)/shift); \
	$(MAKE) --no-print-directory -k READBACK_JOBS=$$(( $(READBACK_JOBS) > 1 ? $(READBACK_JOBS) - 1 : 1 )) \
		$(foreach revision,$(READBACK_REVISIONS),readback-shift-sessions-$(revision)) >$(READBACK_DIR)/shift_sessions.log 2>&1 & \
	shift=$$!; \
	status=0; for revision in $(READBACK_REVISIONS); do for part in pins timing partition sdc gatesim; do \
		$(MAKE) --no-print-directory readback-$$part-$$revision || { echo "readback: $$part of $$revision FAIL"; status=1; }; \
	done; done; \
	wait $$shift; for revision in $(READBACK_REVISIONS); do \
		$(MAKE) --no-print-directory readback-shift-judge-$$revision || { echo "readback: shift of $$revision FAIL"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-readback: PASS"; else echo "handoff-readback: FAIL"; exit 1; fi

# BAD INPUTS
# A LEF with one pin moved by a track, a Liberty with one output arc 20 ps
# late, a Liberty without a pin of the netlist, a port that is neither timed
# nor held constant, a model table that gives an output another load, an
# extraction without one loaded net, an SDC that names a port that the
# netlist lacks, the top's functional Liberty read as its shift Liberty, and
# revision A's netlists under revision B's width run must each fail. The arc is one that agrees with
# hierarchical timing before the change. A frozen result whose DEFs have
# changed must not be handed off.
READBACK_CASES ?= $(READBACK_DIR)/cases

# A case passes only when its run ends with the FAIL line that names it.
# $(call readback_case,NAME,LOG,FAIL_LINE,GREP)
readback_case = if grep -q '$(3)' $(2); then \
		grep -m1 '$(4)' $(2); echo "case $(1): fails, as it must"; \
	else \
		echo "case $(1): FAILED, no '$(3)' in $(2)"; status=1; \
	fi

.PHONY: handoff-readback-selftest
handoff-readback-selftest: readback-intact-revA $(REVB_TOP_DESIGN) $(REVB_TOP_DIR)/.rtl
	@mkdir -p $(READBACK_CASES)
	@for file in $(READBACK_DIR)/revA/timing_hierarchical_SS.txt $(READBACK_DIR)/revA/timing_model_SS.txt \
		$(READBACK_DIR)/revA/gatesim/cells.v $(READBACK_DIR)/revA/shift/top_hierarchical_SS.txt \
		$(READBACK_DIR)/revA/shift/top_model_SS.txt; do \
		test -f $$file || { echo "readback: no $$file, run make readback-timing-revA readback-gatesim-revA readback-shift-revA first"; exit 1; }; \
	done
	@status=0; hand=$(HANDOFF_DIR)/revA; good=$(READBACK_DIR)/revA; \
	$(PYTHON) tests/readback/move_lef_pin.py $$hand/lane_pair/lane_pair.lef 'pipe_rx_data[0]' 0.048 $(READBACK_CASES)/moved.lef && \
	if $(KIT_ENV) READBACK_LEF=$(READBACK_CASES)/moved.lef READBACK_GDS=$$hand/lane_pair/final.gds READBACK_CELL=lane_pair \
		klayout -zz -r scripts/readback_pins.py >$(READBACK_CASES)/moved_pin.log 2>&1; then \
		echo "case moved_pin: FAILED, the moved pin passed"; status=1; \
	else \
		grep -m1 'pipe_rx_data\[0\]' $(READBACK_CASES)/moved_pin.log; echo "case moved_pin: fails, as it must"; \
	fi; \
	$(PYTHON) tests/readback/slow_lib_arc.py $$hand/lphy_top/lphy_top_SS.lib 'rx_beat_valid' 20 $(READBACK_CASES)/slow.lib && \
	$(call readback_timing_env,revA) READBACK_SIDE=model READBACK_TABLE=$(READBACK_CASES)/slow_model.txt \
		READBACK_CLOCKS_FROM=$$good/timing_hierarchical_SS.txt READBACK_MODEL_LIB=$(READBACK_CASES)/slow.lib \
		READBACK_PORTS_FROM=$$hand/lphy_top/final.v \
		sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_CASES)/slow_model.log 2>&1; \
	if ! grep -q '^readback_timing: model PASS' $(READBACK_CASES)/slow_model.log; then \
		echo "case slow_arc: FAILED, the slow model could not be timed (see $(READBACK_CASES)/slow_model.log)"; status=1; \
	elif ! $(PYTHON) scripts/readback_compare.py --flat $$good/timing_hierarchical_SS.txt --model $$good/timing_model_SS.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports rx_beat_valid >$(READBACK_CASES)/good_arc.log 2>&1; then \
		echo "case slow_arc: FAILED, rx_beat_valid differs before the change (see $(READBACK_CASES)/good_arc.log)"; status=1; \
	elif $(PYTHON) scripts/readback_compare.py --flat $$good/timing_hierarchical_SS.txt --model $(READBACK_CASES)/slow_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports rx_beat_valid >$(READBACK_CASES)/slow_arc.log 2>&1; then \
		echo "case slow_arc: FAILED, the slow arc passed"; status=1; \
	else \
		grep -m1 'rx_beat_valid late:' $(READBACK_CASES)/slow_arc.log; echo "case slow_arc: fails, as it must"; \
	fi; \
	$(KIT_ENV) READBACK_TOP=lphy_top READBACK_SLEW_PS=$(READBACK_SLEW_PS) READBACK_SDC=$$hand/lphy_top/lphy_top.shift.sdc \
		READBACK_MODE=shift READBACK_SIDE=model READBACK_TABLE=$(READBACK_CASES)/swapped_model.txt \
		READBACK_CLOCKS_FROM=$$good/shift/top_hierarchical_SS.txt READBACK_MODEL_LIB=$$hand/lphy_top/lphy_top_SS.lib \
		READBACK_PORTS_FROM=$$hand/lphy_top/final.v \
		sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_CASES)/swapped_model.log 2>&1; \
	if ! grep -q '^readback_timing: model PASS' $(READBACK_CASES)/swapped_model.log; then \
		echo "case shift_view_swapped: FAILED, the swapped view could not be timed (see $(READBACK_CASES)/swapped_model.log)"; status=1; \
	elif ! $(PYTHON) scripts/readback_compare.py --flat $$good/shift/top_hierarchical_SS.txt --model $$good/shift/top_model_SS.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports scan_en >$(READBACK_CASES)/good_shift_view.log 2>&1; then \
		echo "case shift_view_swapped: FAILED, scan_en differs in the shift view itself (see $(READBACK_CASES)/good_shift_view.log)"; status=1; \
	elif $(PYTHON) scripts/readback_compare.py --flat $$good/shift/top_hierarchical_SS.txt --model $(READBACK_CASES)/swapped_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports scan_en >$(READBACK_CASES)/swapped_view.log 2>&1; then \
		echo "case shift_view_swapped: FAILED, the functional view passed as the shift view"; status=1; \
	else \
		grep -m1 'scan_en setup.* in the model' $(READBACK_CASES)/swapped_view.log; echo "case shift_view_swapped: fails, as it must"; \
	fi; \
	$(PYTHON) tests/readback/drop_lib_pin.py $$hand/lphy_top/lphy_top_SS.lib test_mode $(READBACK_CASES)/no_pin.lib && \
	$(call readback_timing_env,revA) READBACK_SIDE=model READBACK_TABLE=$(READBACK_CASES)/no_pin_model.txt \
		READBACK_CLOCKS_FROM=$$good/timing_hierarchical_SS.txt READBACK_MODEL_LIB=$(READBACK_CASES)/no_pin.lib \
		READBACK_PORTS_FROM=$$hand/lphy_top/final.v \
		sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_CASES)/no_pin_model.log 2>&1; \
	$(call readback_case,model_pin,$(READBACK_CASES)/no_pin_model.log,^readback_timing: model FAIL,no pin test_mode); \
	grep -v '^port {scan_in\[0\]} ' $$good/timing_hierarchical_SS.txt >$(READBACK_CASES)/untimed.txt; \
	$(call readback_timing_env,revA) READBACK_SIDE=model READBACK_TABLE=$(READBACK_CASES)/untimed_model.txt \
		READBACK_CLOCKS_FROM=$(READBACK_CASES)/untimed.txt READBACK_MODEL_LIB=$$hand/lphy_top/lphy_top_SS.lib \
		READBACK_PORTS_FROM=$$hand/lphy_top/final.v \
		sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_CASES)/untimed_model.log 2>&1; \
	$(call readback_case,untimed_port,$(READBACK_CASES)/untimed_model.log,^readback_timing: model FAIL,scan_in\[0\] is neither); \
	sed 's/^load {pipe_tx_data\[0\]} .*/load {pipe_tx_data[0]} 5.0/' $$good/timing_model_SS.txt >$(READBACK_CASES)/load_model.txt; \
	$(PYTHON) scripts/readback_compare.py --flat $$good/timing_hierarchical_SS.txt --model $(READBACK_CASES)/load_model.txt \
		--tolerance-ps $(READBACK_TIMING_TOLERANCE_PS) --ports 'pipe_tx_data[0]' >$(READBACK_CASES)/port_load.log 2>&1; \
	$(call readback_case,port_load,$(READBACK_CASES)/port_load.log,FAIL$$,pipe_tx_data\[0\]: load); \
	$(PYTHON) tests/readback/drop_spef_net.py $$hand/lphy_top/final_rc_$(HANDOFF_RC_CORNER).spef net7351 \
		$(READBACK_CASES)/unannotated.spef >/dev/null && \
	$(call readback_timing_env,revA) READBACK_SIDE=hierarchical READBACK_TABLE=$(READBACK_CASES)/unannotated.txt \
		READBACK_LIBS='$(SLOW_LIBS) '$$hand/lane_pair/lane_pair_SS.lib READBACK_NETLISTS=$$hand/lphy_top/final.v \
		READBACK_SPEF=$(READBACK_CASES)/unannotated.spef \
		sta -no_splash -exit scripts/readback_timing.tcl >$(READBACK_CASES)/unannotated.log 2>&1; \
	$(call readback_case,unannotated,$(READBACK_CASES)/unannotated.log,^readback_timing: hierarchical FAIL,unannotated); \
	{ cat $$hand/lane_pair/lane_pair.func.sdc; echo 'set_load 5 [get_ports no_such_port]'; } >$(READBACK_CASES)/bad_port.func.sdc; \
	{ $(call readback_sdc_run,revA,lane_pair,$(READBACK_CASES)/bad_port.func.sdc,$(READBACK_CASES)/bad_port); } >/dev/null; \
	$(call readback_case,bad_sdc_port,$(READBACK_CASES)/bad_port.log,^readback_timing: sdc FAIL,no_such_port); \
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
