# ----------------------------------------------------------------------------
# bad_placed.tcl    placed database with floorplan faults for the check
# ----------------------------------------------------------------------------

# Flips one north data macro, moves one east pin to M5 and opens one chain
source flow/setup.tcl

set placed_db [env_or PLACED_DB $build_dir/place/$design_name.odb]
set bad_db    [env_or BAD_DB $build_dir/checks/bad_placed.odb]
file mkdir [file dirname $bad_db]
read_db $placed_db
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match *u_bank0.u_data_lo* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

set pin [lindex [[$block findBTerm "md_cmd_valid"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x1  [$box xMin]
set y1  [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x1 $y1 [expr {$x1 + 24}] [expr {$y1 + 384}]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $bad_db
