SIM = poppy sim --threads 4
SIM4_BUILD = build/sim4
SIM4_CHECKER = tests/known_outputs.sv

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

# the rule above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=
