# ----------------------------------------------------------------------------
# eco.tcl    timing repair on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl

set in_dir  $build_dir/route
set out_dir [stage_dir eco]
set_thread_count $thread_count

# ---------------------------------------------------------------- design and corners
source $platform_dir/liberty_suppressions.tcl
read_corner_views
read_db $in_dir/$design_name.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_layer_parasitics
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ASAP7 has one set of extraction rules, so both corners read the same wires
foreach corner {SS FF} {
    read_spef -corner $corner $in_dir/$design_name.spef
}
report_worst_slack -max -digits 1 >  $out_dir/before.rpt
report_tns -digits 1              >> $out_dir/before.rpt
report_worst_slack -min -digits 1 >> $out_dir/before.rpt

# ---------------------------------------------------------------- cells before repair
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_share -verbose
# Hold repair may not take setup slack here. After the tree it was allowed
# to, and its delay cells on input ports cost those paths up to 85 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ---------------------------------------------------------------- wires of changed nets
# The detailed router keeps a wire whose pins have moved, so every net on a
# new, moved or resized cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] &&
        [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

global_connect
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ---------------------------------------------------------------- detailed route
detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $out_dir/drc.rpt \
    -verbose              1
check_placement -verbose
write_db $out_dir/$design_name.odb

# ---------------------------------------------------------------- timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_name.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/$design_name.spef
}
report_stage $out_dir
