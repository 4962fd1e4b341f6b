# ==========================================================================
# func.sdc : functional mode constraints (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name pclk     -period 4000  [get_ports pclk]

set_clock_uncertainty -setup 22  [get_clocks clk_core]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode holds scan_en low, so every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only and take a 10% derate instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# --------------------------------------------------------------------------
# Port environment
# --------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference  [at_mean_arrival pclk]

# --------------------------------------------------------------------------
# clk_core: sample stream
# --------------------------------------------------------------------------
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_reference -max 482 $sample_inputs
set_input_delay {*}$core_reference -min 0   $sample_inputs

# --------------------------------------------------------------------------
# clk_core: kernel stream
# --------------------------------------------------------------------------
set kernel_inputs  [get_ports krn_ready]
set kernel_outputs [get_ports {krn_valid krn_data[*] krn_beat[*]}]
set_input_delay  {*}$core_reference -max 333 $kernel_inputs
set_input_delay  {*}$core_reference -min 0   $kernel_inputs
set_output_delay {*}$core_reference -max 333 $kernel_outputs
set_output_delay {*}$core_reference -min 0   $kernel_outputs

# --------------------------------------------------------------------------
# pclk: APB slave
# --------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_reference -max 2000 $apb_inputs
set_input_delay  {*}$apb_reference -min 0    $apb_inputs
set_output_delay {*}$apb_reference -max 2000 $apb_outputs
set_output_delay {*}$apb_reference -min 0    $apb_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
# The chains shift only in shift mode, which holds their budgets. Here the
# scan ports carry no data, so each path is only bounded to one core period
# and has no hold check.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 740 -ignore_clock_latency -from $scan_inputs
set_max_delay 740 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# --------------------------------------------------------------------------
# Crossings and asynchronous inputs
# --------------------------------------------------------------------------
# clk_core and pclk are asynchronous and every crossing ends in a two-flop
# synchronizer, so each path is bounded to one core period and has no hold check.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# The reset ports are asynchronous and enter through their reset synchronizers,
# so they get the same bound and no hold check.
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]
