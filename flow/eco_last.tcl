# ----------------------------------------------------------------------------
# eco_last.tcl    the last ECO round: few changes on the first round's routed
#                 database, for the misses its extracted wires leave
# ----------------------------------------------------------------------------
# The first round routes the whole block again, so its extracted wires
# differ from the estimates it repaired on. This round mends what they
# leave with changes that keep the routing nearly as it is: buffers on nets
# slow on their extracted wires, setup by sizing, pin swaps and threshold
# swaps (no new cells), hold by delay cells. Its
# routing (flow/eco_route.tcl, ECO_MODE=last) keeps the wires of every net
# that the round leaves alone. The last_shift pass then repairs hold in
# shift mode on the same unrouted changes, so that one routing serves both
# modes.

source flow/setup.tcl
source flow/slow_nets.tcl
source flow/eco_places.tcl

set eco_mode [env_or ECO_MODE last]
set out_dir  [stage_dir eco_last]
if {$eco_mode eq "last"} {
    set in_db    $build_dir/eco/$design_name.odb
    set sdc_file $sdc_func
} elseif {$eco_mode eq "last_shift"} {
    set in_db    $out_dir/$design_name.repaired.odb
    set sdc_file $sdc_shift
} else {
    error "ECO_MODE must be last or last_shift, not $eco_mode"
}
set_thread_count $thread_count

# Setup repair takes a quarter of the failing endpoints, as in the first
# round, but only with moves that add no cell.
set last_tns_share 25
set last_sequence  {sizeup swap vt_swap}
# Longest wire that repair_design leaves unbuffered on a slow net, in um
set last_max_wire_length 80

# ---------------------------------------------------------------- design and corners
source $platform_dir/liberty_suppressions.tcl
read_corner_views
read_db $in_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_layer_parasitics
set_wire_rc -clock -layer $clock_rc_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# ASAP7 has one set of extraction rules, so both corners read the same wires
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco/$design_name.spef
}
proc last_slack {file} {
    report_worst_slack -max -digits 1 >  $file
    report_tns -digits 1              >> $file
    report_worst_slack -min -digits 1 >> $file
}
last_slack $out_dir/before_$eco_mode.rpt

# ---------------------------------------------------------------- cells before repair
# The routing session compares against this list to find the changed nets;
# the last_shift pass keeps the list of the routed database.
set block [ord::get_db_block]
set places [dict create]
if {$eco_mode eq "last_shift"} {
    set handle [open $out_dir/places.txt]
    while {[gets $handle line] >= 0} {
        dict set places {*}$line
    }
    close $handle
} else {
    set handle [open $out_dir/places.txt w]
    foreach inst [$block getInsts] {
        set place [eco_place $inst]
        dict set places [$inst getName] $place
        puts $handle [list [$inst getName] $place]
    }
    close $handle
}

# ---------------------------------------------------------------- repair
# Slow nets and repair_design come first, as in the first round. Sessions
# that went straight to setup repair crashed at its first changed cell in
# the global router's callbacks (SIGSEGV in addDirtyNet, from a pin swap
# and from swapMaster) on both eco-8c's and route-7's routed databases;
# the first round, in this order, never has.
if {$eco_mode eq "last"} {
    set opened [repair_slow_nets $out_dir/electrical.rpt $last_max_wire_length]
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/eco/$design_name.spef
    }
    puts "eco_last: $opened nets with slew or capacitance misses repaired on placement estimates"
    repair_design
    last_slack $out_dir/electrical_repaired.rpt
    repair_timing -setup -setup_margin $setup_margin -repair_tns $last_tns_share \
        -sequence [join $last_sequence ,] -verbose
    last_slack $out_dir/setup.rpt
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose
last_slack $out_dir/repaired_$eco_mode.rpt

# ---------------------------------------------------------------- legalization
# Cells that kept their master stay where they are.
set locked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "eco_last: $locked unchanged cells locked for legalization"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
write_db $out_dir/$design_name.repaired.odb
