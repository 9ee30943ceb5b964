# ----------------------------------------------------------------------------
# eco_route.tcl    routing of an ECO round: the whole block, or the nets it changed
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/eco_places.tcl

# The first round (func) routes into eco, the shift round into eco_shift and
# the last round (last: the last violations, from the first round's routed
# database) into eco_last.
set eco_mode [env_or ECO_MODE func]
if {$eco_mode eq "func"} {
    set out_dir [stage_dir eco]
} elseif {$eco_mode eq "shift"} {
    set out_dir [stage_dir eco_shift]
} elseif {$eco_mode eq "last"} {
    set out_dir [stage_dir eco_last]
} else {
    error "ECO_MODE must be func, shift or last, not $eco_mode"
}
set_thread_count $thread_count

# ---------------------------------------------------------------- design
source $platform_dir/liberty_suppressions.tcl
read_corner_views
read_db $out_dir/$design_name.repaired.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------- wires of changed nets
# The detailed router keeps a wire whose pins have moved, so every net on a
# new, moved or resized cell loses its wires and is routed again.
set places [dict create]
set handle [open $out_dir/places.txt]
while {[gets $handle line] >= 0} {
    dict set places {*}$line
}
close $handle

set block   [ord::get_db_block]
set touched [dict create]
proc touch_net {name} {
    upvar touched touched
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set place [eco_place $inst]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    if {[dict exists $places $name] &&
        [lrange [dict get $places $name] 0 1] eq [lrange $place 0 1]} {
        # Same cell in the same place: only the pins whose net changed
        foreach {pin was} [lindex [dict get $places $name] 2] {pin now} [lindex $place 2] {
            if {$was ne $now} {
                touch_net $was
                touch_net $now
            }
        }
        continue
    }
    foreach {pin now} [lindex $place 2] {
        touch_net $now
    }
}
# The nets that a removed cell had, where they still exist
dict for {name place} $places {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    foreach {pin was} [lindex $place 2] {
        touch_net $was
    }
}
# A wire that was kept can still leave a pin of a moved neighbour with no
# access point (DRT-1231), which stops the router. The pins named in an
# earlier attempt's log lose their nets' wires too, and so do those of
# flow/eco_access_pins.txt, which the first round's attempts on route-7
# met one at a time (eco-7b and eco-8: each stopped an attempt in the
# router's third iteration).
set access_pins [list]
foreach access_file [list flow/eco_access_pins.txt $out_dir/access_pins.txt] {
    if {[file exists $access_file]} {
        set handle [open $access_file]
        lappend access_pins {*}[split [string trim [read $handle]] \n]
        close $handle
    }
}
if {[llength $access_pins] > 0} {
    foreach pin $access_pins {
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for pin $pin (flow/eco_access_pins.txt or $out_dir/access_pins.txt)"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        dict set touched [$net getName] $net
    }
}

# A box (ECO_REROUTE_BOX = "x1 y1 x2 y2" in um) whose pins' nets all lose
# their wires: cell pins and macro pins that overlap it. The changed nets
# alone left 92 of 93 markers at the root store's high macro's east pin
# edge, among kept wires there (eco-8b); with the nets of a box around the
# lower end of that edge routed again, 10 were left there (eco-8c). The
# first round takes that box by default, the later rounds none.
set reroute_box [env_or ECO_REROUTE_BOX [expr {$eco_mode eq "func" ? "205 170 216 190" : ""}]]
if {[llength $reroute_box] == 4} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $reroute_box {expr {round($value * $dbu)}}] bx1 by1 bx2 by2
    set box_nets 0
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        if {[$ibox xMax] < $bx1 || [$ibox xMin] > $bx2 || [$ibox yMax] < $by1 || [$ibox yMin] > $by2} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                set pbox [$iterm getBBox]
                if {[$pbox xMax] < $bx1 || [$pbox xMin] > $bx2 || [$pbox yMax] < $by1 || [$pbox yMin] > $by2} {
                    continue
                }
            }
            dict set touched [$net getName] $net
            incr box_nets
        }
    }
    puts "eco: $box_nets nets with a pin in the box $reroute_box added"
} elseif {[llength $reroute_box] != 0} {
    error "ECO_REROUTE_BOX must hold four numbers, not '$reroute_box'"
}

# The nets that the input database's router report names in a violation
# (route-6: two M6 shorts at the root store's high macro's pin edge) lose
# their wires too, so that the router draws them again beside the changes.
if {$eco_mode eq "func"} {
    set violation_file $build_dir/route/drc.rpt
} else {
    set violation_file $build_dir/eco/drc.rpt
}
if {![file exists $violation_file]} {
    error "no router report $violation_file"
}
set violation_nets 0
set handle [open $violation_file]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "router report names net $name, which $out_dir's database lacks"
        }
        if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
            incr violation_nets
        }
    }
}
close $handle
puts "eco: $violation_nets nets named in $violation_file added"

# ---------------------------------------------------------------- whole reroute
# With ECO_REROUTE_ALL = 1 every signal net loses its wires and the whole
# block is routed again from a new global route, as in the route stage.
# The default (0) keeps the wires of every net that the round left alone.
# The changed nets alone (eco-8c: 10,482 nets with the box) ended with 10
# router violations and setup at -179.9 ps on extracted wires, 124 ps
# below the repair's placement estimates. The whole reroute (eco-9, flow
# of commit f767b3d: 359 global-route overflow) ended with 14 violations at
# the same macro edge and -324.5 ps (TNS -432.6 ns, hold -56.2 ps): new
# routes for every net undo the repair made on the old ones.
set reroute_all [env_or ECO_REROUTE_ALL 0]
if {$reroute_all eq "1"} {
    puts "eco: [dict size $touched] nets changed by the round; every signal net is routed again"
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    set congestion_iterations 12
} elseif {$reroute_all eq "0"} {
    set congestion_iterations 3
} else {
    error "ECO_REROUTE_ALL must be 0 or 1, not '$reroute_all'"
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

# ---------------------------------------------------------------- global route
# A global route gives the guides of the nets without wires; the router
# keeps every net that still has its wires. The incremental global route,
# with the maze router's default iterations, had not ended after 45 minutes
# on 13,792 touched nets in the first round. For the changed nets alone
# three extra iterations serve; the whole reroute takes the global route
# stage's twelve (each took 3.5 to 4 minutes in run groute-8).
global_route -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $out_dir/congestion.rpt -verbose

# ---------------------------------------------------------------- detailed route
# The router's markers are written after every iteration, so that a routing
# stopped before its end still shows where its violations stand (eco-8 was
# stopped in its tenth iteration with 93 and no report).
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
report_worst_slack -max -digits 1 >  $out_dir/after.rpt
report_tns -digits 1              >> $out_dir/after.rpt
report_worst_slack -min -digits 1 >> $out_dir/after.rpt
report_check_types -max_slew -max_capacitance -violators >> $out_dir/after.rpt
