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

# CLOCK TREE TO FINAL
# From the clock tree on, the fast corner is read beside the slow one.
LANE_PAIR_FAST_LIBS    := $(subst _SS_,_FF_,$(SLOW_LIBS))
LANE_PAIR_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
LANE_PAIR_LATE_STAGES  := 10_detail_place 11_cts 12_global_route 13_detail_route 14_fill 15_final

# The detailed router takes more threads than the other stages.
LANE_PAIR_ROUTE_THREADS ?= 8

lane_pair_late_env = $(lane_pair_env) FAST_LIBS='$(LANE_PAIR_FAST_LIBS)' ROUTE_THREADS=$(LANE_PAIR_ROUTE_THREADS)

define lane_pair_late_stage
$(LANE_PAIR_DIR)/.$(2): $(LANE_PAIR_DIR)/.$(1) FORCE
	$$(call stamped,$$@,$(LANE_PAIR_FLOW)/$(2).tcl $(LANE_PAIR_COMMON) $(LANE_PAIR_FAST_LIBS) $(LANE_PAIR_DIR)/$(1).odb,\
		$$(lane_pair_late_env) $$(call place_and_route,$(LANE_PAIR_FLOW)/$(2).tcl,$(LANE_PAIR_DIR)/$(2).log))
endef
$(foreach i,$(shell seq 2 $(words $(LANE_PAIR_LATE_STAGES))),\
	$(eval $(call lane_pair_late_stage,$(word $(shell expr $(i) - 1),$(LANE_PAIR_LATE_STAGES)),$(word $(i),$(LANE_PAIR_LATE_STAGES)))))

# GDS
# KLayout streams the final DEF with the kit's cells. The kit has no layout
# for the SRAM, which stays an empty cell.
LANE_PAIR_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LANE_PAIR_GDS_EMPTY := fakeregfile_64x64

$(LANE_PAIR_DIR)/.gds: $(LANE_PAIR_DIR)/.15_final FORCE
	$(call stamped,$@,$(LANE_PAIR_FLOW)/stream.py $(LANE_PAIR_DIR)/final.def $(LANE_PAIR_GDS_FILES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),\
		$(KIT_ENV) GDS_FILES='$(LANE_PAIR_GDS_FILES)' GDS_ALLOW_EMPTY='$(LANE_PAIR_GDS_EMPTY)' \
		DEF_FILE=$(LANE_PAIR_DIR)/final.def GDS_FILE=$(LANE_PAIR_DIR)/final.gds \
		klayout -zz -r $(LANE_PAIR_FLOW)/stream.py >$(LANE_PAIR_DIR)/stream.log 2>&1)

# LAYOUT PICTURE
LANE_PAIR_IMAGE ?= doc/img/lane_pair_placed.png

image-lane_pair: $(LANE_PAIR_DIR)/.10_detail_place
	@mkdir -p $(dir $(LANE_PAIR_IMAGE))
	$(KIT_ENV) IMAGE_DEF=$(LANE_PAIR_DIR)/10_detail_place.def IMAGE_FILE=$(LANE_PAIR_IMAGE) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(FLOW_THREADS) $(LANE_PAIR_FLOW)/image.tcl >$(LANE_PAIR_DIR)/image.log 2>&1
	@test $$(stat -c %s $(LANE_PAIR_IMAGE)) -lt 204800 || { echo "$(LANE_PAIR_IMAGE) is over 200 kB"; exit 1; }

LANE_PAIR_ROUTED_IMAGE ?= doc/img/lane_pair_routed.png

image-lane_pair-routed: $(LANE_PAIR_DIR)/.15_final
	@mkdir -p $(dir $(LANE_PAIR_ROUTED_IMAGE))
	$(KIT_ENV) IMAGE_DEF=$(LANE_PAIR_DIR)/final.def IMAGE_FILE=$(LANE_PAIR_DIR)/routed_full.png IMAGE_RESOLUTION=0.08 \
		QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -threads $(FLOW_THREADS) $(LANE_PAIR_FLOW)/image.tcl >$(LANE_PAIR_DIR)/image_routed.log 2>&1
	magick $(LANE_PAIR_DIR)/routed_full.png -resize 480x -colors 32 $(LANE_PAIR_ROUTED_IMAGE)
	@test $$(stat -c %s $(LANE_PAIR_ROUTED_IMAGE)) -lt 204800 || { echo "$(LANE_PAIR_ROUTED_IMAGE) is over 200 kB"; exit 1; }

.PHONY: synth-lane_pair floorplan-lane_pair place-lane_pair dplace-lane_pair image-lane_pair image-lane_pair-routed
synth-lane_pair: $(LANE_PAIR_DIR)/synth/.stamp
floorplan-lane_pair: $(LANE_PAIR_DIR)/.5_scan_swap
place-lane_pair: $(LANE_PAIR_DIR)/.6_global_place
dplace-lane_pair: $(LANE_PAIR_DIR)/.10_detail_place

.PHONY: cts-lane_pair groute-lane_pair route-lane_pair final-lane_pair
cts-lane_pair: $(LANE_PAIR_DIR)/.11_cts
groute-lane_pair: $(LANE_PAIR_DIR)/.12_global_route
route-lane_pair: $(LANE_PAIR_DIR)/.13_detail_route
final-lane_pair: $(LANE_PAIR_DIR)/.gds

# LPHY_TOP
LPHY_TOP_DIR    ?= build/lphy_top
LPHY_TOP_FLOW   := flow/lphy_top
LPHY_TOP_FILES  ?= $(LPHY_TOP_FLOW)/rtl.f
LPHY_TOP_SDC    ?= flow/sdc/lphy_top.flow.sdc
LPHY_TOP_NET    := $(LPHY_TOP_DIR)/synth/lphy_top.v

# Partition views for the top, from the routed and extracted partition. Set
# LANE_PAIR_VIEW_STAGE=3_pins to start the top before the partition is
# placed; the timing views are then estimates.
LANE_PAIR_VIEWS       ?= $(LANE_PAIR_DIR)/views
LANE_PAIR_VIEW_STAGE  ?= final
LANE_PAIR_VIEW_STAMP  := $(LANE_PAIR_DIR)/.$(if $(filter final,$(LANE_PAIR_VIEW_STAGE)),15_final,$(LANE_PAIR_VIEW_STAGE))
LANE_PAIR_LEF         := $(LANE_PAIR_VIEWS)/lane_pair.lef
LANE_PAIR_SLOW_LIB    := $(LANE_PAIR_VIEWS)/lane_pair_SS.lib
LANE_PAIR_TYPICAL_LIB := $(LANE_PAIR_VIEWS)/lane_pair_TT.lib
LANE_PAIR_FAST_LIB    := $(LANE_PAIR_VIEWS)/lane_pair_FF.lib

LPHY_TOP_COMMON := $(LPHY_TOP_FLOW)/settings.tcl $(LPHY_TOP_FLOW)/stage.tcl $(LPHY_TOP_SDC) $(PNR_HOOKS) \
	$(LANE_PAIR_LEF) $(LANE_PAIR_SLOW_LIB) $(SLOW_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

LPHY_TOP_STAGES := 1_floorplan 2_partitions 3_pins 4_power 5_scan_swap 6_global_place \
	7_spares 8_scan_stitch 9_repair 10_detail_place

lphy_top_env = FLOW_THREADS=$(FLOW_THREADS) SYNTH_LIBS='$(SLOW_LIBS)' DONT_USE='$(SYNTH_DONT_USE)' \
	TIMING_LIBS='$(SLOW_LIBS)' SDC='$(LPHY_TOP_SDC)' NETLIST='$(LPHY_TOP_NET)' \
	PARTITION_LEFS='$(LANE_PAIR_LEF)' PARTITION_LIBS='$(LANE_PAIR_SLOW_LIB)' \
	FLOW_DIR='$(LPHY_TOP_FLOW)' RUN_DIR='$(LPHY_TOP_DIR)' PNR_HOOKS='$(PNR_HOOKS)' $(KIT_ENV)

# Revisions A to C write the partition's views without the view hooks, as
# released. Revision D names them, so that its views time one gate input at a
# time, as the top's do.
LANE_PAIR_VIEW_HOOKS ?=

lane_pair_views_env = FLOW_THREADS=$(FLOW_THREADS) SDC='$(LANE_PAIR_SDC)' $(if $(LANE_PAIR_VIEW_HOOKS),VIEW_HOOKS='$(LANE_PAIR_VIEW_HOOKS)') \
	RUN_DIR='$(LANE_PAIR_DIR)' VIEW_STAGE=$(LANE_PAIR_VIEW_STAGE) VIEW_DIR='$(LANE_PAIR_VIEWS)' $(KIT_ENV)

# $(call lane_pair_view,CORNER,LIBERTY)
lane_pair_view = $(lane_pair_views_env) VIEW_CORNER=$(1) TIMING_LIBS='$(2)' \
	$(call place_and_route,$(LPHY_TOP_FLOW)/partition_views.tcl,$(LANE_PAIR_VIEWS)/views_$(1).log)

$(LPHY_TOP_DIR)/synth/.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(SYNTH_SCRIPT) $(LPHY_TOP_FILES) $(shell cat $(LPHY_TOP_FILES) 2>/dev/null) \
		$(LPHY_TOP_SDC) $(SLOW_LIBS) $(MACRO_LIBS),\
		$(lphy_top_env) $(call synthesize,lphy_top,$(LPHY_TOP_FILES),$(LPHY_TOP_SDC),$(@D),lane_pair,$(@D)/synth.log) \
		&& cp $(LPHY_TOP_NET) $(LPHY_TOP_DIR)/synth.v)

# One session a corner: with several corners loaded every view takes the slow
# clock-to-output, which hides hold at the top.
$(LANE_PAIR_VIEWS)/.stamp: $(LANE_PAIR_VIEW_STAMP) FORCE
	@mkdir -p $(@D)
	$(call stamped,$@,$(LPHY_TOP_FLOW)/partition_views.tcl $(LANE_PAIR_VIEW_HOOKS) $(LANE_PAIR_SDC) $(SLOW_LIBS) $(LANE_PAIR_TYPICAL_LIBS) \
		$(LANE_PAIR_FAST_LIBS) $(MACRO_LIBS) $(LANE_PAIR_DIR)/$(LANE_PAIR_VIEW_STAGE).odb,\
		$(call lane_pair_view,SS,$(SLOW_LIBS)) && $(call lane_pair_view,TT,$(LANE_PAIR_TYPICAL_LIBS)) && \
		$(call lane_pair_view,FF,$(LANE_PAIR_FAST_LIBS)))

$(LANE_PAIR_LEF) $(LANE_PAIR_SLOW_LIB) $(LANE_PAIR_TYPICAL_LIB) $(LANE_PAIR_FAST_LIB): $(LANE_PAIR_VIEWS)/.stamp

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

# CLOCK TREE TO FINAL
# From the clock tree on, the fast corner of the cells and of the partition is
# read beside the slow one.
LPHY_TOP_FAST_LIBS   := $(subst _SS_,_FF_,$(SLOW_LIBS))
LPHY_TOP_LATE_STAGES := 10_detail_place 11_cts 12_global_route 13_detail_route 14_fill 15_final
LPHY_TOP_ROUTE_THREADS ?= 8

lphy_top_late_env = $(lphy_top_env) FAST_LIBS='$(LPHY_TOP_FAST_LIBS)' PARTITION_FAST_LIBS='$(LANE_PAIR_FAST_LIB)' \
	ROUTE_THREADS=$(LPHY_TOP_ROUTE_THREADS)

define lphy_top_late_stage
$(LPHY_TOP_DIR)/.$(2): $(LPHY_TOP_DIR)/.$(1) FORCE
	$$(call stamped,$$@,$(LPHY_TOP_FLOW)/$(2).tcl $(LPHY_TOP_COMMON) $(LPHY_TOP_FAST_LIBS) $(LANE_PAIR_FAST_LIB) \
		$(LPHY_TOP_DIR)/$(1).odb,\
		$$(lphy_top_late_env) $$(call place_and_route,$(LPHY_TOP_FLOW)/$(2).tcl,$(LPHY_TOP_DIR)/$(2).log))
endef
$(foreach i,$(shell seq 2 $(words $(LPHY_TOP_LATE_STAGES))),\
	$(eval $(call lphy_top_late_stage,$(word $(shell expr $(i) - 1),$(LPHY_TOP_LATE_STAGES)),$(word $(i),$(LPHY_TOP_LATE_STAGES)))))

# GDS
# The partition's own GDS takes the place of its abstract.
LANE_PAIR_GDS      ?= $(LANE_PAIR_DIR)/final.gds
LPHY_TOP_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The SRAMs inside the partition have no layout in the kit.
LPHY_TOP_GDS_EMPTY := fakeregfile_64x64

$(LPHY_TOP_DIR)/.gds: $(LPHY_TOP_DIR)/.15_final $(LANE_PAIR_DIR)/.gds FORCE
	$(call stamped,$@,$(LPHY_TOP_FLOW)/stream.py $(LPHY_TOP_DIR)/final.def $(LPHY_TOP_GDS_FILES) $(LANE_PAIR_GDS) \
		$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_PAIR_LEF),\
		$(KIT_ENV) PARTITION_LEFS='$(LANE_PAIR_LEF)' GDS_FILES='$(LPHY_TOP_GDS_FILES)' PARTITION_GDS='$(LANE_PAIR_GDS)' \
		GDS_ALLOW_EMPTY='$(LPHY_TOP_GDS_EMPTY)' \
		DEF_FILE=$(LPHY_TOP_DIR)/final.def GDS_FILE=$(LPHY_TOP_DIR)/final.gds \
		klayout -zz -r $(LPHY_TOP_FLOW)/stream.py >$(LPHY_TOP_DIR)/stream.log 2>&1)

# LAYOUT PICTURE
# The picture is drawn by the GUI offscreen, which takes the display controls
# and the highlight of the spares. The spares' yellow is then grown by about
# 1 um, or it would vanish when the picture is scaled down.
LPHY_TOP_IMAGE ?= doc/img/lphy_top_placed.png

lphy_top_image = $(KIT_ENV) PARTITION_LEFS='$(LANE_PAIR_LEF)' IMAGE_DEF=$(1) IMAGE_FILE=$(2) QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -threads $(FLOW_THREADS) $(LPHY_TOP_FLOW)/image.tcl >$(3) 2>&1 && \
	magick $(2) \( +clone -fuzz 25% -fill none +opaque yellow -fill yellow -opaque yellow -morphology Dilate Disk:8 \) \
	-composite -resize $(strip $(4))x -colors 32 $(5)

image-lphy_top: $(LPHY_TOP_DIR)/.10_detail_place
	@mkdir -p $(dir $(LPHY_TOP_IMAGE))
	$(call lphy_top_image,$(LPHY_TOP_DIR)/10_detail_place.def,$(LPHY_TOP_DIR)/placed_full.png,$(LPHY_TOP_DIR)/image.log,\
		1400,$(LPHY_TOP_IMAGE))
	@test $$(stat -c %s $(LPHY_TOP_IMAGE)) -lt 204800 || { echo "$(LPHY_TOP_IMAGE) is over 200 kB"; exit 1; }

# The README's picture
LPHY_TOP_ROUTED_IMAGE ?= doc/img/lphy_top_routed.png

image-lphy_top-routed: $(LPHY_TOP_DIR)/.15_final
	@mkdir -p $(dir $(LPHY_TOP_ROUTED_IMAGE))
	$(call lphy_top_image,$(LPHY_TOP_DIR)/final.def,$(LPHY_TOP_DIR)/routed_full.png,$(LPHY_TOP_DIR)/image_routed.log,\
		480,$(LPHY_TOP_ROUTED_IMAGE))
	@test $$(stat -c %s $(LPHY_TOP_ROUTED_IMAGE)) -lt 204800 || { echo "$(LPHY_TOP_ROUTED_IMAGE) is over 200 kB"; exit 1; }

.PHONY: synth-lphy_top views-lane_pair floorplan-lphy_top place-lphy_top dplace-lphy_top image-lphy_top image-lphy_top-routed
synth-lphy_top: $(LPHY_TOP_DIR)/synth/.stamp
views-lane_pair: $(LANE_PAIR_VIEWS)/.stamp
floorplan-lphy_top: $(LPHY_TOP_DIR)/.5_scan_swap
place-lphy_top: $(LPHY_TOP_DIR)/.6_global_place
dplace-lphy_top: $(LPHY_TOP_DIR)/.10_detail_place

.PHONY: cts-lphy_top groute-lphy_top route-lphy_top final-lphy_top
cts-lphy_top: $(LPHY_TOP_DIR)/.11_cts
groute-lphy_top: $(LPHY_TOP_DIR)/.12_global_route
route-lphy_top: $(LPHY_TOP_DIR)/.13_detail_route
final-lphy_top: $(LPHY_TOP_DIR)/.gds

# The netlist after global placement and scan stitching, proved equal to the RTL
# in functional mode.
.PHONY: equiv-lane_pair stitch-lane_pair
stitch-lane_pair: $(LANE_PAIR_DIR)/.8_scan_stitch
equiv-lane_pair: $(LANE_PAIR_DIR)/.8_scan_stitch
	$(call prove_netlist,lane_pair,$(LANE_PAIR_FILES),$(LANE_PAIR_DIR)/8_scan_stitch.v,\
		$(LANE_PAIR_DIR)/synth/stages,$(LANE_PAIR_DIR)/equiv,$(SLOW_LIBS) $(MACRO_LIBS))
