# ==========================================================================
# droute.tcl : detailed route on M1 to M7
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage groute
read_constraints 1

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
# M1 is reached only for pin access. The M8 and M9 mesh stays for the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $drt_iterations -verbose 1
set violations [detailed_route_num_drvs]

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The ASAP7 technology LEF carries no antenna rules, so the check is kept
# to catch a change of kit rather than to steer repair.
check_antennas -report_file $build_dir/reports/antenna.rpt

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
set figures [open $build_dir/reports/route_figures.txt w]
puts $figures "router_violations $violations"
puts $figures "wiring_faults [check_wiring]"
close $figures

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
save_stage route
