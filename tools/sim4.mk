SIM = poppy sim --threads 4
SIM4_BUILD = build/sim4
SIM4_CHECKER = tests/known_outputs.sv
SCAN_OUT_CHECKER = tests/known_scan_out.sv

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
WORKLOAD_RUN := $(shell python3 -c 'import json; print([p for p in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload" in p.split()][0])' 2>/dev/null)
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: sim4

# the workload run in four states from an unknown start, with the checker bound to the block's outputs;
# it fails on an unknown output after reset, a failed bench, or a log without the checker's count
sim4:
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" -a -n "$(WORKLOAD_RUN)" || { echo "design.json gives no RTL, bench or workload run"; exit 1; }
	@mkdir -p $(SIM4_BUILD)
	$(SIM) -f tools/sim4.f --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) $(SIM4_CHECKER) \
		$(WORKLOAD_RUN) +period_ns=$(CORE_PERIOD) > $(SIM4_BUILD)/workload.log 2>&1; \
		status=$$?; grep -m 10 "unknown:\|^BENCH" $(SIM4_BUILD)/workload.log; grep "^known outputs" $(SIM4_BUILD)/workload.log; \
		test $$status -eq 0 && grep -q "^BENCH PASS" $(SIM4_BUILD)/workload.log \
		&& grep -q "^known outputs: [1-9][0-9]* core_clk and [1-9][0-9]* ring_clk cycles checked, 0 unknown" $(SIM4_BUILD)/workload.log

# the routed netlist from an unknown start with the kit's cell models and no timing, in the workload
# run and in the run that resets both domains in mid-run; scan_out must stay at 0 outside test mode
NETLIST_SIM = $(SIM) -f tools/sim4.f -nospecify
SIM4_NETLIST = build/flow/6_final.v
SIM4_NETLIST_BUILD = build/scan/sim4
RESET_RUN := $(shell python3 -c 'import json; print([p for p in json.load(open("design.json"))["bench"]["plusargs"] if "+test=reset_both" in p.split()][0])' 2>/dev/null)

define sim4_netlist_run_with
$(NETLIST_SIM) --top $(BENCH_TOP) $(1) $(2) $(SIM4_CHECKER) $(SCAN_OUT_CHECKER) \
	$(3) +period_ns=$(CORE_PERIOD) > $(4) 2>&1; \
	status=$$?; grep -m 3 "^ERROR" $(4); grep "^BENCH\|^known\|^scan outputs" $(4); \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(4) \
	&& grep -q "^known outputs: [1-9][0-9]* core_clk and [1-9][0-9]* ring_clk cycles checked, 0 unknown" $(4) \
	&& grep -q "^scan outputs: [1-9][0-9]* core_clk cycles checked, 0 not at 0" $(4)
endef

define sim4_netlist_run
$(call sim4_netlist_run_with,$(1),$(BENCH_FILES),$(2),$(3))
endef

.PHONY: sim4-netlist sim4-netlist-selftest

sim4-netlist: $(SIM4_NETLIST)
	@test -n "$(BENCH_FILES)" -a -n "$(WORKLOAD_RUN)" -a -n "$(RESET_RUN)" || { echo "design.json gives no bench, workload run or reset run"; exit 1; }
	@mkdir -p $(SIM4_NETLIST_BUILD)
	@status=0; \
	echo "workload run:"; { $(call sim4_netlist_run,$(SIM4_NETLIST),$(WORKLOAD_RUN),$(SIM4_NETLIST_BUILD)/workload.log); } || status=1; \
	echo "reset run:"; { $(call sim4_netlist_run,$(SIM4_NETLIST),$(RESET_RUN),$(SIM4_NETLIST_BUILD)/reset_both.log); } || status=1; \
	exit $$status

# a copy of the netlist in which the reset of the flop behind ring_out_cmd[0] is tied inactive,
# so that the output holds an unknown value until the first response; it must fail for that output
SIM4_FAULT_FLOP = u_ring_node.ring_out_cmd[0]$$_DFFE_PP0P_

sim4-netlist-selftest: $(SIM4_NETLIST) scripts/netlist_fault.py
	@test -n "$(BENCH_FILES)" -a -n "$(WORKLOAD_RUN)" || { echo "design.json gives no bench or workload run"; exit 1; }
	@mkdir -p $(SIM4_NETLIST_BUILD)
	@python3 scripts/netlist_fault.py --netlist $(SIM4_NETLIST) --out $(SIM4_NETLIST_BUILD)/selftest_reset.v \
		--fault tie-reset --flop '$(SIM4_FAULT_FLOP)'
	@log=$(SIM4_NETLIST_BUILD)/selftest_reset.log; \
	if { $(call sim4_netlist_run,$(SIM4_NETLIST_BUILD)/selftest_reset.v,$(WORKLOAD_RUN),$$log); } > /dev/null; then \
		echo "the four-state run passed a netlist with an unreset output flop"; exit 1; \
	fi; \
	grep -q "ring output unknown: valid [01] cmd [01][01][xX]" $$log \
		&& grep -q "^known outputs: .* [1-9][0-9]* unknown" $$log \
		|| { echo "the four-state run failed without an unknown ring_out_cmd[0]"; exit 1; }; \
	echo "refused as expected ($$(grep -m 1 "ring output unknown" $$log | sed 's/.*ring output/ring output/'); $$(grep "^known outputs" $$log))"

# the rule above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=

include tools/scan.mk
