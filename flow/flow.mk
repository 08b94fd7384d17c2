# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB    := $(PLATFORM_DIR)/lib/NLDM
ASAP7_LEF    := $(PLATFORM_DIR)/lef

asap7_libs = $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

# LVT comes first because it gives the flops, tie cells and clock buffers.
# RVT is read only for the clock gate that the RTL instantiates and for the
# SDC's driving cell, and is barred from use.
SLOW_LIBS  := $(call asap7_libs,LVT) $(call asap7_libs,SLVT) \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
MACRO_LIBS := $(ASAP7_LIB)/fakeregfile_64x64.lib
TECH_LEF   := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(ASAP7_LEF)/fakeregfile_64x64.lef

# Scan flops are swapped in after synthesis, and DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# The SDC sources the sign-off's port reference helpers from here.
SDC_HELPER_DIR ?= /opt/signoff

KIT_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS)' \
	MACRO_LIBS='$(MACRO_LIBS)' PLATFORM_DIR='$(PLATFORM_DIR)'

# CONTENT STAMPS
# $(call stamped,STAMP,INPUTS,COMMAND): runs COMMAND only when the sum of the
# inputs' names and contents differs from the one kept in STAMP.
stamped = @set -o pipefail; sum=$$( { sha256sum $(2) && echo '$(subst ',,$(3))'; } | sha256sum | cut -c1-64 ) && \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1) && echo "$(notdir $(1)): running" && $(3) && echo $$sum > $(1); \
	fi

.PHONY: FORCE
FORCE:

# LANE_PAIR
LANE_PAIR_DIR    ?= build/lane_pair
LANE_PAIR_FLOW   := flow/lane_pair
LANE_PAIR_FILES  ?= $(LANE_PAIR_FLOW)/rtl.f
LANE_PAIR_SDC    ?= flow/sdc/lane_pair.flow.sdc
LANE_PAIR_NET    := $(LANE_PAIR_DIR)/synth/lane_pair.v
LANE_PAIR_COMMON := $(LANE_PAIR_FLOW)/settings.tcl $(LANE_PAIR_FLOW)/stage.tcl $(LANE_PAIR_SDC) \
	$(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

LANE_PAIR_STAGES := 1_floorplan 2_macros 3_pins 4_power 5_scan_swap 6_global_place \
	7_spares 8_scan_stitch 9_repair 10_detail_place

lane_pair_env = FLOW_THREADS=$(FLOW_THREADS) SYNTH_LIBS='$(SLOW_LIBS)' DONT_USE='$(SYNTH_DONT_USE)' \
	TIMING_LIBS='$(SLOW_LIBS)' SDC='$(LANE_PAIR_SDC)' NETLIST='$(LANE_PAIR_NET)' \
	FLOW_DIR='$(LANE_PAIR_FLOW)' RUN_DIR='$(LANE_PAIR_DIR)' $(KIT_ENV)

$(LANE_PAIR_DIR)/synth/.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(LANE_PAIR_FILES) $(shell cat $(LANE_PAIR_FILES) 2>/dev/null) \
		$(LANE_PAIR_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lane_pair_env) $(call synthesize,lane_pair,$(LANE_PAIR_FILES),$(LANE_PAIR_SDC),$(@D),,$(@D)/synth.log) \
		&& cp $(LANE_PAIR_NET) $(LANE_PAIR_DIR)/synth.v)

# One stamp a stage: each stage reads the database of the one before it.
$(LANE_PAIR_DIR)/.1_floorplan: $(LANE_PAIR_DIR)/synth/.stamp FORCE
	$(call stamped,$@,$(LANE_PAIR_FLOW)/1_floorplan.tcl $(LANE_PAIR_COMMON) $(LANE_PAIR_NET),\
		$(lane_pair_env) $(call place_and_route,$(LANE_PAIR_FLOW)/1_floorplan.tcl,$(LANE_PAIR_DIR)/1_floorplan.log))

define lane_pair_stage
$(LANE_PAIR_DIR)/.$(2): $(LANE_PAIR_DIR)/.$(1) FORCE
	$$(call stamped,$$@,$(LANE_PAIR_FLOW)/$(2).tcl $(LANE_PAIR_COMMON) $(LANE_PAIR_DIR)/$(1).odb,\
		$$(lane_pair_env) $$(call place_and_route,$(LANE_PAIR_FLOW)/$(2).tcl,$(LANE_PAIR_DIR)/$(2).log))
endef
$(foreach i,$(shell seq 2 $(words $(LANE_PAIR_STAGES))),\
	$(eval $(call lane_pair_stage,$(word $(shell expr $(i) - 1),$(LANE_PAIR_STAGES)),$(word $(i),$(LANE_PAIR_STAGES)))))

# LAYOUT PICTURE
LANE_PAIR_IMAGE ?= doc/img/lane_pair_placed.png

image-lane_pair: $(LANE_PAIR_DIR)/.10_detail_place
	@mkdir -p $(dir $(LANE_PAIR_IMAGE))
	$(KIT_ENV) IMAGE_DEF=$(LANE_PAIR_DIR)/10_detail_place.def IMAGE_FILE=$(LANE_PAIR_IMAGE) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(FLOW_THREADS) $(LANE_PAIR_FLOW)/image.tcl >$(LANE_PAIR_DIR)/image.log 2>&1
	@test $$(stat -c %s $(LANE_PAIR_IMAGE)) -lt 204800 || { echo "$(LANE_PAIR_IMAGE) is over 200 kB"; exit 1; }

.PHONY: synth-lane_pair floorplan-lane_pair place-lane_pair dplace-lane_pair image-lane_pair
synth-lane_pair: $(LANE_PAIR_DIR)/synth/.stamp
floorplan-lane_pair: $(LANE_PAIR_DIR)/.5_scan_swap
place-lane_pair: $(LANE_PAIR_DIR)/.6_global_place
dplace-lane_pair: $(LANE_PAIR_DIR)/.10_detail_place

# LPHY_TOP
LPHY_TOP_DIR    ?= build/lphy_top
LPHY_TOP_FLOW   := flow/lphy_top
LPHY_TOP_FILES  ?= $(LPHY_TOP_FLOW)/rtl.f
LPHY_TOP_SDC    ?= flow/sdc/lphy_top.flow.sdc
LPHY_TOP_NET    := $(LPHY_TOP_DIR)/synth/lphy_top.v

# Partition views for the top. Set LANE_PAIR_VIEW_STAGE=3_pins to start the
# top before the partition is placed; the timing view is then an estimate.
LANE_PAIR_VIEWS      ?= $(LANE_PAIR_DIR)/views
LANE_PAIR_VIEW_STAGE ?= 10_detail_place
LANE_PAIR_LEF        := $(LANE_PAIR_VIEWS)/lane_pair.lef
LANE_PAIR_SLOW_LIB   := $(LANE_PAIR_VIEWS)/lane_pair_SS.lib

LPHY_TOP_COMMON := $(LPHY_TOP_FLOW)/settings.tcl $(LPHY_TOP_FLOW)/stage.tcl $(LPHY_TOP_SDC) \
	$(LANE_PAIR_LEF) $(LANE_PAIR_SLOW_LIB) $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

LPHY_TOP_STAGES := 1_floorplan 2_partitions 3_pins 4_power 5_scan_swap 6_global_place \
	7_spares 8_scan_stitch 9_repair 10_detail_place

lphy_top_env = FLOW_THREADS=$(FLOW_THREADS) SYNTH_LIBS='$(SLOW_LIBS)' DONT_USE='$(SYNTH_DONT_USE)' \
	TIMING_LIBS='$(SLOW_LIBS)' SDC='$(LPHY_TOP_SDC)' NETLIST='$(LPHY_TOP_NET)' \
	PARTITION_LEFS='$(LANE_PAIR_LEF)' PARTITION_LIBS='$(LANE_PAIR_SLOW_LIB)' \
	FLOW_DIR='$(LPHY_TOP_FLOW)' RUN_DIR='$(LPHY_TOP_DIR)' $(KIT_ENV)

lane_pair_views_env = FLOW_THREADS=$(FLOW_THREADS) TIMING_LIBS='$(SLOW_LIBS)' SDC='$(LANE_PAIR_SDC)' \
	RUN_DIR='$(LANE_PAIR_DIR)' VIEW_STAGE=$(LANE_PAIR_VIEW_STAGE) VIEW_DIR='$(LANE_PAIR_VIEWS)' $(KIT_ENV)

$(LPHY_TOP_DIR)/synth/.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(LPHY_TOP_FILES) $(shell cat $(LPHY_TOP_FILES) 2>/dev/null) \
		$(LPHY_TOP_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lphy_top_env) $(call synthesize,lphy_top,$(LPHY_TOP_FILES),$(LPHY_TOP_SDC),$(@D),lane_pair,$(@D)/synth.log) \
		&& cp $(LPHY_TOP_NET) $(LPHY_TOP_DIR)/synth.v)

# One session, slow corner only: with several corners loaded every view takes
# the slow clock-to-output.
$(LANE_PAIR_VIEWS)/.stamp: $(LANE_PAIR_DIR)/.$(LANE_PAIR_VIEW_STAGE) FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/partition_views.tcl $(LANE_PAIR_SDC) $(SLOW_LIBS) $(MACRO_LIBS) \
		$(LANE_PAIR_DIR)/$(LANE_PAIR_VIEW_STAGE).odb,\
		$(lane_pair_views_env) $(call place_and_route,$(LPHY_TOP_FLOW)/partition_views.tcl,$(@D)/views.log))

$(LANE_PAIR_LEF) $(LANE_PAIR_SLOW_LIB): $(LANE_PAIR_VIEWS)/.stamp

$(LPHY_TOP_DIR)/.1_floorplan: $(LPHY_TOP_DIR)/synth/.stamp $(LANE_PAIR_VIEWS)/.stamp FORCE
	$(call stamped,$@,$(LPHY_TOP_FLOW)/1_floorplan.tcl $(LPHY_TOP_COMMON) $(LPHY_TOP_NET),\
		$(lphy_top_env) $(call place_and_route,$(LPHY_TOP_FLOW)/1_floorplan.tcl,$(LPHY_TOP_DIR)/1_floorplan.log))

define lphy_top_stage
$(LPHY_TOP_DIR)/.$(2): $(LPHY_TOP_DIR)/.$(1) FORCE
	$$(call stamped,$$@,$(LPHY_TOP_FLOW)/$(2).tcl $(LPHY_TOP_COMMON) $(LPHY_TOP_DIR)/$(1).odb,\
		$$(lphy_top_env) $$(call place_and_route,$(LPHY_TOP_FLOW)/$(2).tcl,$(LPHY_TOP_DIR)/$(2).log))
endef
$(foreach i,$(shell seq 2 $(words $(LPHY_TOP_STAGES))),\
	$(eval $(call lphy_top_stage,$(word $(shell expr $(i) - 1),$(LPHY_TOP_STAGES)),$(word $(i),$(LPHY_TOP_STAGES)))))

# LAYOUT PICTURE
LPHY_TOP_IMAGE ?= doc/img/lphy_top_placed.png

image-lphy_top: $(LPHY_TOP_DIR)/.10_detail_place
	@mkdir -p $(dir $(LPHY_TOP_IMAGE))
	$(KIT_ENV) PARTITION_LEFS='$(LANE_PAIR_LEF)' IMAGE_DEF=$(LPHY_TOP_DIR)/10_detail_place.def IMAGE_FILE=$(LPHY_TOP_DIR)/placed_full.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(FLOW_THREADS) $(LPHY_TOP_FLOW)/image.tcl \
		>$(LPHY_TOP_DIR)/image.log 2>&1
	magick $(LPHY_TOP_DIR)/placed_full.png -resize 1400x -colors 64 $(LPHY_TOP_IMAGE)
	@test $$(stat -c %s $(LPHY_TOP_IMAGE)) -lt 204800 || { echo "$(LPHY_TOP_IMAGE) is over 200 kB"; exit 1; }

.PHONY: synth-lphy_top views-lane_pair floorplan-lphy_top place-lphy_top dplace-lphy_top image-lphy_top
synth-lphy_top: $(LPHY_TOP_DIR)/synth/.stamp
views-lane_pair: $(LANE_PAIR_VIEWS)/.stamp
floorplan-lphy_top: $(LPHY_TOP_DIR)/.5_scan_swap
place-lphy_top: $(LPHY_TOP_DIR)/.6_global_place
dplace-lphy_top: $(LPHY_TOP_DIR)/.10_detail_place

# The netlist after global placement and scan stitching, proved equal to the RTL
# in functional mode.
.PHONY: equiv-lane_pair stitch-lane_pair
stitch-lane_pair: $(LANE_PAIR_DIR)/.8_scan_stitch
equiv-lane_pair: $(LANE_PAIR_DIR)/.8_scan_stitch
	$(call prove_netlist,lane_pair,$(LANE_PAIR_FILES),$(LANE_PAIR_DIR)/8_scan_stitch.v,\
		$(LANE_PAIR_DIR)/synth/stages,$(LANE_PAIR_DIR)/equiv,$(SLOW_LIBS) $(MACRO_LIBS))
