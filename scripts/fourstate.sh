#!/bin/sh
# ============================================================================
# fourstate.sh : four-state reset check of the RTL top
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${FOURSTATE_DESIGN:-design.json}
build=$root/${FOURSTATE_BUILD:-build/checks/fourstate}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
compile_limit=900
time_limit=120

fail() {
    echo "FOURSTATE FAIL: $*"
    exit 1
}

cd "$root" || fail "no project root"
mkdir -p "$build" || fail "cannot create $build"

# ---------------------------------------------------------------- sources
[ -f "$design" ] || fail "$design missing"
top=$(jq -er .top "$design") || fail "$design has no top"
files=$(jq -er '.files[]' "$design") || fail "$design has no files"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[ -n "$clock_gate_model" ] || fail "no SEQ model in $kit_models"
for file in $files tb/fourstate_tb.v tb/macros/*.v; do
    [ -f "$file" ] || fail "$file missing"
done

# ---------------------------------------------------------------- outputs of the top
top_file=$(grep -l "^module $top\b" $files | head -n 1)
[ -n "$top_file" ] || fail "no file of $design defines $top"
yosys -q -p "read_verilog $top_file; tee -q -o $build/ports.txt portlist $top" \
    > "$build/ports.log" 2>&1 || fail "yosys cannot read the RTL (see $build/ports.log)"
awk '
    /^(input|output|inout) \[[0-9]+:[0-9]+\] [A-Za-z_][A-Za-z0-9_]*$/ { if ($1 == "output") print $3; next }
    /^module / || /^$/ { next }
    { print "unparsed: " $0; bad = 1 }
    END { exit bad }
' "$build/ports.txt" > "$build/outputs.txt" || fail "$(grep unparsed "$build/outputs.txt" | head -n 1)"
[ -s "$build/outputs.txt" ] || fail "no outputs found on $top"

# ---------------------------------------------------------------- simulation
# Icarus takes minutes to elaborate the lanes' multipliers, so the compiled
# model is kept until one of its sources changes.
sources="tb/fourstate_tb.v $(echo $files) $(echo tb/macros/*.v) $clock_gate_model"
stamp=$(cat $sources | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$build/fourstate.vvp" ] || [ "$(cat "$build/fourstate.stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$build/fourstate.vvp" "$build/fourstate.stamp"
    timeout $compile_limit iverilog -g2005 -o "$build/fourstate.vvp" -s fourstate_tb $sources \
        > "$build/compile.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "iverilog time-out after $compile_limit s"
    [ $status -eq 0 ] || fail "iverilog failed (see $build/compile.log)"
    echo "$stamp" > "$build/fourstate.stamp"
fi

timeout $time_limit vvp -n "$build/fourstate.vvp" > "$build/fourstate.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status (see $build/fourstate.log)"
grep -E '^(window|control|data|FOURSTATE)' "$build/fourstate.log"

# ---------------------------------------------------------------- every output checked
awk '$1 == "control" || $1 == "data" { print $2 }' "$build/fourstate.log" | sort > "$build/checked.txt"
sort "$build/outputs.txt" | comm -3 - "$build/checked.txt" > "$build/unchecked.txt"
[ ! -s "$build/unchecked.txt" ] || fail "outputs and checks differ: $(tr -s '\t\n' '  ' < "$build/unchecked.txt")"

grep -q '^FOURSTATE FAIL' "$build/fourstate.log" && fail "see $build/fourstate.log"
grep -q '^FOURSTATE PASS$' "$build/fourstate.log" || fail "no verdict in $build/fourstate.log"
echo "fourstate: every control output of $top known after both resets"
