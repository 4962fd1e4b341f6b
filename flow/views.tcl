# ==========================================================================
# views.tcl : timing model and abstract of one corner
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

# One corner a session, so that no other corner's delays leak into the model.
set corner $::env(VIEW_CORNER)
read_physical
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/final/cid.odb

# The constraints here lack set_driving_cell, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
read_spef $build_dir/final/cid.spef

set views $build_dir/views
file mkdir $views
write_timing_model -library_name cid_$corner -cell_name cid $views/cid_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cid.lef
}
