# ----------------------------------------------------------------------------
# cts.tcl    clock trees, macro clock taps and timing repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/clock.tcl

set in_dir  $build_dir/place
set out_dir [stage_dir cts]
set_thread_count $thread_count

# ---------------------------------------------------------------- design and corners
source $platform_dir/liberty_suppressions.tcl
read_corner_views
read_db $in_dir/$design_name.odb
read_sdc $sdc_func
set_layer_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use

# The tree runs on M5 and above, so it is estimated with M5's RC rather
# than the platform's clock default, which is 2.7 times as resistive.
set_wire_rc -clock -layer $clock_rc_layer

# ---------------------------------------------------------------- macro clock pins off the tree
# The tree builder balances macros on a tree of their own. Their pins are
# taken off here and tapped from the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ---------------------------------------------------------------- clock gate splitting
# A gate that drives hundreds of flops across a bank puts a deep tree
# below it, and the enable then loses that depth from its cycle. Such a
# gate is split by location into gates of at most clock_gate_fanout
# flops, each placed at the centre of its group.
proc sink_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [sink_groups [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst group} {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set_placement_padding -global -left $pad_left -right $pad_right
set gates_before 0
set gates_added  0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates_before
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set groups [sink_groups $sinks $clock_gate_fanout]
    place_at_centre $inst [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centre $clone $group
        incr gates_added
    }
}
global_connect
detailed_placement
puts "cts: $gates_before clock gates split into [expr {$gates_before + $gates_added}]"

# ---------------------------------------------------------------- test nets
# The functional mode holds scan_en and test_mode by case analysis, and
# repair leaves a constant net alone. The internal scan enable reaches
# every scan flop and clock gate, so it is buffered here with both free.
# This follows the split: buffered before it, the split gates joined the
# enable's leaf nets far from their buffers, and their test-enable pins
# reached 890 ps of slew after the tree (cts-8) and 2.76 ns routed.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
detailed_placement
read_sdc $sdc_func

# ---------------------------------------------------------------- clock trees
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels \
    -apply_ndr                    none \
    -repair_clock_nets

detailed_placement
global_connect
write_db $out_dir/$design_name.tree.odb

# ---------------------------------------------------------------- constraints with the tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# ---------------------------------------------------------------- macro clock taps
# Each macro clock pin is tapped from the tree net nearest in time to
# macro_clock_lead ahead of the mean register arrival of its clock, so the
# hold margin on the macro inputs comes from the tree and not from buffers.
proc register_mean_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Buffers reached from the clock port through buffers alone, so that no
# tap lies behind a clock gate
proc tree_taps {port} {
    set taps {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set driven [[$inst findITerm Y] getNet]
                if {$driven eq "NULL"} {
                    continue
                }
                lassign [$inst getLocation] x y
                lappend taps [list $driven [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
                lappend next $driven
            }
        }
        set nets $next
    }
    return $taps
}

set register_mean [register_mean_arrival]
set tap_target    [expr {$register_mean - $macro_clock_lead - $macro_driver_delay}]
set taps          [tree_taps $macro_clock_port]
set driver_master [[ord::get_db] findMaster $macro_clock_driver]
set tap_report    [open $out_dir/macro_taps.rpt w]
puts $tap_report [format "register mean arrival %.1f ps, target at the driver input %.1f ps" \
    $register_mean $tap_target]
puts $tap_report [format "%-36s %-28s %9s %9s" macro "tap net" "arrival" "distance"]

# Each macro clock pin gets a driver of its own beside the pin, so the tap
# net carries one small input and not the macro's pin and wire.
foreach entry $macro_clocks {
    lassign $entry inst original
    set pin_box [[$inst findITerm $macro_clock_pin] getBBox]
    set macro_box [$inst getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {round($macro_driver_offset * 1000)}]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set driver_x [expr {[$macro_box xMin] - $offset}]
    } else {
        set driver_x [expr {[$macro_box xMax] + $offset}]
    }

    set best       ""
    set best_score 1e9
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $pin_y)) / 1000.0}]
        if {$distance > $macro_tap_radius} {
            continue
        }
        set score [expr {abs($arrival - $tap_target) + $macro_tap_distance_weight * $distance}]
        if {$score < $best_score} {
            set best_score $score
            set best       [list $net $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no clock tap within $macro_tap_radius um of [$inst getName]"
    }
    lassign $best net arrival distance

    set driver [odb::dbInst_create $block $driver_master "[$inst getName]_clock_driver"]
    set driven [odb::dbNet_create $block "[$inst getName]_clock"]
    $driven setSigType CLOCK
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driven
    [$inst findITerm $macro_clock_pin] connect $driven
    $driver setLocation $driver_x $pin_y
    $driver setPlacementStatus PLACED
    puts $tap_report [format "%-36s %-28s %9.1f %9.1f" [$inst getName] [$net getName] $arrival $distance]
}
close $tap_report
global_connect
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- clock gate taps
# The tree builder hangs each clock gate on the upper tree and balances the
# gated branches against the register tree only coarsely. In the third pass
# bank 1's write-copy gate sat above the register tree's delay buffers, so
# its registers led the others by about 145 ps at FF, and hold repair
# stopped on that skew (RSZ-0064 after routing). Each gate fed from the
# clk tree is moved to the tree net whose arrival, plus the gate's own
# subtree delay, comes nearest the mean register arrival, within a radius.
# A gate whose registers' mean arrival lies further than the tolerance (ps)
# from the mean register arrival moves to a tree net within the radius (um).
set gate_tap_tolerance 20
set gate_tap_radius    40

proc gated_register_mean {gate} {
    set total 0.0
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    set driven [[$inst findITerm Y] getNet]
                    if {$driven ne "NULL"} {
                        lappend next $driven
                    }
                    continue
                }
                set pin [get_pins -quiet [$iterm getName]]
                if {$pin ne "" && [get_property $pin is_register_clock]} {
                    set total [expr {$total + [get_property $pin arrival_max_rise]}]
                    incr count
                }
            }
        }
        set nets $next
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$total / $count}] $count]
}

proc retap_clock_gates {report_file tolerance radius weight} {
    set block     [ord::get_db_block]
    set target    [register_mean_arrival]
    set taps      [tree_taps clk]
    set tap_nets  [dict create]
    # The macros' own drivers are no taps for a gate
    set taps [lmap tap $taps {
        expr {[string match *_clock [[lindex $tap 0] getName]] ? [continue] : $tap}
    }]
    foreach tap $taps {
        dict set tap_nets [[lindex $tap 0] getName] 1
    }
    set report [open $report_file w]
    puts $report [format "register mean arrival %.1f ps; gates moved when their registers' mean is more than %.1f ps off" \
        $target $tolerance]
    puts $report [format "%-56s %5s %9s %9s %9s" gate flops before after distance]
    set moved 0
    set kept  0
    set error_before 0.0
    set error_after  0.0
    set gated 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set clock_iterm [$gate findITerm CLK]
        set clock_net   [$clock_iterm getNet]
        if {$clock_net eq "NULL" || ![dict exists $tap_nets [$clock_net getName]]} {
            continue
        }
        set mean [gated_register_mean $gate]
        if {$mean eq ""} {
            continue
        }
        lassign $mean sinks_mean flops
        set gate_in  [get_property [get_pins [$clock_iterm getName]] arrival_max_rise]
        set subtree  [expr {$sinks_mean - $gate_in}]
        set wanted   [expr {$target - $subtree}]
        set offset   [expr {$sinks_mean - $target}]
        incr gated $flops
        set error_before [expr {$error_before + $flops * abs($offset)}]
        if {abs($offset) <= $tolerance} {
            set error_after [expr {$error_after + $flops * abs($offset)}]
            incr kept
            continue
        }
        lassign [$gate getLocation] gx gy
        set best ""
        set best_score [expr {abs($offset)}]
        foreach tap $taps {
            lassign $tap net arrival x y
            set distance [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0}]
            if {$distance > $radius} {
                continue
            }
            set score [expr {abs($arrival - $wanted) + $weight * $distance}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $net $arrival $distance]
            }
        }
        if {$best eq "" || abs([lindex $best 1] - $wanted) > abs($offset) - $tolerance} {
            set error_after [expr {$error_after + $flops * abs($offset)}]
            incr kept
            continue
        }
        lassign $best net arrival distance
        $clock_iterm disconnect
        $clock_iterm connect $net
        set after [expr {$arrival - $wanted}]
        set error_after [expr {$error_after + $flops * abs($after)}]
        puts $report [format "%-56s %5d %9.1f %9.1f %9.1f" [$gate getName] $flops $offset $after $distance]
        incr moved
    }
    if {$gated == 0} {
        close $report
        error "no gated register found behind a clock gate on the clk tree"
    }
    set summary [format "cts: %d clock gates moved, %d kept; gated registers' mean offset %.1f -> %.1f ps (tap estimate)" \
        $moved $kept [expr {$error_before / $gated}] [expr {$error_after / $gated}]]
    puts $report $summary
    close $report
    puts $summary
}

# Any error here is reported and the stage goes on with the gates as they
# stand, since the repairs below serve either way; the report shows it.
if {[catch {retap_clock_gates $out_dir/gate_taps.rpt $gate_tap_tolerance $gate_tap_radius \
        $macro_tap_distance_weight} message]} {
    puts "cts: ERROR clock gate taps stopped: $message"
    set handle [open $out_dir/gate_taps.rpt a]
    puts $handle "ERROR clock gate taps stopped: $message"
    close $handle
}
estimate_parasitics -placement
puts [format "cts: register mean arrival after the gate taps %.1f ps" [register_mean_arrival]]
repair_clock_nets

# ---------------------------------------------------------------- hclk against clk
balance_hclk $hclk_delay_buffer $hclk_delay_limit
estimate_parasitics -placement

# ---------------------------------------------------------------- timing repair
repair_design
if {$cts_setup_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_share -verbose
}

# The kit's delay cells carry xp in their names and so fall under the
# general exclusion. Hold repair may use them, since a scan input took
# about two plain buffers where one delay cell serves.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold  -hold_margin  $hold_margin -allow_setup_violations -verbose
detailed_placement
global_connect
check_placement -verbose
write_db $out_dir/$design_name.odb

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_stage $out_dir
report_clock_skew -digits 1 >> $out_dir/timing.rpt
