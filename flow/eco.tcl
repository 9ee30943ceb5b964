# ----------------------------------------------------------------------------
# eco.tcl    repair on the routed database, one mode a round
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock.tcl

# The functional round draws out the grid's stub ends, adds supply straps
# over the tag macros, balances the hclk tree and repairs setup, slow nets and
# hold in func mode. Its shift_hold pass then repairs hold in shift mode on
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
# Grid stub ends: the deck wants V7 enclosed by 11 nm of M7 at both ends.
set m7_stub_extension    0.024
# Clock gates whose register pins see more slew than this at SS are
# given the next drive strength (the clock-slew limit is 60 ps at TT).
set clock_gate_slew_ps   70
set clock_gate_sizes     {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Longest wire that repair_design leaves unbuffered on a slow net, in um
set eco_max_wire_length  80
# Supply straps over the tag macros: master and M5 pitch in um
set tag_macro_master     fakeram_32x46
set tag_strap_pitch      1.35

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
        set place [list [$inst getLocation] [[$inst getMaster] getName]]
        dict set places [$inst getName] $place
        puts $handle [list [$inst getName] $place]
    }
    close $handle
}

# ---------------------------------------------------------------- grid stub ends
# floorplan.tcl cuts each M7 strap to the span of the M8 strap above it, so
# the outermost M7-to-M8 vias end flush with the stub (V7.M7.EN.1). Each end
# that lies on an M8 edge is drawn out past it. The router then moves any
# signal wire that the longer stub crowds.
proc extend_m7_stubs {extension} {
    set block  [ord::get_db_block]
    set m7     [[ord::get_db_tech] findLayer M7]
    set step   [expr {round($extension * [$block getDbUnitsPerMicron])}]
    set count  0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set m8_edges [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    dict set m8_edges [$box yMin] 1
                    dict set m8_edges [$box yMax] 1
                }
            }
        }
        foreach swire [$net getSWires] {
            set redraw {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                    continue
                }
                set y1 [$box yMin]
                set y2 [$box yMax]
                if {![dict exists $m8_edges $y1] && ![dict exists $m8_edges $y2]} {
                    continue
                }
                if {[dict exists $m8_edges $y1]} { set y1 [expr {$y1 - $step}] }
                if {[dict exists $m8_edges $y2]} { set y2 [expr {$y2 + $step}] }
                lappend redraw [list $box [$box xMin] $y1 [$box xMax] $y2]
            }
            foreach entry $redraw {
                lassign $entry box x1 y1 x2 y2
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $y2 STRIPE
                incr count
            }
        }
    }
    puts "eco: $count M7 stubs drawn [expr {$extension * 1000}] nm past their M8 edges"
}

# ---------------------------------------------------------------- tag macro straps
# The tag macros are 6.08 um wide, so the grid's 5.4 um M5 pitch crosses each
# with one strap of each net, and the macro's whole current runs through it:
# 3.43% static drop at bank 1's tag macro in the second pass (run route-3),
# against 3%. Straps at a finer pitch over these macros only, with vias to
# every M4 supply pin below and every M6 strap of their net above, brought
# that database to 2.07% in a drop analysis of the same kind (scratch run,
# not sign-off). The router moves any signal wire that a new strap crowds.
# The orientations are R0 and MX; any other stops the stage.
proc tag_macro_straps {master_name pitch} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set m5    [$tech findLayer M5]
    set dbu   [$block getDbUnitsPerMicron]
    set step  [expr {round($pitch * $dbu)}]
    set half  [expr {round(0.06 * $dbu)}]
    set clear [expr {round(0.30 * $dbu)}]
    set via45 [$block findVia VIA45_1_2_58_58]
    set via56 [$block findVia via5_6_120_288_1_2_58_322]
    if {$via45 eq "NULL" || $via56 eq "NULL"} {
        error "grid vias VIA45_1_2_58_58 or via5_6_120_288_1_2_58_322 not found"
    }
    set straps 0
    set vias   0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne $master_name} {
            continue
        }
        lassign [$inst getLocation] ox oy
        set height [$master getHeight]
        set bbox   [$inst getBBox]
        set bx1 [$bbox xMin]; set by1 [$bbox yMin]; set bx2 [$bbox xMax]; set by2 [$bbox yMax]
        # Existing M5 strap centres over the macro, of either net
        set taken {}
        foreach netname {VDD VSS} {
            foreach swire [[$block findNet $netname] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} { continue }
                    if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} { continue }
                    lappend taken [list $netname [expr {([$box xMin] + [$box xMax]) / 2}]]
                }
            }
        }
        foreach netname {VDD VSS} {
            set net   [$block findNet $netname]
            set swire [lindex [$net getSWires] 0]
            # Pin stripes in block coordinates (R0 or MX only)
            set pins {}
            foreach mpin [[$master findMTerm $netname] getMPins] {
                foreach g [$mpin getGeometry] {
                    switch [$inst getOrient] {
                        R0 { set y1 [expr {$oy + [$g yMin]}]; set y2 [expr {$oy + [$g yMax]}] }
                        MX { set y1 [expr {$oy + $height - [$g yMax]}]; set y2 [expr {$oy + $height - [$g yMin]}] }
                        default { error "orientation [$inst getOrient] of [$inst getName] not handled" }
                    }
                    lappend pins [list [expr {$ox + [$g xMin]}] $y1 [expr {$ox + [$g xMax]}] $y2]
                }
            }
            set px1 [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 0}]]
            set px2 [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 2}]]
            set sy1 [tcl::mathfunc::min {*}[lmap p $pins {lindex $p 1}]]
            set sy2 [tcl::mathfunc::max {*}[lmap p $pins {lindex $p 3}]]
            # M6 straps of the net over the macro
            set m6 {}
            foreach sw [$net getSWires] {
                foreach box [$sw getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} { continue }
                    if {[$box xMax] < $bx1 || [$box xMin] > $bx2 || [$box yMax] < $by1 || [$box yMin] > $by2} { continue }
                    lappend m6 [list [$box yMin] [$box yMax]]
                    set sy1 [expr {min($sy1, [$box yMin])}]
                    set sy2 [expr {max($sy2, [$box yMax])}]
                }
            }
            set own [lmap t $taken {expr {[lindex $t 0] eq $netname ? [lindex $t 1] : [continue]}}]
            if {![llength $own]} {
                error "no $netname M5 strap over [$inst getName]"
            }
            set c0 [lindex $own 0]
            for {set k -4} {$k <= 4} {incr k} {
                set x [expr {$c0 + $k * $step}]
                if {$x - $half < $px1 || $x + $half > $px2} { continue }
                set clash 0
                foreach t $taken {
                    if {abs([lindex $t 1] - $x) < $clear} { set clash 1 }
                }
                if {$clash} { continue }
                odb::dbSBox_create $swire $m5 [expr {$x - $half}] $sy1 [expr {$x + $half}] $sy2 STRIPE
                incr straps
                foreach p $pins {
                    odb::dbSBox_create $swire $via45 $x [expr {([lindex $p 1] + [lindex $p 3]) / 2}] STRIPE
                    incr vias
                }
                foreach s $m6 {
                    odb::dbSBox_create $swire $via56 $x [expr {([lindex $s 0] + [lindex $s 1]) / 2}] STRIPE
                    incr vias
                }
            }
        }
    }
    puts "eco: $straps M5 straps and $vias vias added over $master_name"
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

# ---------------------------------------------------------------- nets slow on extracted wires
# Nets that the router sent round the congestion miss the slew limit on
# extracted wires while their placement estimate passes, so repair_design
# leaves them (route-2: 5,285 pins on extracted wires, 147 on estimates).
# Only those nets are opened to repair, on placement estimates with a
# wire-length limit, and every other net keeps its extracted wires.
proc repair_long_nets {report spef_file max_length} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set names [dict create]
    foreach line [split [read $handle] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne ""} {
            dict set names [get_full_name $net] 1
        }
    }
    close $handle

    set block  [ord::get_db_block]
    set locked {}
    foreach net [$block getNets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend locked $net
        }
    }
    set opened 0
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 0
            incr opened
        }
    }
    estimate_parasitics -placement
    repair_design -max_wire_length $max_length
    foreach net $locked {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }
    foreach corner {SS FF} {
        read_spef -corner $corner $spef_file
    }
    puts "eco: $opened nets with slew or capacitance misses repaired on placement estimates"
}

# ---------------------------------------------------------------- repair
if {$eco_mode eq "func"} {
    extend_m7_stubs $m7_stub_extension
    tag_macro_straps $tag_macro_master $tag_strap_pitch
    balance_hclk $hclk_delay_buffer $hclk_delay_limit
    # Two rounds, since a gate one size up may still be slow
    foreach round {1 2} {
        if {[resize_clock_gates $clock_gate_slew_ps $clock_gate_sizes] == 0} {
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

write_db $out_dir/$design_name.repaired.odb
