# ----------------------------------------------------------------------------
# clock_report.tcl    clock skew, insertion delay and clock-path slew
# ----------------------------------------------------------------------------

source flow/setup.tcl

set input_file  [env_or CLOCK_INPUT $build_dir/final/$design_name.odb]
set mode        [env_or CLOCK_MODE func]
set corner      [env_or CLOCK_CORNER SS]
set stage       [file tail [file dirname $input_file]]
set report_file [env_or CLOCK_REPORT $build_dir/checks/clocks/${stage}_${mode}_${corner}.rpt]

proc check_failed {message} {
    puts "CLOCKS FAIL: $message"
    exit 1
}

# ---------------------------------------------------------------- design and mode
if {![info exists sdc_$mode]} {
    check_failed "no SDC for mode $mode in flow/setup.tcl"
}
set sdc_file [env_or CLOCK_SDC [set sdc_$mode]]
foreach file [list $input_file $sdc_file] {
    if {![file exists $file]} {
        check_failed "$file missing"
    }
}

source $platform_dir/liberty_suppressions.tcl
read_db $input_file
foreach lib [concat [kit_libs $corner] $macro_libs] {
    read_liberty $lib
}

# Clock-path slew limits are taken as the SDC sets them, whatever their form.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $args} {
        lassign $values limit objects
        foreach clock $objects {
            set name [get_name $clock]
            if {![dict exists $clock_slew_limits $name] || $limit < [dict get $clock_slew_limits $name]} {
                dict set clock_slew_limits $name $limit
            }
        }
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $sdc_file

# ---------------------------------------------------------------- parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_file [file rootname $report_file].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set parasitics extracted
} else {
    set_layer_parasitics
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ---------------------------------------------------------------- clock networks
# Buffers, inverters and clock gates pass the clock on, and any other cell
# is a sink.
proc passes_clock {cell} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property [get_lib_cells -of_objects $cell] name]]
}

proc clock_network {port} {
    set tree_pins  [list $port]
    set sinks      {}
    set tree_cells 0
    set bterm      [[ord::get_db_block] findBTerm [get_full_name $port]]
    set nets       [sta::find_net [[$bterm getNet] getName]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend tree_pins $pin
                set cell [get_cells -of_objects $pin]
                if {![passes_clock $cell]} {
                    lappend sinks $pin
                    continue
                }
                incr tree_cells
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend tree_pins $output
                    lappend next {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return [list $tree_pins $sinks $tree_cells]
}

# ---------------------------------------------------------------- figures
set lines    {}
set failures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    lassign [clock_network $port] tree_pins sinks tree_cells
    if {![llength $sinks]} {
        check_failed "clock $name reaches no sink"
    }
    if {$tree_cells == 0} {
        check_failed "clock $name has no tree built"
    }

    # Insertion delay at the sinks, late rise arrivals
    set arrivals {}
    set earliest {}
    foreach pin $sinks {
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend earliest [get_property $pin arrival_min_rise]
    }
    set arrivals [lsort -real $arrivals]
    set earliest [tcl::mathfunc::min {*}$earliest]
    set first    [lindex $arrivals 0]
    set last     [lindex $arrivals end]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Slew at every pin of the tree
    set worst_slew 0.0
    set worst_pin  ""
    set over       0
    set limit      [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : ""}]
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            lappend failures [format "%s %s %s: %s slew %.1f ps over %.1f ps" \
                $name $mode $corner [get_full_name $pin] $slew $limit]
        }
    }

    lappend lines [format "%-6s %7d %6d %7d %9.1f %9.1f %9.1f %7.1f %9.1f %9.1f %7s %6s" \
        $name [llength $sinks] $tree_cells [llength $tree_pins] $first $mean $last \
        [expr {$last - $first}] [expr {$last - $earliest}] $worst_slew \
        [expr {$limit eq "" ? "none" : $limit}] \
        [expr {$limit eq "" ? "-" : $over}]]
    lappend lines "       worst slew at $worst_pin"
}

# ---------------------------------------------------------------- report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "stage $stage, mode $mode, corner $corner, parasitics $parasitics"
puts $report "input $input_file"
puts $report "Times are in ps. Insertion delay is the late rise arrival at each sink and skew its spread."
puts $report "OCV skew is the latest late arrival less the earliest early one."
puts $report [format "%-6s %7s %6s %7s %9s %9s %9s %7s %9s %9s %7s %6s" \
    clock sinks cells pins "ins min" "ins mean" "ins max" skew "ocv skew" "max slew" limit over]
foreach line $lines {
    puts $report $line
}
if {![dict size $clock_slew_limits]} {
    puts $report "The SDC sets no clock-path max transition, so slew is listed and not judged."
}
foreach line $failures {
    puts $report $line
}
close $report

puts "clocks: $stage $mode $corner written to $report_file"
if {[llength $failures]} {
    check_failed "[llength $failures] clock-tree pins over the SDC's clock-path max transition"
}
puts "CLOCKS PASS"
exit 0
