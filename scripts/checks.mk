# FLOORPLAN, SCAN AND SPARE TARGETS
CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 2
LPHY_TOP_DIR  ?= build/lphy_top
PARTITION_LEF ?= $(LANE_PAIR_DIR)/views/lane_pair.lef

# The top is checked at its latest placement. Before detailed placement its
# chains are not stitched yet and its cells are not legal.
LPHY_TOP_DEF ?= $(firstword $(wildcard $(LPHY_TOP_DIR)/*_detail_place.def) $(wildcard $(LPHY_TOP_DIR)/*_global_place.def))
LPHY_TOP_CHECK_OPTIONS ?= $(if $(findstring global_place,$(LPHY_TOP_DEF)),CHECK_STAGE=global CHECK_BEFORE_STITCH=1,CHECK_STAGE=detailed)

CHECK_RTL_DIR ?= rtl
check_env = $(KIT_ENV) CHECK_FLOW_DIR=flow CHECK_RTL_DIR=$(CHECK_RTL_DIR) PARTITION_LEF='$(PARTITION_LEF)' CHECK_THREADS=$(CHECK_THREADS)

# $(call run_check,SCRIPT,NAME,SETTINGS): prints the check's own lines and
# leaves its status in the shell's status variable.
run_check = { $(check_env) $(3) openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/check_$(1).tcl \
	>$(CHECK_DIR)/$(2).log 2>&1; code=$$?; echo "== $(2)"; grep -Ev '^\[(INFO|WARNING)' $(CHECK_DIR)/$(2).log; \
	[ $$code -eq 0 ] || status=1; }

.PHONY: check-floorplan check-floorplan-selftest check-final-utilization
check-floorplan: $(LANE_PAIR_DIR)/.10_detail_place
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call run_check,floorplan,lane_pair.global,CHECK_LEVEL=lane_pair CHECK_DEF=$(LANE_PAIR_DIR)/6_global_place.def CHECK_STAGE=global CHECK_BEFORE_STITCH=1); \
	$(call run_check,floorplan,lane_pair.detailed,CHECK_LEVEL=lane_pair CHECK_DEF=$(LANE_PAIR_DIR)/10_detail_place.def CHECK_STAGE=detailed); \
	$(call run_check,spares,lane_pair.spares,CHECK_LEVEL=lane_pair CHECK_DEF=$(LANE_PAIR_DIR)/10_detail_place.def); \
	if [ -n "$(LPHY_TOP_DEF)" ]; then \
		$(call run_check,floorplan,lphy_top.floorplan,CHECK_LEVEL=lphy_top CHECK_DEF=$(LPHY_TOP_DEF) $(LPHY_TOP_CHECK_OPTIONS)); \
		$(if $(findstring global_place,$(LPHY_TOP_DEF)),echo "== lphy_top.spares: not checked before the spare stage";,\
		$(call run_check,spares,lphy_top.spares,CHECK_LEVEL=lphy_top CHECK_DEF=$(LPHY_TOP_DEF));) \
	else \
		echo "== lphy_top: no placed DEF in $(LPHY_TOP_DIR), not checked"; \
	fi; \
	exit $$status

# The partition's utilization in its final layout, against the 52% target.
check-final-utilization: $(LANE_PAIR_DIR)/.15_final
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call run_check,floorplan,lane_pair.final,CHECK_LEVEL=lane_pair CHECK_DEF=$(LANE_PAIR_DIR)/final.def CHECK_STAGE=final); \
	exit $$status

check-floorplan-selftest: $(LANE_PAIR_DIR)/.10_detail_place
	@mkdir -p $(CHECK_DIR)/cases
	$(check_env) LANE_PAIR_DIR=$(LANE_PAIR_DIR) LPHY_TOP_DEF='$(LPHY_TOP_DEF)' CASE_DIR=$(CHECK_DIR)/cases \
		bash tests/cases/run_cases.sh tests/cases/cases.txt

# HOLD CELLS
# Delay cells of the top by the paths they pad, from a DEF of the top.
HOLD_DEF ?= $(LPHY_TOP_DIR)/final.def

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(CHECK_DIR)
	$(check_env) HOLD_DEF=$(HOLD_DEF) HOLD_REPORT=$(CHECK_DIR)/hold_cells.rpt \
		openroad -exit -no_splash -threads $(CHECK_THREADS) scripts/hold_cells.tcl >$(CHECK_DIR)/hold_cells.log 2>&1 || \
		{ tail -20 $(CHECK_DIR)/hold_cells.log; exit 1; }
	@cat $(CHECK_DIR)/hold_cells.rpt
