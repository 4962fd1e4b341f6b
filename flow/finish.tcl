# ==========================================================================
# finish.tcl : fill, parasitics, final DEF and netlist
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage route
read_constraints 1

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Only plain fillers go in, because decaps dropped in after routing can
# break spacing to the wires over them. A metal-only change keeps the fill
# of the layout that it starts from.
if {![info exists ::env(KEEP_FILL)]} {
    filler_placement $fill_cells
}
global_connect
check_placement

# --------------------------------------------------------------------------
# Parasitics and timing
# --------------------------------------------------------------------------
set final_dir $build_dir/final
file mkdir $final_dir
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$top.spef
read_spef $final_dir/$top.spef
report_stage final
report_power -corner slow > $build_dir/reports/final_power.rpt

# --------------------------------------------------------------------------
# Static IR estimate
# --------------------------------------------------------------------------
# The macros draw the specification's power on top of their clock pins'
# Liberty energy, at the share of cycles that their gated clocks run: a
# bank about 54 of 150 cycles (1.5 + 2.6 mW), the queue a few accesses an
# update (2.0 + 0.5 mW). Cells draw the timer's default activity, so the
# figure is an estimate ahead of sign-off's workload.
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 4.1e-3 }
        fakeram7_64x256   { set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 }
    }
}
set ir [open $build_dir/reports/ir_drop.rpt w]
foreach {net rail} {VDD 0.63 VSS 0.0} {
    set file $build_dir/reports/ir_$net.csv
    analyze_power_grid -net $net -corner slow -voltage_file $file
    set worst 0.0
    set csv [open $file]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        if {[string is double -strict $volts]} {
            set worst [expr {max($worst, abs($volts - $rail))}]
        }
    }
    close $csv
    puts $ir [format "%s worst static drop %.2f mV (%.2f %% of 0.63 V)" $net [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $ir

# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------
write_verilog -remove_cells {FILLER* TAPCELL*} $final_dir/$top.v
global_connect
write_db  $final_dir/$top.odb
write_def $final_dir/$top.def
