# OWN CHECKS
OWN_DIR     ?= build/own
OWN_SEED    ?= 1
OWN_THREADS ?= 4
PYTHON      ?= python3

# $(call own_verdict,NAME,LOG,STATUS): prints the check's result lines and
# ends on one verdict line. A run that left no PASS line fails.
own_verdict = { grep -E '^(chain|scan_shift|xprop|rx_latency|clock_skew|flat_timing|slvt_share)' $(2) | grep -v ': PASS$$'; \
	if [ $(3) -eq 0 ] && grep -q ': PASS$$' $(2); then echo "$(1): PASS"; else echo "$(1): FAIL (see $(2))"; exit 1; fi; }

# CELL MODELS
# Simulation models of the kit cells, written from Liberty for each netlist.
own_cell_models = $(PYTHON) scripts/cell_models.py --liberty $(SLOW_LIBS) --netlist $(2) \
	--known fakeregfile_64x64 lane_pair --output $(1)

# NETLIST FROM DEF
# A stage that left no netlist beside its DEF gets one written here.
own_netlist_env = $(KIT_ENV) PARTITION_LEFS='$(LANE_PAIR_LEF)'
own_write_netlist = $(own_netlist_env) NETLIST_DEF=$(1) NETLIST_OUT=$(2) \
	openroad -exit -no_splash -threads $(OWN_THREADS) scripts/write_netlist.tcl >$(2).log 2>&1 || \
	{ tail -5 $(2).log; echo "cannot write a netlist from $(1)"; false; }

# LATEST LAYOUTS
LPHY_TOP_LAYOUT ?= $(firstword $(wildcard $(addprefix $(LPHY_TOP_DIR)/,final.def 14_fill.def 13_detail_route.def 12_global_route.def 11_cts.def 10_detail_place.def 9_repair.def 8_scan_stitch.def)))
LANE_PAIR_NETLIST ?= $(firstword $(wildcard $(LANE_PAIR_DIR)/final.v) $(LANE_PAIR_DIR)/8_scan_stitch.v)

# SCAN SHIFT
SCAN_DIR := $(OWN_DIR)/scan_shift

.PHONY: scan-shift-lane_pair scan-shift-lphy_top
scan-shift-lane_pair:
	@mkdir -p $(SCAN_DIR)/lane_pair
	@$(call own_cell_models,$(SCAN_DIR)/lane_pair/cells.v,$(LANE_PAIR_NETLIST)) >$(SCAN_DIR)/lane_pair/prepare.log 2>&1 && \
	$(PYTHON) scripts/scan_shift.py --level lane_pair --netlist $(LANE_PAIR_NETLIST) \
		--report $(LANE_PAIR_DIR)/reports/scan_chains.rpt --models $(SCAN_DIR)/lane_pair/cells.v tb/models/fakeregfile_64x64.sv \
		--bench tests/scan_shift/scan_shift_tb.sv --out $(SCAN_DIR)/lane_pair >>$(SCAN_DIR)/lane_pair/prepare.log 2>&1; \
	status=$$?; if [ $$status -eq 0 ]; then \
		$(call simulate,$(SCAN_DIR)/lane_pair/files.f,scan_shift_tb,$(OWN_SEED),$$(cat $(SCAN_DIR)/lane_pair/plusargs),$(SCAN_DIR)/lane_pair/sim.log); \
		status=$$?; else cp $(SCAN_DIR)/lane_pair/prepare.log $(SCAN_DIR)/lane_pair/sim.log; fi; \
	$(call own_verdict,scan-shift-lane_pair,$(SCAN_DIR)/lane_pair/sim.log,$$status)

# The top's partitions are the netlist that the top was placed against.
SCAN_PARTITION_NETLIST ?= $(firstword $(wildcard $(LANE_PAIR_DIR)/final.v) $(LANE_PAIR_DIR)/$(LANE_PAIR_VIEW_STAGE).v)
SCAN_PARTITION_REPORT  ?= $(LANE_PAIR_DIR)/reports/scan_chains.rpt

scan-shift-lphy_top:
	@mkdir -p $(SCAN_DIR)/lphy_top
	@status=0; layout='$(LPHY_TOP_LAYOUT)'; netlist=$${layout%.def}.v; \
	if [ -z "$$layout" ]; then echo "scan_shift: no stitched layout in $(LPHY_TOP_DIR)" >$(SCAN_DIR)/lphy_top/sim.log; status=1; \
	elif [ ! -f "$$netlist" ]; then netlist=$(SCAN_DIR)/lphy_top/$$(basename $$netlist); \
		$(call own_write_netlist,$$layout,$$netlist) >$(SCAN_DIR)/lphy_top/sim.log 2>&1 || status=1; fi; \
	if [ $$status -eq 0 ]; then \
		$(call own_cell_models,$(SCAN_DIR)/lphy_top/cells.v,$$netlist $(SCAN_PARTITION_NETLIST)) >$(SCAN_DIR)/lphy_top/prepare.log 2>&1 && \
		$(PYTHON) scripts/scan_shift.py --level lphy_top --netlist $$netlist --report $(LPHY_TOP_DIR)/reports/scan_chains.rpt \
			--partition-netlist $(SCAN_PARTITION_NETLIST) --partition-report $(SCAN_PARTITION_REPORT) \
			--models $(SCAN_DIR)/lphy_top/cells.v tb/models/fakeregfile_64x64.sv \
			--bench tests/scan_shift/scan_shift_tb.sv --out $(SCAN_DIR)/lphy_top >>$(SCAN_DIR)/lphy_top/prepare.log 2>&1; \
		status=$$?; if [ $$status -eq 0 ]; then \
			$(call simulate,$(SCAN_DIR)/lphy_top/files.f,scan_shift_tb,$(OWN_SEED),$$(cat $(SCAN_DIR)/lphy_top/plusargs),$(SCAN_DIR)/lphy_top/sim.log); \
			status=$$?; else cp $(SCAN_DIR)/lphy_top/prepare.log $(SCAN_DIR)/lphy_top/sim.log; fi; \
	fi; \
	$(call own_verdict,scan-shift-lphy_top,$(SCAN_DIR)/lphy_top/sim.log,$$status)

# FOUR-STATE RESET
# The RTL always, and the synthesized netlists where both levels have one.
XPROP_DIR       := $(OWN_DIR)/xprop
XPROP_RTL       ?= $(RTL_FILES)
XPROP_NETLISTS  ?= $(LPHY_TOP_DIR)/synth/lphy_top.v $(LANE_PAIR_DIR)/synth/lane_pair.v

.PHONY: xprop
xprop:
	@mkdir -p $(XPROP_DIR)
	@{ printf '%s\n' $(XPROP_RTL); cat tb/models.f; echo tests/xprop/xprop_tb.sv; } >$(XPROP_DIR)/rtl.f
	@$(call simulate,$(XPROP_DIR)/rtl.f,xprop_tb,$(OWN_SEED),,$(XPROP_DIR)/rtl.log); status=$$?; \
	$(call own_verdict,xprop rtl,$(XPROP_DIR)/rtl.log,$$status)
	@if ls $(XPROP_NETLISTS) >/dev/null 2>&1; then \
		$(call own_cell_models,$(XPROP_DIR)/cells.v,$(XPROP_NETLISTS)) >$(XPROP_DIR)/netlist.log 2>&1 && \
		printf '%s\n' $(XPROP_DIR)/cells.v tb/models/fakeregfile_64x64.sv $(XPROP_NETLISTS) tests/xprop/xprop_tb.sv >$(XPROP_DIR)/netlist.f && \
		$(call simulate,$(XPROP_DIR)/netlist.f,xprop_tb,$(OWN_SEED),,$(XPROP_DIR)/netlist.log); status=$$?; \
		$(call own_verdict,xprop netlist,$(XPROP_DIR)/netlist.log,$$status); \
	else \
		echo "xprop netlist: not run, no synthesized netlist among $(XPROP_NETLISTS)"; \
	fi

# RECEIVE LATENCY
RX_LATENCY_DIR := $(OWN_DIR)/rx_latency
RX_LATENCY_RTL ?= $(RTL_FILES)

.PHONY: rx-latency
rx-latency:
	@mkdir -p $(RX_LATENCY_DIR)
	@{ printf '%s\n' $(RX_LATENCY_RTL) model/lphy_ref.sv; cat tb/models.f; echo tests/rx_latency/rx_latency_tb.sv; } >$(RX_LATENCY_DIR)/files.f
	@$(call simulate,$(RX_LATENCY_DIR)/files.f,rx_latency_tb,$(OWN_SEED),,$(RX_LATENCY_DIR)/sim.log); status=$$?; \
	$(call own_verdict,rx-latency,$(RX_LATENCY_DIR)/sim.log,$$status)

# SLVT SHARE
SLVT_DIR ?= $(OWN_DIR)/slvt_share
SLVT_LEVELS ?= lane_pair=$(LANE_PAIR_NETLIST) lphy_top=$(LPHY_TOP_LAYOUT)

.PHONY: slvt-share
slvt-share:
	@mkdir -p $(SLVT_DIR)
	@$(PYTHON) scripts/slvt_share.py $(SLVT_LEVELS) >$(SLVT_DIR)/slvt.log 2>&1; status=$$?; \
	$(call own_verdict,slvt-share,$(SLVT_DIR)/slvt.log,$$status)

# CLOCK SKEW AT PORT REGISTERS
# After the tree only: the final database with its extraction, or the tree
# stage with parasitics estimated from placement.
SKEW_DIR     := $(OWN_DIR)/clock_skew
SKEW_CORNERS ?= SS FF
SKEW_PARTITION_SDC_DIR ?= flow/sdc
skew_libs     = $(if $(filter FF,$(1)),$(subst _SS_,_FF_,$(SLOW_LIBS)),$(SLOW_LIBS))
LANE_PAIR_SKEW_DEF ?= $(firstword $(wildcard $(LANE_PAIR_DIR)/final.def $(LANE_PAIR_DIR)/11_cts.def))
LPHY_TOP_SKEW_DEF  ?= $(firstword $(wildcard $(LPHY_TOP_DIR)/final.def $(LPHY_TOP_DIR)/11_cts.def))

# $(call own_clock_skew,LEVEL,DEF,CORNER)
own_clock_skew = def='$(2)'; spef=; case "$$def" in *final.def) spef=$${def%final.def}final_$(3).spef;; esac; \
	$(KIT_ENV) SKEW_LEVEL=$(1) SKEW_CORNER=$(3) SKEW_LIBS='$(call skew_libs,$(3))' SKEW_DEF="$$def" SKEW_SPEF="$$spef" \
	SKEW_SDC=$(if $(filter lane_pair,$(1)),$(SKEW_PARTITION_SDC_DIR),flow/sdc)/$(1).func.sdc PARTITION_LEF='$(LANE_PAIR_LEF)' PARTITION_LIB='$(LANE_PAIR_VIEWS)/lane_pair_$(3).lib' \
	openroad -exit -no_splash -threads $(OWN_THREADS) scripts/clock_skew.tcl >$(SKEW_DIR)/$(1)_$(3).log 2>&1; \
	code=$$?; grep '^clock_skew' $(SKEW_DIR)/$(1)_$(3).log | grep -v ': PASS$$' | grep -v ': FAIL$$'; \
	grep -q '^clock_skew: PASS$$' $(SKEW_DIR)/$(1)_$(3).log && [ $$code -eq 0 ] || \
	{ echo "clock_skew: $(1) $(3) failed (see $(SKEW_DIR)/$(1)_$(3).log)"; status=1; }

.PHONY: clock-skew-lane_pair clock-skew-lphy_top
clock-skew-lane_pair clock-skew-lphy_top: clock-skew-%:
	@mkdir -p $(SKEW_DIR)
	@status=0; def='$(if $(filter lane_pair,$*),$(LANE_PAIR_SKEW_DEF),$(LPHY_TOP_SKEW_DEF))'; \
	if [ -z "$$def" ]; then echo "clock_skew: $*: no database after clock tree synthesis"; status=1; else \
	$(foreach corner,$(SKEW_CORNERS),$(call own_clock_skew,$*,$(if $(filter lane_pair,$*),$(LANE_PAIR_SKEW_DEF),$(LPHY_TOP_SKEW_DEF)),$(corner));) \
	fi; \
	if [ $$status -eq 0 ]; then echo "clock-skew-$*: PASS"; else echo "clock-skew-$*: FAIL"; exit 1; fi

# FLAT TIMING
# Both modes at every corner, one timer session each, on the final layouts
# of either revision.
# The top's and the partition's extractions are merged into one flat SPEF
# first. FLAT_SKIP leaves instances without their SPEF, and FLAT_SDC_DIR
# names other constraints, for the bad-input cases.
FLAT_DIR               ?= $(OWN_DIR)/flat_timing
FLAT_PARTITION_NETLIST ?= $(LANE_PAIR_DIR)/final.v
FLAT_PARTITION_SPEF    ?= $(LANE_PAIR_DIR)/final_SS.spef
FLAT_TOP_DIR           ?= $(LPHY_TOP_DIR)
FLAT_CORNERS           ?= SS TT FF
FLAT_MODES             ?= func shift
FLAT_INSTANCES         := u_pair0 u_pair1 u_pair2 u_pair3 u_pair4 u_pair5 u_pair6 u_pair7
FLAT_SKIP              ?=
FLAT_SDC_DIR           ?= flow/sdc
FLAT_PARTITION_SDC_DIR ?= $(FLAT_SDC_DIR)
flat_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS))

own_flat_spef = $(PYTHON) scripts/flat_spef.py --top $(FLAT_TOP_DIR)/final_SS.spef --partition $(FLAT_PARTITION_SPEF) \
	--instances $(FLAT_INSTANCES) $(if $(FLAT_SKIP),--skip $(FLAT_SKIP)) --output $(1)

# $(call own_flat_timing,MODE,CORNER,SPEF,LOG): runs in the background of the recipe's shell.
own_flat_timing = $(KIT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(call flat_libs,$(2))' \
	FLAT_SDC=$(FLAT_SDC_DIR)/lphy_top.$(1).sdc FLAT_PARTITION_SDC=$(FLAT_PARTITION_SDC_DIR)/lane_pair.$(1).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_PARTITION_NETLIST='$(FLAT_PARTITION_NETLIST)' \
	FLAT_SPEF=$(3) FLAT_REPORT_DIR=$(FLAT_DIR) \
	sta -no_splash -exit scripts/flat_timing.tcl >$(4) 2>&1 &

.PHONY: flat-timing flat-timing-revb flat-timing-revc
flat-timing-revb:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(OWN_DIR)/flat_timing_revb FLAT_TOP_DIR=$(REVB_TOP_DIR) \
		FLAT_PARTITION_NETLIST=$(REVB_LANE_PAIR_DIR)/final.v FLAT_PARTITION_SPEF=$(REVB_LANE_PAIR_DIR)/final_SS.spef

flat-timing-revc:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(OWN_DIR)/flat_timing_revc FLAT_TOP_DIR=$(REVC_TOP_DIR) \
		FLAT_PARTITION_NETLIST=$(REVB_LANE_PAIR_DIR)/final.v FLAT_PARTITION_SPEF=$(REVB_LANE_PAIR_DIR)/final_SS.spef

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for file in $(FLAT_TOP_DIR)/final.v $(FLAT_TOP_DIR)/final_SS.spef $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF); do \
		test -f $$file || { echo "flat_timing: no $$file"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then $(call own_flat_spef,$(FLAT_DIR)/flat.spef) || status=1; fi; \
	if [ $$status -eq 0 ]; then \
		$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call own_flat_timing,$(mode),$(corner),$(FLAT_DIR)/flat.spef,$(FLAT_DIR)/$(mode)_$(corner).log))) wait; \
		for log in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log)); do \
			grep '^flat_timing' $$log | grep -v ' PASS$$'; \
			grep -q '^flat_timing: .* PASS$$' $$log || { echo "flat_timing: failed (see $$log)"; status=1; }; \
		done; \
	fi; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; exit 1; fi

# SELF-TEST
# Every check is run once on a bad input and must fail on it.
own_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	$(if $(shell grep -l 'scripts/own_checks.mk' $(firstword $(MAKEFILE_LIST))),,-f scripts/own_checks.mk)

.PHONY: own-checks-selftest
own-checks-selftest:
	@mkdir -p $(OWN_DIR)/cases
	@$(KIT_ENV) OWN_MAKE='$(own_make)' CASE_DIR=$(OWN_DIR)/cases RTL_FILES='$(RTL_FILES)' \
		LANE_PAIR_NETLIST=$(LANE_PAIR_NETLIST) LANE_PAIR_REPORT=$(LANE_PAIR_DIR)/reports/scan_chains.rpt \
		LANE_PAIR_SKEW_DEF='$(LANE_PAIR_SKEW_DEF)' bash tests/cases/own_cases.sh tests/cases/own_cases.txt

.PHONY: own-checks
own-checks: scan-shift-lane_pair scan-shift-lphy_top xprop slvt-share rx-latency clock-skew-lane_pair clock-skew-lphy_top flat-timing flat-timing-revb flat-timing-revc
