SCAN_BUILD = build/scan
SCAN_NETLIST = build/flow/6_final.v
SCAN_CHAINS = build/flow/scan_chains.txt
SCAN_BENCH = tests/scan_shift_tb.sv

# length and clock of each chain from the stitch report, which must hold nine readable lines and nothing else
define chain_arguments
awk '/^chain [0-9]+ (core|ring)_clk [0-9]+ flops,/ { printf "+length%d=%d +domain%d=%s ", $$2, $$4, $$2, $$3; count++; next } \
	{ print "unreadable line in $(SCAN_CHAINS): " $$0 > "/dev/stderr"; failed = 1 } \
	END { if (failed || count != 9) exit 1 }' $(SCAN_CHAINS) > $(SCAN_BUILD)/chains.args
endef

# a pass needs exit 0, the pass line and a clean count for every chain
define scan_run
$(NETLIST_SIM) --top scan_shift_tb $(1) $(SCAN_BENCH) $$(cat $(SCAN_BUILD)/chains.args) > $(2) 2>&1; \
	status=$$?; grep -m 12 "^ERROR\|^scan shift\|^chain \|^SCAN" $(2); \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(2) && test $$(grep -c "^chain [0-9] .* 0 mismatches, 0 unknown$$" $(2)) -eq 9
endef

.PHONY: scan-sim scan-sim-selftest

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_BUILD)
	@$(chain_arguments)
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/shift.log)

# two faulty copies of the netlist: a flop in the middle of chain 3 bypassed (one flop short),
# and the scan input of the middle flop of chain 8 left open; each must fail on its own chain
scan-sim-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) scripts/netlist_fault.py
	@mkdir -p $(SCAN_BUILD)
	@$(chain_arguments)
	@for case in skip-scan:3:mismatches open-scan:8:unknown; do \
		set -- $$(echo $$case | tr : ' '); \
		python3 scripts/netlist_fault.py --netlist $(SCAN_NETLIST) --out $(SCAN_BUILD)/selftest_$$1.v --fault $$1 --chain $$2 || exit 1; \
		if { $(call scan_run,$(SCAN_BUILD)/selftest_$$1.v,$(SCAN_BUILD)/selftest_$$1.log); } > /dev/null; then \
			echo "$$1: the shift simulation passed a faulty chain $$2"; exit 1; \
		fi; \
		grep -q "^chain $$2 .* [1-9][0-9]* $$3" $(SCAN_BUILD)/selftest_$$1.log || { echo "$$1: no $$3 reported on chain $$2"; exit 1; }; \
		echo "$$1: refused as expected ($$(grep "^chain $$2 " $(SCAN_BUILD)/selftest_$$1.log))"; \
	done

# the rules above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=
