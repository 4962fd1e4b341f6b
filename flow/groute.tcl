# ==========================================================================
# groute.tcl : global route, repair on routed estimates
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage cts
read_constraints 1
set_max_fanout $max_fanout [current_design]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_vt_swap
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_final.rpt -allow_congestion

estimate_parasitics -global_routing
check_antennas -report_file $build_dir/reports/antenna_groute.rpt
report_stage groute
save_stage groute
