# ----------------------------------------------------------------------------
# vt_share.tcl    SLVT share of standard cells
# ----------------------------------------------------------------------------

source flow/setup.tcl

set slvt_limit_pct 25.0
set input_file     [env_or VT_INPUT $build_dir/final/$design_name.odb]
set report_file    [env_or VT_REPORT $build_dir/checks/vt_share.rpt]

proc check_failed {message} {
    puts "VT SHARE FAIL: $message"
    exit 1
}

# ---------------------------------------------------------------- design
if {![file exists $input_file]} {
    check_failed "$input_file missing"
}
if {[string match *.odb $input_file]} {
    read_db $input_file
} elseif {[string match *.v $input_file]} {
    suppress_message ORD 2011
    read_lef $tech_lef
    foreach lef [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef] $macro_lefs] {
        read_lef $lef
    }
    read_verilog $input_file
    link_design $design_name
} else {
    check_failed "$input_file is neither a database nor a Verilog netlist"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    check_failed "no design in $input_file"
}

# ---------------------------------------------------------------- count by flavour
# Taps, fillers and decaps carry no logic, so only function cells count.
set counts [dict create L 0 SL 0 R 0]
set physical 0
set macros   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        check_failed "cell [$inst getName] of master [$master getName] has no known threshold flavour"
    }
    dict incr counts $flavour
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
    check_failed "no standard cells in $input_file"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

# ---------------------------------------------------------------- report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "input          $input_file"
puts $report [format "cells          %8d" $total]
puts $report [format "LVT            %8d" [dict get $counts L]]
puts $report [format "RVT            %8d" [dict get $counts R]]
puts $report [format "SLVT           %8d" [dict get $counts SL]]
puts $report [format "SLVT share     %8.2f %%" $share]
puts $report [format "limit          %8.2f %%" $slvt_limit_pct]
puts $report [format "not counted    %8d physical cells, %d macros" $physical $macros]
close $report

puts [format "vt: %d of %d cells SLVT, %.2f%% against at most %.0f%%" \
    [dict get $counts SL] $total $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
    check_failed [format "SLVT share %.2f%% over %.0f%%" $share $slvt_limit_pct]
}
puts "VT SHARE PASS"
exit 0
