# ----------------------------------------------------------------------------
# pdn.tcl    power grid from M1 rails to M9 pins
# ----------------------------------------------------------------------------

# Sourced by floorplan.tcl with the outline and reserved tracks in place

# ---------------------------------------------------------------- supplies
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ---------------------------------------------------------------- core grid
# Offsets place strap centres. M6 power and ground straps alternate every
# 2.7 um, and each M8 strap lies on an M6 strap of its own net, so the M7
# between them can be cut back to stubs. The M7 pair takes the two free
# tracks between reserved ones, ground on the first.
set m6_offset   0.513
set m6_width    0.288
set m6_pitch    5.4
set m6_spacing  [expr {$m6_pitch / 2 - $m6_width}]
set m8_width    1.6
set m8_pitch    [expr {2 * $m6_pitch}]
set m8_spacing  [expr {$m6_pitch / 2 - $m8_width}]
set m8_offset   $m6_offset
set m7_period   [expr {$reserved_every * $reserved_pitch}]
set m7_pitch    [expr {28 * $m7_period}]
set m7_first    [expr {$reserved_first + $reserved_pitch}]
set m7_offset   [expr {$m7_first + $m7_period * ceil(($core_left - $m7_first) / $m7_period) - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- macro grid
# SRAM supplies are M4 stripes, joined by the core M5 straps above them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- M7 stubs
# Keep M7 only where an M8 strap of the same net lies above it, and drop
# the M6-to-M7 vias that lose their landing. Each stub runs 24 nm past the
# overlap of the two straps, since the deck wants V7 enclosed by 11 nm of
# M7 at both ends (V7.M7.EN.1) and the outermost vias sit at the overlap's
# edge. Where the M7 strap itself ended there (the core's south and north
# edges), the stub runs past that end too: clamped to it, those ends stood
# flush with their vias and gave the 4 V7.M7.EN.1 markers of the second
# pass.
set m7_stub_extension 0.024

proc m7_stubs {} {
    global m7_stub_extension
    set block [ord::get_db_block]
    set step  [expr {round($m7_stub_extension * [$block getDbUnitsPerMicron])}]
    set kept    0
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set m8_boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                    lappend m8_boxes [list [$box yMin] [$box yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            set stubs {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                    continue
                }
                foreach span $m8_boxes {
                    lassign $span low high
                    if {$high > [$box yMin] && $low < [$box yMax]} {
                        lappend stubs [list [$box xMin] [expr {max($low, [$box yMin]) - $step}] \
                            [$box xMax] [expr {min($high, [$box yMax]) + $step}]]
                    }
                }
                odb::dbSBox_destroy $box
                incr removed
            }
            if {![llength $stubs]} {
                continue
            }
            set m7 [[ord::get_db_tech] findLayer M7]
            foreach stub $stubs {
                odb::dbSBox_create $swire $m7 {*}$stub STRIPE
                incr kept
            }
        }
    }
    puts "pdn: $removed M7 straps cut to $kept stubs"
}

proc drop_floating_m7_vias {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set stubs {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                    lappend stubs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set layers [via_layers $box]
                if {"M7" ni $layers} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set inside 0
                foreach stub $stubs {
                    lassign $stub x1 y1 x2 y2
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }
}

proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

m7_stubs
drop_floating_m7_vias

# ---------------------------------------------------------------- tag macro straps
# The tag macros are 6.08 um wide, so the grid's 5.4 um M5 pitch crosses each
# with one strap of each net, and the macro's whole current runs through it:
# 3.43% static drop at bank 1's tag macro in the second pass (run route-3),
# against 3%. Straps at a finer pitch over these macros only, with vias to
# every M4 supply pin below and every M6 strap of their net above, brought
# that database to 2.07% in a drop analysis of the same kind (scratch run,
# not sign-off). They are drawn here, ahead of placement and routing.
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
    puts "pdn: $straps M5 straps and $vias vias added over $master_name"
}

tag_macro_straps fakeram_32x46 1.35

# ---------------------------------------------------------------- connectivity
check_power_grid -net $supply_net
check_power_grid -net $ground_net
