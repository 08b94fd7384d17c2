# THREADS
FLOW_THREADS ?= 4

# SYNTHESIS
SYNTH        ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES,LOG)
synthesize = FLOW_THREADS=$(FLOW_THREADS) $(SYNTH) --run-record $(4)/$(1).run.json \
	$(SYNTH_SCRIPT) -top $(1) -files $(2) -sdc $(3) -out $(4) -sdc_dir $(SDC_HELPER_DIR) \
	$(foreach box,$(5),-blackbox $(box)) >$(6) 2>&1

# $(call synthesize_units,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES,LOG): the same
# synthesis with each RTL unit kept as a group of its cells. It runs without the
# run record, because the SDC's synchronizer pins lie inside a kept unit there
# and the max-delay line that names them is dropped with a warning (SDC-002).
# The table script then checks that the cells are those of the flow's netlist.
SYNTH_UNITS_SCRIPT ?= tools/synth_units.tcl

synthesize_units = FLOW_THREADS=$(FLOW_THREADS) $(SYNTH) \
	$(SYNTH_UNITS_SCRIPT) -top $(1) -files $(2) -sdc $(3) -out $(4) -sdc_dir $(SDC_HELPER_DIR) \
	$(foreach box,$(5),-blackbox $(box)) >$(6) 2>&1

# PLACE AND ROUTE
PNR       ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads $(FLOW_THREADS)

# Settings of the router's own, which a flow sources after each database is read.
PNR_HOOKS ?= tools/pnr_hooks.tcl

# Settings of the router's own for writing timing views.
VIEW_HOOKS ?= tools/view_hooks.tcl

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR) $(PNR_FLAGS) $(1) >$(2) 2>&1

# SIMULATION
SIM       ?= poppy
SIM_FLAGS ?=

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
simulate = $(SIM) sim $(SIM_FLAGS) -f $(1) --top $(2) --seed $(3) $(4) >$(5) 2>&1

# EQUIVALENCE
EQUIV       ?= eqcheck
EQUIV_FLAGS ?= --threads $(FLOW_THREADS)

# $(call prove,JOB,LOG)
prove = $(EQUIV) --config $(1) $(EQUIV_FLAGS) >$(2) 2>&1

# $(call prove_netlist,TOP,FILE_LIST,NETLIST,HINTS,OUT,LIBERTY)
prove_netlist = FLOW_THREADS=$(FLOW_THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) >$(5).log 2>&1 || \
	{ tail -30 $(5).log; exit 1; }
