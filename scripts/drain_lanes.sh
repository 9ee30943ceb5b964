#!/bin/sh
# ============================================================================
# drain_lanes.sh : drain-order bench at two and four lanes
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patched=$root/${DRAIN_SRC:-build/drain/src}
build=$root/${DRAIN_LANES_DIR:-build/drain/lanes}
runs="wd_stall cmd_stall"

fail() {
    echo "DRAIN LANES FAIL: $*"
    exit 1
}

cd "$root" || fail "no project root"
for tool in verilator jq; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$patched/tb/mee_drain_tb.sv" ] || fail "no patched copy in $patched (make drain-src)"
[ -f design.json ] || fail "design.json missing"

# ---------------------------------------------------------------- sources
# The bench and its models come from the patched copy. The RTL is the frozen
# design's (rtl/) or the patched copy's, with HASH_LANES set in a copy of the
# top, since a bench may not override parameters.
rtl_names=$(jq -er '.files[]' design.json | sed 's#^rtl/##' | grep -v '^mee_clock_gate\.v$') \
    || fail "design.json has no files"
bench_files=""
for file in $(jq -er '.bench.files[]' design.json) tb/mee_drain_tb.sv; do
    [ -f "$patched/$file" ] || fail "$patched/$file missing"
    bench_files="$bench_files $patched/$file"
done

build_bench() {
    tree=$1
    source_dir=$2
    lanes=$3
    out=$build/$tree$lanes
    rm -rf "$out"
    mkdir -p "$out/rtl"
    for name in $rtl_names; do
        cp "$source_dir/rtl/$name" "$out/rtl/" || return 1
    done
    sed -i "s/parameter HASH_LANES = 2$/parameter HASH_LANES = $lanes/" "$out/rtl/skikda_mee.v"
    grep -q "parameter HASH_LANES = $lanes$" "$out/rtl/skikda_mee.v" || return 1
    sources=""
    for name in $rtl_names; do
        sources="$sources $out/rtl/$name"
    done
    verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module mee_drain_tb -o mee_drain_tb --Mdir "$out/obj" \
        tb/unit/mee_clock_gate.v tb/macros/*.v $sources $bench_files > "$out/build.log" 2>&1
}

# ---------------------------------------------------------------- runs
# Every run must end in BENCH FAIL on the frozen RTL and in BENCH PASS on
# the patched RTL.
status=0
for lanes in 2 4; do
    for tree in frozen patched; do
        if [ $tree = frozen ]; then
            source_dir=$root
            expected="BENCH FAIL"
        else
            source_dir=$patched
            expected="BENCH PASS"
        fi
        build_bench $tree "$source_dir" $lanes || fail "build of $tree at $lanes lanes (see $build/$tree$lanes)"
        for run in $runs; do
            log=$build/$tree$lanes/$run.log
            timeout 120 "$build/$tree$lanes/obj/mee_drain_tb" +test=$run +period_ns=0.909 > "$log" 2>&1
            # Verilator's own report follows the bench's verdict line
            if grep -q '^BENCH FAIL' "$log"; then
                last="BENCH FAIL"
            elif grep -qx 'BENCH PASS' "$log"; then
                last="BENCH PASS"
            else
                last="no verdict"
            fi
            summary=$(grep '^SUMMARY' "$log" | tail -n 1)
            if [ "$last" = "$expected" ]; then
                verdict=as-expected
            else
                verdict=UNEXPECTED
                status=1
            fi
            echo "lanes $lanes $tree $run: $last ($verdict) $summary"
        done
    done
done

[ $status -eq 0 ] || fail "a run ended otherwise than expected"
echo "DRAIN LANES PASS"
