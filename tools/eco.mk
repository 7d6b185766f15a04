# the project's own checks of ECO 2's netlist, beside those of release 2.2's
ECO_BENCH_FILES = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
ECO_SIM4_BUILD = $(ECO_BUILD)/sim4
ECO_HELD_RUN := $(shell python3 -c 'import json; print([p for p in json.load(open("design.json"))["bench"]["plusargs"] if "+test=hold_coefficients" in p.split()][0])' 2>/dev/null)

.PHONY: eco-sim4-netlist eco-scan-sim eco-equiv

# the ECO's netlist from an unknown start with the patched bench: the workload run, the run that resets
# both domains in mid-run, and the hold_coefficients entry, which ends with the held_status run of STATUS[13]
eco-sim4-netlist: $(ECO_DEF) $(ECO_SRC)/design.json
	@test -n "$(ECO_HELD_RUN)" || { echo "the design description gives no hold_coefficients run"; exit 1; }
	@mkdir -p $(ECO_SIM4_BUILD)
	@status=0; \
	echo "workload run:"; { $(call sim4_netlist_run_with,$(ECO_NETLIST),$(ECO_BENCH_FILES),$(WORKLOAD_RUN),$(ECO_SIM4_BUILD)/workload.log); } || status=1; \
	echo "reset run:"; { $(call sim4_netlist_run_with,$(ECO_NETLIST),$(ECO_BENCH_FILES),$(RESET_RUN),$(ECO_SIM4_BUILD)/reset_both.log); } || status=1; \
	echo "hold_coefficients run:"; { $(call sim4_netlist_run_with,$(ECO_NETLIST),$(ECO_BENCH_FILES),$(ECO_HELD_RUN),$(ECO_SIM4_BUILD)/hold_coefficients.log); } || status=1; \
	exit $$status

# scan shift through all nine chains of the ECO's netlist, with the chains as the ECO stage traced them
eco-scan-sim: $(ECO_DEF)
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAINS=$(ECO_FLOW)/scan_chains.txt SCAN_BUILD=$(ECO_BUILD)/scan

# the ECO's netlist against the patched RTL, through the patched RTL's synthesis
eco-equiv: $(ECO_DEF) $(ECO_BUILD)/synth/$(DESIGN).v
	$(EQUIV) prove $(ECO_NETLIST) $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equiv $(ECO_RTL_FILES)

# the rules above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=
