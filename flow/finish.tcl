# ----------------------------------------------------------------------------
# finish.tcl    fill, final database, netlist and GDS
# ----------------------------------------------------------------------------

source flow/setup.tcl

set in_dir  $build_dir/[env_or FINAL_FROM eco]
set out_dir [stage_dir final]
set_thread_count $thread_count

# ---------------------------------------------------------------- design
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $in_dir/$design_name.odb

# ---------------------------------------------------------------- fill
# Fill only, no decap, because a decap cell dropped between routed wires can
# break their spacing. Each threshold flavour is filled with its own cells,
# since the filler placer keeps the implants apart.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db  $out_dir/$design_name.odb
write_def $out_dir/$design_name.def

# The netlist leaves out fill and taps, which have no logic
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $out_dir/$design_name.v

# ---------------------------------------------------------------- GDS
# The cell views come from the kit's GDS. The macros have no layout in
# the kit, so their cells stay empty in the stream.
set python     [env_or PYTHON_EXE python3]
set layout_lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs]
exec $python $flow_home/util/generate_klayout_tech.py \
    --template      $platform_dir/KLayout/asap7.lyt \
    --output        $out_dir/klayout.lyt \
    --lef-files     {*}$layout_lef \
    --reference-dir $out_dir
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
exec klayout -zz \
    -rd design_name=$design_name \
    -rd in_def=$out_dir/$design_name.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd layer_map= \
    -rd tech_file=$out_dir/klayout.lyt \
    -rd out_file=$out_dir/$design_name.gds \
    -r $flow_home/util/def2stream.py > $out_dir/gds.log 2>@1

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $out_dir/$design_name.png
