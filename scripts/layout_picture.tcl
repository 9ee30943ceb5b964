# ----------------------------------------------------------------------------
# layout_picture.tcl    picture of a stage's database for the run records
# ----------------------------------------------------------------------------
# PICTURE_INPUT names the database and PICTURE_OUTPUT the PNG. Supply nets
# are left out, as in the stages' own pictures (report_stage).

source flow/setup.tcl

set input_file  [env_or PICTURE_INPUT  $build_dir/final/$design_name.odb]
set output_file [env_or PICTURE_OUTPUT $build_dir/checks/$design_name.png]
if {![file exists $input_file]} {
    puts "PICTURE FAIL: $input_file missing"
    exit 1
}
read_db $input_file
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $output_file
puts "picture: $output_file from $input_file"
