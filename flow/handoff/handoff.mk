# HAND-OFF
# Both revisions of both levels in one folder each: GDS, LEF, Liberty at SS,
# TT and FF, netlist, SPEF and the sign-off SDCs.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF

handoff_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

# $(call top_view,RUN_DIR,VIEW_DIR,PARTITION_VIEWS,CORNER)
top_view = FLOW_THREADS=$(FLOW_THREADS) SDC='flow/sdc/lphy_top.func.sdc' RUN_DIR='$(1)' VIEW_DIR='$(2)' \
	$(KIT_ENV) PARTITION_LEF='$(3)/lane_pair.lef' PARTITION_LIB='$(3)/lane_pair_$(4).lib' VIEW_CORNER=$(4) \
	TIMING_LIBS='$(call handoff_libs,$(4))' $(call place_and_route,flow/handoff/top_views.tcl,$(2)/views_$(4).log)

# $(call collect,LEVEL,RUN_DIR,VIEWS,OUT)
collect = mkdir -p $(4) && cp $(2)/final.gds $(2)/final.v $(4)/ && \
	for corner in SS TT FF; do cp $(2)/final_$$corner.spef $(4)/ 2>/dev/null || cp $(2)/final_SS.spef $(4)/final_$$corner.spef; \
		cp $(3)/$(1)_$$corner.lib $(4)/; done && \
	cp $(3)/$(1).lef flow/sdc/$(1).func.sdc flow/sdc/$(1).shift.sdc $(4)/

.PHONY: handoff handoff-revA handoff-revB
handoff-revA: final-lane_pair views-lane_pair final-lphy_top
	@for corner in $(HANDOFF_CORNERS); do \
		$(call top_view,$(LPHY_TOP_DIR),$(LPHY_TOP_DIR)/views,$(LANE_PAIR_VIEWS),$$corner) || exit 1; done
	$(call collect,lane_pair,$(LANE_PAIR_DIR),$(LANE_PAIR_VIEWS),$(HANDOFF_DIR)/revA/lane_pair)
	$(call collect,lphy_top,$(LPHY_TOP_DIR),$(LPHY_TOP_DIR)/views,$(HANDOFF_DIR)/revA/lphy_top)
	@ls -R $(HANDOFF_DIR)/revA

handoff-revB: handoff-revA
	@for corner in $(HANDOFF_CORNERS); do \
		$(call top_view,$(REVB_TOP_DIR),$(REVB_TOP_DIR)/views,$(REVB_LANE_PAIR_VIEWS),$$corner) || exit 1; done
	$(call collect,lane_pair,$(REVB_LANE_PAIR_DIR),$(REVB_LANE_PAIR_VIEWS),$(HANDOFF_DIR)/revB/lane_pair)
	$(call collect,lphy_top,$(REVB_TOP_DIR),$(REVB_TOP_DIR)/views,$(HANDOFF_DIR)/revB/lphy_top)
	mkdir -p $(HANDOFF_DIR)/revB/eco && cp eco/*.patch flow/lane_pair/eco_revb.tcl flow/lphy_top/eco_revb.tcl $(HANDOFF_DIR)/revB/eco/
	@ls -R $(HANDOFF_DIR)/revB

handoff: handoff-revB
