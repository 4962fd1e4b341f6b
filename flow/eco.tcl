# ==========================================================================
# eco.tcl : functional patch on a routed release layout
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_physical
read_timing_libs
read_db $::env(ECO_START)
read_constraints 1
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $build_dir/reports/eco.rpt w]

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------
# Every start cell is recorded with its master and place, so that moved,
# resized and removed cells can be counted and locked.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

proc moved_start_cells {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        if {[lrange [dict get $::start_cells $name] 1 2] ne [list {*}[$inst getLocation]]} { lappend moved $name }
    }
    return $moved
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc net_state {} {
    set state [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set state [$net getName] [net_pins $net]
    }
    return $state
}
set start_nets [net_state]

# --------------------------------------------------------------------------
# Names
# --------------------------------------------------------------------------
# The patch names instances as the netlist does; the database escapes the
# brackets.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the layout" }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
}

# --------------------------------------------------------------------------
# Patch data
# --------------------------------------------------------------------------
set new_registers {}
set new_gates     {}
set rewire_pins   {}
set rewire_ports  {}
set removed       {}
proc eco_register {name master pins} { lappend ::new_registers [list $name $master $pins] }
proc eco_gate {name master pin net inputs} { lappend ::new_gates [list $name $master $pin $net $inputs] }
proc eco_rewire_pin {inst pin reference} { lappend ::rewire_pins [list $inst $pin $reference] }
proc eco_rewire_port {port reference} { lappend ::rewire_ports [list $port $reference] }
proc eco_remove {name} { lappend ::removed $name }
source $::env(ECO_PATCH)
puts $report "patch: [llength $new_registers] registers added, [llength $removed] removed,\
              [llength $new_gates] gates copied, [expr {[llength $rewire_pins] + [llength $rewire_ports]}] pins rewired"

# --------------------------------------------------------------------------
# Incremental routing starts
# --------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -start_incremental

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

set patch_cells {}
set tie_count 0

# A constant gets a tie cell of its own beside its load.
proc tie_net {value} {
    set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set name "eco_tie_$::tie_count"
    incr ::tie_count
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    [find_iterm $inst [expr {$value ? "H" : "L"}]] connect $net
    lappend ::patch_cells $inst
    return $net
}

proc reference_net {reference} {
    lassign $reference kind first second
    switch $kind {
        pin {
            set iterm [find_iterm [find_inst $first] $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_open_[llength [$::block getNets]]"]
                $iterm connect $net
            }
            return $net
        }
        patch {
            set net [$::block findNet $first]
            if {$net eq "NULL"} { error "patch net $first was not created" }
            return $net
        }
        port {
            # Logic reads an input behind its port buffer.
            set bterm [$::block findBTerm $first]
            if {$bterm eq "NULL"} { error "no port $first" }
            set net [$bterm getNet]
            foreach load [loads_of $net] {
                set inst [$load getInst]
                if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    return [[find_iterm $inst Y] getNet]
                }
            }
            error "input $first has no port buffer"
        }
        const {
            return [tie_net $first]
        }
    }
    error "unknown reference $reference"
}

# --------------------------------------------------------------------------
# Clock sources
# --------------------------------------------------------------------------
# Each flop's clock is traced through the tree's buffers to a port or a
# clock gate, so that a new register can join the nearest leaf of its own
# branch.
proc clock_source {net} {
    if {[info exists ::source_of($net)]} { return $::source_of($net) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [list port [$bterm getName]] }
    }
    if {$source eq ""} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source [list pin [$inst getName] [[$driver getMTerm] getName]]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set source [clock_source [[find_iterm $inst A] getNet]]
            }
        }
    }
    set ::source_of($net) $source
    return $source
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops_by_source [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend flops_by_source [clock_source [[find_iterm $inst CLK] getNet]] $inst
}

proc nearest_flop {source x y} {
    set key $source
    if {[lindex $source 0] eq "pin"} { set key [list pin [db_name [lindex $source 1]] [lindex $source 2]] }
    if {![dict exists $::flops_by_source $key]} { error "no flop is clocked from $source" }
    set best ""
    set best_distance -1
    foreach flop [dict get $::flops_by_source $key] {
        if {[lsearch -exact $::removed_insts $flop] >= 0} continue
        lassign [inst_centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

set removed_insts {}
foreach name $removed {
    lappend removed_insts [find_inst $name]
}

# --------------------------------------------------------------------------
# New cells
# --------------------------------------------------------------------------
# Registers become scan flops under their netlist names; gates are copied
# with their masters.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set register_insts {}
foreach register $new_registers {
    lassign $register name master pins
    if {![regexp {^([A-Z]+x\d+)_ASAP7_75t_(\w+)$} $master -> kind vt] || ![dict exists $scan_twins $kind]} {
        error "new register $name has no scan twin for $master"
    }
    set twin [$db findMaster "[dict get $scan_twins $kind]_ASAP7_75t_$vt"]
    set inst [odb::dbInst_create $block $twin [db_name $name]]
    if {$inst eq "NULL"} { error "cannot create register $name" }
    set net [odb::dbNet_create $block "[db_name $name]_QN"]
    [find_iterm $inst QN] connect $net
    lappend patch_cells $inst
    lappend register_insts [list $inst $pins]
}

set gate_insts {}
foreach gate $new_gates {
    lassign $gate name master pin net inputs
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $block $cell $name]
    [find_iterm $inst $pin] connect [odb::dbNet_create $block $net]
    lappend patch_cells $inst
    lappend gate_insts [list $inst $inputs]
}

foreach entry $gate_insts {
    lassign $entry inst inputs
    foreach {pin reference} $inputs {
        [find_iterm $inst $pin] connect [reference_net $reference]
    }
}

# --------------------------------------------------------------------------
# Rewiring
# --------------------------------------------------------------------------
# A changed input is cut where its old logic ends: buffers that serve only
# this input, hold buffers among them, stay in front of it.
set cut_nets {}
proc cut_point {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return $iterm }
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} { return $iterm }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [llength [loads_of $net]] != 1} { return $iterm }
        if {[lsearch -exact $::patch_cells $inst] >= 0} { return $iterm }
        set iterm [find_iterm $inst A]
    }
}

proc rewire {iterm reference} {
    set iterm [cut_point $iterm]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::cut_nets $old
        $iterm disconnect
    }
    $iterm connect [reference_net $reference]
}

foreach item $rewire_pins {
    lassign $item name pin reference
    rewire [find_iterm [find_inst $name] $pin] $reference
}

foreach item $rewire_ports {
    lassign $item port reference
    set bterm [$block findBTerm $port]
    set driver [net_driver [$bterm getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "output $port is not driven by a port buffer"
    }
    rewire [find_iterm [$driver getInst] A] $reference
}

# --------------------------------------------------------------------------
# New registers: data, clock and scan enable
# --------------------------------------------------------------------------
proc place_at_loads {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [inst_centre $cell] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return 0 }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    return 1
}

foreach entry $register_insts {
    lassign $entry inst pins
    foreach {pin reference} $pins {
        if {$pin in {CLK QN} } continue
        [find_iterm $inst $pin] connect [reference_net $reference]
    }
}

# Gates first sit at the centre of the placed cells that they touch; those
# that touch only unplaced patch cells follow in later passes.
proc place_patch_cells {} {
    set unplaced {}
    foreach inst $::patch_cells {
        if {[$inst getPlacementStatus] eq "NONE"} { lappend unplaced $inst }
    }
    for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
        set left {}
        foreach inst $unplaced {
            if {![place_at_loads $inst]} { lappend left $inst }
        }
        if {[llength $left] == [llength $unplaced]} break
        set unplaced $left
    }
    if {[llength $unplaced]} {
        error "patch cells without a placed neighbour: [llength $unplaced]"
    }
}
place_patch_cells

foreach entry $register_insts {
    lassign $entry inst pins
    lassign [inst_centre $inst] x y
    set clock [lindex [dict get $pins CLK] 1]
    set source [expr {[lindex $clock 0] eq "port" ? [list port [lindex $clock 1]] : $clock}]
    set leaf [nearest_flop $source $x $y]
    [find_iterm $inst CLK] connect [[find_iterm $leaf CLK] getNet]
    [find_iterm $inst SE] connect [[find_iterm $leaf SE] getNet]
    puts $report "register [$inst getName]: clock leaf of [$leaf getName], scan enable beside it"
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------
# A cell whose outputs no longer reach any load goes, and its drivers are
# looked at in turn. Flops, clock gates and macros stay unless removed by
# name.
set swept 0
proc sweep {candidates} {
    set work {}
    foreach inst $candidates { lappend work [$inst getName] }
    while {[llength $work]} {
        set name [lindex $work end]
        set work [lrange $work 0 end-1]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            if {[llength [loads_of $net]] || [llength [$net getBTerms]]} { set used 1 }
        }
        if {$used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver ne ""} { lappend work [[$driver getInst] getName] }
            }
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        if {[lsearch -exact $::patch_cells $inst] >= 0} {
            set ::patch_cells [lsearch -all -inline -not -exact $::patch_cells $inst]
            puts $::report "patch cell swept: $name"
        }
        odb::dbInst_destroy $inst
        incr ::swept
    }
}

set candidates {}
foreach net $cut_nets {
    set driver [net_driver $net]
    if {$driver ne ""} { lappend candidates [$driver getInst] }
}
sweep $candidates

# --------------------------------------------------------------------------
# Removed registers
# --------------------------------------------------------------------------
# A removed register's scan path is joined to its own scan input. Gates
# that still read it and stay alive feed only outputs that the patch
# proved independent of it, so those inputs are tied low.
set candidates {}
set readers {}
foreach inst $removed_insts {
    set scan_in [[find_iterm $inst SI] getNet]
    set output [[find_iterm $inst QN] getNet]
    if {$output ne "NULL"} {
        foreach load [loads_of $output] {
            set pin [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            $load disconnect
            if {$pin eq "SI" || [regexp {^(BUF|HB)} $master]} {
                $load connect $scan_in
            } else {
                lappend readers [list [[$load getInst] getName] $pin]
                lappend candidates [[$load getInst] getName]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [net_driver $net]
        if {[$iterm isInputSignal] && $driver ne ""} { lappend candidates [[$driver getInst] getName] }
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
set found {}
foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend found $inst }
}
sweep $found
foreach reader $readers {
    lassign $reader name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    [find_iterm $inst $pin] connect [tie_net 0]
    puts $report "tied low, read a removed register: [string map {\\ ""} $name]/$pin"
}
puts $report "dead logic: $swept start cells removed besides [llength $removed] registers"

# --------------------------------------------------------------------------
# Legal places
# --------------------------------------------------------------------------
place_patch_cells
# Start cells are locked while the new ones find free sites next to them.
proc lock_start_cells {} {
    set ::held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held $inst
        }
    }
}

proc release_start_cells {} {
    foreach inst $::held { $inst setPlacementStatus PLACED }
}

set wanted [dict create]
foreach inst $patch_cells { dict set wanted [$inst getName] [$inst getLocation] }
lock_start_cells
detailed_placement
release_start_cells
check_placement

set moves {}
dict for {name location} $wanted {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    lappend moves [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
}
puts $report [format "patch cells legalized: largest move %.2f um" [tcl::mathfunc::max 0 {*}$moves]]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Removed registers leave their chains. A new register joins the chain of
# the nearest flop on its clock leaf, right behind it.
set chains [dict create]
set chain_clock [dict create]
set record [open $::env(ECO_CHAINS_IN)]
gets $record
while {[gets $record line] >= 0} {
    lassign [split $line \t] chain order flop clock
    dict lappend chains $chain $flop
    dict set chain_clock $chain $clock
}
close $record
set removed_names [lmap name $removed { string map {\\ ""} $name }]
dict for {chain flops} $chains {
    set kept {}
    foreach flop $flops {
        if {$flop ni $removed_names} { lappend kept $flop }
    }
    dict set chains $chain $kept
}

proc scan_target {chain position} {
    set flops [dict get $::chains $chain]
    if {$position + 1 < [llength $flops]} {
        return [find_iterm [find_inst [lindex $flops [expr {$position + 1}]]] SI]
    }
    set driver [net_driver [[$::block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    find_iterm [$driver getInst] A
}

# The load of a net that leads, through buffers alone, to the pin given.
proc leading_load {net target} {
    foreach load [loads_of $net] {
        if {$load eq $target} { return $load }
        set inst [$load getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [[find_iterm $inst Y] getNet]
            if {$next ne "NULL" && [leading_load $next $target] ne ""} { return $load }
        }
    }
    return ""
}

foreach entry $register_insts {
    set inst [lindex $entry 0]
    set name [string map {\\ ""} [$inst getName]]
    set leaf [[find_iterm $inst CLK] getNet]
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance -1
    foreach other [loads_of $leaf] {
        set flop [$other getInst]
        if {$flop eq $inst || ![string match SDF* [[$flop getMaster] getName]]} continue
        lassign [inst_centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no flop shares the clock leaf of $name" }
    set best_name [string map {\\ ""} [$best getName]]
    set placed 0
    dict for {chain flops} $chains {
        set position [lsearch -exact $flops $best_name]
        if {$position < 0} continue
        set target [scan_target $chain $position]
        set output [[find_iterm $best QN] getNet]
        set load [leading_load $output $target]
        if {$load eq ""} { error "no scan path from $best_name to [[$target getInst] getName]" }
        $load disconnect
        $load connect [[find_iterm $inst QN] getNet]
        [find_iterm $inst SI] connect $output
        dict set chains $chain [linsert $flops [expr {$position + 1}] $name]
        puts $report "register $name: scan chain $chain behind $best_name"
        set placed 1
        break
    }
    if {!$placed} { error "$best_name is on no scan chain" }
}

set lengths {}
dict for {chain flops} $chains {
    if {[dict get $chain_clock $chain] eq "clk_core"} { lappend lengths [llength $flops] }
    if {[string match *.meta_q* [lindex $flops end]]} { error "chain $chain ends on a synchronizer's first stage" }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "clk_core chains of $shortest to $longest flops, more than 5% apart"
}
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\torder\tflop\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
    set order 0
    foreach flop [dict get $chains $chain] {
        puts $record "$chain\t$order\t$flop\t[dict get $chain_clock $chain]"
        incr order
    }
}
close $record
puts $report "scan chains: clk_core chains of $shortest to $longest flops"

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------
# Nets whose pins changed lose their wires and are routed again; all other
# wires stay as they are.
proc changed_nets {reference} {
    set changed {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $reference $name] || [dict get $reference $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

proc unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

set patched_nets [changed_nets $start_nets]
unroute $patched_nets
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
puts $report "nets with changed pins after the patch: [llength $patched_nets]"
write_def $build_dir/eco_patch.def

# --------------------------------------------------------------------------
# Repair of the patched paths
# --------------------------------------------------------------------------
# Only patch cells may be resized and only patched nets buffered, so that
# the start cells keep their masters. They stay locked, since repair moves
# neighbours aside for the buffers it inserts.
estimate_parasitics -global_routing
report_stage eco_estimate

set after_patch [net_state]
set patched_names [lmap net $patched_nets { $net getName }]
foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $start_cells [$inst getName]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch [expr {[$net getName] ni $patched_names}]
}

global_route -start_incremental
lock_start_cells
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_vt_swap
set_dont_use $hold_cells
detailed_placement
release_start_cells
check_placement

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set repaired_nets [changed_nets $after_patch]
unroute $repaired_nets
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage groute
save_stage groute

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $drt_iterations -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/antenna.rpt

# --------------------------------------------------------------------------
# Figures against the start
# --------------------------------------------------------------------------
set added 0
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master [[$inst getMaster] getName]" }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} { lappend moved $name }
}
set gone 0
file mkdir $build_dir/eco
set changes [open $build_dir/eco/changes.tsv w]
puts $changes "change\tinstance"
foreach name [lsort [dict keys $start_cells]] {
    if {![dict exists $present $name]} {
        incr gone
        puts $changes "removed\t[string map {\\ ""} $name]"
    }
}
foreach entry $register_insts {
    puts $changes "added register\t[string map {\\ ""} [[lindex $entry 0] getName]]"
}
close $changes
set rerouted [llength [changed_nets $start_nets]]
set figures [open $build_dir/reports/route_figures.txt w]
puts $figures "router_violations $violations"
puts $figures "wiring_faults [check_wiring]"
puts $figures "cells_added $added"
puts $figures "cells_removed $gone"
puts $figures "cells_resized [llength $resized]"
puts $figures "cells_moved [llength $moved]"
puts $figures "nets_changed $rerouted"
close $figures
foreach line $resized { puts $report "resized start cell: $line" }
foreach name $moved { puts $report "moved start cell: $name" }
puts $report "cells added $added, removed $gone, resized [llength $resized], moved [llength $moved]; nets with changed pins $rerouted"
close $report

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
save_stage route
