# ----------------------------------------------------------------------------
# route.tcl    detailed routing of the globally routed design
# ----------------------------------------------------------------------------

source flow/setup.tcl

set in_dir  $build_dir/groute
set out_dir [stage_dir route]
set_thread_count $thread_count

# ---------------------------------------------------------------- design
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs SS] $macro_libs] {
    read_liberty $lib
}
read_db $in_dir/$design_name.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# ---------------------------------------------------------------- detailed route
# Routing stops after route_end_iteration and leaves what remains to the
# DRC report and sign-off.
detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           $out_dir/drc.rpt \
    -verbose              1
check_antennas -report_file $out_dir/antenna.rpt
write_db $out_dir/$design_name.odb

# ---------------------------------------------------------------- timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design_name.spef
read_spef $out_dir/$design_name.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/timing.rpt
report_worst_slack -max -digits 1 >  $out_dir/summary.rpt
report_tns -digits 1              >> $out_dir/summary.rpt
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
