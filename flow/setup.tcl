# ----------------------------------------------------------------------------
# setup.tcl    platform paths and flow settings by stage
# ----------------------------------------------------------------------------

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and build
set design_name   skikda_mee
set build_dir     [env_or BUILD build]
set hash_lanes    [env_or HASH_LANES 2]
set thread_count  [env_or THREADS 8]

# Platform
set flow_home     [env_or FLOW_HOME /opt/orfs/flow]
set platform_dir  $flow_home/platforms/asap7
set kit_lib_dir   $platform_dir/lib/NLDM
set lib_dir       [env_or LIB_DIR build/lib]

# Threshold flavours, primary first
set vt_tags       {L SL}
set vt_names      {LVT SLVT}

proc kit_libs {corner {flavours {}}} {
    global vt_names lib_dir
    if {$flavours eq ""} {
        set flavours $vt_names
    }
    set files {}
    foreach vt $flavours {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            set match [glob -nocomplain -directory $lib_dir \
                asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
            if {[llength $match] != 1} {
                error "missing Liberty for $family $vt $corner in $lib_dir"
            }
            lappend files [lindex $match 0]
        }
    }
    return $files
}

# Macros
set macro_masters {fakeram7_64x256 fakeram_32x46}
set macro_libs    {}
set macro_lefs    {}
foreach master $macro_masters {
    lappend macro_libs $kit_lib_dir/$master.lib
    lappend macro_lefs $platform_dir/lef/$master.lef
}

# Physical views
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site_name     asap7sc7p5t
set row_height    0.270
set site_width    0.054

# Kit cells
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set buffer_cell   {BUFx2_ASAP7_75t_L A Y}
set tap_cell      TAPCELL_ASAP7_75t_L
set lockup_cell   DLLx1_ASAP7_75t_L
set clock_gate    ICGx1_ASAP7_75t_L

set fill_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Cells kept out of mapping and repair.
# DFFHQx4 is the only flop with a Q output and it has no scan twin.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ---------------------------------------------------------------- synthesis
set synth_period_ps   909
set synth_flavours    [env_or SYNTH_VT {LVT SLVT}]
set clock_gate_min    8
set synth_driver      BUFx2_ASAP7_75t_L
set synth_load_ff     3.898
set abc_script        $flow_home/scripts/abc_speed.script
set adder_map         $flow_home/platforms/common/lcu_kogge_stone.v

# ---------------------------------------------------------------- floorplan
set aspect_ratio      1.5
set start_utilization [env_or START_UTILIZATION 0.52]
set core_margin       4.32
set tap_distance      25
set macro_halo        2.16
set channel_width     19.44
set group_gap         4.32

# ---------------------------------------------------------------- power grid
set supply_net        VDD
set ground_net        VSS

# ---------------------------------------------------------------- placement
set place_density     0.62
set pad_left          1
set pad_right         1

# ---------------------------------------------------------------- clock tree
set clock_rc_layer         M5
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 50
set macro_clock_port       clk
set macro_clock_pin        clk
set macro_clock_lead       60
set macro_clock_driver     BUFx8_ASAP7_75t_L
set macro_driver_delay     25
set macro_driver_offset    3.0
set macro_tap_radius       80
set macro_tap_distance_weight 0.5
set clock_gate_fanout      40

# ---------------------------------------------------------------- timing repair
# Setup repair takes the worst tenth of the failing endpoints. With the
# 6,700 of the first pass, the whole list took about 40 endpoints a
# minute, so a full pass would take hours at each stage.
set setup_margin           0
set setup_tns_share        10
set hold_margin            2

set cts_setup_repair       [env_or CTS_SETUP_REPAIR 1]
set groute_setup_repair    [env_or GROUTE_SETUP_REPAIR 1]

# ---------------------------------------------------------------- routing
set min_signal_layer  M2
set max_signal_layer  M7
set min_clock_layer   M4
set route_adjustments {M2 0.45 M3 0.30 M4 0.25 M5 0.10 M6 0.10 M7 0.25}
# The first routed pass (route-1, 64 iterations allowed) had 7 violations
# after iteration 16 and still 4 to 8 from iteration 21 to 53, where its
# stubborn-tile iterations took up to 20 minutes each.
set route_end_iteration 20
set reserved_layer    M7
set reserved_every    3
set reserved_first    0.016
set reserved_pitch    0.064

# Centres in um of the reserved M7 tracks over a die of this width. The
# floorplan obstructs them and the reserved-track check reads them back.
proc reserved_tracks {die_width} {
    global reserved_first reserved_pitch reserved_every
    set centres {}
    for {set track 0} {$reserved_first + $track * $reserved_pitch < $die_width} {incr track $reserved_every} {
        lappend centres [expr {$reserved_first + $track * $reserved_pitch}]
    }
    return $centres
}

# Modes
set sdc_func          sdc/skikda_mee_func.sdc
set sdc_shift         sdc/skikda_mee_shift.sdc

# ---------------------------------------------------------------- OpenROAD
proc read_views {corner} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [kit_libs $corner] $macro_libs] {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for repair after the tree
proc read_corner_views {} {
    global macro_libs
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib [concat [kit_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Setup at SS, hold at FF, electrical misses, area and a picture
proc report_stage {out_dir} {
    global design_name
    set report_file $out_dir/timing.rpt
    report_checks -path_delay max -corner SS -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_file
    report_checks -path_delay min -corner FF -group_path_count 10 -format full_clock_expanded \
        -digits 1 >> $report_file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

    report_worst_slack -max -digits 1 >  $out_dir/summary.rpt
    report_tns -digits 1              >> $out_dir/summary.rpt
    report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
    report_design_area                >> $out_dir/summary.rpt

    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -resolution 0.25 -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} $out_dir/$design_name.png
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc stage_dir {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    return $build_dir/$stage
}
