#!/bin/sh
# Walker and sequencer unit bench (Verilator, two threads)
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="${WALK_RTL:-$root/rtl}"
build="${WALK_BUILD:-$root/build/unit-walk}"
mkdir -p "$build"

verilator --binary --timing -sv -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
  --top-module walk_tb -Mdir "$build/obj" \
  "$root/tb/unit/walk_tb.v" \
  "$root/tb/unit/mee_clock_gate.v" \
  "$rtl/mee_walk.v" \
  "$rtl/mee_walk_slot.v" \
  "$rtl/mee_wb.v" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/Vwalk_tb" "$@" | tee "$build/walk.log"
grep -q "^WALK BENCH PASS" "$build/walk.log"
