UNIT_SIM = poppy sim --threads 4 --timescale 1ns/1ps
UNIT_BUILD = build/unit
UNIT_TIME_LIMIT = 300

# kit models, read in place
UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_SRAM = $(UNIT_KIT)/sg13g2_sram/verilog
UNIT_CELLS = $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# file lists
DATAPATH_RTL = rtl/dpd_pkg.sv rtl/dpd_lane_inner.sv rtl/dpd_lane.sv rtl/dpd_boundary.sv rtl/dpd_basis.sv rtl/dpd_sequencer.sv
DATAPATH_FILES = $(DATAPATH_RTL) tests/unit/sram_256x48_model.sv tests/unit/clock_gate_model.sv tests/unit/datapath_tb.sv
DATAPATH_KIT_FILES = -DFUNCTIONAL $(DATAPATH_RTL) rtl/sram_256x48.sv rtl/clock_gate.sv \
	$(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(UNIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(UNIT_CELLS) tests/unit/datapath_tb.sv
BINNING_FILES = -DFUNCTIONAL rtl/sram_256x32.sv rtl/sram_64x64.sv rtl/clock_gate.sv rtl/dpd_capture.sv rtl/dpd_binning.sv \
	$(UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(UNIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(UNIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(UNIT_CELLS) tests/unit/dpd_binning_tb.sv
COEF_FILES = rtl/clock_gate.sv rtl/dpd_coef_port.sv $(UNIT_CELLS) tests/unit/dpd_coef_port_tb.sv
RING_FILES = rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/dpd_ring_node.sv rtl/dpd_registers.sv \
	$(UNIT_CELLS) tests/unit/dpd_ring_node_tb.sv

# name, seed and plusargs of each datapath run
DATAPATH_RUNS = steady:1:+stalls=0 stalls:2:+stalls=1 abort:7:+stalls=1:+disrupt=1 reset:11:+stalls=1:+disrupt=2

# seed and start state of each ring node run: registers of the ring node, the register file and the
# synchronizers drawn from the seed, all ones, or unknown
RING_PART = --two-state-module dpd_ring_node --two-state-module dpd_registers --two-state-module reset_sync --two-state-module sync_cell
RING_RUNS = 1:random 2:random 3:random 4:random 5:random 6:random 7:ones 8:unknown

# model output
UNIT_TRACES = $(UNIT_BUILD)/trace_L1/weights.hex $(UNIT_BUILD)/trace_L2/weights.hex $(UNIT_BUILD)/trace_L3/weights.hex
UNIT_VECTORS = $(UNIT_BUILD)/bins_1.hex $(UNIT_BUILD)/bins_7.hex

$(UNIT_BUILD)/trace_L%/weights.hex: model/dump_trace.py model/dpd_model.py
	python3 model/dump_trace.py --lanes $* --out $(@D) > /dev/null

$(UNIT_BUILD)/bins_%.hex: model/dump_bins.py model/dpd_model.py
	python3 model/dump_bins.py $@ --seed $*

# one run: its name, the bench's pass word, the log and the simulator's arguments. It passes on exit 0,
# exactly one pass line and no failure, error or unreadable file in the log, within the time limit
define unit_run
start=$$(date +%s.%N); \
timeout $(UNIT_TIME_LIMIT) $(UNIT_SIM) $(4) > $(3) 2>&1; \
code=$$?; \
seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
if test $$code -eq 0 && test $$(grep -c "^$(2) PASS" $(3)) -eq 1 && ! grep -q "FAIL\|ERROR\|FATAL\|rror:\|%Error\|Unable to open" $(3); then \
	figure=$$(sed -n 's/^FIGURE //p' $(3)); \
	echo "$(1): PASS in $$seconds s$${figure:+, $$figure}"; \
else \
	echo "$(1): FAIL with exit $$code in $$seconds s, log $(3)"; \
	test $$code -ne 124 || echo "    time limit of $(UNIT_TIME_LIMIT) s reached"; \
	grep -m 3 "FAIL\|ERROR\|FATAL\|rror:\|%Error\|Unable to open" $(3) | sed 's/^/    /'; \
	false; \
fi
endef

.PHONY: unit unit-selftest

unit: $(UNIT_TRACES) $(UNIT_VECTORS)
	@command -v poppy > /dev/null || { echo "unit: poppy not found"; exit 1; }
	@test -d $(UNIT_SRAM) -a -d $(UNIT_KIT)/sg13g2_stdcell/verilog || { echo "unit: no kit models under $(UNIT_KIT)"; exit 1; }
	@status=0; \
	for lanes in 1 2 3; do \
		for run in $(DATAPATH_RUNS); do \
			set -- $$(echo $$run | tr : ' '); \
			name=$$1; seed=$$2; shift 2; \
			{ $(call unit_run,datapath LANES=$$lanes $$name $$*,BENCH,$(UNIT_BUILD)/datapath_L$${lanes}_$$name.log,\
				--top datapath_tb -GLANES=$$lanes --seed $$seed $(DATAPATH_FILES) +trace=$(UNIT_BUILD)/trace_L$$lanes $$*); } || status=1; \
		done; \
	done; \
	{ $(call unit_run,datapath LANES=2 kit models abort +stalls=1 +disrupt=1,BENCH,$(UNIT_BUILD)/datapath_kit.log,\
		--top datapath_tb -GLANES=2 --seed 13 $(DATAPATH_KIT_FILES) +trace=$(UNIT_BUILD)/trace_L2 +stalls=1 +disrupt=1); } || status=1; \
	for seed in 1 7; do \
		{ $(call unit_run,binning vectors $$seed,BINNING,$(UNIT_BUILD)/binning_$$seed.log,\
			--top dpd_binning_tb --seed $$seed $(BINNING_FILES) +vectors=$(UNIT_BUILD)/bins_$$seed.hex); } || status=1; \
	done; \
	{ $(call unit_run,coefficient port,COEF,$(UNIT_BUILD)/coef_port.log,--top dpd_coef_port_tb --seed 1 $(COEF_FILES)); } || status=1; \
	for run in $(RING_RUNS); do \
		set -- $$(echo $$run | tr : ' '); \
		case $$2 in random) state="--two-state=random $(RING_PART)" ;; ones) state="--two-state=1 $(RING_PART)" ;; *) state="" ;; esac; \
		{ $(call unit_run,ring node seed $$1 $$2 start,RING,$(UNIT_BUILD)/ring_node_$$1.log,\
			--top dpd_ring_node_tb --seed $$1 $$state $(RING_FILES) +trials=3); } || status=1; \
	done; \
	exit $$status

# two faulty copies of the RTL: the coefficient port rounds half up instead of half to even, and a
# lane never replays a bank read that a ring access displaced. Each bench must fail on its own check
UNIT_SELFTEST = $(UNIT_BUILD)/selftest

unit-selftest: $(UNIT_BUILD)/trace_L2/weights.hex
	@command -v poppy > /dev/null || { echo "unit-selftest: poppy not found"; exit 1; }
	@mkdir -p $(UNIT_SELFTEST)
	@sed 's/round_up = value\[1\] & (value\[0\] | value\[2\]);/round_up = value[1];/' rtl/dpd_coef_port.sv > $(UNIT_SELFTEST)/dpd_coef_port.sv
	@sed 's/end else if (replay_q && record_read_q) begin/end else if (1'"'"'b0 \&\& record_read_q) begin/' rtl/dpd_lane.sv > $(UNIT_SELFTEST)/dpd_lane.sv
	@for file in dpd_coef_port dpd_lane; do \
		! cmp -s rtl/$$file.sv $(UNIT_SELFTEST)/$$file.sv || { echo "unit-selftest: no fault planted in $$file.sv"; exit 1; }; \
	done
	@log=$(UNIT_SELFTEST)/coef_port.log; \
	if { $(call unit_run,coefficient port rounding half up,COEF,$$log,\
		--top dpd_coef_port_tb --seed 1 $(subst rtl/dpd_coef_port.sv,$(UNIT_SELFTEST)/dpd_coef_port.sv,$(COEF_FILES))); } > /dev/null; then \
		echo "rounding: the bench passed a port that rounds half up"; exit 1; \
	fi; \
	grep -q "^COEF FAIL" $$log && grep -q "^ERROR: .*index" $$log || { echo "rounding: the bench failed without a wrong coefficient"; exit 1; }; \
	echo "rounding: refused as expected ($$(grep -m 1 '^ERROR: .*index' $$log | sed 's/^ERROR: [^ ]* //'); $$(grep '^COEF FAIL' $$log))"
	@log=$(UNIT_SELFTEST)/datapath_replay.log; \
	if { $(call unit_run,datapath without replay,BENCH,$$log,\
		--top datapath_tb -GLANES=2 --seed 2 $(subst rtl/dpd_lane.sv,$(UNIT_SELFTEST)/dpd_lane.sv,$(DATAPATH_FILES)) \
		+trace=$(UNIT_BUILD)/trace_L2 +stalls=1); } > /dev/null; then \
		echo "replay: the bench passed a lane without replay"; exit 1; \
	fi; \
	grep -q "^BENCH FAIL" $$log && grep -q "^lane [0-9] block .*: wrote .*, model" $$log || { echo "replay: the bench failed without a wrong bank write"; exit 1; }; \
	echo "replay: refused as expected ($$(grep -m 1 '^lane [0-9] block' $$log); $$(grep '^BENCH FAIL' $$log))"

# the rules above must not become the default goal of the Makefile that includes this file
.DEFAULT_GOAL :=
