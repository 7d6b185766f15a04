include tools/flow.mk

DESIGN = dpd_adapt
BUILD = build/flow
export FLOW_BUILD = $(BUILD)
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

NETLIST = $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DEF = $(BUILD)/2_1_floorplan.def
PDN_DEF = $(BUILD)/2_2_pdn.def
PLACE_DEF = $(BUILD)/3_place.def
CTS_DEF = $(BUILD)/4_cts.def
ROUTE_DEF = $(BUILD)/5_route.def
FINAL_DEF = $(BUILD)/6_final.def
FINAL_GDS = $(BUILD)/6_final.gds

.PHONY: signoff bench ci synth floorplan place equiv early check-floorplan check-floorplan-selftest flow-check flow-ci images FORCE
.PHONY: cts route final gds views release-views check-clock-tree check-clock-tree-selftest
.DELETE_ON_ERROR:

# a stage runs again only when the content of its inputs changes: each stamp holds their sums and
# the stage's command, and is rewritten only when that text changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(NETLIST)

$(BUILD)/synth/inputs.sha256: $(wildcard design.json) $(RTL_FILES) $(SYNTH_SCRIPT) tools/flow.mk constraints/func.sdc FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call stamp,$(SYNTH) $(RTL_FILES))

$(NETLIST): $(BUILD)/synth/inputs.sha256
	$(SYNTH) $(SYNTH_SCRIPT) $@ $(@D) constraints/func.sdc $(RTL_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@grep -A12 -i "^cells\|results" $(@D)/results.txt | head -20

# floorplan, scan flops and power grid
floorplan: $(PDN_DEF)

# the cells of each lane, from the registers that each logic cell feeds, for the lanes' placement regions
$(BUILD)/2_1_lane_cells.txt: $(NETLIST) scripts/lane_members.py scripts/netlist_graph.py
	python3 scripts/lane_members.py --netlist $(NETLIST) \
		--liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAMS:%=$(SRAM_KIT)/lib/%_slow_1p08V_125C.lib) \
		--lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_KIT)/lef/%.lef) --out $@

$(BUILD)/2_1_floorplan.sha256: $(NETLIST) $(BUILD)/2_1_lane_cells.txt flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(FLOORPLAN_DEF): $(BUILD)/2_1_floorplan.sha256
	$(PNR) -log $(BUILD)/2_1_floorplan.log flow/floorplan.tcl > /dev/null || { tail -30 $(BUILD)/2_1_floorplan.log; exit 1; }
	@grep "^floorplan:\|^scan:" $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_pdn.sha256: $(FLOORPLAN_DEF) flow/setup.tcl flow/pdn.tcl tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(PDN_DEF): $(BUILD)/2_2_pdn.sha256
	$(PNR) -log $(BUILD)/2_2_pdn.log flow/pdn.tcl > /dev/null || { tail -30 $(BUILD)/2_2_pdn.log; exit 1; }

# placement with scan chains
place: $(PLACE_DEF)

$(BUILD)/3_place.sha256: $(PDN_DEF) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl constraints/func.sdc tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(PLACE_DEF): $(BUILD)/3_place.sha256
	$(PNR) -log $(BUILD)/3_place.log flow/place.tcl > /dev/null || { tail -30 $(BUILD)/3_place.log; exit 1; }
	@cat $(BUILD)/scan_chains.txt
	@grep -i "^worst slack\|^tns\|overflow:" $(BUILD)/3_place.log | tail -4

# equivalence of the placed netlist with the RTL
equiv: $(PLACE_DEF)
	$(EQUIV) prove $(BUILD)/3_place.v $(BUILD)/synth/stages $(EQUIV_BUILD) $(RTL_FILES)

# checks
flow-check: $(PLACE_DEF)
	FLOW_MODE=func $(OPENROAD) -log $(BUILD)/check_func.log flow/check.tcl > /dev/null || { tail -30 $(BUILD)/check_func.log; exit 1; }
	FLOW_MODE=shift $(OPENROAD) -log $(BUILD)/check_shift.log flow/check.tcl > /dev/null || { tail -30 $(BUILD)/check_shift.log; exit 1; }
	@tail -q -n 1 $(BUILD)/check_func.log $(BUILD)/check_shift.log

check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
		status=$$?; grep "^floorplan check" $(BUILD)/check_floorplan.log; exit $$status

# each case edits the placed design into a wrong one, which the check must refuse with the case's reason
check-floorplan-selftest: $(PLACE_DEF)
	@for case in tests/cases/floorplan/*.tcl tests/floorplan/*.tcl; do \
		name=$$(basename $$case .tcl); \
		PLACE_DEF=$(PLACE_DEF) CASE_DEF=$(BUILD)/selftest_$$name.def $(OPENROAD) -log $(BUILD)/selftest_$$name.edit.log $$case > /dev/null || exit 1; \
		if CHECK_DEF=$(BUILD)/selftest_$$name.def $(OPENROAD) -log $(BUILD)/selftest_$$name.log scripts/check_floorplan.tcl > /dev/null; then \
			echo "$$name: the check passed a wrong design"; exit 1; \
		fi; \
		reason=$$(sed -n 's/^# expect: //p' $$case); \
		grep -q -- "$$reason" $(BUILD)/selftest_$$name.log || { echo "$$name: the check failed without '$$reason'"; exit 1; }; \
		echo "$$name: refused as expected ($$reason)"; \
	done

# every register of a lane within 1,000 um of its own bank, on the placed and on the final layout
LANE_LIMIT = 1000
.PHONY: check-lanes check-lanes-placed check-lanes-selftest check-drop-in check-drop-in-selftest

check-lanes-placed: $(PLACE_DEF)
	python3 scripts/check_lane_placement.py --limit $(LANE_LIMIT) $(PLACE_DEF) $(BUILD)/check_lanes_placed.txt

check-lanes: $(FINAL_DEF)
	python3 scripts/check_lane_placement.py --limit $(LANE_LIMIT) $(FINAL_DEF) $(BUILD)/check_lanes.txt

check-lanes-selftest:
	python3 scripts/check_lane_placement.py --selftest

# span of each clock gate's registers on the placed and the final layout, against the specification's bar
# for the gates of the lanes' accumulators and the boundary cell's tables
SPAN_LIMIT = 150
.PHONY: check-spans check-spans-placed check-spans-selftest

check-spans-placed: $(PLACE_DEF)
	python3 scripts/clock_gate_span.py --limit $(SPAN_LIMIT) $(PLACE_DEF) $(BUILD)/spans_placed.txt

check-spans: $(FINAL_DEF)
	python3 scripts/clock_gate_span.py --limit $(SPAN_LIMIT) $(FINAL_DEF) $(BUILD)/spans_final.txt

check-spans-selftest:
	python3 scripts/clock_gate_span.py --selftest

# ECO reserve: spare clusters against the specification's share, reach, tie and region rules, and their table
SPARE_SHARE_MIN = 1
SPARE_SHARE_MAX = 2
SPARE_FLOP_REACH = 250
SPARE_LOGIC_REACH = 250
SPARE_REGION_RADIUS = 100
SPARE_TIE_FANOUT = 8
SPARE_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_KIT)/lef/%.lef)
.PHONY: check-spares check-spares-selftest spare-table

check-spares: $(FINAL_DEF)
	python3 scripts/check_spares.py $(FINAL_DEF) $(BUILD)/spares.txt --share $(SPARE_SHARE_MIN) $(SPARE_SHARE_MAX) \
		--flop-reach $(SPARE_FLOP_REACH) --logic-reach $(SPARE_LOGIC_REACH) --radius $(SPARE_REGION_RADIUS) \
		--tie-fanout $(SPARE_TIE_FANOUT) --lef $(SPARE_LEF)

check-spares-selftest:
	python3 scripts/check_spares.py --selftest --lef $(PLATFORM)/lef/sg13g2_stdcell.lef

spare-table: $(FINAL_DEF)
	python3 scripts/spare_table.py $(FINAL_DEF) runs/spare_cells.csv --radius $(SPARE_REGION_RADIUS) --lef $(SPARE_LEF)

# gcell edges over their adjusted capacity where detailed routing starts, against none
.PHONY: check-route-overflow check-route-overflow-selftest

check-route-overflow: $(ROUTE_DEF)
	python3 scripts/check_route_overflow.py $(BUILD)/5_route.log $(BUILD)/5_1_congestion.rpt $(BUILD)/route_overflow.txt

check-route-overflow-selftest:
	python3 scripts/check_route_overflow.py --selftest

early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DEF)

flow-ci: place equiv flow-check check-floorplan check-floorplan-selftest check-lanes-placed check-lanes-selftest \
	check-spans-selftest check-route-overflow-selftest check-spares-selftest own-checks-selftest early

# the test command of CI: function checks of sign-off, the unit testbenches, then the flow through placement
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci: bench
	$(MAKE) unit unit-selftest
	$(MAKE) flow-ci

# layout pictures
images: $(PLACE_DEF) runs/layout.png
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACE_DEF) IMAGE_FILE=$(BUILD)/3_place.png \
		$(OPENROAD) -gui scripts/layout_image.tcl > $(BUILD)/image.log 2>&1

runs/layout.png: $(FINAL_DEF) scripts/layout_picture.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) scripts/layout_picture.py --def $(FINAL_DEF) \
		--lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_KIT)/lef/%.lef) --out $@

# clock trees and timing repair
cts: $(CTS_DEF)

$(BUILD)/4_cts.sha256: $(PLACE_DEF) flow/setup.tcl flow/cts.tcl flow/clock_gate_split.tcl flow/clock_gate_roots.tcl constraints/func.sdc tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(CTS_DEF): $(BUILD)/4_cts.sha256
	$(PNR) -log $(BUILD)/4_cts.log flow/cts.tcl > /dev/null || { tail -30 $(BUILD)/4_cts.log; exit 1; }
	@grep "^trunk:\|^buffer tree:" $(BUILD)/4_cts.log
	@grep "^worst slack\|^tns" $(BUILD)/4_cts.log | tail -4

# global and detailed routing, antennas and fill
route: $(ROUTE_DEF)

$(BUILD)/5_route.sha256: $(CTS_DEF) flow/setup.tcl flow/route.tcl flow/sram_clock.tcl flow/clock_gate_lift.tcl constraints/func.sdc tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(ROUTE_DEF): $(BUILD)/5_route.sha256
	$(PNR) -log $(BUILD)/5_route.log flow/route.tcl > /dev/null || { tail -30 $(BUILD)/5_route.log; exit 1; }
	@grep "^worst slack\|^tns" $(BUILD)/5_route.log | tail -4
	ANTENNA_DEF=$(ROUTE_DEF) ANTENNA_LIST=$(BUILD)/5_3_antenna_pins.txt $(OPENROAD) -log $(BUILD)/5_3_antenna_pins.log \
		scripts/antenna_pins.tcl > /dev/null || { tail -30 $(BUILD)/5_3_antenna_pins.log; exit 1; }
	@grep "^antenna pins:" $(BUILD)/5_3_antenna_pins.log

# final layout, netlist, parasitics and constraints
final: $(FINAL_DEF)

$(BUILD)/6_final.sha256: $(ROUTE_DEF) flow/setup.tcl flow/final.tcl flow/antenna_diodes.tcl constraints/func.sdc tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(FINAL_DEF): $(BUILD)/6_final.sha256
	$(PNR) -log $(BUILD)/6_final.log flow/final.tcl > /dev/null || { tail -30 $(BUILD)/6_final.log; exit 1; }
	@grep "^worst slack\|^tns" $(BUILD)/6_final.log | tail -4
	ANTENNA_DEF=$(FINAL_DEF) ANTENNA_LIST=$(BUILD)/6_2_antenna_pins.txt $(OPENROAD) -log $(BUILD)/6_2_antenna_pins.log \
		scripts/antenna_pins.tcl > /dev/null || { tail -30 $(BUILD)/6_2_antenna_pins.log; exit 1; }
	@grep "^antenna pins:" $(BUILD)/6_2_antenna_pins.log
	@test ! -s $(BUILD)/6_2_antenna_pins.txt || { echo "final layout: gate pins still over an antenna ratio"; exit 1; }

# GDS: the kit's cell and SRAM layouts merged into the routed DEF
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: $(FINAL_GDS)

$(BUILD)/6_final_gds.sha256: $(FINAL_DEF) flow/gds.py FORCE
	$(call stamp,$(LAYOUT_PYTHON))

$(FINAL_GDS): $(BUILD)/6_final_gds.sha256
	$(LAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(DESIGN) --map $(PLATFORM)/sg13g2.map \
		--lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_KIT)/lef/%.lef) \
		--gds $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_KIT)/gds/%.gds) \
		--out $@ > $(BUILD)/6_final_gds.log 2>&1 || { tail -30 $(BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(BUILD)/6_final_gds.log

# insertion delay and skew of the routed clock trees at the slow corner, against the specification's limits
CLOCK_INSERTION_LIMIT = 2.7
CLOCK_SKEW_LIMIT = 0.6

check-clock-tree: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(BUILD)/6_final.spef \
		CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
		$(OPENROAD) -log $(BUILD)/check_clock_tree.log scripts/check_clock_tree.tcl > /dev/null; \
		status=$$?; grep "^clock tree check" $(BUILD)/check_clock_tree.log; \
		test $$status -eq 0 && grep -q "^clock tree check: PASS" $(BUILD)/check_clock_tree.log

# each case tightens one limit below what the layout meets, and the check must refuse it for that reason
check-clock-tree-selftest: $(FINAL_DEF)
	@for case in insertion:1.0:$(CLOCK_SKEW_LIMIT) skew:$(CLOCK_INSERTION_LIMIT):0.1; do \
		set -- $$(echo $$case | tr : ' '); \
		log=$(BUILD)/selftest_clock_$$1.log; \
		if CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(BUILD)/6_final.spef CLOCK_INSERTION_LIMIT=$$2 CLOCK_SKEW_LIMIT=$$3 \
			$(OPENROAD) -log $$log scripts/check_clock_tree.tcl > /dev/null; then \
			echo "$$1: the check passed a limit that the layout misses"; exit 1; \
		fi; \
		grep -q "FAIL core_clk $$1" $$log || { echo "$$1: the check failed without 'FAIL core_clk $$1'"; exit 1; }; \
		echo "$$1: refused as expected ($$(grep -m1 'FAIL core_clk' $$log | sed 's/^clock tree check: //'))"; \
	done

# layer density over the die against the kit's global and window limits
# a layer below the kit's minimum is listed for the top's fill and does not fail the target, because
# the block carries no fill. TopMetal2 may be empty because it belongs to the chip.
.PHONY: check-density check-density-selftest

check-density: $(FINAL_GDS)
	$(LAYOUT_PYTHON) scripts/layout_density.py --gds $(FINAL_GDS) --top $(DESIGN) --allow-empty TopMetal2 \
		--report $(BUILD)/density.txt

check-density-selftest: $(FINAL_GDS)
	$(LAYOUT_PYTHON) scripts/layout_density.py --selftest --gds $(FINAL_GDS) --top $(DESIGN) --work build/density

# hand-off views: abstract, timing models of both modes at both corners, netlist, parasitics, constraints and GDS
# the models are written without the SDC's driving cell, which would be counted into every arc
VIEWS = $(BUILD)/views

views: $(VIEWS)/$(DESIGN).lef

$(VIEWS)/views.sha256: $(FINAL_DEF) $(FINAL_GDS) flow/setup.tcl flow/views.tcl scripts/finish_view.py constraints/func.sdc constraints/shift.sdc tools/flow.mk FORCE
	$(call stamp,$(PNR))

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/views.sha256
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS)/undriven.sdc
	grep -v "^set_driving_cell" constraints/shift.sdc > $(VIEWS)/undriven_shift.sdc
	for view in lef slow fast shift_slow shift_fast; do \
		VIEW=$$view $(PNR) -log $(VIEWS)/$$view.log flow/views.tcl > /dev/null || { tail -30 $(VIEWS)/$$view.log; exit 1; }; \
	done
	python3 scripts/finish_view.py --target views --view $(VIEWS)/$(DESIGN).lef
	python3 scripts/finish_view.py --target views --view $(VIEWS)/$(DESIGN)_slow.lib --lef $(VIEWS)/$(DESIGN).lef --corner slow_1p08V_125C
	python3 scripts/finish_view.py --target views --view $(VIEWS)/$(DESIGN)_fast.lib --lef $(VIEWS)/$(DESIGN).lef --corner fast_1p32V_m40C
	python3 scripts/finish_view.py --target views --view $(VIEWS)/$(DESIGN)_shift_slow.lib --lef $(VIEWS)/$(DESIGN).lef --corner slow_1p08V_125C
	python3 scripts/finish_view.py --target views --view $(VIEWS)/$(DESIGN)_shift_fast.lib --lef $(VIEWS)/$(DESIGN).lef --corner fast_1p32V_m40C
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(BUILD)/6_final.sdc $(VIEWS)/$(DESIGN).sdc
	cp $(FINAL_GDS) $(VIEWS)/$(DESIGN).gds
	@ls $(VIEWS)

# drop-in: the abstract's outline and pins equal release 1.1's, taken from its release commit
RELEASE_1_1 = 917cc2b
REFERENCE_LEF = build/checks/$(DESIGN)_1.1.lef

$(REFERENCE_LEF):
	@mkdir -p $(@D)
	git show $(RELEASE_1_1):views/1.1/$(DESIGN).lef > $@.tmp && mv $@.tmp $@

check-drop-in: $(REFERENCE_LEF) $(VIEWS)/$(DESIGN).lef
	python3 scripts/check_drop_in.py $(REFERENCE_LEF) $(VIEWS)/$(DESIGN).lef

check-drop-in-selftest: $(REFERENCE_LEF)
	python3 scripts/check_drop_in.py --selftest $(REFERENCE_LEF)

# the abstract and timing models as released, compared with the built ones by sign-off
RELEASED_VIEWS = views/$(DESIGN).lef views/$(DESIGN)_slow.lib views/$(DESIGN)_fast.lib \
	views/$(DESIGN)_shift_slow.lib views/$(DESIGN)_shift_fast.lib

release-views: $(VIEWS)/$(DESIGN).lef
	@mkdir -p views
	cp $(RELEASED_VIEWS:views/%=$(VIEWS)/%) views/

# the workload's power from sign-off, split by unit and by share (clock, registers, logic, repair, SRAMs)
SIGNOFF_BUILD = build/signoff/$(DESIGN)
POWER_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAMS:%=$(SRAM_KIT)/lib/%_typ_1p20V_25C.lib)
.PHONY: power-breakdown power-breakdown-selftest

power-breakdown: $(FINAL_DEF)
	python3 scripts/power_breakdown.py --instances $(SIGNOFF_BUILD)/power/instances.tsv --def $(FINAL_DEF) \
		--report $(SIGNOFF_BUILD)/report.json --liberty $(POWER_LIBERTY) --out $(BUILD)/power_breakdown.txt
	@cat $(BUILD)/power_breakdown.txt

# power of the clock-tree stage on the workload, to judge a trial before routing: the activity is that
# of a whole sign-off run, and the stage's wires are estimated from the placement
ACTIVITY = $(SIGNOFF_BUILD)/activity/activity.tcl
.PHONY: stage-power

stage-power: $(CTS_DEF)
	STAGE_DEF=$(CTS_DEF) ACTIVITY=$(ACTIVITY) POWER_TABLE=$(BUILD)/4_cts_power.tsv \
		$(OPENROAD) -log $(BUILD)/4_cts_power.log scripts/stage_power.tcl > /dev/null
	python3 scripts/power_breakdown.py --instances $(BUILD)/4_cts_power.tsv --def $(CTS_DEF) \
		--liberty $(POWER_LIBERTY) --out $(BUILD)/4_cts_power.txt
	@head -14 $(BUILD)/4_cts_power.txt

# registers that the workload clocks in most cycles while their output holds, by word
.PHONY: held-registers held-registers-selftest

held-registers: $(FINAL_DEF)
	python3 scripts/held_registers.py --activity $(ACTIVITY) --instances $(SIGNOFF_BUILD)/power/instances.tsv \
		--out $(BUILD)/held_registers.txt

held-registers-selftest:
	python3 scripts/held_registers.py --selftest

power-breakdown-selftest:
	python3 scripts/power_breakdown.py --selftest --liberty $(POWER_LIBERTY)

# the whole sign-off from a clean checkout: layout to GDS and views, the sign-off command, then the
# project's own checks (floorplan and scan, clock tree, four-state and scan shift simulations, density, unit testbenches,
# lane placement, spans, spare cells, drop-in, the power breakdown, scan_en timing and the ECO stage's refusal)
OWN_CHECKS = check-floorplan check-floorplan-selftest check-clock-tree check-clock-tree-selftest \
	sim4 sim4-netlist sim4-netlist-selftest scan-sim scan-sim-selftest equiv equiv-selftest \
	check-density check-density-selftest unit unit-selftest \
	check-lanes check-lanes-selftest check-spans check-spans-selftest check-route-overflow check-route-overflow-selftest \
	check-spares check-spares-selftest check-drop-in check-drop-in-selftest \
	power-breakdown power-breakdown-selftest held-registers held-registers-selftest own-checks-selftest \
	scan-en-timing scan-en-timing-selftest eco-selftest
OWN_CHECKS_BUILD = build/own_checks
.PHONY: own-checks own-checks-selftest

# each own check in a make call of its own, with its output and exit status kept for the summary, which
# fails on any failure that signoff/pending does not list
own-checks:
	@test -n "$(OWN_CHECKS_BUILD)" && mkdir -p $(OWN_CHECKS_BUILD) && rm -f $(OWN_CHECKS_BUILD)/*.log $(OWN_CHECKS_BUILD)/*.status
	@for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(OWN_CHECKS_BUILD)/$$check.log 2>&1; \
		echo $$? > $(OWN_CHECKS_BUILD)/$$check.status; \
	done
	python3 scripts/own_checks.py --logs $(OWN_CHECKS_BUILD) --pending signoff/pending $(OWN_CHECKS)

own-checks-selftest:
	python3 scripts/own_checks.py --selftest

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff: gds views
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# scan_en from its port to every scan-enable pin, setup and hold at both corners, with the shift constraints
.PHONY: scan-en-timing scan-en-timing-selftest

define scan_en_run
status=0; for corner in slow fast; do \
	SCAN_EN_DEF=$(1) SCAN_EN_SPEF=$(2) SCAN_EN_SDC=constraints/shift.sdc SCAN_EN_CORNER=$$corner SCAN_EN_REPORT=$(3)_$$corner.txt \
		$(OPENROAD) -log $(3)_$$corner.log scripts/scan_en_timing.tcl > /dev/null || status=1; \
	grep "^scan_en timing" $(3)_$$corner.log; \
	grep -q "^scan_en timing: PASS" $(3)_$$corner.log || status=1; \
done; exit $$status
endef

scan-en-timing: $(FINAL_DEF) constraints/shift.sdc
	@$(call scan_en_run,$(FINAL_DEF),$(BUILD)/6_final.spef,$(BUILD)/scan_en)

# each case spoils the shift constraints in one way, and the check must refuse them for that reason:
# a scan_en budget that the layout misses, and scan_en without its ring_clk delay, so that the ring_clk chain
# sees it only across the crossing
scan-en-timing-selftest: $(FINAL_DEF) constraints/shift.sdc
	sed 's/-max 10.0\( -add_delay\)* \[get_ports scan_en\]/-max 39.5\1 [get_ports scan_en]/' constraints/shift.sdc \
		> $(BUILD)/selftest_scan_en_budget.sdc
	grep -v -- "-add_delay \[get_ports scan_en\]" constraints/shift.sdc > $(BUILD)/selftest_scan_en_clock.sdc
	@test $$(grep -c -- "-max 39.5.* \[get_ports scan_en\]" $(BUILD)/selftest_scan_en_budget.sdc) -eq 2
	@for case in "budget:setup slack -" "clock:scan-enable pins lack"; do \
		name=$${case%%:*}; reason=$${case#*:}; log=$(BUILD)/selftest_scan_en_$$name.log; \
		if SCAN_EN_DEF=$(FINAL_DEF) SCAN_EN_SPEF=$(BUILD)/6_final.spef SCAN_EN_SDC=$(BUILD)/selftest_scan_en_$$name.sdc \
			SCAN_EN_CORNER=slow SCAN_EN_REPORT=$(BUILD)/selftest_scan_en_$$name.txt \
			$(OPENROAD) -log $$log scripts/scan_en_timing.tcl > /dev/null; then \
			echo "$$name: the check passed constraints that it must refuse"; exit 1; \
		fi; \
		grep -q "^scan_en timing: FAIL.*$$reason" $$log || { echo "$$name: the check failed without '$$reason'"; exit 1; }; \
		echo "$$name: refused as expected ($$(grep -m1 "^scan_en timing: FAIL.*$$reason" $$log | sed 's/^scan_en timing: //'))"; \
	done

# a change list that asks for a cell type the reserve lacks must stop the ECO stage, naming the cell
.PHONY: eco-selftest

ECO_SELFTEST_BUILD = build/eco_selftest

eco-selftest: $(FINAL_DEF)
	@mkdir -p $(ECO_SELFTEST_BUILD)
	@if FLOW_BUILD=$(ECO_SELFTEST_BUILD) ECO_NAME=selftest ECO_START=$(FINAL_DEF) ECO_CHANGES=tests/cases/eco_missing_type.tcl \
		$(PNR) -log $(ECO_SELFTEST_BUILD)/7_eco.log flow/eco.tcl > /dev/null; then \
		echo "the ECO stage passed a change list that asks for a cell type the reserve lacks"; exit 1; \
	fi
	@grep -q "no free sg13g2_nand4_1 within 250 um of .* for read_four_inputs" $(ECO_SELFTEST_BUILD)/7_eco.log \
		|| { echo "the ECO stage failed without naming the missing cell"; tail -5 $(ECO_SELFTEST_BUILD)/7_eco.log; exit 1; }
	@echo "refused as expected ($$(grep -o 'eco: no free .*' $(ECO_SELFTEST_BUILD)/7_eco.log | head -1))"
