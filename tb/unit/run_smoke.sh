#!/bin/sh
# ----------------------------------------------------------------------------
# run_smoke.sh   Build and run the top-level smoke test
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${HASH_LANES:-4}
build=$root/build/unit-front/smoke$lanes
mkdir -p "$build"

# The kit clock gate has no simulation model here, so the behavioural one
# of the unit benches stands in
sources=$(ls "$root"/rtl/*.v | grep -v '/mee_clock_gate\.v$')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -GHASH_LANES="$lanes" \
    --top-module top_smoke_tb -o top_smoke --Mdir "$build" \
    "$root/tb/unit/top_smoke_tb.v" \
    "$root/tb/unit/mee_clock_gate.v" \
    "$root"/tb/macros/*.v \
    $sources > "$build/build.log"

"$build/top_smoke" | tee "$build/top_smoke.log"
grep -q '^SMOKE PASS$' "$build/top_smoke.log"
