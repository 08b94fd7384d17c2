# CELLS PER UNIT
# Both levels are synthesized again with their units grouped. The table script
# checks that the groups hold exactly the cells of the flow's netlists.
UNITS_DIR  ?= build/units
CELL_TABLE ?= $(UNITS_DIR)/cell_table.txt

$(UNITS_DIR)/lane_pair/.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(SYNTH_UNITS_SCRIPT) $(LANE_PAIR_FILES) $(shell cat $(LANE_PAIR_FILES) 2>/dev/null) \
		$(LANE_PAIR_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lane_pair_env) $(call synthesize_units,lane_pair,$(LANE_PAIR_FILES),$(LANE_PAIR_SDC),$(@D),,$(@D)/synth.log))

$(UNITS_DIR)/lphy_top/.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(SYNTH_UNITS_SCRIPT) $(LPHY_TOP_FILES) $(shell cat $(LPHY_TOP_FILES) 2>/dev/null) \
		$(LPHY_TOP_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lphy_top_env) $(call synthesize_units,lphy_top,$(LPHY_TOP_FILES),$(LPHY_TOP_SDC),$(@D),lane_pair,$(@D)/synth.log))

.PHONY: cell-table
cell-table: $(UNITS_DIR)/lane_pair/.stamp $(UNITS_DIR)/lphy_top/.stamp $(LANE_PAIR_DIR)/synth/.stamp $(LPHY_TOP_DIR)/synth/.stamp
	@set -o pipefail; { echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow/sdc flow/lane_pair/rtl.f flow/lphy_top/rtl.f tools/synth.tcl || echo ', with changes')"; \
		echo; $(PYTHON) scripts/cell_table.py lane_pair=$(UNITS_DIR)/lane_pair/lane_pair.v,$(LANE_PAIR_DIR)/synth.v \
		lphy_top=$(UNITS_DIR)/lphy_top/lphy_top.v,$(LPHY_TOP_DIR)/synth.v; } | tee $(CELL_TABLE)
