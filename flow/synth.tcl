# ----------------------------------------------------------------------------
# synth.tcl    yosys synthesis at the slow corner
# ----------------------------------------------------------------------------

source flow/setup.tcl
yosys -import

set out_dir   [env_or SYNTH_DIR $build_dir/synth]
set rtl_files [env_or RTL_FILES [lsort [glob rtl/*.v]]]
file mkdir $out_dir

set slow_libs [kit_libs SS $synth_flavours]
set seq_libs  [lsearch -all -inline $slow_libs *_SEQ_*]

set lib_args {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Sources
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# The clock gate wrapper names the RVT cell. Only the LVT and SLVT views
# are mapped, so the RVT view only declares it, and it becomes the LVT twin.
read_liberty -lib -ignore_miss_dir -setattr blackbox $kit_lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach file $rtl_files {
    read_verilog -defer $file
}
chparam -set HASH_LANES $hash_lanes $design_name
hierarchy -check -top $design_name
chtype -map ICGx1_ASAP7_75t_R $clock_gate

# Generic synthesis
# The stock script is written out so that every pass keeps don't-care
# state. A flop with no reset value is free after power-up, so it is never
# tied to a constant, merged with a twin or moved into a memory read port,
# and state machines keep their encoding. Every RTL register then keeps a
# partner of its own name for the rtl check.
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
opt -purge -keepdc

# Register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Clock gates for shared enables, on flops of the root clocks only. A flop
# behind one of the RTL's own gates keeps its enable as a multiplexer,
# because a second gate level is not balanced by the tree builder and left
# its flops 85 ps early at FF. The test enable is tied low here and joined
# to the internal scan enable when the scan flops go in.
select -set rooted w:clk w:hclk %u {%co1:+[C]} {t:$_*DFF*} %i
dffunmap -ce-only {t:$_*DFF*} @rooted %d
clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min

# Flip-flops
dfflibmap {*}[concat {*}[lmap lib $seq_libs {list -liberty $lib}]] {*}$dont_use_args
opt
setundef -zero

# Logic at the core clock
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
# The flow's speed script without its buffering pass. Placement removes
# synthesis buffers anyway, and they counted against the cell bar.
set script_file $out_dir/abc.script
set handle [open $abc_script]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^buffer}]
close $handle
set handle [open $script_file w]
puts $handle [join $lines \n]
close $handle
abc -script $script_file {*}$lib_args {*}$dont_use_args \
    -constr $constraint_file -D $synth_period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Reports and netlist
tee -o $out_dir/check.rpt check
tee -o $out_dir/stat.rpt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v

# Cell counts by kind and threshold flavour
set counts [dict create total 0 buffers 0 ties 0 macros 0 flops 0 gates 0 slvt 0]
set handle [open $out_dir/stat.rpt]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
        continue
    }
    if {![string match *_ASAP7_75t_* $cell] && ![string match fakeram* $cell]} {
        continue
    }
    dict incr counts total $count
    switch -glob $cell {
        fakeram*  {dict incr counts macros $count}
        BUF*      {dict incr counts buffers $count}
        TIE*      {dict incr counts ties $count}
        DFF*      {dict incr counts flops $count}
        ICG*      {dict incr counts gates $count}
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        dict incr counts slvt $count
    }
}
close $handle
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
set handle [open $out_dir/cells.rpt w]
puts $handle [format "hash lanes       %8d" $hash_lanes]
puts $handle [format "cells            %8d" $standard]
puts $handle [format "logic cells      %8d" [expr {$standard - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $handle [format "buffers          %8d" [dict get $counts buffers]]
puts $handle [format "flops            %8d" [dict get $counts flops]]
puts $handle [format "clock gates      %8d" [dict get $counts gates]]
puts $handle [format "macros           %8d" [dict get $counts macros]]
puts $handle [format "SLVT share       %8.1f %%" [expr {100.0 * [dict get $counts slvt] / $standard}]]
close $handle
