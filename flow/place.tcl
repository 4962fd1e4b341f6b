# ==========================================================================
# place.tcl : slices, global placement, scan chains, repair
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage floorplan
read_constraints 0
set_max_fanout $max_fanout [current_design]

# --------------------------------------------------------------------------
# Bit-slice columns
# --------------------------------------------------------------------------
source $flow_dir/slices.tcl

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
set placement_options [list -timing_driven -virtual_cts -density $place_density -random_seed $place_seed]
if {$place_routability} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl
global_placement -incremental -density $place_density -random_seed $place_seed

# The floorplan's density limits guide the global placement alone. The
# bit-slice columns stand under them, which legalization would refuse.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# scan_en is held by case analysis in the functional constraints, so its
# port net is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------
source $flow_dir/spares.tcl

detailed_placement
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
detailed_placement
improve_placement
check_placement

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
set block   [ord::get_db_block]
set waiting [list [[$block findBTerm scan_en] getNet]]
set reached 0
set widest  0
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend waiting [[$inst findITerm Y] getNet]
        } else {
            incr reached
        }
    }
    set widest [expr {max($widest, $loads)}]
}
if {$widest > $max_fanout} {
    error "scan_en net with $widest loads, over the limit of $max_fanout"
}
puts "scan_en tree: $reached enable pins, at most $widest loads a net"

estimate_parasitics -placement
report_stage place
save_stage place
