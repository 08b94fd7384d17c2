# HAND-OFF
# Every revision of both levels in one folder each: GDS, LEF, Liberty of the
# functional and of shift mode at SS, TT and FF, netlist, the extraction and
# the sign-off SDCs. Revisions B and C also hold the ECO scripts and patches,
# the GDS XOR reports and the frozen check.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
PYTHON ?= python3

handoff_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

# EXTRACTION
# The kit has one set of extraction rules, so each level has one SPEF. The
# final stages write it as final_SS.spef and final_FF.spef, and it is handed
# off once under the name of its RC corner. Every Liberty corner is timed
# with it.
HANDOFF_RC_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC_CORNER := nominal

# $(call one_extraction,RUN_DIR)
one_extraction = models=$$(grep -c '^DensityModel' $(HANDOFF_RC_RULES)); \
	[ "$$models" = 1 ] || { echo "$(HANDOFF_RC_RULES) holds $$models RC models, so each needs its own extraction"; exit 1; }; \
	cmp -s $(1)/final_SS.spef $(1)/final_FF.spef || { echo "$(1): final_SS.spef and final_FF.spef differ"; exit 1; }

# $(call top_view,RUN_DIR,VIEW_DIR,PARTITION_VIEWS,CORNER)
top_view = FLOW_THREADS=$(FLOW_THREADS) SDC='flow/sdc/lphy_top.func.sdc' RUN_DIR='$(1)' VIEW_DIR='$(2)' VIEW_HOOKS='$(VIEW_HOOKS)' \
	$(KIT_ENV) PARTITION_LEF='$(3)/lane_pair.lef' PARTITION_LIB='$(3)/lane_pair_$(4).lib' VIEW_CORNER=$(4) \
	VIEW_SPEF='$(1)/final_SS.spef' TIMING_LIBS='$(call handoff_libs,$(4))' \
	$(call place_and_route,flow/handoff/top_views.tcl,$(2)/views_$(4).log)

# SHIFT-MODE VIEWS
# Each level also has a Liberty of shift mode at every corner, from its shift
# SDC, named LEVEL_shift_CORNER in file and library. Each corner is written in
# a session of its own, one thread each, and the three corners side by side.
# The top's views read the partition's shift views of their corner.
HANDOFF_VIEW_FLAGS = $(subst -threads $(FLOW_THREADS),-threads 1,$(PNR_FLAGS))

# $(call shift_view,LEVEL,RUN_DIR,PARTITION_VIEWS,PARTITION_SHIFT_VIEWS,SDC_DIR):
# the corner is the shell's $$corner, and the SDC folder is flow/sdc unless
# given.
shift_view = VIEW_LEVEL=$(1) RUN_DIR='$(2)' VIEW_DIR='$(2)/shift_views' VIEW_CORNER=$$corner \
	SDC='$(or $(5),flow/sdc)/$(1).shift.sdc' VIEW_SPEF='$(2)/final_SS.spef' VIEW_HOOKS='$(VIEW_HOOKS)' \
	TIMING_LIBS="$(call handoff_libs,$${corner})" $(KIT_ENV) \
	$(if $(3),PARTITION_LEF='$(3)/lane_pair.lef' PARTITION_LIB="$(4)/lane_pair_shift_$${corner}.lib") \
	$(PNR) $(HANDOFF_VIEW_FLAGS) flow/handoff/shift_views.tcl >$(2)/shift_views/$(1)_shift_$$corner.log 2>&1

# $(call shift_views,LEVEL,RUN_DIR,PARTITION_VIEWS,PARTITION_SHIFT_VIEWS,SDC_DIR)
shift_views = mkdir -p $(2)/shift_views && rm -f $(2)/shift_views/$(1)_shift_*.lib && pids= && \
	for corner in $(HANDOFF_CORNERS); do { $(call shift_view,$(1),$(2),$(3),$(4),$(5)); } & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(HANDOFF_CORNERS); do \
		grep -q "^VIEWS $(1)_shift_$$corner$$" $(2)/shift_views/$(1)_shift_$$corner.log || \
			{ echo "no shift view, see $(2)/shift_views/$(1)_shift_$$corner.log"; status=1; }; \
	done; [ $$status -eq 0 ] && echo "shift views of $(1) in $(2)/shift_views"

# $(call collect,LEVEL,RUN_DIR,VIEWS,OUT,SHIFT_VIEWS,SDC_DIR)
collect = $(call one_extraction,$(2)) && rm -rf $(4) && mkdir -p $(4) && \
	cp $(2)/final.gds $(2)/final.v $(4)/ && cp $(2)/final_SS.spef $(4)/final_rc_$(HANDOFF_RC_CORNER).spef && \
	for corner in $(HANDOFF_CORNERS); do cp $(3)/$(1)_$$corner.lib $(5)/$(1)_shift_$$corner.lib $(4)/ || exit 1; done && \
	cp $(3)/$(1).lef $(or $(6),flow/sdc)/$(1).func.sdc $(or $(6),flow/sdc)/$(1).shift.sdc $(4)/

# $(call checksums,DIR)
checksums = (cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)

.PHONY: handoff handoff-revA handoff-revB handoff-revC
handoff-revA: final-lane_pair views-lane_pair final-lphy_top
	@mkdir -p $(LPHY_TOP_DIR)/views
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(LPHY_TOP_DIR),$(LPHY_TOP_DIR)/views,$(LANE_PAIR_VIEWS),$(corner)) &&) true
	@$(call shift_views,lane_pair,$(LANE_PAIR_DIR))
	@$(call shift_views,lphy_top,$(LPHY_TOP_DIR),$(LANE_PAIR_VIEWS),$(LANE_PAIR_DIR)/shift_views)
	$(call collect,lane_pair,$(LANE_PAIR_DIR),$(LANE_PAIR_VIEWS),$(HANDOFF_DIR)/revA/lane_pair,$(LANE_PAIR_DIR)/shift_views)
	$(call collect,lphy_top,$(LPHY_TOP_DIR),$(LPHY_TOP_DIR)/views,$(HANDOFF_DIR)/revA/lphy_top,$(LPHY_TOP_DIR)/shift_views)
	$(call checksums,$(HANDOFF_DIR)/revA)
	@ls -R $(HANDOFF_DIR)/revA

# ECO RECORD
# The frozen check is taken from revision B's sign-off runs. A missing
# report, a report without the check, a failed check or one whose DEFs have
# changed since stops the hand-off.
REVB_FROZEN_RUNS ?= build/signoff/lane_pair_revb build/signoff/lphy_top_revb

handoff-revB: handoff-revA xor-lane_pair-revb xor-lphy_top-revb views-lane_pair-revb
	@mkdir -p $(REVB_TOP_DIR)/views
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(REVB_TOP_DIR),$(REVB_TOP_DIR)/views,$(REVB_LANE_PAIR_VIEWS),$(corner)) &&) true
	@$(call shift_views,lane_pair,$(REVB_LANE_PAIR_DIR))
	@$(call shift_views,lphy_top,$(REVB_TOP_DIR),$(REVB_LANE_PAIR_VIEWS),$(REVB_LANE_PAIR_DIR)/shift_views)
	$(call collect,lane_pair,$(REVB_LANE_PAIR_DIR),$(REVB_LANE_PAIR_VIEWS),$(HANDOFF_DIR)/revB/lane_pair,$(REVB_LANE_PAIR_DIR)/shift_views)
	$(call collect,lphy_top,$(REVB_TOP_DIR),$(REVB_TOP_DIR)/views,$(HANDOFF_DIR)/revB/lphy_top,$(REVB_TOP_DIR)/shift_views)
	rm -rf $(HANDOFF_DIR)/revB/eco && mkdir -p $(HANDOFF_DIR)/revB/eco && cp $(REVB_TOP_PATCHES) $(HANDOFF_DIR)/revB/eco/
	cp flow/lane_pair/eco_revb.tcl $(HANDOFF_DIR)/revB/eco/lane_pair_eco_revb.tcl
	cp flow/lphy_top/eco_revb.tcl $(HANDOFF_DIR)/revB/eco/lphy_top_eco_revb.tcl
	cp $(REVB_LANE_PAIR_DIR)/xor.rpt $(HANDOFF_DIR)/revB/eco/lane_pair_xor.rpt
	cp $(REVB_TOP_DIR)/xor.rpt $(HANDOFF_DIR)/revB/eco/lphy_top_xor.rpt
	@for run in $(REVB_FROZEN_RUNS); do \
		level=$$(basename $$run | sed 's/_revb.*//'); \
		$(PYTHON) scripts/frozen_result.py $$run/report.json $(HANDOFF_DIR)/revB/eco/$${level}_frozen.txt >/dev/null || exit 1; \
		echo "frozen check of $$level from $$run"; \
	done
	@for level in lane_pair lphy_top; do \
		test -f $(HANDOFF_DIR)/revB/eco/$${level}_frozen.txt || { echo "no frozen check of $$level among $(REVB_FROZEN_RUNS)"; exit 1; }; \
	done
	$(call checksums,$(HANDOFF_DIR)/revB)
	@ls -R $(HANDOFF_DIR)/revB

# Revision C changes the top only, so its partition is revision B's. Its
# patches apply in the order given, on copies of revision A's sources.
REVC_FROZEN_RUN ?= build/signoff/lphy_top_revc

handoff-revC: handoff-revB xor-lphy_top-revc
	@mkdir -p $(REVC_TOP_DIR)/views
	$(foreach corner,$(HANDOFF_CORNERS),$(call top_view,$(REVC_TOP_DIR),$(REVC_TOP_DIR)/views,$(REVB_LANE_PAIR_VIEWS),$(corner)) &&) true
	@$(call shift_views,lphy_top,$(REVC_TOP_DIR),$(REVB_LANE_PAIR_VIEWS),$(REVB_LANE_PAIR_DIR)/shift_views)
	$(call collect,lane_pair,$(REVB_LANE_PAIR_DIR),$(REVB_LANE_PAIR_VIEWS),$(HANDOFF_DIR)/revC/lane_pair,$(REVB_LANE_PAIR_DIR)/shift_views)
	$(call collect,lphy_top,$(REVC_TOP_DIR),$(REVC_TOP_DIR)/views,$(HANDOFF_DIR)/revC/lphy_top,$(REVC_TOP_DIR)/shift_views)
	rm -rf $(HANDOFF_DIR)/revC/eco && mkdir -p $(HANDOFF_DIR)/revC/eco && cp $(REVC_TOP_PATCHES) $(HANDOFF_DIR)/revC/eco/
	printf '%s\n' $(notdir $(REVC_TOP_PATCHES)) > $(HANDOFF_DIR)/revC/eco/patch_order.txt
	cp flow/lphy_top/eco_revc.tcl $(HANDOFF_DIR)/revC/eco/lphy_top_eco_revc.tcl
	cp $(REVC_TOP_DIR)/xor_revb.rpt $(HANDOFF_DIR)/revC/eco/lphy_top_xor_revb.rpt
	cp $(REVC_TOP_DIR)/xor_reva.rpt $(HANDOFF_DIR)/revC/eco/lphy_top_xor_reva.rpt
	$(PYTHON) scripts/frozen_result.py $(REVC_FROZEN_RUN)/report.json $(HANDOFF_DIR)/revC/eco/lphy_top_frozen.txt >/dev/null
	@echo "frozen check of lphy_top from $(REVC_FROZEN_RUN)"
	$(call checksums,$(HANDOFF_DIR)/revC)
	@ls -R $(HANDOFF_DIR)/revC

# Revision D is a full-layer stepping with both levels laid out anew, so it has
# no ECO record. Its partition takes its own constraints, its top is the reset
# tree ECO's layout, and that top must keep revision A's outline and pins.
handoff-revD: handoff-revC views-lphy_top-revd rtl-revd
	$(MAKE) --no-print-directory check-lphy_top-revd-pins
	@$(call shift_views,lane_pair,$(REVD_LANE_PAIR_DIR),,,$(REVD_SDC_DIR))
	@$(call shift_views,lphy_top,$(REVD_TOP_FINAL_DIR),$(REVD_LANE_PAIR_DIR)/views,$(REVD_LANE_PAIR_DIR)/shift_views)
	$(call collect,lane_pair,$(REVD_LANE_PAIR_DIR),$(REVD_LANE_PAIR_DIR)/views,$(HANDOFF_DIR)/revD/lane_pair,$(REVD_LANE_PAIR_DIR)/shift_views,$(REVD_SDC_DIR))
	$(call collect,lphy_top,$(REVD_TOP_FINAL_DIR),$(REVD_TOP_FINAL_DIR)/views,$(HANDOFF_DIR)/revD/lphy_top,$(REVD_TOP_FINAL_DIR)/shift_views)
	rm -rf $(HANDOFF_DIR)/revD/sources && mkdir -p $(HANDOFF_DIR)/revD/sources && cp $(REVD_PATCHES) $(HANDOFF_DIR)/revD/sources/
	printf '%s\n' $(notdir $(REVD_PATCHES)) > $(HANDOFF_DIR)/revD/sources/patch_order.txt
	$(call checksums,$(HANDOFF_DIR)/revD)
	@ls -R $(HANDOFF_DIR)/revD

.PHONY: handoff-revD
handoff: handoff-revD
