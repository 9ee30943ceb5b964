#!/bin/sh
# ----------------------------------------------------------------------------
# run_xbar.sh   Lint and simulate the crossbar unit testbench
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/unit-mem}
seed=${SEED:-1}
cycles=${CYCLES:-8000}
mkdir -p "$build"

sources="$root/rtl/mee_xbar.v
         $root/rtl/mee_bank.v
         $root/rtl/mee_root.v
         $root/rtl/mee_sram_64x256.v
         $root/rtl/mee_sram_32x46.v
         $root/tb/macros/fakeram7_64x256.v
         $root/tb/macros/fakeram_32x46.v
         $root/tb/unit/mee_clock_gate.v"

# lint
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH --top-module mee_xbar $sources

# simulation
iverilog -g2005 -Wall -Wno-timescale -o "$build/xbar_tb.vvp" $sources "$root/tb/unit/xbar_tb.v"
vvp -n "$build/xbar_tb.vvp" +seed="$seed" +cycles="$cycles" | tee "$build/xbar_tb.log"

grep -q "^xbar_tb PASS" "$build/xbar_tb.log"
