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

.PHONY: bench ci synth floorplan place equiv early check-floorplan check-floorplan-selftest flow-check flow-ci images FORCE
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

$(BUILD)/2_1_floorplan.sha256: $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl constraints/func.sdc tools/flow.mk FORCE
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

$(BUILD)/3_place.sha256: $(PDN_DEF) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl constraints/func.sdc tools/flow.mk FORCE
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
	@for case in tests/cases/floorplan/*.tcl; do \
		name=$$(basename $$case .tcl); \
		PLACE_DEF=$(PLACE_DEF) CASE_DEF=$(BUILD)/selftest_$$name.def $(OPENROAD) -log $(BUILD)/selftest_$$name.edit.log $$case > /dev/null || exit 1; \
		if CHECK_DEF=$(BUILD)/selftest_$$name.def $(OPENROAD) -log $(BUILD)/selftest_$$name.log scripts/check_floorplan.tcl > /dev/null; then \
			echo "$$name: the check passed a wrong design"; exit 1; \
		fi; \
		reason=$$(sed -n 's/^# expect: //p' $$case); \
		grep -q -- "$$reason" $(BUILD)/selftest_$$name.log || { echo "$$name: the check failed without '$$reason'"; exit 1; }; \
		echo "$$name: refused as expected ($$reason)"; \
	done

early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DEF)

flow-ci: place equiv flow-check check-floorplan check-floorplan-selftest early

# the test command of CI: function checks of sign-off, then the flow through placement
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/ci

ci: bench
	$(MAKE) flow-ci

# layout pictures
images: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACE_DEF) IMAGE_FILE=$(BUILD)/3_place.png \
		$(OPENROAD) -gui scripts/layout_image.tcl > $(BUILD)/image.log 2>&1
