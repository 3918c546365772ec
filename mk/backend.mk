# BACK END: CLOCK TREE, ROUTING, FINAL DATABASE AND THE LANE'S VIEWS
# This file is read ahead of mk/flow.mk, so the rules below name that file's variables only in recipes, or in
# prerequisites under second expansion.
.SECONDEXPANSION:

LANE_THREADS ?= 4
TOP_THREADS ?= 8
# Detailed routing takes most of a level's time and is run on eight threads at both levels.
ROUTE_THREADS ?= 8
BACKEND_COMMON := flow/backend.tcl
# The lane's abstract and timing views, read by every stage of the top. LANE_VIEWS is set in mk/flow.mk, so it is
# named here under second expansion only.
obelisk_pfu_BLOCK_VIEWS = $(LANE_VIEWS)


# $(1): level, $(2): short target name, $(3): threads, $(4): extra inputs of the final stage
define backend_rules
$(1)_BACKEND = $$($(1)_RUN) $$(OPENROAD) -no_init -no_splash -exit -threads $(3)
$(1)_ROUTE = $$($(1)_RUN) $$(OPENROAD) -no_init -no_splash -exit -threads $$(ROUTE_THREADS)
# A level's own clock scripts (the top's trunk) count where they exist.
$(1)_BACKEND_INPUTS = $(BACKEND_COMMON) $$(FLOW_COMMON) flow/$(1)/settings.tcl flow/$(1)/backend.tcl $$(wildcard constraints/$(1).*.sdc) \
  $$(wildcard flow/$(1)/clock*.tcl)

build/$(1)/4_cts.stamp: FORCE build/$(1)/3_place.odb flow/cts.tcl flow/scan/restitch.tcl $$$$($(1)_BACKEND_INPUTS) \
  $$$$($(1)_BLOCK_VIEWS)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

# A level that repairs the tree's timing in a session of its own (cts_repair separate) does so in the second
# session. For any other level that session does nothing.
build/$(1)/4_cts.odb: build/$(1)/4_cts.stamp
	$$($(1)_BACKEND) flow/cts.tcl > build/$(1)/logs/4_cts.log 2>&1 || (tail -30 build/$(1)/logs/4_cts.log; exit 1)
	CTS_STEP=repair $$($(1)_BACKEND) flow/cts.tcl > build/$(1)/logs/4_cts_repair.log 2>&1 \
	  || (tail -30 build/$(1)/logs/4_cts_repair.log; exit 1)

build/$(1)/5_1_grt.stamp: FORCE build/$(1)/4_cts.odb flow/route.tcl $$$$($(1)_BACKEND_INPUTS) $$$$($(1)_BLOCK_VIEWS)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

# A level that repairs after the global route in a session of its own (grt_repair separate) does so in the second
# session. For any other level that session does nothing.
build/$(1)/5_1_grt.odb: build/$(1)/5_1_grt.stamp
	ROUTE_STEP=global $$($(1)_BACKEND) flow/route.tcl > build/$(1)/logs/5_1_grt.log 2>&1 \
	  || (tail -30 build/$(1)/logs/5_1_grt.log; exit 1)
	ROUTE_STEP=repair $$($(1)_BACKEND) flow/route.tcl > build/$(1)/logs/5_1_grt_repair.log 2>&1 \
	  || (tail -30 build/$(1)/logs/5_1_grt_repair.log; exit 1)

build/$(1)/5_2_route.stamp: FORCE build/$(1)/5_1_grt.odb flow/route.tcl $$$$($(1)_BACKEND_INPUTS) $$$$($(1)_BLOCK_VIEWS)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/5_2_route.odb: build/$(1)/5_2_route.stamp
	ROUTE_STEP=detailed $$($(1)_ROUTE) flow/route.tcl > build/$(1)/logs/5_2_route.log 2>&1 \
	  || (tail -30 build/$(1)/logs/5_2_route.log; exit 1)

build/$(1)/5_2_route.spef: build/$(1)/5_2_route.odb flow/extract.tcl flow/names.tcl
	STAGE=5_2_route $$($(1)_BACKEND) flow/extract.tcl > build/$(1)/logs/5_2_route.extract.log 2>&1 \
	  || (tail -30 build/$(1)/logs/5_2_route.extract.log; exit 1)

build/$(1)/5_3_fix.stamp: FORCE build/$(1)/5_2_route.odb build/$(1)/5_2_route.spef flow/fix.tcl flow/names.tcl flow/fix_loop.sh flow/route_stop.tcl \
  $$$$(wildcard flow/$(1)/fix_unwire.txt) $$$$($(1)_BACKEND_INPUTS) $$$$($(1)_BLOCK_VIEWS)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/5_3_fix.odb: build/$(1)/5_3_fix.stamp
	flow/fix_loop.sh build/$(1)/logs/5_3_fix.log build/$(1)/5_3_fix.unwire env $$($(1)_ROUTE) flow/fix.tcl

build/$(1)/6_final.stamp: FORCE build/$(1)/$$($(1)_FINISH_FROM).odb flow/finish.tcl flow/names.tcl flow/stream_gds.py flow/layout_image.py \
  $$$$($(1)_BACKEND_INPUTS) $$$$($(1)_BLOCK_VIEWS) $(4)
	@flow/stamp.sh $$@ $$(filter-out FORCE,$$^)

build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.def build/$(1)/6_final.spef &: build/$(1)/6_final.stamp
	FINISH_FROM=$$($(1)_FINISH_FROM) $$($(1)_BACKEND) flow/finish.tcl > build/$(1)/logs/6_final.log 2>&1 || (tail -30 build/$(1)/logs/6_final.log; exit 1)

.PHONY: cts-$(2) grt-$(2) route-$(2) fix-$(2) final-$(2)
cts-$(2): build/$(1)/4_cts.odb
grt-$(2): build/$(1)/5_1_grt.odb
route-$(2): build/$(1)/5_2_route.odb
fix-$(2): build/$(1)/5_3_fix.odb
final-$(2): build/$(1)/6_final.gds
endef

# The stage that the final stage reads: the top has a closure stage after its repair stage, the lane none.
pfu_lane_FINISH_FROM := 5_3_fix
obelisk_pfu_FINISH_FROM := 5_4_close

$(eval $(call backend_rules,pfu_lane,lane,$(LANE_THREADS),))
$(eval $(call backend_rules,obelisk_pfu,top,$(TOP_THREADS),build/pfu_lane/6_final.gds))

# CLOSURE STAGE OF THE TOP
# The last misses after the repair stage are fixed by a scripted ECO on the routed database (flow/close.tcl) in two
# rounds, each its edits and their route and the route's extraction in a session of its own, then threshold-voltage
# swaps for setup. The first round puts delay cells at the hold misses, sizes drivers or puts in repeaters for slew,
# and moves far clock leaves; the second, on the first's route, repairs the slew that is left, sizes down the delay
# cells that a moved leaf no longer needs, and then repairs hold, so that its edits do not leave hold misses behind.
CLOSE_ROUND_1 := CLOSE_FROM=5_3_fix CLOSE_TO=5_4_close_route CLOSE_EDITS="hold slew leaf"
CLOSE_ROUND_2 := CLOSE_FROM=5_4_close_route CLOSE_TO=5_4_close_round2 CLOSE_EDITS="slew leaf trim hold"
build/obelisk_pfu/5_4_close.stamp: FORCE build/obelisk_pfu/5_3_fix.odb flow/close.tcl flow/close_markers.tcl flow/extract.tcl flow/names.tcl \
  flow/fix_loop.sh flow/route_stop.tcl $$(obelisk_pfu_BACKEND_INPUTS) $$(obelisk_pfu_BLOCK_VIEWS)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

build/obelisk_pfu/5_4_close.odb: build/obelisk_pfu/5_4_close.stamp
	flow/fix_loop.sh build/obelisk_pfu/logs/5_4_close_route.log build/obelisk_pfu/5_4_close.unwire \
	  env CLOSE_STEP=route $(CLOSE_ROUND_1) $(obelisk_pfu_ROUTE) flow/close.tcl
	CLOSE_TO=5_4_close_route FIX_LOG=build/obelisk_pfu/logs/5_4_close_route.markers.log $(obelisk_pfu_ROUTE) flow/close_markers.tcl \
	  > build/obelisk_pfu/logs/5_4_close_route.markers.log 2>&1 || (tail -30 build/obelisk_pfu/logs/5_4_close_route.markers.log; exit 1)
	STAGE=5_4_close_route $(obelisk_pfu_BACKEND) flow/extract.tcl > build/obelisk_pfu/logs/5_4_close_route.extract.log 2>&1 \
	  || (tail -30 build/obelisk_pfu/logs/5_4_close_route.extract.log; exit 1)
	flow/fix_loop.sh build/obelisk_pfu/logs/5_4_close_round2.log build/obelisk_pfu/5_4_close_round2.unwire \
	  env CLOSE_STEP=route $(CLOSE_ROUND_2) $(obelisk_pfu_ROUTE) flow/close.tcl
	CLOSE_TO=5_4_close_round2 FIX_LOG=build/obelisk_pfu/logs/5_4_close_round2.markers.log $(obelisk_pfu_ROUTE) flow/close_markers.tcl \
	  > build/obelisk_pfu/logs/5_4_close_round2.markers.log 2>&1 || (tail -30 build/obelisk_pfu/logs/5_4_close_round2.markers.log; exit 1)
	STAGE=5_4_close_round2 $(obelisk_pfu_BACKEND) flow/extract.tcl > build/obelisk_pfu/logs/5_4_close_round2.extract.log 2>&1 \
	  || (tail -30 build/obelisk_pfu/logs/5_4_close_round2.extract.log; exit 1)
	CLOSE_STEP=swap CLOSE_FROM=5_4_close_round2 CLOSE_ROUTED=5_4_close_round2 $(obelisk_pfu_BACKEND) flow/close.tcl \
	  > build/obelisk_pfu/logs/5_4_close.log 2>&1 || (tail -30 build/obelisk_pfu/logs/5_4_close.log; exit 1)

.PHONY: close-top
close-top: build/obelisk_pfu/5_4_close.odb

# SIGN-OFF
# Every design that runs/signoff.csv records is built and judged: the lane (signoff/pfu_lane.toml), the lane's
# kit-update ECO on the lane's final database (signoff/pfu_lane_eco.toml) and the top over the lane's final views
# (signoff/obelisk_pfu.toml), which make checks follows. The lane and its final views come first, since both others
# start from them. The three branches then run under make -k, so that a failed build or sign-off of one leaves the
# others built and judged; with make -j they run side by side. A LANE_VIEW_STAGE of another stage stops the run.
# make signoff fails when any branch fails, and gives each sign-off's verdict line and the checks' exit status. Each sign-off runs on
# SIGNOFF_CORES cores (signoff run -j) with SIGNOFF_FLAGS (--record to write runs/signoff.csv), and the ECO on
# SIGNOFF_ECO_THREADS threads, the count that its records were run at (runs/R033).
SIGNOFF_CORES ?= 4
SIGNOFF_ECO_THREADS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_DIR := build/signoff/logs
SIGNOFF_BRANCHES := signoff-run-lane signoff-run-eco-lane signoff-run-top
# $(1): configuration, $(2): log name, $(3): extra arguments
signoff_run = @mkdir -p $(SIGNOFF_LOG_DIR) && rm -f $(SIGNOFF_LOG_DIR)/$(2).log && \
  $(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(3) 2>&1 | tee $(SIGNOFF_LOG_DIR)/$(2).log; \
  exit $${PIPESTATUS[0]}

.PHONY: signoff $(SIGNOFF_BRANCHES)
signoff: SHELL := /bin/bash
signoff:
	$(if $(filter-out 6_final,$(LANE_VIEW_STAGE)),$(error make signoff builds the top over the lane's final views, not those of $(LANE_VIEW_STAGE)))
	$(MAKE) final-lane
	$(MAKE) lane-views LANE_VIEW_STAGE=6_final
	@rm -rf $(SIGNOFF_LOG_DIR)
	@$(MAKE) -k LANE_VIEW_STAGE=6_final ECO_THREADS=$(SIGNOFF_ECO_THREADS) $(SIGNOFF_BRANCHES); status=$$?; \
	for name in pfu_lane pfu_lane_eco obelisk_pfu; do \
	  if [ -s $(SIGNOFF_LOG_DIR)/$$name.log ]; then \
	    echo "signoff: $$name: $$(grep -m1 '^SIGNOFF ' $(SIGNOFF_LOG_DIR)/$$name.log || echo 'no verdict line, see its log')"; \
	  else echo "signoff: $$name: not run, since its build failed (see above)"; fi; \
	done; \
	if [ -s $(SIGNOFF_LOG_DIR)/checks.log ]; then echo "signoff: make checks: $$(tail -1 $(SIGNOFF_LOG_DIR)/checks.log)"; \
	else echo "signoff: make checks: not run, since the top's build failed"; fi; \
	exit $$status

signoff-run-lane: SHELL := /bin/bash
signoff-run-lane: final-lane
	$(call signoff_run,signoff/pfu_lane.toml,pfu_lane,)

signoff-run-eco-lane: SHELL := /bin/bash
signoff-run-eco-lane: eco-lane eco-lane-views
	$(call signoff_run,signoff/pfu_lane_eco.toml,pfu_lane_eco,-D frozen=$(ECO_LANE_START))

# The project's checks read the top's sign-off (its parasitics and report), so they follow it, whatever its verdict.
signoff-run-top: SHELL := /bin/bash
signoff-run-top: final-top
	@mkdir -p $(SIGNOFF_LOG_DIR) && rm -f $(SIGNOFF_LOG_DIR)/obelisk_pfu.log $(SIGNOFF_LOG_DIR)/checks.log
	@$(SIGNOFF) run signoff/obelisk_pfu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/obelisk_pfu.log; \
	status=$${PIPESTATUS[0]}; \
	$(MAKE) checks 2>&1 | tee $(SIGNOFF_LOG_DIR)/checks.log; \
	checks=$${PIPESTATUS[0]}; \
	echo "checks: exit $$checks" >> $(SIGNOFF_LOG_DIR)/checks.log; \
	[ $$status -eq 0 ] && [ $$checks -eq 0 ]

# FIGURES OF THE TOP
# Cut-line count of the placement and a picture of the global route with its guides and overflow, for the run
# records. Nothing here feeds a stage.
TOP_FIGURES := build/obelisk_pfu/reports/3_place.cut_capacity.txt build/obelisk_pfu/reports/5_1_grt.png \
  build/obelisk_pfu/reports/5_1_grt.band.png

build/obelisk_pfu/reports/3_place.cut_capacity.txt: build/obelisk_pfu/3_place.odb scripts/cut_capacity.py \
  flow/obelisk_pfu/settings.tcl flow/obelisk_pfu/backend.tcl
	$(OPENROAD) -python -no_splash -exit scripts/cut_capacity.py $< > $@.part && mv $@.part $@

build/obelisk_pfu/reports/5_1_grt.def build/obelisk_pfu/reports/5_1_grt.guide &: build/obelisk_pfu/5_1_grt.odb \
  scripts/route_picture.tcl
	STAGE=5_1_grt $(obelisk_pfu_BACKEND) scripts/route_picture.tcl > build/obelisk_pfu/logs/route_picture.log 2>&1 \
	  || (tail -30 build/obelisk_pfu/logs/route_picture.log; exit 1)

# The band picture shows the strip and the pin band below lane 2, with the column channels either side (um).
BAND_WINDOW := 130,0,300,70
route_picture = $(PYTHON_EXE) scripts/route_picture.py $@ $(1) build/obelisk_pfu/reports/5_1_grt.def \
  build/obelisk_pfu/reports/5_1_grt.guide build/obelisk_pfu/reports/5_1_grt.repair_congestion.rpt $(2) \
  $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS) $(LANE_VIEW_DIR)/pfu_lane.lef

build/obelisk_pfu/reports/5_1_grt.png: build/obelisk_pfu/reports/5_1_grt.def scripts/route_picture.py scripts/layout_picture.py
	$(call route_picture,1000,)

build/obelisk_pfu/reports/5_1_grt.band.png: build/obelisk_pfu/reports/5_1_grt.def scripts/route_picture.py scripts/layout_picture.py
	$(call route_picture,1000,$(BAND_WINDOW))

.PHONY: figures-top
figures-top: $(TOP_FIGURES)
