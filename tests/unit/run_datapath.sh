#!/bin/sh
# Datapath unit bench: model trace, Verilator build and runs for LANES = 1, 2 and 3, then LANES = 2 with
# the project's wrappers and the kit's SRAM and clock-gate models.
# Usage: tests/unit/run_datapath.sh [lanes ...]; output goes to build/datapath.
set -u
cd "$(dirname "$0")/../.."
out=build/datapath
lanes=${*:-"1 2 3"}
failed=0

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
mkdir -p $out/sim

rtl="rtl/dpd_pkg.sv rtl/dpd_lane_inner.sv rtl/dpd_lane.sv rtl/dpd_boundary.sv rtl/dpd_basis.sv rtl/dpd_sequencer.sv"
printf '%s\n' $rtl tests/unit/sram_256x48_model.sv tests/unit/clock_gate_model.sv tests/unit/datapath_tb.sv > $out/sim/files.f

check() {
  if [ "$(grep -c 'BENCH PASS' "$1")" = 1 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$1"; then
    echo "PASS $2: $(grep FIGURE "$1")"
  else
    echo "FAIL $2"
    grep -e FAIL -e Error -e model "$1" | head -5
    failed=1
  fi
}

for count in $lanes; do
  python3 model/dump_trace.py --lanes $count --out $out/trace_L$count > /dev/null || { echo "FAIL: trace for LANES=$count"; failed=1; continue; }
  verilator --binary --timing -j 4 -Wno-fatal --top-module datapath_tb -GLANES=$count \
    -Mdir $out/sim/L$count -f $out/sim/files.f > $out/sim/build_L$count.log 2>&1 \
    || { echo "FAIL: build for LANES=$count, see $out/sim/build_L$count.log"; failed=1; continue; }
  for run in "+stalls=0" "+stalls=1" "+stalls=1 +disrupt=1 +verilator+seed+7" "+stalls=1 +disrupt=2 +verilator+seed+11"; do
    # shellcheck disable=SC2086
    timeout 300 $out/sim/L$count/Vdatapath_tb +trace=$out/trace_L$count $run > $out/sim/run.log 2>&1
    check $out/sim/run.log "LANES=$count $run"
  done
done

kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
if [ -d "$kit/sg13g2_sram" ]; then
  awk '/^module sg13g2_slgcp_1 /,/^endmodule/' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $out/sim/slgcp.v
  printf '%s\n' $rtl rtl/sram_256x48.sv rtl/clock_gate.sv \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $out/sim/slgcp.v tests/unit/datapath_tb.sv > $out/sim/files_kit.f
  python3 model/dump_trace.py --lanes 2 --out $out/trace_L2 > /dev/null
  if verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --top-module datapath_tb -GLANES=2 \
       -Mdir $out/sim/kit -f $out/sim/files_kit.f > $out/sim/build_kit.log 2>&1; then
    timeout 300 $out/sim/kit/Vdatapath_tb +trace=$out/trace_L2 +stalls=1 +disrupt=1 > $out/sim/run.log 2>&1
    check $out/sim/run.log "LANES=2 with the kit's models"
  else
    echo "FAIL: build with the kit's models, see $out/sim/build_kit.log"
    failed=1
  fi
else
  echo "FAIL: the kit's models are not under \$PDK_ROOT"
  failed=1
fi
exit $failed
