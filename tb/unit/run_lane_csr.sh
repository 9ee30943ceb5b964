#!/bin/sh
# ----------------------------------------------------------------------------
# run_lane_csr.sh   Lint and run the lane and register testbenches
# ----------------------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit-lane}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seed=${SEED:-1}

for tool in iverilog vvp verilator; do
    command -v "$tool" >/dev/null || { echo "FAIL missing tool $tool"; exit 1; }
done
[ -f "$cells" ] || { echo "FAIL missing cell model $cells"; exit 1; }
mkdir -p "$build"

lane_files="$rtl/mee_lane.v $rtl/mee_gf_mul.v $rtl/mee_clock_gate.v"
csr_files="$rtl/mee_csr.v $rtl/mee_sync.v $rtl/mee_reset_sync.v $rtl/mee_test_ctrl.v"

# Lint
verilator --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module mee_lane $lane_files -v "$cells"
verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module mee_csr $rtl/mee_csr.v $rtl/mee_sync.v
verilator --lint-only -Wall --top-module mee_test_ctrl $rtl/mee_test_ctrl.v $rtl/mee_sync.v
verilator --lint-only -Wall --top-module mee_reset_sync $rtl/mee_reset_sync.v

# The kit model of the clock gate has edge-sensitive ifnone paths that
# Icarus rejects with a warning and then ignores, so that line is dropped.
status=0

rm -f "$build/lane_tb.vvp" "$build/csr_tb.vvp"
iverilog -g2005 -o "$build/lane_tb.vvp" "$root/tb/unit/lane_tb.v" $lane_files "$cells" 2>&1 \
    | grep -v "sorry: ifnone" || true
vvp -n "$build/lane_tb.vvp" "+seed=$seed" | tee "$build/lane_tb.log"
grep -q "^PASS lane_tb" "$build/lane_tb.log" || status=1

iverilog -g2005 -o "$build/csr_tb.vvp" "$root/tb/unit/csr_tb.v" $csr_files
vvp -n "$build/csr_tb.vvp" "+seed=$seed" | tee "$build/csr_tb.log"
grep -q "^PASS csr_tb" "$build/csr_tb.log" || status=1

exit $status
