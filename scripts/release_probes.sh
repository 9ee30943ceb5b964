#!/bin/sh
# ============================================================================
# release_probes.sh : the top-level bench's reset-release checks on probes
# ============================================================================
#
# The bench checks the release edges of both resets at the ports (interface
# specification 8.2 and 8.3). This script builds the bench's register run
# (test=csr) on the RTL and on four probe copies of mee_reset_sync.v, each
# moving one release by one edge. The RTL must end in BENCH PASS; each probe
# must end in BENCH FAIL, with the check named below among its failures.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/${RELEASE_PROBES_DIR:-build/release_probes}

fail() {
    echo "RELEASE PROBES FAIL: $*"
    exit 1
}

cd "$root" || fail "no project root"
for tool in verilator jq; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f design.json ] || fail "design.json missing"

rtl_names=$(jq -er '.files[]' design.json | sed 's#^rtl/##' | grep -v '^mee_clock_gate\.v$') \
    || fail "design.json has no files"
bench_files=$(jq -er '.bench.files[]' design.json | tr '\n' ' ') || fail "design.json has no bench files"
bench_top=$(jq -er '.bench.top' design.json) || fail "design.json has no bench top"

# name | sed expression on mee_reset_sync.v | check that must fail ("" for none)
probes="rtl||
fanout_inverted|s/if (COPIES > 1) begin : fanout/if (!(COPIES > 1)) begin : fanout/|core release edge
fabric_late|s/if (COPIES > 1) begin : fanout/if (COPIES >= 1) begin : fanout/|read after the fabric release edge
fabric_early|s/assign copy_source = release_stage;/assign copy_source = rst_n_in;/|read at the fabric release edge
core_late|s/assign copy_source = second_stage;/reg third_stage; always @(posedge clk) third_stage <= second_stage; assign copy_source = second_stage \& third_stage;/|core release edge"

build_probe() {
    name=$1
    expression=$2
    out=$build/$name
    rm -rf "$out"
    mkdir -p "$out/rtl"
    for file in $rtl_names; do
        cp "rtl/$file" "$out/rtl/" || return 1
    done
    if [ -n "$expression" ]; then
        sed -i "$expression" "$out/rtl/mee_reset_sync.v" || return 1
        # a probe whose expression matched nothing would test the RTL again
        if cmp -s "rtl/mee_reset_sync.v" "$out/rtl/mee_reset_sync.v"; then
            echo "expression left mee_reset_sync.v unchanged" > "$out/build.log"
            return 1
        fi
    fi
    sources=""
    for file in $rtl_names; do
        sources="$sources $out/rtl/$file"
    done
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench_top" -o "$bench_top" --Mdir "$out/obj" \
        tb/unit/mee_clock_gate.v tb/macros/*.v $sources $bench_files > "$out/build.log" 2>&1
}

# The five builds run side by side, with three threads each.
status=0
mkdir -p "$build"
echo "$probes" > "$build/probes.txt"
while IFS='|' read -r name expression check; do
    build_probe "$name" "$expression" > /dev/null 2>&1 &
    echo $! > "$build/$name.pid"
done < "$build/probes.txt"
while IFS='|' read -r name expression check; do
    wait "$(cat "$build/$name.pid")" || fail "build of $name (see $build/$name/build.log)"
done < "$build/probes.txt"

while IFS='|' read -r name expression check; do
    log=$build/$name/csr.log
    timeout 120 "$build/$name/obj/$bench_top" +test=csr +period_ns=0.909 > "$log" 2>&1
    if grep -q '^BENCH FAIL' "$log"; then
        last="BENCH FAIL"
    elif grep -qx 'BENCH PASS' "$log"; then
        last="BENCH PASS"
    else
        last="no verdict"
    fi
    if [ -z "$check" ]; then
        [ "$last" = "BENCH PASS" ] && verdict=as-expected || verdict=UNEXPECTED
    elif [ "$last" = "BENCH FAIL" ] && grep -q "^BENCH FAIL $check at" "$log"; then
        verdict=as-expected
    else
        verdict=UNEXPECTED
    fi
    [ $verdict = as-expected ] || status=1
    first=$(grep -m 1 '^BENCH FAIL' "$log")
    echo "$name: $last ($verdict) ${first:-$(grep '^SUMMARY' "$log" | tail -n 1)}"
done < "$build/probes.txt"

[ $status -eq 0 ] || fail "a run ended otherwise than expected"
echo "RELEASE PROBES PASS"
