# PROJECT CHECKS
# They judge what the flow has built and never start the flow, so a level without its database fails them.
# Each runs under scripts/run_check.py, which passes a failing item only where signoff/pending lists it.
CHECK_DIR := build/checks
CHECK_FAULT_DIR := $(CHECK_DIR)/faults
CHECKS := check-flat-timing check-scan check-reset-x check-targets check-pin-lookup-top

.PHONY: checks checks-faults $(CHECKS)

checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# NETLISTS AND PARASITICS OF BOTH LEVELS
# A level with a final database is read from the flow's final netlist, with sign-off's extraction of each corner where
# a whole sign-off run has made it, else with the flow's own. A level that is only placed is written out here, with
# parasitics estimated from its placement and ideal clocks. Either way the files are copied under build/checks and
# replaced only when their contents change, so that no check names a file that would make the flow run.
final_db = $(wildcard build/$(1)/6_final.odb)
all_final = $(and $(call final_db,pfu_lane),$(call final_db,obelisk_pfu))
check_db = $(if $(call final_db,$(1)),build/$(1)/6_final.odb,build/$(1)/3_place.odb)
signoff_spef = $(wildcard build/signoff/$(1)/parasitics/$(2).spef)
final_spef = $(or $(call signoff_spef,$(1),$(2)),build/$(1)/6_final.spef)
level_source = $(1) $(if $(call final_db,$(1)),final with parasitics extracted by \
  $(if $(call signoff_spef,$(1),SS),sign-off at each corner,the flow),placed with parasitics estimated from placement)
check_netlist = $(CHECK_DIR)/netlists/$(1).v
check_spef = $(CHECK_DIR)/netlists/$(1).$(2).spef

# $(1): level, $(2): Liberty views of its blocks
define level_netlist
$(call check_netlist,$(1)): FORCE | libs
	@mkdir -p $$(@D)
ifneq ($(call final_db,$(1)),)
	cp build/$(1)/6_final.v $$@.new
	cp $(call final_spef,$(1),SS) $(call check_spef,$(1),SS).new
	cp $(call final_spef,$(1),FF) $(call check_spef,$(1),FF).new
else
	ODB=build/$(1)/3_place.odb LIBS="$$(SLOW_LIBS) $$(MACRO_LIBS) $(2)" NETLIST=$$@.new SPEF=$(call check_spef,$(1),SS).new \
	  $$(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/placed_parasitics.tcl > $(CHECK_DIR)/netlists/$(1).log 2>&1 \
	  || { grep -E '^(FAIL|\[ERROR)' $(CHECK_DIR)/netlists/$(1).log; tail -5 $(CHECK_DIR)/netlists/$(1).log; exit 1; }
	cp $(call check_spef,$(1),SS).new $(call check_spef,$(1),FF).new
endif
	@for file in $$@ $(call check_spef,$(1),SS) $(call check_spef,$(1),FF); do \
	  cmp -s $$$$file.new $$$$file && rm $$$$file.new || mv $$$$file.new $$$$file; \
	done

$(call check_spef,$(1),SS) $(call check_spef,$(1),FF): $(call check_netlist,$(1))
endef

$(eval $(call level_netlist,pfu_lane,))
# The top is written with the lane's final views, which sign-off reads too.
$(eval $(call level_netlist,obelisk_pfu,build/pfu_lane/views/6_final/pfu_lane.slow.lib))

# FLAT TIMING ACROSS THE HIERARCHY
FLAT_INPUTS = $(call check_netlist,obelisk_pfu) $(call check_netlist,pfu_lane) \
  $(call check_spef,obelisk_pfu,SS) $(call check_spef,obelisk_pfu,FF) $(call check_spef,pfu_lane,SS) $(call check_spef,pfu_lane,FF)
FLAT_PARASITICS = $(call level_source,obelisk_pfu), $(call level_source,pfu_lane), $(if $(all_final),propagated,ideal) clocks

# $(1): corners, $(2): func SDC, $(3) and $(4): lane SPEF at the slow and fast corners, $(5): output folder
flat_timing = env CORNERS="$(1)" SDC=$(2) LANE_SPEF_SLOW=$(3) LANE_SPEF_FAST=$(4) OUT=$(5) PARASITICS="$(FLAT_PARASITICS)" \
  CLOCK_TREE=$(if $(all_final),1,0) \
  TOP_NETLIST=$(call check_netlist,obelisk_pfu) LANE_NETLIST=$(call check_netlist,pfu_lane) \
  TOP_SPEF_SLOW=$(call check_spef,obelisk_pfu,SS) TOP_SPEF_FAST=$(call check_spef,obelisk_pfu,FF) \
  LANE_VIEW_SLOW=$(FLAT_LANE_VIEW).slow.lib LANE_VIEW_FAST=$(FLAT_LANE_VIEW).fast.lib \
  scripts/flat_timing.sh
# The port budgets are set over the lane's final timing views, which sign-off reads (scripts/port_budgets.tcl).
FLAT_LANE_VIEW = build/pfu_lane/views/6_final/pfu_lane
LANE_SPEF_SS = $(call check_spef,pfu_lane,SS)
LANE_SPEF_FF = $(call check_spef,pfu_lane,FF)

check-flat-timing: $(FLAT_INPUTS) | libs
	$(RUN_CHECK) flat_timing -- $(call flat_timing,slow fast,constraints/obelisk_pfu.func.sdc,$(LANE_SPEF_SS),$(LANE_SPEF_FF),$(CHECK_DIR)/flat_timing)

# SCAN SHIFT THROUGH EVERY CHAIN
# Cell models come from the kit's Liberty. Yosys leaves the clock gate out, so the project's own model stands in.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_BINARY := $(SCAN_DIR)/obj/Vscan_shift_tb
# A level with a final database was ordered again after its clock tree, so its chains are listed by that stage.
chain_report = build/$(1)/reports/$(if $(call final_db,$(1)),4_cts,3_place).scan_chains.txt
SCAN_CHAINS = $(call chain_report,pfu_lane) $(call chain_report,obelisk_pfu)
SCAN_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/physical_cells.v sim/fakeram7_128x64.sv sim/fakeregfile_128x64.sv

$(SCAN_DIR)/cells.v: | libs
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(SCAN_DIR)/cells.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# $(1): binary, $(2): netlists
scan_build = verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir $(dir $(1)) $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(2) tests/scan_shift_tb.sv \
  > $(dir $(1))build.log 2>&1 || { grep -m5 '%Error' $(dir $(1))build.log; tail -5 $(dir $(1))build.log; exit 1; }

$(SCAN_BINARY): $(SCAN_DIR)/cells.v $(SCAN_MODELS) tests/scan_shift_tb.sv $(call check_netlist,pfu_lane) $(call check_netlist,obelisk_pfu)
	@mkdir -p $(@D)
	$(call scan_build,$@,$(call check_netlist,pfu_lane) $(call check_netlist,obelisk_pfu))

# $(1): binary, $(2): log. The longest chain sets the number of shift cycles.
scan_run = rm -f $(2) && $(1) +cycles=$$(awk '/^chain / && $$6 > most {most = $$6} END {print most + 512}' $(SCAN_CHAINS)) \
  +log=$(2) > $(2:.log=.sim.log) 2>&1 || { tail -5 $(2:.log=.sim.log); exit 1; }
# $(1): lane chain list, $(2): log
scan_judge = $(PYTHON) scripts/check_scan.py --lane-chains $(1) --top-chains $(lastword $(SCAN_CHAINS)) --log $(2)

check-scan: $(SCAN_BINARY)
	$(call scan_run,$(SCAN_BINARY),$(SCAN_DIR)/shift.log)
	$(RUN_CHECK) scan_shift -- $(call scan_judge,$(firstword $(SCAN_CHAINS)),$(SCAN_DIR)/shift.log)

# RTL OUTPUTS AFTER A POWER-ON RESET
RESET_X_DIR := $(CHECK_DIR)/reset_x
# $(1): RTL folder, $(2): compiled simulation
reset_x_build = iverilog -g2012 -gno-assertions -o $(2) -s reset_x_tb $(1)/pfu_pkg.sv $$(ls $(1)/*.sv | grep -v /pfu_pkg.sv) \
  $(wildcard sim/*.sv sim/*.v) tests/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	$(call reset_x_build,rtl,$(RESET_X_DIR)/reset_x.vvp)
	$(RUN_CHECK) reset_x -- vvp -n $(RESET_X_DIR)/reset_x.vvp

# PINS NAMED BY THE ROUTER AT THE TOP
# The top's pins without access point (flow/obelisk_pfu/access_pins.txt) are looked up in its database, final or
# placed, as the lane's are in CI (check-pin-lookup, mk/ci.mk).
.PHONY: check-pin-lookup-top
check-pin-lookup-top:
	ODB=$(call check_db,obelisk_pfu) PINS=flow/obelisk_pfu/access_pins.txt $(RUN_CHECK) pin_lookup_obelisk_pfu -- $(PIN_LOOKUP)

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# $(1): lane database, $(2): top database, $(3): lane report, $(4): top report
check_targets = $(OPENROAD) -python -exit -no_splash scripts/check_targets.py --lane-odb $(1) --top-odb $(2) \
  --lane-report $(3) --top-report $(4)

check-targets:
	$(RUN_CHECK) targets -- $(call check_targets,$(call check_db,pfu_lane),$(call check_db,obelisk_pfu),\
	  build/signoff/pfu_lane/report.json,build/signoff/obelisk_pfu/report.json)

# FAULTS
# Each check is fed broken inputs and must fail on the item that each one breaks, and fail when an input is missing.
CHECK_FAULTS := flat-timing-fault scan-fault reset-x-fault targets-fault view-tables-fault
.PHONY: $(CHECK_FAULTS)

checks-faults:
	@status=0; for fault in $(CHECK_FAULTS); do $(MAKE) --no-print-directory $$fault || status=1; done; exit $$status

# Flat timing: a lane SPEF that is missing, one that lacks a loaded net, a hold uncertainty that no path meets, and a
# lane timing view that is missing, over which no port budget can be set.
FLAT_FAULT_DIR := $(CHECK_FAULT_DIR)/flat_timing
flat-timing-fault: $(FLAT_INPUTS) | libs
	@rm -rf $(FLAT_FAULT_DIR) && mkdir -p $(FLAT_FAULT_DIR)/sdc
	$(EXPECT_FAILURE) inputs $(FLAT_FAULT_DIR)/missing.log \
	  $(call flat_timing,slow,constraints/obelisk_pfu.func.sdc,$(FLAT_FAULT_DIR)/no_such.spef,$(FLAT_FAULT_DIR)/no_such.spef,$(FLAT_FAULT_DIR)/missing)
	sed '/^\*D_NET _00000_ /,/^\*END/d' $(call check_spef,pfu_lane,SS) > $(FLAT_FAULT_DIR)/lane.spef
	! cmp -s $(call check_spef,pfu_lane,SS) $(FLAT_FAULT_DIR)/lane.spef
	$(EXPECT_FAILURE) annotation $(FLAT_FAULT_DIR)/annotation.log \
	  $(call flat_timing,slow,constraints/obelisk_pfu.func.sdc,$(FLAT_FAULT_DIR)/lane.spef,$(FLAT_FAULT_DIR)/lane.spef,$(FLAT_FAULT_DIR)/annotation)
	cp constraints/obelisk_pfu.*.sdc $(FLAT_FAULT_DIR)/sdc/
	sed -i 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 100 /' $(FLAT_FAULT_DIR)/sdc/obelisk_pfu.func.sdc
	! cmp -s constraints/obelisk_pfu.func.sdc $(FLAT_FAULT_DIR)/sdc/obelisk_pfu.func.sdc
	$(EXPECT_FAILURE) hold/slow $(FLAT_FAULT_DIR)/hold.log \
	  $(call flat_timing,slow,$(FLAT_FAULT_DIR)/sdc/obelisk_pfu.func.sdc,$(LANE_SPEF_SS),$(LANE_SPEF_FF),$(FLAT_FAULT_DIR)/hold)
	$(EXPECT_FAILURE) budgets/slow $(FLAT_FAULT_DIR)/budgets.log \
	  $(subst $(FLAT_LANE_VIEW).slow.lib,$(FLAT_FAULT_DIR)/no_such.lib,$(call flat_timing,slow,constraints/obelisk_pfu.func.sdc,$(LANE_SPEF_SS),$(LANE_SPEF_FF),$(FLAT_FAULT_DIR)/budgets))

# Lane views: check margins of which one differs from write_timing_model's value by 1 ps, one that lacks a grid point,
# and one line that cannot be read. flow/view_tables.py must stop on each, naming the fault.
VIEW_FAULT_DIR := $(CHECK_FAULT_DIR)/view_tables
view-tables-fault: $$(LANE_VIEWS)
	@rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)
	awk -F'\t' -v OFS='\t' '$$1 == "plain" && $$3 == "setup" && !done {$$5 += 1; done = 1} {print}' \
	  $(LANE_VIEW_DIR)/$(LANE).slow.checks.tsv > $(VIEW_FAULT_DIR)/shifted.tsv
	awk -F'\t' '$$1 == "320/80" && $$3 == "hold" && !done {done = 1; next} {print}' \
	  $(LANE_VIEW_DIR)/$(LANE).slow.checks.tsv > $(VIEW_FAULT_DIR)/short.tsv
	sed '3s/\t/ /g' $(LANE_VIEW_DIR)/$(LANE).slow.checks.tsv > $(VIEW_FAULT_DIR)/garbled.tsv
	@for fault in shifted:'the plain margin' short:'no margin at slews' garbled:'unreadable line'; do \
	  name=$${fault%%:*}; text=$${fault#*:}; \
	  ! cmp -s $(LANE_VIEW_DIR)/$(LANE).slow.checks.tsv $(VIEW_FAULT_DIR)/$$name.tsv || { echo "no fault in $$name"; exit 1; }; \
	  if $(PYTHON) flow/view_tables.py $(LANE_VIEW_DIR)/$(LANE).slow.model.lib $(VIEW_FAULT_DIR)/$$name.tsv \
	      $(VIEW_FAULT_DIR)/$$name.lib > $(VIEW_FAULT_DIR)/$$name.log 2>&1; then \
	    echo "not caught: $$name"; exit 1; \
	  fi; \
	  grep -q "$$text" $(VIEW_FAULT_DIR)/$$name.log || { echo "not caught: $$name"; cat $(VIEW_FAULT_DIR)/$$name.log; exit 1; }; \
	  echo "caught: $$name ($(VIEW_FAULT_DIR)/$$name.log)"; \
	done

# Scan: a chain list one flop short, a lane netlist with one chain cut, and no shift log.
SCAN_FAULT_DIR := $(CHECK_FAULT_DIR)/scan
SCAN_FAULT_BINARY := $(SCAN_FAULT_DIR)/obj/Vscan_shift_tb

$(SCAN_FAULT_DIR)/pfu_lane.v: $(call check_netlist,pfu_lane)
	@mkdir -p $(@D)
	$(PYTHON) scripts/cut_chain.py $< $@ $(firstword $(SCAN_CHAINS)) 2

$(SCAN_FAULT_BINARY): $(SCAN_DIR)/cells.v $(SCAN_MODELS) tests/scan_shift_tb.sv $(SCAN_FAULT_DIR)/pfu_lane.v $(call check_netlist,obelisk_pfu)
	@mkdir -p $(@D)
	$(call scan_build,$@,$(SCAN_FAULT_DIR)/pfu_lane.v $(call check_netlist,obelisk_pfu))

scan-fault: $(SCAN_BINARY) $(SCAN_FAULT_BINARY)
	@mkdir -p $(SCAN_FAULT_DIR)
	awk '/^chain 1 / {$$6 = $$6 - 1; print; skip = 1; next} skip == 1 && /^  / {skip = 0; next} {print}' \
	  $(firstword $(SCAN_CHAINS)) > $(SCAN_FAULT_DIR)/short_list.txt
	! cmp -s $(firstword $(SCAN_CHAINS)) $(SCAN_FAULT_DIR)/short_list.txt
	$(call scan_run,$(SCAN_BINARY),$(SCAN_FAULT_DIR)/shift.log)
	$(EXPECT_FAILURE) chain/5 $(SCAN_FAULT_DIR)/short_list.log \
	  $(call scan_judge,$(SCAN_FAULT_DIR)/short_list.txt,$(SCAN_FAULT_DIR)/shift.log)
	$(call scan_run,$(SCAN_FAULT_BINARY),$(SCAN_FAULT_DIR)/cut_shift.log)
	$(EXPECT_FAILURE) chain/10 $(SCAN_FAULT_DIR)/cut.log \
	  $(call scan_judge,$(firstword $(SCAN_CHAINS)),$(SCAN_FAULT_DIR)/cut_shift.log)
	$(EXPECT_FAILURE) run $(SCAN_FAULT_DIR)/missing.log \
	  $(call scan_judge,$(firstword $(SCAN_CHAINS)),$(SCAN_FAULT_DIR)/no_such.log)

# Reset: the request valid register without its reset, and a compiled simulation that is missing.
RESET_X_FAULT_DIR := $(CHECK_FAULT_DIR)/reset_x
reset-x-fault:
	@rm -rf $(RESET_X_FAULT_DIR) && mkdir -p $(RESET_X_FAULT_DIR)/rtl
	cp rtl/*.sv $(RESET_X_FAULT_DIR)/rtl/
	sed -i '/if (!rst_n) begin/{n;/^      noc_req_valid <= 1.b0;$$/d}' $(RESET_X_FAULT_DIR)/rtl/pfu_coalescer.sv
	! cmp -s rtl/pfu_coalescer.sv $(RESET_X_FAULT_DIR)/rtl/pfu_coalescer.sv
	$(call reset_x_build,$(RESET_X_FAULT_DIR)/rtl,$(RESET_X_FAULT_DIR)/reset_x.vvp)
	$(EXPECT_FAILURE) output/noc_req_valid $(RESET_X_FAULT_DIR)/unreset.log vvp -n $(RESET_X_FAULT_DIR)/reset_x.vvp
	: > $(RESET_X_FAULT_DIR)/no_rows
	$(EXPECT_FAILURE) run $(RESET_X_FAULT_DIR)/missing.log \
	  $(RUN_CHECK) --pending $(RESET_X_FAULT_DIR)/no_rows reset_x -- vvp -n $(RESET_X_FAULT_DIR)/no_such.vvp

# Targets: broken copies of the placed databases, and sign-off reports whose drops add up to more than the limit.
TARGETS_FAULT_DIR := $(CHECK_FAULT_DIR)/targets
ir_report = printf '{"checks": {"ir": {"status": "pass", "items": [%s, %s]}}}\n' \
  '{"name": "drop/VDD", "status": "pass", "text": "$(1) % (at most $(2)), at u_cell (1, 2)"}' \
  '{"name": "drop/VSS", "status": "pass", "text": "$(1) % (at most $(2)), at u_cell (1, 2)"}'

targets-fault:
	@rm -rf $(TARGETS_FAULT_DIR) && mkdir -p $(TARGETS_FAULT_DIR)
	$(call ir_report,0.45,0.5) > $(TARGETS_FAULT_DIR)/lane_low.json
	$(call ir_report,1.95,2.0) > $(TARGETS_FAULT_DIR)/top_low.json
	$(call ir_report,0.5,0.5) > $(TARGETS_FAULT_DIR)/lane_high.json
	$(call ir_report,2.1,2.0) > $(TARGETS_FAULT_DIR)/top_high.json
	$(call check_targets,$(call check_db,pfu_lane),$(call check_db,obelisk_pfu),$(TARGETS_FAULT_DIR)/lane_low.json,\
	  $(TARGETS_FAULT_DIR)/top_low.json) > $(TARGETS_FAULT_DIR)/ir_low.log 2>&1 || true
	grep -q '^pass ir/VDD:' $(TARGETS_FAULT_DIR)/ir_low.log
	$(EXPECT_FAILURE) ir/VDD $(TARGETS_FAULT_DIR)/ir_high.log $(call check_targets,$(call check_db,pfu_lane),\
	  $(call check_db,obelisk_pfu),$(TARGETS_FAULT_DIR)/lane_high.json,$(TARGETS_FAULT_DIR)/top_high.json)
	@for fault in lane:swap_vt:slvt/pfu_lane top:stretch_die:aspect top:move_lane:channels top:swap_south_pins:pins/south_order \
	              top:split_west:pins/west_groups top:move_pin:pins/sides; do \
	  level=$${fault%%:*}; rest=$${fault#*:}; kind=$${rest%%:*}; item=$${rest#*:}; \
	  lane=$(call check_db,pfu_lane); top=$(call check_db,obelisk_pfu); \
	  if [ $$level = lane ]; then source=$$lane; lane=$(TARGETS_FAULT_DIR)/$$kind.odb; \
	  else source=$$top; top=$(TARGETS_FAULT_DIR)/$$kind.odb; fi; \
	  $(OPENROAD) -python -exit -no_splash scripts/break_odb.py $$kind $$source $(TARGETS_FAULT_DIR)/$$kind.odb \
	    > $(TARGETS_FAULT_DIR)/$$kind.break.log 2>&1 || { cat $(TARGETS_FAULT_DIR)/$$kind.break.log; exit 1; }; \
	  $(EXPECT_FAILURE) $$item $(TARGETS_FAULT_DIR)/$$kind.log $(call check_targets,$$lane,$$top,\
	    build/signoff/pfu_lane/report.json,build/signoff/obelisk_pfu/report.json) || exit 1; \
	done
	$(EXPECT_FAILURE) run $(TARGETS_FAULT_DIR)/missing.log $(call check_targets,$(TARGETS_FAULT_DIR)/no_such.odb,\
	  $(call check_db,obelisk_pfu),build/signoff/pfu_lane/report.json,build/signoff/obelisk_pfu/report.json)
