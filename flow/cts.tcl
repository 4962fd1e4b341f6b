# ==========================================================================
# cts.tcl : clock trees, port budgets re-read, timing repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage place
read_constraints 0
set_max_fanout $max_fanout [current_design]

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
# The skew bound keeps the builder from spending skew on timing, which the
# port budgets and the shift-mode hold checks would pay for.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------------
source $flow_dir/scan_order.tcl

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Port delays now count from the mean arrival at the registers.
read_constraints 1
set_max_fanout $max_fanout [current_design]

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Placement estimates misjudge hold by up to 10 ps here, so hold is left
# to global route, which pads to the margin on better estimates.
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_stage cts
save_stage cts
