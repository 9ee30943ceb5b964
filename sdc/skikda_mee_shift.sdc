# ----------------------------------------------------------------------------
# skikda_mee_shift.sdc    scan shift mode at 100 MHz
# ----------------------------------------------------------------------------

# Times in ps and loads in fF, the units of the kit's Liberty

# ---------------------------------------------------------------- clocks
# The tester drives one shift clock on both clock ports, so the two
# clocks are timed together in this mode.
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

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
# Shift mode: scan enable held high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode held high.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival clk]

# ---------------------------------------------------------------- scan ports, south
set_input_delay  {*}$tester_clock -max 2000 [get_ports scan_in*]
set_input_delay  {*}$tester_clock -min 0    [get_ports scan_in*]
set_output_delay {*}$tester_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------- other ports
set data_inputs  [get_ports -filter "direction == input" {sch_* aes_* md_* ahb_*}]
set data_outputs [get_ports -filter "direction == output" {sch_* aes_* md_* ahb_*}]
set_input_delay  {*}$tester_clock -max 2000 $data_inputs
set_input_delay  {*}$tester_clock -min 0    $data_inputs
set_output_delay {*}$tester_clock -max 2000 $data_outputs
set_output_delay {*}$tester_clock -min 0    $data_outputs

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
