# ==========================================================================
# synth.tcl : gatesyn script, either block at the slow corner
# ==========================================================================

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# The first library sets the units (ps, fF), so the macros come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Scan flops are swapped in by the floorplan, and DFFHQx4 has no scan twin.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------
# Every register of the RTL keeps its own flop and its own polarity, so that
# the scan swap keeps QN and the register check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the report by unit, and logic is still
# optimised across their borders.
set_keep_hierarchy -all -across
if {[info exists ::env(SYNTH_FIGURES)]} { set_layout_estimate -figures $::env(SYNTH_FIGURES) }

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach dir $::env(SYNTH_INCLUDE) {
    lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, also any that an elaborated constant keeps open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage             > $out_dir/cell_usage.rpt
report_memories               > $out_dir/memories.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v
