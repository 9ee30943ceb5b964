# ----------------------------------------------------------------------------
# eco.tcl    repair on the routed database, one mode a round
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock.tcl
source flow/slow_nets.tcl
source flow/eco_places.tcl

# The functional round balances the hclk tree and repairs setup, slow nets
# and hold in func mode (the floorplan draws the grid's stub ends and the
# tag macros' straps). Its shift_hold pass then repairs hold in shift mode on
# the same unrouted changes, so that one routing serves both modes. The
# shift round is a second whole round, from the first round's routed
# database, for what the first leaves.
set eco_mode  [env_or ECO_MODE func]
if {$eco_mode eq "func"} {
    set in_dir   $build_dir/route
    set in_db    $in_dir/$design_name.odb
    set out_dir  [stage_dir eco]
    set sdc_file $sdc_func
} elseif {$eco_mode eq "shift_hold"} {
    set in_dir   $build_dir/route
    set in_db    $build_dir/eco/$design_name.repaired.odb
    set out_dir  $build_dir/eco
    set sdc_file $sdc_shift
} elseif {$eco_mode eq "shift"} {
    set in_dir   $build_dir/eco
    set in_db    $in_dir/$design_name.odb
    set out_dir  [stage_dir eco_shift]
    set sdc_file $sdc_shift
} else {
    error "ECO_MODE must be func, shift_hold or shift, not $eco_mode"
}
set_thread_count $thread_count

# Setup repair on the routed database takes a quarter of the failing
# endpoints (a tenth before the tree), since here each fix is final.
set eco_tns_share        25
# Clock gates whose register pins see more slew than this at SS are
# given the next drive strength (the clock-slew limit is 60 ps at TT).
set clock_gate_slew_ps   70
set clock_gate_sizes     {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Clock-tree buffers (CTS names them clkbuf_*) are given the next size when
# a pin they drive sees more slew than this at SS, or when a register they
# clock is later than the clk registers' mean arrival by more than the late
# limit. Sign-off's clock slew limit is 60 ps at TT, which final-r7 read as
# about 72 ps at SS on its registers (ratio 0.84 at u_wb.chain_counter[0]);
# its port skew limit is 45.45 ps over the mean at SS, and the registers over
# it sat on seven BUFx8 leaves of 20 registers each.
set clock_leaf_slew_ps   68
set clock_leaf_late_ps   38
set clock_leaf_sizes     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# Longest wire that repair_design leaves unbuffered on a slow net, in um
set eco_max_wire_length  80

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
    read_spef -corner $corner $in_dir/$design_name.spef
}
proc report_slack {file} {
    report_worst_slack -max -digits 1 >  $file
    report_tns -digits 1              >> $file
    report_worst_slack -min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -violators >> $file
}
report_slack $out_dir/before_$eco_mode.rpt

# ---------------------------------------------------------------- cells before repair
# The routing session compares against this list to find the changed nets.
# The shift_hold pass keeps the list of the routed database it started from.
set block [ord::get_db_block]
set places [dict create]
if {$eco_mode eq "shift_hold"} {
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

# ---------------------------------------------------------------- clock gate drive
proc pin_slew_max {pin} {
    return [get_property $pin slew_max]
}

proc resize_clock_gates {limit sizes} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set index  [lsearch $sizes $master]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [$iterm getName]]
                set worst [expr {max($worst, [pin_slew_max $pin])}]
            }
        }
        if {$worst > $limit} {
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
            incr count
        }
    }
    puts "eco: $count clock gates given the next drive strength"
    return $count
}

# ---------------------------------------------------------------- clock-tree buffer drive
# Worst slew at the pins that a clock-tree buffer drives, and how far its
# latest register is behind the clk registers' mean arrival (ps, SS)
proc clock_leaf_state {inst mean} {
    set net [[$inst findITerm Y] getNet]
    set slew 0.0
    set late -1e9
    if {$net eq "NULL"} {
        return [list $slew $late]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin  [get_pins [$iterm getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[DS]DF*} [$master getName]]} {
            set late [expr {max($late, [get_property $pin arrival_max_rise] - $mean)}]
        }
    }
    return [list $slew $late]
}

proc resize_clock_leaves {slew_limit late_limit sizes} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set mean  [mean_register_arrival clk]
    set count 0
    set slow  0
    set lates 0
    set worst_slew 0.0
    set worst_late -1e9
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < 0} {
            continue
        }
        lassign [clock_leaf_state $inst $mean] slew late
        set worst_slew [expr {max($worst_slew, $slew)}]
        set worst_late [expr {max($worst_late, $late)}]
        set over_slew [expr {$slew > $slew_limit}]
        set over_late [expr {$late > $late_limit}]
        incr slow  $over_slew
        incr lates $over_late
        if {($over_slew || $over_late) && $index < [llength $sizes] - 1} {
            $inst swapMaster [$db findMaster [lindex $sizes [expr {$index + 1}]]]
            incr count
        }
    }
    puts [format "eco: clock-tree buffers: mean clk register arrival %.1f ps; worst pin slew %.1f ps (%d buffers over %s); latest register %+.1f ps over the mean (%d buffers over %s); %d given the next size" \
        $mean $worst_slew $slow $slew_limit $worst_late $lates $late_limit $count]
    return $count
}

# ---------------------------------------------------------------- nets slow on extracted wires
# Nets slow on their extracted wires are repaired on placement estimates
# (flow/slow_nets.tcl), and every net then takes its extracted wires again.
proc repair_long_nets {report spef_file max_length} {
    set opened [repair_slow_nets $report $max_length]
    foreach corner {SS FF} {
        read_spef -corner $corner $spef_file
    }
    puts "eco: $opened nets with slew or capacitance misses repaired on placement estimates"
}

# ---------------------------------------------------------------- repair
if {$eco_mode eq "func"} {
    balance_hclk $hclk_delay_buffer $hclk_delay_limit
    # Two rounds, since a gate one size up may still be slow
    foreach round {1 2} {
        if {[resize_clock_gates $clock_gate_slew_ps $clock_gate_sizes] == 0} {
            break
        }
    }
    # Clock-tree buffers: two rounds and a third that only reports
    foreach round {1 2 3} {
        if {[resize_clock_leaves $clock_leaf_slew_ps $clock_leaf_late_ps $clock_leaf_sizes] == 0} {
            break
        }
    }
    # Slow nets first, on extracted wires, then setup on the result
    repair_long_nets $out_dir/electrical.rpt $in_dir/$design_name.spef $eco_max_wire_length
    report_slack $out_dir/electrical_repaired.rpt
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns $eco_tns_share -verbose
    report_slack $out_dir/setup.rpt
}
if {$eco_mode eq "shift"} {
    repair_long_nets $out_dir/electrical.rpt $in_dir/$design_name.spef $eco_max_wire_length
    report_slack $out_dir/electrical_repaired.rpt
}
# Hold repair may not take setup slack here. After the tree it was allowed
# to, and its delay cells on input ports cost those paths up to 85 ps.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose
report_slack $out_dir/repaired_$eco_mode.rpt

# Only new and resized cells move in legalization: a cell that kept its
# master is locked. Until this round every cell already placed was locked,
# resized ones too, so a wider master could stay over its neighbours.
set locked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}
puts "eco: $locked unchanged cells locked for legalization"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

write_db $out_dir/$design_name.repaired.odb
