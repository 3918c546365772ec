# KIT UPDATE BY ECO
# This file is read ahead of mk/flow.mk, so that file's variables appear here only in recipes, or in prerequisites
# under second expansion (set in mk/backend.mk). Nothing here writes into a frozen stage's folder.

ECO_KIT := build/eco/kit
ECO_PLATFORM := $(abspath $(ECO_KIT))/platform
ECO_KIT_FILES := $(addprefix $(ECO_KIT)/,dont_use.txt banned.txt replacements.json platform/setRC.tcl \
  platform/rcx_patterns.rules)
ECO_THREADS ?= 2

# Frozen routed database of each level: a folder holding its 6_final.odb, .spef and .def
ECO_LANE_START ?= build/pfu_lane
ECO_TOP_START ?= build/obelisk_pfu

# UPDATED KIT
# Run-time files only: the don't-use list with the banned cells, the allowed cells that can replace each banned one,
# and a platform folder whose layer RC settings and extraction rules carry the new wire capacitance. The flow's own
# list is written again here by its generator, so that no frozen stage's file is a prerequisite.
$(ECO_KIT)/kit.stamp: FORCE eco/kit_update.py flow/dont_use.py flow/liberty.py flow/count_banned.py $$(SLOW_LIBS) \
  $$(PLATFORM_DIR)/setRC.tcl $$(PLATFORM_DIR)/rcx_patterns.rules
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_KIT_FILES) &: $(ECO_KIT)/kit.stamp
	$(PYTHON) flow/dont_use.py $(ECO_KIT)/flow_dont_use.txt $(SLOW_LIBS)
	$(PYTHON) eco/kit_update.py $(ECO_KIT) --platform $(PLATFORM_DIR) --flow-dont-use $(ECO_KIT)/flow_dont_use.txt \
	  $(SLOW_LIBS) > $(ECO_KIT)/kit_update.log || (cat $(ECO_KIT)/kit_update.log; exit 1)
	tail -2 $(ECO_KIT)/kit_update.log

.PHONY: eco-kit
eco-kit: $(ECO_KIT_FILES)

# STAGES OF THE FLOW ON AN ECO DATABASE
# The flow's final stage and views run unchanged on the ECO's database, in a folder that links the repository's flow
# and constraints and the build's libraries, with the updated kit: there, build/LEVEL holds the ECO's database and the
# stage writes its outputs beside it. $(1): folder, $(2): level
eco_tree = mkdir -p $(1)/build/$(2)/reports $(1)/build/$(2)/logs && ln -sfn $(CURDIR)/flow $(1)/flow \
  && ln -sfn $(CURDIR)/constraints $(1)/constraints && ln -sfn $(abspath $(LIB_DIR)) $(1)/build/lib
eco_env = PLATFORM_DIR=$(ECO_PLATFORM) DONT_USE=$(abspath $(ECO_KIT))/dont_use.txt

# ECO OF ONE LEVEL
# From the frozen routed database: its timing under the updated kit and an instance table (start.tcl), the choice of
# replacement cells (plan.py), the replacement with electrical and hold repair (eco.tcl), the detailed route of the
# opened nets (route.tcl), setup repair by threshold-voltage swaps found on the route's extraction (polish.tcl) and
# made on the routed database (swap.tcl), then the flow's final stage.
# $(1): level, $(2): short name, $(3): frozen folder, $(4): environment of the level's tools, $(5): extra inputs of the
# final stage
define eco_rules
$(1)_ECO_DIR := build/eco/$(1)
$(1)_ECO_FINAL := build/eco/$(1)/final/build/$(1)
$(1)_ECO_ENV = $(4) $$(eco_env) ECO_KIT=$(abspath $(ECO_KIT)) ECO_DIR=$$(abspath $$($(1)_ECO_DIR)) \
  ECO_START=$(abspath $(3))
$(1)_ECO_OPENROAD = $$($(1)_ECO_ENV) $$(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS)

# The frozen database is an input of the stamp, not a prerequisite, so that make never rebuilds a frozen stage here.
$$($(1)_ECO_DIR)/start.stamp: FORCE eco/start.tcl eco/common.tcl $(ECO_KIT_FILES) $$$$($(1)_BACKEND_INPUTS) $(5)
	@flow/stamp.sh $$@ $(3)/6_final.odb $(3)/6_final.spef $(3)/6_final.def $$(filter-out FORCE,$$^)

$$($(1)_ECO_DIR)/instances.tsv $$($(1)_ECO_DIR)/eco_0_start.spef &: $$($(1)_ECO_DIR)/start.stamp
	@mkdir -p $$($(1)_ECO_DIR)/logs
	$$($(1)_ECO_OPENROAD) eco/start.tcl > $$($(1)_ECO_DIR)/logs/start.log 2>&1 \
	  || (tail -30 $$($(1)_ECO_DIR)/logs/start.log; exit 1)

$$($(1)_ECO_DIR)/plan.tcl: $$($(1)_ECO_DIR)/instances.tsv eco/plan.py eco/kit_update.py $(ECO_KIT)/replacements.json
	$$(PYTHON) eco/plan.py $$< $(ECO_KIT)/replacements.json $$@ $$(SLOW_LIBS) | tee $$($(1)_ECO_DIR)/logs/plan.log

$$($(1)_ECO_DIR)/eco_placed.odb: $$($(1)_ECO_DIR)/plan.tcl eco/eco.tcl eco/common.tcl eco/crossing.py
	$$($(1)_ECO_OPENROAD) eco/eco.tcl > $$($(1)_ECO_DIR)/logs/eco.log 2>&1 \
	  || (tail -30 $$($(1)_ECO_DIR)/logs/eco.log; exit 1)

# The route stops on a pin without access point, or on a marker at a net that kept its frozen wires, with status 3,
# and flow/fix_loop.sh starts it again with that pin's net or those nets unwired, as in the repair stage.
$$($(1)_ECO_DIR)/eco_routed.odb: $$($(1)_ECO_DIR)/eco_placed.odb eco/route.tcl eco/common.tcl flow/fix_loop.sh \
  flow/route_stop.tcl $(wildcard flow/$(1)/fix_unwire.txt)
	flow/fix_loop.sh $$($(1)_ECO_DIR)/logs/route.log $$($(1)_ECO_DIR)/eco_route.unwire env \
	  UNWIRE_FILE=$$(abspath $$($(1)_ECO_DIR))/eco_route.unwire ECO_ROUTE_SCOPE=$$($(1)_ECO_ROUTE_SCOPE) \
	  $$($(1)_ECO_OPENROAD) eco/route.tcl

$$($(1)_ECO_DIR)/vt_swaps.txt: $$($(1)_ECO_DIR)/eco_routed.odb eco/polish.tcl eco/common.tcl
	$$($(1)_ECO_OPENROAD) eco/polish.tcl > $$($(1)_ECO_DIR)/logs/polish.log 2>&1 \
	  || (tail -30 $$($(1)_ECO_DIR)/logs/polish.log; exit 1)

$$($(1)_ECO_FINAL)/5_2_route.odb: $$($(1)_ECO_DIR)/vt_swaps.txt eco/swap.tcl
	$$($(1)_ECO_OPENROAD) eco/swap.tcl > $$($(1)_ECO_DIR)/logs/swap.log 2>&1 \
	  || (tail -30 $$($(1)_ECO_DIR)/logs/swap.log; exit 1)

# CLOSURE STAGE
# The ECO's route lengthened nets that its repair at placement had met: the lane's first ECO database held 129 pins
# over the slew limit at SS, and its repair had left none on the placement's estimate (runs/R028). The flow's repair
# stage (flow/fix.tcl), run there first, took one drive step a pin and left 59 pins over on the route's extraction,
# and its route of 715 nets had not converged after three passes (runs/R029). The flow's closure stage
# (flow/close.tcl) runs instead on the routed ECO in the final folder, with the updated kit: the route's extraction
# with the updated rules, a drive or a buffer for each net over the slew limit, delay cells at hold misses and the
# route of what it touched, the extraction of that route, then threshold-voltage swaps for setup.
$$($(1)_ECO_FINAL)/5_2_route.spef: $$($(1)_ECO_FINAL)/5_2_route.odb flow/extract.tcl flow/names.tcl
	$$(call eco_tree,$$($(1)_ECO_DIR)/final,$(1))
	cd $$($(1)_ECO_DIR)/final && STAGE=5_2_route $$($(1)_ECO_OPENROAD) flow/extract.tcl \
	  > build/$(1)/logs/5_2_route.extract.log 2>&1 || (tail -30 build/$(1)/logs/5_2_route.extract.log; exit 1)

$$($(1)_ECO_FINAL)/5_4_close.odb: $$($(1)_ECO_FINAL)/5_2_route.spef flow/close.tcl flow/close_markers.tcl flow/extract.tcl \
  flow/names.tcl flow/fix_loop.sh flow/route_stop.tcl
	cd $$($(1)_ECO_DIR)/final && flow/fix_loop.sh build/$(1)/logs/5_4_close_route.log build/$(1)/5_4_close.unwire \
	  env CLOSE_STEP=route CLOSE_FROM=5_2_route CLOSE_ROUTE_SCOPE=$$($(1)_CLOSE_ROUTE_SCOPE) $$($(1)_ECO_OPENROAD) flow/close.tcl
	cd $$($(1)_ECO_DIR)/final && FIX_LOG=build/$(1)/logs/5_4_close_markers.log $$($(1)_ECO_OPENROAD) flow/close_markers.tcl \
	  > build/$(1)/logs/5_4_close_markers.log 2>&1 || (tail -30 build/$(1)/logs/5_4_close_markers.log; exit 1)
	cd $$($(1)_ECO_DIR)/final && STAGE=5_4_close_route $$($(1)_ECO_OPENROAD) flow/extract.tcl \
	  > build/$(1)/logs/5_4_close_route.extract.log 2>&1 || (tail -30 build/$(1)/logs/5_4_close_route.extract.log; exit 1)
	cd $$($(1)_ECO_DIR)/final && CLOSE_STEP=swap CLOSE_FROM=5_2_route $$($(1)_ECO_OPENROAD) flow/close.tcl \
	  > build/$(1)/logs/5_4_close.log 2>&1 || (tail -30 build/$(1)/logs/5_4_close.log; exit 1)

$(addprefix $$($(1)_ECO_FINAL)/6_final.,odb def v spef gds) &: $$($(1)_ECO_FINAL)/5_4_close.odb flow/finish.tcl \
  flow/stream_gds.py flow/layout_image.py $(5)
	$$(call eco_tree,$$($(1)_ECO_DIR)/final,$(1))
	cd $$($(1)_ECO_DIR)/final && FINISH_FROM=5_4_close $$($(1)_ECO_OPENROAD) flow/finish.tcl > build/$(1)/logs/6_final.log 2>&1 \
	  || (tail -30 build/$(1)/logs/6_final.log; exit 1)

# RECORD
# Changes against the frozen layout, no macro moved, and no banned cell left (sign-off does not know the update).
$$($(1)_ECO_DIR)/reports/eco.txt: $$($(1)_ECO_FINAL)/6_final.def $$($(1)_ECO_FINAL)/6_final.v eco/count_changes.py \
  flow/count_banned.py
	$$(PYTHON) eco/count_changes.py $(3)/6_final.def $$($(1)_ECO_FINAL)/6_final.def --report $$@.part
	$$(PYTHON) flow/count_banned.py $$($(1)_ECO_FINAL)/6_final.v $$(SLOW_LIBS) --require-none \
	  --report $$($(1)_ECO_DIR)/reports/banned.txt
	cat $$($(1)_ECO_FINAL)/reports/6_final.timing.txt >> $$@.part
	mv $$@.part $$@

# VIEWS
# The flow's abstract and timing views of the ECO database, one session a view
$(addprefix $$($(1)_ECO_FINAL)/views/6_final/$(1).,lef slow.lib typical.lib fast.lib) &: \
  $$($(1)_ECO_FINAL)/6_final.odb $$($(1)_ECO_FINAL)/6_final.spef $$$$(VIEW_SCRIPTS)
	for view in lef slow typical fast; do \
	  (cd $$($(1)_ECO_DIR)/final && VIEW_STAGE=6_final VIEW_DIR=build/$(1)/views/6_final VIEW=$$$$view \
	    $$($(1)_ECO_OPENROAD) flow/views.tcl > build/$(1)/logs/views.$$$$view.log 2>&1) \
	    || { tail -30 $$($(1)_ECO_FINAL)/logs/views.$$$$view.log; exit 1; }; \
	done
	for view in slow typical fast; do \
	  $$(PYTHON) flow/view_tables.py $$($(1)_ECO_FINAL)/views/6_final/$(1).$$$$view.model.lib \
	    $$($(1)_ECO_FINAL)/views/6_final/$(1).$$$$view.checks.tsv $$($(1)_ECO_FINAL)/views/6_final/$(1).$$$$view.lib || exit 1; \
	done

.PHONY: eco-$(2) eco-$(2)-views signoff-eco-$(2)
eco-$(2): $$($(1)_ECO_DIR)/reports/eco.txt
eco-$(2)-views: $(addprefix $$($(1)_ECO_FINAL)/views/6_final/$(1).,lef slow.lib typical.lib fast.lib)

signoff-eco-$(2): eco-$(2) eco-$(2)-views
	$$(SIGNOFF) run signoff/$(1)_eco.toml -D frozen=$(3)
endef

# SCOPE OF THE ECO'S DETAILED ROUTES
# The lane's routes (eco/route.tcl, and the closure round in flow/close.tcl) take the wires off every signal net and
# route them all in their guides, of which only the changed nets' are new. With the frozen wires kept, its route took
# 14,451 s on six threads to one marker (R028) and its closure round 11,276 s to one M2 short that did not clear
# (R030); routed in full, R033's route took 4,750 s to two markers. The top's ECO keeps the frozen wires (opened,
# touched) until a run shows otherwise.
pfu_lane_ECO_ROUTE_SCOPE := all
pfu_lane_CLOSE_ROUTE_SCOPE := all
obelisk_pfu_ECO_ROUTE_SCOPE := opened
obelisk_pfu_CLOSE_ROUTE_SCOPE := touched

# The top's ECO reads the lane's ECO views and GDS, which its final stage finds as build/pfu_lane/6_final.gds.
ECO_LANE_VIEWS = $(addprefix build/eco/pfu_lane/final/build/pfu_lane/views/6_final/pfu_lane.,lef slow.lib typical.lib \
  fast.lib)
ECO_LANE_GDS = build/eco/pfu_lane/final/build/pfu_lane/6_final.gds

$(eval $(call eco_rules,pfu_lane,lane,$(ECO_LANE_START),$$(pfu_lane_RUN),))
$(eval $(call eco_rules,obelisk_pfu,top,$(ECO_TOP_START),$$(obelisk_pfu_RUN) \
  EXTRA_LEFS="$(abspath $(filter %.lef,$(ECO_LANE_VIEWS)))" EXTRA_LIBS="$(abspath $(filter %.lib,$(ECO_LANE_VIEWS)))", \
  $(ECO_LANE_VIEWS) build/eco/obelisk_pfu/final/build/pfu_lane/6_final.gds))

# The top's final stage streams the lane's layout from build/pfu_lane/6_final.gds of its own folder.
build/eco/obelisk_pfu/final/build/pfu_lane/6_final.gds: $(ECO_LANE_GDS)
	mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

.PHONY: eco
eco: eco-lane eco-top
