# ----------------------------------------------------------------------------
# drain_order.tcl    drain-order ECO on the routed database
# ----------------------------------------------------------------------------

source flow/setup.tcl

set in_dir  $build_dir/route
set out_dir [stage_dir drain/eco]
set_thread_count $thread_count

# ---------------------------------------------------------------- design
source $platform_dir/liberty_suppressions.tcl
read_corner_views
read_db $in_dir/$design_name.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the routed database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# ---------------------------------------------------------------- patch
# The RTL patch adds a term to the drain flag's next state:
#   front_drained_reg.D = drained_next & ~(md_cmd_valid & md_cmd_write)
# Both command flops hold their value on QN inverted (cmd_free and the
# inverted write flag), so one OA21 gives the term:
#   D = (QN(md_cmd_valid) | QN(md_cmd_write)) & drained_next
# The write flag's flop sits behind a clock gate and is clocked 32 ps before
# the drain flop at FF, which left its path 1 ps of hold on route-9's wires.
# A buffer on that input adds the delay.
set drained_reg [find_inst front_drained_reg]
set valid_reg   [find_inst u_front.md_cmd_valid_reg]
set write_reg   [find_inst u_front.md_cmd_write_reg]

set drained_next [pin_net $drained_reg D]
set valid_free   [pin_net $valid_reg QN]
set write_free   [pin_net $write_reg QN]
puts "eco: drain term from [$drained_next getName], [$valid_free getName] and [$write_free getName]"

set gate      [odb::dbInst_create $block [$db findMaster OA21x2_ASAP7_75t_L] eco_drain_gate]
set delay     [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_drain_hold]
set gate_out  [odb::dbNet_create $block eco_drain_next]
set write_late [odb::dbNet_create $block eco_drain_write]

[$drained_reg findITerm D] disconnect
[$drained_reg findITerm D] connect $gate_out
[$delay findITerm A] connect $write_free
[$delay findITerm Y] connect $write_late
[$gate findITerm A1] connect $valid_free
[$gate findITerm A2] connect $write_late
[$gate findITerm B]  connect $drained_next
[$gate findITerm Y]  connect $gate_out
global_connect

# ---------------------------------------------------------------- placement
# Both cells start on the drain flop, and the legalizer moves them alone,
# since every other cell is locked for the step.
set new_cells [list $gate $delay]
foreach cell $new_cells {
    $cell setLocation {*}[$drained_reg getLocation]
    $cell setPlacementStatus PLACED
}

set unlocked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: eco_drain_gate at [$gate getLocation], eco_drain_hold at [$delay getLocation],\
    drain flop at [$drained_reg getLocation]"

# ---------------------------------------------------------------- routing
# The nets whose pins changed lose their wires. A pin that the router met
# without access point (DRT-1231) in an earlier attempt loses its net's
# wires as well.
set touched [dict create]
foreach net [list $drained_next $valid_free $write_free $write_late $gate_out] {
    dict set touched [$net getName] $net
}
set access_file $out_dir/access_pins.txt
if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach pin [split [string trim [read $handle]] \n] {
        set slash [string last / $pin]
        set inst  [find_inst [string range $pin 0 [expr {$slash - 1}]]]
        set net   [pin_net $inst [string range $pin [expr {$slash + 1}] end]]
        dict set touched [$net getName] $net
    }
    close $handle
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again: [dict keys $touched]"

set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $out_dir/congestion.rpt -verbose

detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $out_dir/drc.rpt \
    -drc_report_iter_step 1 \
    -verbose              1
check_antennas -report_file $out_dir/antenna.rpt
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
report_checks -path_delay max -corner SS -through [get_pins eco_drain_gate/Y] \
    -format full_clock_expanded -digits 1 >  $out_dir/drain_term.rpt
report_checks -path_delay min -corner FF -through [get_pins eco_drain_gate/Y] \
    -format full_clock_expanded -digits 1 >> $out_dir/drain_term.rpt
