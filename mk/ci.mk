SIGNOFF ?= signoff
CI_CORES ?= 4
CI_DIR := build/ci
CI_LEVELS := pfu_lane obelisk_pfu
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

LANE_PLACED := build/pfu_lane/3_place.odb
TOP_SYNTH := build/obelisk_pfu/1_synth.v
CHECK_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EXPECT_FAILURE := scripts/expect_failure.sh
FAULT_DIR := $(CI_DIR)/faults

.PHONY: ci ci-tools ci-signoff ci-model ci-place ci-early check-floorplan check-placed ci-faults check-floorplan-fault \
        check-placed-fault run-check-fault check-pin-lookup check-pin-lookup-fault

ci: ci-tools ci-signoff ci-model ci-place ci-early check-floorplan check-placed check-pin-lookup ci-faults

# TOOLS
# A tool that is missing fails CI here, before any check could read its absence as a pass.
CI_TOOLS = $(SIGNOFF) $(YOSYS) $(OPENROAD) verilator $(PYTHON)

ci-tools:
	@for tool in $(CI_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci-tools: $$tool is not on PATH"; exit 1; }; \
	done
	@$(PYTHON) -m pytest --version > /dev/null 2>&1 || { echo "ci-tools: $(PYTHON) has no pytest"; exit 1; }
	@test -d "$(PLATFORM_DIR)" || { echo "ci-tools: the ASAP7 platform is not at '$(PLATFORM_DIR)' (FLOW_HOME)"; exit 1; }

# SIGNOFF ON THE SOURCES
# One target a level, so that 'make -j' runs the two levels' mutants side by side.
CI_SIGNOFF_LEVELS := $(addprefix ci-signoff-,$(CI_LEVELS))
.PHONY: $(CI_SIGNOFF_LEVELS)

ci-signoff: $(CI_SIGNOFF_LEVELS)

$(CI_SIGNOFF_LEVELS): ci-signoff-%: ci-tools
	$(SIGNOFF) run signoff/$*.toml --only $(CI_SIGNOFF_CHECKS) -j $(CI_CORES) --out $(CI_DIR)/signoff/$*

# REFERENCE MODEL
# pytest exits 5 when it collects nothing, which is no pass here.
MODEL_TESTS ?= model

ci-model: ci-tools
	@$(PYTHON) -m pytest -q -p no:cacheprovider $(MODEL_TESTS); status=$$?; \
	if [ $$status -eq 5 ]; then echo "ci-model: pytest collected no test in $(MODEL_TESTS)"; fi; \
	exit $$status

# LANE THROUGH GLOBAL PLACEMENT
ci-place: ci-tools $(LANE_PLACED)

# CONSTRAINTS OF EVERY LEVEL
ci-early: ci-tools $(LANE_PLACED) $(TOP_SYNTH)
	$(SIGNOFF) run signoff/pfu_lane.toml --early $(LANE_PLACED) -j $(CI_CORES) --out $(CI_DIR)/early/pfu_lane
	$(SIGNOFF) run signoff/obelisk_pfu.toml --early $(TOP_SYNTH) -j $(CI_CORES) --out $(CI_DIR)/early/obelisk_pfu

# FLOORPLAN AND SCAN TARGETS
# The top is judged on its settings alone, since CI does not place it.
# A failing item passes only where the list of open items names it as CHECK/ITEM (scripts/run_check.py).
RUN_CHECK = $(PYTHON) scripts/run_check.py

check-floorplan: $(LANE_PLACED)
	$(RUN_CHECK) floorplan_pfu_lane -- $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py pfu_lane --odb $(LANE_PLACED)
	$(RUN_CHECK) floorplan_obelisk_pfu -- $(PYTHON) scripts/check_floorplan.py obelisk_pfu

# PLACED LANE
check-placed: $(LANE_PLACED) $(CHECK_LIBS)
	ODB=$(LANE_PLACED) SDC=constraints/pfu_lane.flow.sdc LIBS="$(CHECK_LIBS)" \
	  $(RUN_CHECK) placed_pfu_lane -- $(OPENROAD) -no_init -no_splash -exit scripts/check_placed.tcl

# PINS NAMED BY THE ROUTER
# The lane's pins without access point (flow/pfu_lane/fix_unwire.txt, as the router wrote them) are looked up in its
# placed database by the procedure that the repair stage, the closure stage and the ECO's route use
# (scripts/check_pin_lookup.tcl). The top's own list is looked up by make checks (mk/checks.mk).
PIN_LOOKUP = $(OPENROAD) -no_init -no_splash -exit scripts/check_pin_lookup.tcl

check-pin-lookup: $(LANE_PLACED)
	ODB=$(LANE_PLACED) PINS=flow/pfu_lane/fix_unwire.txt $(RUN_CHECK) pin_lookup_pfu_lane -- $(PIN_LOOKUP)

# FAULTS
# Each project check is fed one broken copy of its input and must fail on the item that the fault breaks.
ci-faults: check-floorplan-fault check-placed-fault run-check-fault check-pin-lookup-fault

FLOORPLAN_LANE = $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py pfu_lane
FLOORPLAN_TOP = $(PYTHON) scripts/check_floorplan.py obelisk_pfu

check-floorplan-fault: check-floorplan
	@mkdir -p $(FAULT_DIR)/floorplan
	sed 's/^set utilization .*/set utilization 0.60/' flow/pfu_lane/settings.tcl > $(FAULT_DIR)/floorplan/utilization.tcl
	$(EXPECT_FAILURE) settings/utilization $(FAULT_DIR)/floorplan/utilization.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/utilization.tcl
	sed 's/^set max_signal_layer .*/set max_signal_layer M6/' flow/pfu_lane/settings.tcl > $(FAULT_DIR)/floorplan/layer.tcl
	$(EXPECT_FAILURE) settings/max_signal_layer $(FAULT_DIR)/floorplan/layer.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/layer.tcl
	sed 's/^set scan_chains .*/set scan_chains {clk 3}/' flow/pfu_lane/settings.tcl > $(FAULT_DIR)/floorplan/chains.tcl
	$(EXPECT_FAILURE) settings/scan_chains $(FAULT_DIR)/floorplan/chains.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/chains.tcl
	sed 's/^set pin_layer .*/set pin_layer M4/' flow/pfu_lane/settings.tcl > $(FAULT_DIR)/floorplan/pin_layer.tcl
	$(EXPECT_FAILURE) settings/pin_layer $(FAULT_DIR)/floorplan/pin_layer.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/pin_layer.tcl
	sed 's/^set macro_halo .*/set macro_halo 0/' flow/pfu_lane/settings.tcl > $(FAULT_DIR)/floorplan/halo.tcl
	$(EXPECT_FAILURE) settings/macro_halo $(FAULT_DIR)/floorplan/halo.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/halo.tcl
	{ cat flow/pfu_lane/settings.tcl; echo 'if {1} { set place_density 0.9 }'; } > $(FAULT_DIR)/floorplan/unparsed.tcl
	$(EXPECT_FAILURE) settings/parse $(FAULT_DIR)/floorplan/unparsed.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/unparsed.tcl
	$(EXPECT_FAILURE) settings/read $(FAULT_DIR)/floorplan/missing.log \
	  $(FLOORPLAN_LANE) --settings $(FAULT_DIR)/floorplan/no_such_settings.tcl
	sed 's/^set channel .*/set channel 14.0/' flow/obelisk_pfu/settings.tcl > $(FAULT_DIR)/floorplan/channel.tcl
	$(EXPECT_FAILURE) settings/channel $(FAULT_DIR)/floorplan/channel.log \
	  $(FLOORPLAN_TOP) --settings $(FAULT_DIR)/floorplan/channel.tcl
	sed 's/^set scan_port_offset .*/set scan_port_offset 0/' flow/obelisk_pfu/settings.tcl > $(FAULT_DIR)/floorplan/offset.tcl
	$(EXPECT_FAILURE) settings/scan_port_offset $(FAULT_DIR)/floorplan/offset.log \
	  $(FLOORPLAN_TOP) --settings $(FAULT_DIR)/floorplan/offset.tcl
	@for fault in flip_bank:placed/bank_orientation move_pin:placed/pins move_clock_pin:placed/clock_pin unstitch:placed/chains \
	              crowd_macro:placed/keepouts drop_cells:placed/utilization; do \
	  kind=$${fault%%:*}; item=$${fault#*:}; \
	  $(OPENROAD) -python -exit -no_splash scripts/break_odb.py $$kind $(LANE_PLACED) $(FAULT_DIR)/floorplan/$$kind.odb \
	    > $(FAULT_DIR)/floorplan/$$kind.break.log 2>&1 || { cat $(FAULT_DIR)/floorplan/$$kind.break.log; exit 1; }; \
	  $(EXPECT_FAILURE) $$item $(FAULT_DIR)/floorplan/$$kind.log \
	    $(FLOORPLAN_LANE) --odb $(FAULT_DIR)/floorplan/$$kind.odb || exit 1; \
	done

# The SDC faults work on a copy of constraints/, since each mode file sources its level's common file beside it.
check-placed-fault: check-placed
	@rm -rf $(FAULT_DIR)/placed && mkdir -p $(FAULT_DIR)/placed/unmatched $(FAULT_DIR)/placed/unconstrained
	cp constraints/pfu_lane.*.sdc $(FAULT_DIR)/placed/unmatched/
	sed -i 's/{fill_valid /{fill_valid fill_ready /' $(FAULT_DIR)/placed/unmatched/pfu_lane.common.sdc
	ODB=$(LANE_PLACED) SDC=$(FAULT_DIR)/placed/unmatched/pfu_lane.flow.sdc LIBS="$(CHECK_LIBS)" \
	  $(EXPECT_FAILURE) sdc/matched $(FAULT_DIR)/placed/unmatched.log \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_placed.tcl
	cp constraints/pfu_lane.*.sdc $(FAULT_DIR)/placed/unconstrained/
	sed -i '/set_output_delay.*link_outputs/d' $(FAULT_DIR)/placed/unconstrained/pfu_lane.common.sdc
	ODB=$(LANE_PLACED) SDC=$(FAULT_DIR)/placed/unconstrained/pfu_lane.flow.sdc LIBS="$(CHECK_LIBS)" \
	  $(EXPECT_FAILURE) timing/check_setup $(FAULT_DIR)/placed/unconstrained.log \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_placed.tcl
	@for fault in overlap_macro:placement/macros drop_supply:grid/supply_pins; do \
	  kind=$${fault%%:*}; item=$${fault#*:}; \
	  $(OPENROAD) -python -exit -no_splash scripts/break_odb.py $$kind $(LANE_PLACED) $(FAULT_DIR)/placed/$$kind.odb \
	    > $(FAULT_DIR)/placed/$$kind.break.log 2>&1 || { cat $(FAULT_DIR)/placed/$$kind.break.log; exit 1; }; \
	  ODB=$(FAULT_DIR)/placed/$$kind.odb SDC=constraints/pfu_lane.flow.sdc LIBS="$(CHECK_LIBS)" \
	    $(EXPECT_FAILURE) $$item $(FAULT_DIR)/placed/$$kind.log \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_placed.tcl || exit 1; \
	done

# An unlisted failing item, a row whose item passes and a check that stops must each fail scripts/run_check.py.
run-check-fault: check-floorplan-fault
	@mkdir -p $(FAULT_DIR)/run_check
	: > $(FAULT_DIR)/run_check/empty
	echo "floorplan_pfu_lane/settings/pin_layer  a row whose item passes" > $(FAULT_DIR)/run_check/stale
	$(EXPECT_FAILURE) settings/utilization $(FAULT_DIR)/run_check/unlisted.log \
	  $(RUN_CHECK) --pending $(FAULT_DIR)/run_check/empty floorplan_pfu_lane -- \
	  $(PYTHON) scripts/check_floorplan.py pfu_lane --settings $(FAULT_DIR)/floorplan/utilization.tcl
	$(EXPECT_FAILURE) pending/settings/pin_layer $(FAULT_DIR)/run_check/stale.log \
	  $(RUN_CHECK) --pending $(FAULT_DIR)/run_check/stale floorplan_pfu_lane -- $(PYTHON) scripts/check_floorplan.py pfu_lane
	$(EXPECT_FAILURE) run $(FAULT_DIR)/run_check/stopped.log \
	  $(RUN_CHECK) --pending $(FAULT_DIR)/run_check/empty floorplan_pfu_lane -- $(PYTHON) scripts/no_such_check.py

# A pin that the database lacks, an empty list, and a pin_net or a marker_net that looks up the name only without its
# escapes must each fail the pin check.
check-pin-lookup-fault: check-pin-lookup
	@mkdir -p $(FAULT_DIR)/pin_lookup
	{ cat flow/pfu_lane/fix_unwire.txt; echo 'u_index_buffer.entry_data\[9999\]_reg/SE'; } > $(FAULT_DIR)/pin_lookup/absent.txt
	ODB=$(LANE_PLACED) PINS=$(FAULT_DIR)/pin_lookup/absent.txt $(EXPECT_FAILURE) lookup $(FAULT_DIR)/pin_lookup/absent.log $(PIN_LOOKUP)
	echo '# no pin' > $(FAULT_DIR)/pin_lookup/empty.txt
	ODB=$(LANE_PLACED) PINS=$(FAULT_DIR)/pin_lookup/empty.txt $(EXPECT_FAILURE) list $(FAULT_DIR)/pin_lookup/empty.log $(PIN_LOOKUP)
	sed 's/set iterm \[\$$block findITerm \$$pin\]/set iterm NULL/' flow/route_stop.tcl > $(FAULT_DIR)/pin_lookup/route_stop.tcl
	! cmp -s flow/route_stop.tcl $(FAULT_DIR)/pin_lookup/route_stop.tcl
	ODB=$(LANE_PLACED) PINS=flow/pfu_lane/fix_unwire.txt ROUTE_STOP=$(FAULT_DIR)/pin_lookup/route_stop.tcl \
	  $(EXPECT_FAILURE) lookup $(FAULT_DIR)/pin_lookup/unescaped.log $(PIN_LOOKUP)
	sed 's/set net \[\$$block findNet \$$name\]/set net NULL/' flow/route_stop.tcl > $(FAULT_DIR)/pin_lookup/marker_net.tcl
	! cmp -s flow/route_stop.tcl $(FAULT_DIR)/pin_lookup/marker_net.tcl
	ODB=$(LANE_PLACED) PINS=flow/pfu_lane/fix_unwire.txt ROUTE_STOP=$(FAULT_DIR)/pin_lookup/marker_net.tcl \
	  $(EXPECT_FAILURE) net $(FAULT_DIR)/pin_lookup/marker_net.log $(PIN_LOOKUP)
