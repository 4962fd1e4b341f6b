# ==========================================================================
# hold_agreement.tcl : fast-corner hold slack by endpoint at one stage
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# A metal-only change has no global route of its own: hold repair worked
# on the start layout's, which is read instead.
set stage $::env(HOLD_STAGE)
if {$stage eq "groute"} {
    if {[info exists ::env(HOLD_GROUTE_DB)]} {
        read_physical
        read_timing_libs
        read_db $::env(HOLD_GROUTE_DB)
    } else {
        open_stage groute
    }
    read_constraints 1
    estimate_parasitics -global_routing
} else {
    read_physical
    read_timing_libs
    read_db $build_dir/final/$top.odb
    read_constraints 1
    read_spef $build_dir/final/$top.spef
}

# --------------------------------------------------------------------------
# Endpoints within 40 ps
# --------------------------------------------------------------------------
set out [open $build_dir/reports/hold_$stage.tsv w]
puts $out "endpoint\tslack"
foreach end [find_timing_paths -path_delay min -group_path_count 500000 -endpoint_path_count 1 \
                 -slack_max 40 -scenes fast] {
    puts $out [format "%s\t%.3f" [get_full_name [get_property $end endpoint]] [sta::time_sta_ui [$end slack]]]
}
close $out
