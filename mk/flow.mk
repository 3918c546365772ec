# TOOLS
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Run-time copies of the kit's Liberty files, unpacked for Yosys and ABC.
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := build/lib
FLOW_VTS := LVT RVT SLVT

std_libs = $(foreach vt,$(2),\
  asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
kit_files = $(foreach name,$(1),$(firstword $(wildcard $(KIT_LIB_DIR)/$(name).gz $(KIT_LIB_DIR)/$(name)) $(KIT_LIB_DIR)/$(name)))

MACRO_LIB_NAMES := fakeram7_128x64.lib fakeregfile_128x64.lib
SYNTH_LIB_NAMES := $(call std_libs,SS,LVT)
SLOW_LIB_NAMES := $(call std_libs,SS,$(FLOW_VTS))
FAST_LIB_NAMES := $(call std_libs,FF,$(FLOW_VTS))
TYPICAL_LIB_NAMES := $(call std_libs,TT,$(FLOW_VTS))

SYNTH_LIBS := $(addprefix $(LIB_DIR)/,$(SYNTH_LIB_NAMES))
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLOW_LIBS := $(addprefix $(LIB_DIR)/,$(SLOW_LIB_NAMES))
FAST_LIBS := $(addprefix $(LIB_DIR)/,$(FAST_LIB_NAMES))
TYPICAL_LIBS := $(addprefix $(LIB_DIR)/,$(TYPICAL_LIB_NAMES))
MACRO_LIBS := $(addprefix $(LIB_DIR)/,$(MACRO_LIB_NAMES))
KIT_LIBS := $(call kit_files,$(SLOW_LIB_NAMES) $(FAST_LIB_NAMES) $(TYPICAL_LIB_NAMES) $(MACRO_LIB_NAMES))
DONT_USE := $(LIB_DIR)/dont_use.txt

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part && mv $@.part $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(DONT_USE): flow/dont_use.py flow/liberty.py $(SLOW_LIBS)
	$(PYTHON) flow/dont_use.py $@ $(SLOW_LIBS)

.PHONY: libs
libs: $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS) $(MACRO_LIBS) $(DONT_USE)

# LAYOUT VIEWS
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STD_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STD_LEFS_ALL := $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)

export PLATFORM_DIR LIB_DIR THREADS DONT_USE TECH_LEF STD_LEFS MACRO_LEFS
export SYNTH_LIBS SYNTH_DFF_LIB SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS

# DESIGN INPUTS
# The lane reads its own files, listed in its design description, so that a change to the top's units leaves it alone.
RTL := $(sort $(wildcard rtl/*.sv))
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
pfu_lane_RTL := $(call design_files,pfu_lane)
obelisk_pfu_RTL := $(RTL)
FLOW_COMMON := flow/load.tcl $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl
LANE := pfu_lane
TOP := obelisk_pfu

# The lane's abstract and timing views for the top come from this stage of the lane, in a folder of their own. The
# final stage's views are the ones that sign-off reads; an earlier stage's let the top start before the lane is routed.
LANE_VIEW_STAGE ?= 6_final
STAGE ?= 3_place
LANE_VIEW_DIR = build/$(LANE)/views/$(LANE_VIEW_STAGE)
LANE_VIEWS = $(addprefix $(LANE_VIEW_DIR)/$(LANE).,lef slow.lib typical.lib fast.lib)

# SDC: the committed flow constraints, else a scratch file kept under build/
level_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc) build/$(1)/scratch.sdc)
level_sdc_files = $(if $(wildcard constraints/$(1).flow.sdc),$(sort $(wildcard constraints/$(1).*.sdc)),build/$(1)/scratch.sdc)

.PHONY: FORCE
FORCE:

# STAGES OF ONE LEVEL
# Each stage depends on a stamp that changes only with the contents of its inputs.
# $(1): level, $(2): short target name, $(3): extra inputs of the floorplan and later stages
define level_rules
$(1)_SDC := $$(call level_sdc,$(1))
$(1)_SDC_FILES := $$(call level_sdc_files,$(1))
$(1)_RUN = LEVEL=$(1) SYNTH_FILES="$$($(1)_RTL)" SDC_FILE=$$($(1)_SDC) EXTRA_LEFS="$(filter %.lef,$(3))" EXTRA_LIBS="$(filter %.lib,$(3))"
$(1)_OPENROAD = $$($(1)_RUN) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

build/$(1)/1_synth.stamp: FORCE $$($(1)_RTL) flow/synth.tcl flow/$(1)/settings.tcl $(DONT_USE) $(call kit_files,$(SYNTH_LIB_NAMES) $(MACRO_LIB_NAMES))
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp $(SYNTH_LIBS) $(MACRO_LIBS)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$$($(1)_RUN) $(YOSYS) -c flow/synth.tcl > build/$(1)/logs/1_synth.log 2>&1 || (tail -30 build/$(1)/logs/1_synth.log; exit 1)
	$(PYTHON) flow/count_banned.py $$@ $(SLOW_LIBS) --report build/$(1)/reports/1_synth.banned.txt

build/$(1)/2_1_floorplan.stamp: FORCE build/$(1)/1_synth.v flow/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $(STD_LEFS_ALL) $(DONT_USE) $$($(1)_SDC_FILES) $(3)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/2_1_floorplan.odb: build/$(1)/2_1_floorplan.stamp $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
	$$($(1)_OPENROAD) flow/floorplan.tcl > build/$(1)/logs/2_1_floorplan.log 2>&1 || (tail -30 build/$(1)/logs/2_1_floorplan.log; exit 1)

build/$(1)/2_2_pdn.stamp: FORCE build/$(1)/2_1_floorplan.odb flow/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/settings.tcl $(FLOW_COMMON)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/2_2_pdn.odb: build/$(1)/2_2_pdn.stamp
	$$($(1)_OPENROAD) flow/pdn.tcl > build/$(1)/logs/2_2_pdn.log 2>&1 || (tail -30 build/$(1)/logs/2_2_pdn.log; exit 1)

build/$(1)/3_place.stamp: FORCE build/$(1)/2_2_pdn.odb flow/place.tcl flow/scan/scan.tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $(DONT_USE) $$($(1)_SDC_FILES) $(3)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/3_place.odb: build/$(1)/3_place.stamp
	$$($(1)_OPENROAD) flow/place.tcl > build/$(1)/logs/3_place.log 2>&1 || (tail -30 build/$(1)/logs/3_place.log; exit 1)

# Reports of any saved stage, without rebuilding it: make report-lane STAGE=3_place
.PHONY: report-$(2)
report-$(2):
	STAGE=$$(STAGE) $$($(1)_OPENROAD) flow/report.tcl > build/$(1)/logs/report.$$(STAGE).log 2>&1 || (tail -30 build/$(1)/logs/report.$$(STAGE).log; exit 1)
	cat build/$(1)/reports/$$(STAGE).timing.txt

.PHONY: congestion-$(2)
congestion-$(2):
	STAGE=$$(STAGE) MIN_ROUTING_LAYER=$$(shell grep '^set min_signal_layer' flow/$(1)/settings.tcl | cut -d' ' -f3) \
	  MAX_ROUTING_LAYER=$$(shell grep '^set max_signal_layer' flow/$(1)/settings.tcl | cut -d' ' -f3) \
	  MIN_CLK_ROUTING_LAYER=$$(shell grep '^set min_clock_layer' flow/$(1)/settings.tcl | cut -d' ' -f3) \
	  $$($(1)_OPENROAD) flow/congestion.tcl > build/$(1)/logs/congestion.$$(STAGE).log 2>&1 || (tail -30 build/$(1)/logs/congestion.$$(STAGE).log; exit 1)
	grep -A12 'Final congestion report' build/$(1)/logs/congestion.$$(STAGE).log

.PHONY: synth-$(2) floorplan-$(2) pdn-$(2) place-$(2) clean-$(2)
synth-$(2): build/$(1)/1_synth.v
floorplan-$(2): build/$(1)/2_1_floorplan.odb
pdn-$(2): build/$(1)/2_2_pdn.odb
place-$(2): build/$(1)/3_place.odb
clean-$(2):
	rm -rf build/$(1)
endef

$(eval $(call level_rules,$(LANE),lane,))
$(eval $(call level_rules,$(TOP),top,$(LANE_VIEWS) flow/$(TOP)/south_pins.txt))

# South pin order of the top, committed with its generator
flow/$(TOP)/south_pins.txt: flow/$(TOP)/pin_order.py
	$(PYTHON) $< $@

# LANE VIEWS FOR THE TOP
# Abstract LEF and one Liberty view a corner, each corner in a session of its own. The final stage is timed with the
# flow's extraction, an earlier one with its own estimate. Each Liberty view is write_timing_model's with its setup and
# hold values made tables over the input's and the clock pin's slew (flow/view_checks.tcl, flow/view_tables.py).
VIEW_SCRIPTS := flow/views.tcl flow/view_checks.tcl flow/view_tables.py
# $(1): view folder; writes each corner's view from its model and check margins
view_tables = for view in slow typical fast; do \
	  $(PYTHON) flow/view_tables.py $(1)/$(LANE).$$view.model.lib $(1)/$(LANE).$$view.checks.tsv $(1)/$(LANE).$$view.lib \
	    || exit 1; \
	done
lane_view_inputs = build/$(LANE)/$(1).odb $(if $(filter 6_final,$(1)),build/$(LANE)/6_final.spef)

$(LANE_VIEW_DIR)/views.stamp: FORCE $(call lane_view_inputs,$(LANE_VIEW_STAGE)) $(VIEW_SCRIPTS) $(FLOW_COMMON) $($(LANE)_SDC_FILES)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(LANE_VIEWS) &: $(LANE_VIEW_DIR)/views.stamp $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p build/$(LANE)/logs
	for view in lef slow typical fast; do \
	  VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_DIR=$(LANE_VIEW_DIR) VIEW=$$view $($(LANE)_OPENROAD) flow/views.tcl \
	    > build/$(LANE)/logs/views.$(LANE_VIEW_STAGE).$$view.log 2>&1 \
	    || { tail -30 build/$(LANE)/logs/views.$(LANE_VIEW_STAGE).$$view.log; exit 1; }; \
	done
	$(call view_tables,$(LANE_VIEW_DIR))

.PHONY: lane-views
lane-views: $(LANE_VIEWS)
