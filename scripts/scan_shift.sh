#!/bin/sh
# ============================================================================
# scan_shift.sh : scan shift simulation through every chain
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/${SCAN_DIR:-build/checks/scan}
netlist=${SCAN_NETLIST:-build/final/skikda_mee.v}
chain_report=${SCAN_CHAINS:-build/place/scan_chains.rpt}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
lib_dir=${LIB_DIR:-build/lib}
trace_limit=600
compile_limit=2400
time_limit=600

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

cd "$root" || fail "no project root"

# ---------------------------------------------------------------- inputs
[ -f "$netlist" ] || fail "netlist missing ($netlist)"
[ -f "$chain_report" ] || fail "chain report missing ($chain_report)"
for file in rtl/skikda_mee.v tb/scan_shift_tb.v tb/macros/*.v; do
    [ -f "$file" ] || fail "$file missing"
done
rm -rf "$build"
mkdir -p "$build/models" || fail "cannot create $build"

# ---------------------------------------------------------------- gated ports
# The testbench must check exactly the valids and readies of the RTL top
# that test mode gates, each at its held value.
yosys -q -p "read_verilog rtl/skikda_mee.v; tee -q -o $build/ports.txt portlist skikda_mee" \
    > "$build/ports.log" 2>&1 || fail "yosys cannot read rtl/skikda_mee.v (see $build/ports.log)"
awk '
    $1 != "output" { next }
    $3 ~ /^(sch|aes|md)_[a-z_]+_valid$/ || $3 == "sch_req_ready" { print $3, 0; next }
    $3 ~ /^(aes_pad|aes_ct|md_rd)_ready$/ { print $3, 1; next }
    $3 ~ /^(sch|aes|md)_[a-z_]+_ready$/ { print "unknown: " $3; bad = 1 }
    END { exit bad }
' "$build/ports.txt" > "$build/gated_rtl.txt" \
    || fail "no test-mode value for output $(sed -n 's/^unknown: //p' "$build/gated_rtl.txt" | head -n 1)"
sort -o "$build/gated_rtl.txt" "$build/gated_rtl.txt"
[ -s "$build/gated_rtl.txt" ] || fail "no gated outputs found in rtl/skikda_mee.v"
sed -n "s/^ *check_port([0-9]*, *\"\([a-z_]*\)\", *\1, *1'b\([01]\));\$/\1 \2/p" tb/scan_shift_tb.v \
    | sort > "$build/gated_tb.txt"
cmp -s "$build/gated_rtl.txt" "$build/gated_tb.txt" \
    || fail "gated outputs checked by tb/scan_shift_tb.v differ from those of rtl/skikda_mee.v"
grep -q "PORT_COUNT *= $(wc -l < "$build/gated_tb.txt");" tb/scan_shift_tb.v \
    || fail "PORT_COUNT of tb/scan_shift_tb.v is not $(wc -l < "$build/gated_tb.txt")"

# ---------------------------------------------------------------- chain lengths
awk '
    /^chain +[0-9]+ +length +[0-9]+ +fabric +[0-9]+ +first .* last .*$/ { print $2, $4; next }
    { print "unparsed: " $0; bad = 1 }
    END { exit bad }
' "$chain_report" > "$build/report_lengths.txt" \
    || fail "chain report $(grep unparsed "$build/report_lengths.txt" | head -n 1)"
sort -n -o "$build/report_lengths.txt" "$build/report_lengths.txt"
[ "$(cut -d ' ' -f 1 "$build/report_lengths.txt" | tr '\n' ' ')" = "0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 " ] \
    || fail "chain report does not list chains 0 to 15 once each"

# ---------------------------------------------------------------- chains in the netlist
SCAN_NETLIST=$netlist SCAN_BUILD=$build timeout $trace_limit \
    openroad -exit -no_init scripts/scan_trace.tcl > "$build/trace.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "chain trace time-out after $trace_limit s"
[ $status -eq 0 ] || fail "chain trace: $(grep -m 1 -E 'SCAN FAIL|Error' "$build/trace.log" || echo "exit $status")"
awk '{ print $2, $4 }' "$build/chains.txt" > "$build/traced_lengths.txt"
cmp -s "$build/report_lengths.txt" "$build/traced_lengths.txt" \
    || fail "chain lengths in the netlist differ from the chain report"

# ---------------------------------------------------------------- cell models
# Flops and latches come from the kit's Liberty, whose models update
# through nonblocking assignments and so cannot race along the clock tree.
# The clock gate has no Liberty function, so its model is the kit's Verilog.
liberty=
for flavour in LVT SLVT; do
    for family in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$lib_dir"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib 2>/dev/null)
        [ "$(echo "$file" | wc -w)" -eq 1 ] || fail "no single $family $flavour Liberty in $lib_dir (make libs)"
        liberty="$liberty $file"
    done
done
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/models/cells.v" \
    > "$build/models.log" 2>&1 || fail "yosys cannot read the Liberty (see $build/models.log)"
clock_gate_model=$(ls "$kit_models"/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
[ -n "$clock_gate_model" ] || fail "no SEQ model in $kit_models"
{
    awk '/^primitive altos_latch /, /^endprimitive/ { print } /^endprimitive/ { exit }' "$clock_gate_model"
    for flavour in L SL; do
        awk '/^module ICGx1_ASAP7_75t_R /, /^endmodule/' "$clock_gate_model" \
            | sed "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$flavour/"
    done
} > "$build/models/clock_gate.v"
grep -q "^module ICGx1_ASAP7_75t_SL " "$build/models/clock_gate.v" || fail "no ICGx1 model in $clock_gate_model"

# ---------------------------------------------------------------- simulation
# The models are built one at a time on two threads, because Verilator holds
# about 3 GB through a build and each compiler job about 1 GB more. The C++
# is left unoptimized because compiling it takes far longer than the shifts
# it runs.
build() {
    name=$1
    design=$2
    timeout $compile_limit verilator --binary --timing -j 2 --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --top-module scan_shift_tb -I"$build" --Mdir "$build/$name" -o scan_shift \
        tb/scan_shift_tb.v "$design" tb/macros/*.v "$build"/models/*.v "$build/physical_cells.v" \
        > "$build/$name.build.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "$name: Verilator time-out after $compile_limit s"
    [ $status -eq 0 ] || fail "$name: Verilator failed (see $build/$name.build.log)"
}

run() {
    name=$1
    shift
    timeout $time_limit "$build/$name/scan_shift" "$@" > "$build/$name.log" 2>&1
    status=$?
    [ $status -ne 124 ] || fail "$name: time-out after $time_limit s"
    [ $status -eq 0 ] || fail "$name: simulation exited with $status (see $build/$name.log)"
}

build netlist "$netlist"
run netlist
grep -E '^(chain|key|leak|ports|SCAN)' "$build/netlist.log"
grep -q '^SCAN FAIL' "$build/netlist.log" && fail "see $build/netlist.log"
grep -q '^SCAN PASS$' "$build/netlist.log" || fail "no verdict in $build/netlist.log"

# The same flush on a copy with one scan input moved must fail on chain 0.
build broken "$build/broken.v"
run broken +flush_only
grep -q '^SCAN FAIL: chain 0 ' "$build/broken.log" || fail "the broken chain 0 was not detected (see $build/broken.log)"
echo "broken copy: $(grep -m 1 '^SCAN FAIL: chain 0 ' "$build/broken.log" | sed 's/^SCAN FAIL: //')"
# A copy whose key flops, the held AHB write data among them, hold their
# value in test mode must fail the key comparison and the leak runs.
build held_key "$build/held_key.v"
run held_key
grep -q '^SCAN FAIL: key flops keep key bits after test_mode' "$build/held_key.log" \
    || fail "the held key was not detected (see $build/held_key.log)"
grep -q '^SCAN FAIL: key bits reach scan_out' "$build/held_key.log" \
    || fail "the held key's leak to scan_out was not detected (see $build/held_key.log)"
echo "held-key copy: $(grep -m 1 '^key .*not cleared' "$build/held_key.log")"
echo "held-key copy: $(grep -m 1 '^leak ' "$build/held_key.log")"
echo "scan: 16 chains of $netlist flushed, key flops clear after test_mode, no key bit on scan_out, gated outputs held"
