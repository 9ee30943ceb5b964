# ----------------------------------------------------------------------------
# place.tcl    timing-driven placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

set in_dir  $build_dir/floorplan
set out_dir [stage_dir place]
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
read_db $in_dir/$design_name.odb
foreach lib [concat [kit_libs SS] $macro_libs] {
    read_liberty $lib
}
read_sdc $sdc_func
set_layer_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use

# ---------------------------------------------------------------- ties
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    set lib_pin [get_lib_pins */$cell/$pin]
    repair_tie_fanout -separation 2 [lindex $lib_pin 0]
}

# ---------------------------------------------------------------- global placement
# Synthesis buffers go, so that repair sizes the nets on placed wires
remove_buffers

# Routability mode spreads the crowded east column: a trial on the first
# pass's netlist cut a ten-iteration global route's overflow from 565 to 449
# with the same placed slack.
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $pad_left -pad_right $pad_right

# ---------------------------------------------------------------- scan chains
scan_stitch $out_dir/scan_chains.rpt

# ---------------------------------------------------------------- electrical repair
buffer_ports
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- legalization
set_placement_padding -global -left $pad_left -right $pad_right
detailed_placement
optimize_mirroring
check_placement -verbose

# The database keeps this name until the constraint gate at the end passes
write_db $out_dir/$design_name.unchecked.odb

# ---------------------------------------------------------------- timing at SS, ideal clocks
estimate_parasitics -placement
set report_file $out_dir/timing.rpt
report_checks -path_delay max -path_group clk -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_file
report_checks -path_delay max -path_group hclk -group_path_count 3 -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Failing endpoints, and the units that their paths join. Registers named
# after a top-level wire count as the top level.
proc unit_of {name} {
    set first [lindex [split $name ./] 0]
    if {[string match u_* $first] || [string match g_lane* $first]} {
        return [regsub {\[[0-9]+\]$} $first ""]
    }
    return top
}
set pairs   [dict create]
set listing [open $out_dir/endpoints.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0] {
    set from  [get_full_name [get_property $path startpoint]]
    set to    [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $listing [format "%8.1f  %s  ->  %s" $slack $from $to]
    set key "[unit_of $from] -> [unit_of $to]"
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 0.0]
    }
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
}
close $listing
set table [open $out_dir/unit_pairs.rpt w]
puts $table [format "%-36s %9s %10s" "start unit -> end unit" endpoints "worst ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} [dict get $pairs]] {
    puts $table [format "%-36s %9d %10.1f" $key {*}$value]
}
close $table

report_worst_slack -max -digits 1 >  $out_dir/summary.rpt
report_tns -digits 1                >> $out_dir/summary.rpt
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
report_design_area                 >> $out_dir/summary.rpt

set standard 0
set slvt     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
        incr standard
        if {[string match *_ASAP7_75t_SL $master]} {
            incr slvt
        }
    }
}
set handle [open $out_dir/summary.rpt a]
puts $handle [format "SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $standard}] $standard]
close $handle

# Layout picture, rendered without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $out_dir/$design_name.png

# ---------------------------------------------------------------- constraint gate
# The stage fails on an unconstrained endpoint, an unclocked register or a
# combinational loop, after the database and reports are written.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_findings [string trim [sta::redirect_string_end]]
set handle [open $out_dir/check_setup.rpt w]
puts $handle $setup_findings
close $handle
if {$setup_findings ne ""} {
    error "check_setup findings in $out_dir/check_setup.rpt"
}
file rename -force $out_dir/$design_name.unchecked.odb $out_dir/$design_name.odb
