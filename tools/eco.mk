# the project's own checks on the ECO's layout, beside those on release 1.0's
ECO_BENCH_FILES = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
ECO_NETLIST = $(ECO_FLOW)/7_eco.v
ECO_SIM4_BUILD = $(ECO_BUILD)/sim4
SCAN_OUT_CHECKER = tests/known_scan_out.sv

# four-state runs of the ECO netlist with the patched bench: outputs known after reset, and scan_out
# at 0 in functional mode
define eco_sim4_run
$(NETLIST_SIM) --top $(BENCH_TOP) $(1) $(ECO_BENCH_FILES) $(SIM4_CHECKER) $(SCAN_OUT_CHECKER) \
	$(2) +period_ns=$(CORE_PERIOD) > $(3) 2>&1; \
	status=$$?; grep -m 3 "^ERROR" $(3); grep "^BENCH\|^known\|^scan outputs" $(3); \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(3) \
	&& grep -q "^known outputs: [1-9][0-9]* core_clk and [1-9][0-9]* ring_clk cycles checked, 0 unknown" $(3) \
	&& grep -q "^scan outputs: [1-9][0-9]* core_clk cycles checked, 0 not at 0" $(3)
endef

.PHONY: eco-sim4-netlist eco-sim4-netlist-selftest eco-scan-sim eco-equiv

eco-sim4-netlist: $(ECO_DEF) $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SIM4_BUILD)
	@status=0; \
	echo "workload run:"; { $(call eco_sim4_run,$(ECO_NETLIST),$(WORKLOAD_RUN),$(ECO_SIM4_BUILD)/workload.log); } || status=1; \
	echo "reset run:"; { $(call eco_sim4_run,$(ECO_NETLIST),$(RESET_RUN),$(ECO_SIM4_BUILD)/reset_both.log); } || status=1; \
	exit $$status

# release 1.0's netlist drives scan_out from the chains' last flops, so the same run must refuse it
eco-sim4-netlist-selftest: $(FINAL_DEF) $(ECO_SRC)/design.json
	@mkdir -p $(ECO_SIM4_BUILD)
	@log=$(ECO_SIM4_BUILD)/selftest_release.log; \
	if { $(call eco_sim4_run,$(BUILD)/6_final.v,$(WORKLOAD_RUN),$$log); } > /dev/null; then \
		echo "the scan output check passed release 1.0's netlist"; exit 1; \
	fi; \
	grep -q "^scan outputs: [1-9][0-9]* core_clk cycles checked, [1-9][0-9]* not at 0" $$log \
		|| { echo "the run failed without scan outputs away from 0"; exit 1; }; \
	echo "refused as expected ($$(grep "^scan outputs" $$log))"

# scan shift through all nine chains of the ECO netlist, with the chains as the ECO stage traced them
eco-scan-sim: $(ECO_DEF)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_BUILD=$(ECO_BUILD)/scan

# the ECO netlist against the patched RTL, through the patched RTL's synthesis
eco-equiv: $(ECO_DEF) $(ECO_BUILD)/synth/$(DESIGN).v
	$(EQUIV) prove $(ECO_NETLIST) $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equiv $(ECO_RTL_FILES)

# the rules above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=
