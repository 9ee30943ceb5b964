# ----------------------------------------------------------------------------
# reserved_m7_wire.tcl    routed database with one wire on a reserved track
# ----------------------------------------------------------------------------

source flow/setup.tcl

set input_file  [env_or RESERVED_SOURCE $build_dir/final/$design_name.odb]
set output_file [env_or RESERVED_BAD $build_dir/checks/bad/reserved_m7_wire.odb]

read_db $input_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# One M7 wire along the middle reserved track, over the middle of the die
set centres [reserved_tracks [expr {([$die xMax] - [$die xMin]) / double($dbu)}]]
set x       [expr {round([lindex $centres [expr {[llength $centres] / 2}]] * $dbu)}]
set y       [expr {([$die yMin] + [$die yMax]) / 2}]

set net     [odb::dbNet_create $block reserved_track_intruder]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer $reserved_layer] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end

file mkdir [file dirname $output_file]
write_db $output_file
puts "reserved_m7_wire: wire at x [expr {$x / double($dbu)}] um written to $output_file"
