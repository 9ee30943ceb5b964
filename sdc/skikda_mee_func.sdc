# ----------------------------------------------------------------------------
# skikda_mee_func.sdc    functional mode at 1.1 GHz
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty

# ---------------------------------------------------------------- clocks
create_clock -name clk  -period 909  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their instances get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# ---------------------------------------------------------------- test
# Scan and test control stay off in this mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode stays off in this mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# ---------------------------------------------------------------- channel scheduler, west
set sch_inputs   [get_ports -filter "direction == input"  sch_*]
set sch_outputs  [get_ports -filter "direction == output" sch_*]
set_input_delay  {*}$core_clock   -max 320  $sch_inputs
set_input_delay  {*}$core_clock   -min 0    $sch_inputs
set_output_delay {*}$core_clock   -max 320  $sch_outputs
set_output_delay {*}$core_clock   -min 0    $sch_outputs

# ---------------------------------------------------------------- AES pipeline, west
set aes_inputs   [get_ports -filter "direction == input"  aes_*]
set aes_outputs  [get_ports -filter "direction == output" aes_*]
set_input_delay  {*}$core_clock   -max 400  $aes_inputs
set_input_delay  {*}$core_clock   -min 0    $aes_inputs
set_output_delay {*}$core_clock   -max 400  $aes_outputs
set_output_delay {*}$core_clock   -min 0    $aes_outputs

# ---------------------------------------------------------------- metadata port, east
set md_inputs    [get_ports -filter "direction == input"  md_*]
set md_outputs   [get_ports -filter "direction == output" md_*]
set_input_delay  {*}$core_clock   -max 500  $md_inputs
set_input_delay  {*}$core_clock   -min 0    $md_inputs
set_output_delay {*}$core_clock   -max 500  $md_outputs
set_output_delay {*}$core_clock   -min 0    $md_outputs

# ---------------------------------------------------------------- AHB-Lite, south
set ahb_inputs   [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs  [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_clock -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0    $ahb_outputs

# ---------------------------------------------------------------- scan ports, south
# Scan data moves only in shift. Here the ports keep a small budget so
# that their paths stay timed.
set_input_delay  {*}$core_clock   -max 100  [get_ports scan_in*]
set_input_delay  {*}$core_clock   -min 0    [get_ports scan_in*]
set_output_delay {*}$core_clock   -max 100  [get_ports scan_out*]
set_output_delay {*}$core_clock   -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------- resets
# Both resets assert asynchronously and are released by a synchronizer
# in their own domain, so only the wire to it is bounded.
set_max_delay -ignore_clock_latency 909  -from [get_ports rst_n]
# The core reset synchronizer resolves its release, so no hold check.
set_false_path -hold -from [get_ports rst_n]
# The fabric reset is bounded to one fabric period for the same reason.
set_max_delay -ignore_clock_latency 2000 -from [get_ports hresetn]
# The fabric reset synchronizer resolves its release, so no hold check.
set_false_path -hold -from [get_ports hresetn]

# ---------------------------------------------------------------- crossings
# clk and hclk are asynchronous. Every crossing passes a two-flop
# synchronizer or is data held by the handshake, so the path is bounded
# to one core period.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk]  -to [get_clocks hclk]
# Same bound for the fabric-to-core direction.
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks clk]
# A crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# A crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
