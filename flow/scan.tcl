# ----------------------------------------------------------------------------
# scan.tcl    scan flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# Instances that never join a chain: the test controller holds the
# unscanned unlock flop, and the reset synchronizers use reset flops.
set scan_exclude      {u_test.* u_core_reset.* u_fabric_reset.*}
set scan_chain_count  16

# The internal scan enable is the output of the one gate that the scan_en
# port feeds, scan_en AND the test controller's unlock flop. Synthesis
# may name that net after any of the ports it reaches.
proc scan_enable_net {block} {
    set net [[$block findBTerm scan_en] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "scan_en reaches [llength $loads] cells where one gate was expected"
        }
        set inst [[lindex $loads 0] getInst]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            error "scan_en gate [$inst getName] drives nothing"
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $output
        }
        set net $output
    }
}

proc scan_excluded {name} {
    global scan_exclude
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_bterm {object} {
    return [string match *dbBTerm $object]
}

proc is_iterm {object} {
    return [string match *dbITerm $object]
}

# Drivers are cached by net, because the scan enable and the clock nets
# have tens of thousands of loads and are asked for once per flop.
set net_drivers [dict create]

proc net_driver {net} {
    global net_drivers
    if {[dict exists $net_drivers $net]} {
        return [dict get $net_drivers $net]
    }
    set found NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found $iterm
            break
        }
    }
    if {$found eq "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found $bterm
                break
            }
        }
    }
    dict set net_drivers $net $found
    return $found
}

# Port that clocks a pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[is_bterm $driver]} {
            return [$driver getName]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# A flop that holds key data: the hash key, its lane copies, the staged low
# half and loaded flag, and the held AHB write data. In functional mode a
# chain's last flop drives its scan_out port, so no chain may end on one.
proc key_flop {inst} {
    set name [string map {\\ {}} [$inst getName]]
    return [expr {[regexp {(^|\.)[a-z_]*key[a-z_]*(\[[0-9]+\])?(_reg)?$} $name]
                  || [regexp {(^|\.)u_csr\.write_data\[[0-9]+\](_reg)?$} $name]}]
}

proc bad_chain_end {inst domain} {
    return [expr {[sync_first_stage $inst $domain] || [key_flop $inst]}]
}

# First stage of a synchronizer: a flop of the mee_sync wrapper's first
# stage, or any flop fed straight from another domain
proc sync_first_stage {inst domain} {
    if {[string match *.first_stage* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_iterm $driver]} {
        return 0
    }
    set source [$driver getInst]
    if {![is_flop $source]} {
        return 0
    }
    return [expr {[clock_source [$source findITerm CLK]] ne $domain}]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output stages of the test-mode synchronizer. Synthesis names each copy
# after the unit net that it drives (u_md.test_clear_reg and the like), so
# the copies are found from the first stage, through at most one gate. A
# copy on a chain would open the gated ports while the chains shift.
proc test_clear_copies {block} {
    set copies {}
    foreach inst [$block getInsts] {
        if {![string match u_test.u_test_mode_sync.first_stage* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal]} {
                    continue
                }
                if {[is_flop $gate]} {
                    lappend copies [$gate getName]
                    continue
                }
                foreach output [$gate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach sink [[$output getNet] getITerms] {
                        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "D"
                            && [is_flop [$sink getInst]]} {
                            lappend copies [[$sink getInst] getName]
                        }
                    }
                }
            }
        }
    }
    if {![llength $copies]} {
        error "no output stage found behind u_test.u_test_mode_sync"
    }
    return [lsort -unique $copies]
}

# ---------------------------------------------------------------- swap
proc scan_replace {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [scan_enable_net $block]
    set swapped 0
    set kept    0

    set copies [test_clear_copies $block]
    puts "scan: [llength $copies] test-clear copies left unscanned: [join $copies {, }]"

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(S?L)$} $master_name -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[scan_excluded $name] || $name in $copies} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

        # The scan flop has two more pins, so odb cannot swap the master in place.
        set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr swapped
    }

    # Clock gates from synthesis come with the test enable tied low
    set gates 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set test_enable [$inst findITerm SE]
            set old_net [$test_enable getNet]
            if {$old_net eq $enable} {
                continue
            }
            $test_enable disconnect
            $test_enable connect $enable
            incr gates
            if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
                odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
                odb::dbNet_destroy $old_net
            }
        }
    }
    puts "scan: $swapped flops swapped, $kept left unscanned, $gates clock gates joined to [$enable getName]"
}

# ---------------------------------------------------------------- stitch
proc chain_order {flops} {
    set count [llength $flops]
    set split [expr {$count / 2}]
    set by_x  [lsort -integer -index 1 $flops]
    set up    [lsort -integer -index 2 [lrange $by_x 0 [expr {$split - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $by_x $split end]]
    return [concat $up $down]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan port $name missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch {report_file} {
    global scan_chain_count lockup_cell
    set db    [ord::get_db]
    set block [ord::get_db_block]

    # Scan flops with their domain and place
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [inst_center $inst] x y
        set domain [clock_source [$inst findITerm CLK]]
        if {$domain eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        lappend flops [list $inst $x $y $domain]
    }
    set total [llength $flops]
    if {$total < $scan_chain_count} {
        error "only $total scan flops"
    }

    # Stripes of equal count from west to east
    set by_x   [lsort -integer -index 1 $flops]
    set report [open $report_file w]
    set lockups 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set first [expr {$chain * $total / $scan_chain_count}]
        set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
        set order [chain_order [lrange $by_x $first $last]]

        # Fabric flops lead, so a chain changes clock once at most
        set fabric [lsearch -all -inline -index 3 $order hclk]
        set core   [lsearch -all -inline -index 3 -not $order hclk]
        set order  [concat $fabric $core]

        # Never end on a synchronizer's first stage or on a flop that holds
        # key data
        set end [expr {[llength $order] - 1}]
        set tail [lindex $order $end]
        if {[bad_chain_end [lindex $tail 0] [lindex $tail 3]]} {
            for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
                set other [lindex $order $index]
                if {[lindex $other 3] eq [lindex $tail 3] && ![bad_chain_end [lindex $other 0] [lindex $other 3]]} {
                    set order [lreplace $order $index $index $tail]
                    set order [lreplace $order $end $end $other]
                    break
                }
            }
        }

        # Links
        set net [port_net $block "scan_in\[$chain\]"]
        set previous ""
        foreach entry $order {
            lassign $entry inst x y domain
            if {$previous ne "" && [lindex $previous 3] eq "hclk" && $domain ne "hclk"} {
                set source [lindex $previous 0]
                set latch  [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
                [$latch findITerm D]   connect $net
                [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
                [$latch findITerm Q] connect $net
                set location [$source getLocation]
                $latch setLocation [lindex $location 0] [lindex $location 1]
                $latch setPlacementStatus PLACED
                incr lockups
            }
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $net
            set net [output_net $block $inst QN]
            set previous $entry
        }
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net  [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                dict unset ::net_drivers $old_net
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $net
        puts $report [format "chain %2d  length %5d  fabric %4d  first %s  last %s" \
            $chain [llength $order] [llength $fabric] \
            [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
    }
    close $report
    puts "scan: $total flops in $scan_chain_count chains, $lockups lockup latches"
}
