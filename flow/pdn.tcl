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
# strap's edges, since the deck wants V7 enclosed by 11 nm of M7 at both
# ends (V7.M7.EN.1) and the outermost vias sit at the strap's edge.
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
                        lappend stubs [list [$box xMin] [expr {max($low - $step, [$box yMin])}] \
                            [$box xMax] [expr {min($high + $step, [$box yMax])}]]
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

# ---------------------------------------------------------------- connectivity
check_power_grid -net $supply_net
check_power_grid -net $ground_net
