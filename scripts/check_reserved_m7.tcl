# ----------------------------------------------------------------------------
# check_reserved_m7.tcl    no block metal on reserved M7 tracks
# ----------------------------------------------------------------------------

source flow/setup.tcl

set input_file  [env_or RESERVED_INPUT $build_dir/final/$design_name.odb]
set report_file [env_or RESERVED_REPORT $build_dir/checks/reserved_m7.rpt]

proc check_failed {message} {
    puts "RESERVED M7 FAIL: $message"
    exit 1
}

# The tracks come from the floorplan's own definition, never a copy of it.
if {[info procs reserved_tracks] eq ""} {
    check_failed "flow/setup.tcl defines no reserved_tracks proc"
}
if {![file exists $input_file]} {
    check_failed "$input_file missing"
}
read_db $input_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    check_failed "no design in $input_file"
}
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} {
    check_failed "no layer $reserved_layer"
}
if {[$layer getDirection] ne "VERTICAL"} {
    check_failed "$reserved_layer is not vertical"
}

# ---------------------------------------------------------------- reserved tracks
# A shape blocks a track when it comes closer to the track's wire than the
# layer's spacing, because the top level's wire could not be drawn there.
set die        [$block getDieArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set centres    {}
foreach centre [reserved_tracks $die_width] {
    lappend centres [expr {round($centre * $dbu)}]
}
set centres [lsort -integer $centres]
if {![llength $centres]} {
    check_failed "no reserved tracks over a die $die_width um wide"
}
set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

proc blocked_track {x_min x_max} {
    global centres keep_out
    set index [lsearch -sorted -integer -bisect $centres [expr {$x_max + $keep_out - 1}]]
    if {$index < 0} {
        return ""
    }
    set centre [lindex $centres $index]
    if {$centre > $x_min - $keep_out} {
        return $centre
    }
    return ""
}

set counts     [dict create wire 0 via 0 supply 0 pin 0 fill 0]
set violations {}

proc judge {kind name x_min y_min x_max y_max} {
    global counts violations dbu
    dict incr counts $kind
    set centre [blocked_track $x_min $x_max]
    if {$centre ne ""} {
        lappend violations [format "%-6s %-40s x %.3f to %.3f  y %.3f to %.3f  track %.3f" \
            $kind $name [expr {$x_min / double($dbu)}] [expr {$x_max / double($dbu)}] \
            [expr {$y_min / double($dbu)}] [expr {$y_max / double($dbu)}] [expr {$centre / double($dbu)}]]
    }
}

proc judge_via {kind name via x y} {
    global layer
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            judge $kind $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# ---------------------------------------------------------------- cells and macros
# No kit cell or macro of this block draws on the layer, so any that does
# cannot be judged here.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer} {
            check_failed "master $name has an obstruction on $reserved_layer"
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    check_failed "master $name has a pin on $reserved_layer"
                }
            }
        }
    }
}

# ---------------------------------------------------------------- signal and clock wires
set routed_nets 0
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set name [$net getName]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                judge_via via $name $via $x $y
            } elseif {[$shape getTechLayer] eq $layer} {
                judge wire $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}
if {$routed_nets == 0} {
    check_failed "$input_file has no routed nets"
}

# ---------------------------------------------------------------- router patches
# The path iterator skips the router's patches and Tcl cannot read their
# offsets from the decoder, so patches on the layer are counted here and
# read back from a DEF of the block.
set decoder [odb::dbWireDecoder]
set patches 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    set current NULL
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set current [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_RECT && $current eq $layer} {
            incr patches
        }
    }
}

if {$patches} {
    set def_file [file rootname $report_file].def
    write_def $def_file
    set found    0
    set in_nets  0
    set net_name ""
    set number {(-?[0-9]+)}
    set handle [open $def_file r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        }
        regexp {^\s*- (\S+)} $line -> net_name
        if {!$in_nets || ![string match "*RECT*" $line]} {
            continue
        }
        set pattern "(?:NEW|ROUTED) ${reserved_layer}(?: \\S+)* \\( ${number} ${number}(?: -?\\d+)? \\) RECT \\( ${number} ${number} ${number} ${number} \\)"
        if {[regexp $pattern $line -> x y left bottom right top]} {
            incr found
            judge wire $net_name [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
        }
    }
    close $handle
    if {$found != $patches} {
        check_failed "$patches router patches on $reserved_layer, but $found read back from $def_file"
    }
}

# ---------------------------------------------------------------- supply shapes
foreach net [$block getNets] {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                judge_via supply $name $via $x $y
            } elseif {[$box getTechLayer] eq $layer} {
                judge supply $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ---------------------------------------------------------------- block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                judge pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# ---------------------------------------------------------------- metal fill
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
        set box [$fill getRect]
        judge fill fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ---------------------------------------------------------------- report
set shapes [expr [join [dict values $counts] +]]
if {$shapes == 0} {
    check_failed "no $reserved_layer shapes in $input_file, not even supply stubs"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "input            $input_file"
puts $report [format "reserved tracks  %8d of %s, every %d, keep-out %.3f um each side" \
    [llength $centres] $reserved_layer $reserved_every [expr {$keep_out / double($dbu)}]]
puts $report [format "routed nets      %8d" $routed_nets]
dict for {kind count} $counts {
    puts $report [format "%-6s shapes    %8d" $kind $count]
}
puts $report [format "violations       %8d" [llength $violations]]
foreach line $violations {
    puts $report $line
}
close $report

puts [format "reserved: %d %s shapes of %d routed nets, supply, pins and fill against %d tracks" \
    $shapes $reserved_layer $routed_nets [llength $centres]]
if {[llength $violations]} {
    foreach line [lrange $violations 0 9] {
        puts "  $line"
    }
    check_failed "[llength $violations] shapes on reserved tracks (see $report_file)"
}
puts "RESERVED M7 PASS"
exit 0
