# ==========================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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
# clk_core: scan chains 0 to 14
# --------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_reference -max 5000 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0    $core_scan_inputs
set_output_delay {*}$core_reference -max 5000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0    $core_scan_outputs

# --------------------------------------------------------------------------
# pclk: scan chain 15
# --------------------------------------------------------------------------
set_input_delay  {*}$apb_reference -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_reference -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0    [get_ports {scan_out[15]}]

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# scan_en switches the scan flops between shift and capture and opens the
# clock gates, so it is timed against each clock's registers at the SE and
# TE pins.
set_input_delay {*}$core_reference -max 5000 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0    [get_ports scan_en]
set_input_delay {*}$apb_reference  -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_reference  -min 0    -add_delay [get_ports scan_en]

# Each clock's own delay holds the budget at its registers. The other
# clock's delay counts from a mean arrival that does not clock them, so it
# is timed for setup at the shift period and has no hold check.
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]

# --------------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------------
# The functional ports carry no data while the chains shift, and their
# budgets belong to functional mode. Each path is only bounded to one core
# period and has no hold check.
set functional_inputs  [get_ports {smp_valid smp_data[*] krn_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set functional_outputs [get_ports {krn_valid krn_data[*] krn_beat[*] apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay 740 -ignore_clock_latency -from $functional_inputs
set_max_delay 740 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# --------------------------------------------------------------------------
# Crossings and asynchronous inputs
# --------------------------------------------------------------------------
# No chain mixes the two clocks, and the functional crossings end in two-flop
# synchronizers, so each path between the two clocks' registers is bounded
# to one core period and has no hold check. The bounds name registers, not
# clocks, so that they leave out scan_en's paths above.
set_max_delay 740 -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock pclk]
set_max_delay 740 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk_core]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk_core]

# The reset ports are asynchronous and enter through their reset synchronizers,
# so they get the same bound and no hold check.
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n presetn}]
