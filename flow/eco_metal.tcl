# ==========================================================================
# eco_metal.tcl : metal-only patch on a routed release layout
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_physical
read_timing_libs
read_db $::env(ECO_START)
read_constraints 1
set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build_dir/reports $build_dir/eco
set report [open $build_dir/reports/eco.rpt w]

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------
# Every start cell keeps its master, place and orientation; every net's
# pins are recorded, so that only nets whose pins change are routed again.
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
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

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets [net_state]

# --------------------------------------------------------------------------
# Names and lookups
# --------------------------------------------------------------------------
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

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
    }
    return $net
}

proc group_of {name} {
    if {![regexp {^(spare_g\d+)_} $name -> group]} { error "$name is not a spare cell" }
    return $group
}

# --------------------------------------------------------------------------
# Patch data
# --------------------------------------------------------------------------
set spare_logic     {}
set spare_registers {}
set spare_rewires   {}
proc spare_logic {inst master function pin net inputs} { lappend ::spare_logic [list $inst $master $function $pin $net $inputs] }
proc spare_register {inst name data clock} { lappend ::spare_registers [list $inst $name $data $clock] }
proc spare_rewire {inst pin reference} { lappend ::spare_rewires [list $inst $pin $reference] }
source $::env(ECO_SPARES)
puts $report "patch: [llength $spare_logic] spare gates, [llength $spare_registers] spare registers,\
              [llength $spare_rewires] pins rewired"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -start_incremental

# --------------------------------------------------------------------------
# Spare cells taken
# --------------------------------------------------------------------------
# A spare is cut from its group's tie net before it is wired. Its group's
# tie cells give a constant the patch needs.
set register_nets [dict create]
set uses {}

proc take_spare {name master} {
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "$name is [[$inst getMaster] getName], the patch expects $master"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal] && [$net getName] ne "[group_of $name]_lo"} {
                error "$name/[[$iterm getMTerm] getName] is on [$net getName], not on its group's tie net"
            }
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                error "$name drives [$net getName] already"
            }
            if {$net ne "NULL"} { $net setDoNotTouch 0 }
            $iterm disconnect
        }
    }
    return $inst
}

proc constant_net {value near} {
    set group [group_of [$near getName]]
    if {!$value} { return [$::block findNet ${group}_lo] }
    set tie [find_inst ${group}_hi_0]
    $tie setDoNotTouch 0
    [$::block findNet ${group}_lo] setDoNotTouch 0
    set high [find_iterm $tie H]
    if {[$high getNet] eq "NULL"} {
        $high connect [new_net ${group}_hi]
        lappend ::uses [list ${group}_hi_0 [[$tie getMaster] getName] logic ${group}_hi]
    }
    return [$high getNet]
}

proc register_net {name} {
    if {![dict exists $::register_nets $name]} { error "register $name has no spare flop" }
    dict get $::register_nets $name
}

# Logic reads an input behind its port buffer.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach load [loads_of [$bterm getNet]] {
        set inst [$load getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { return [[find_iterm $inst Y] getNet] }
    }
    error "input $name has no port buffer"
}

proc reference_net {reference near} {
    lassign $reference kind first second
    switch $kind {
        pin      { return [[find_iterm [find_inst $first] $second] getNet] }
        net      { return [new_net $first] }
        register { return [register_net $first] }
        port     { return [port_net $first] }
        const    { return [constant_net $first $near] }
    }
    error "unknown reference $reference"
}

# Register outputs first, since logic reads them
foreach entry $spare_registers {
    lassign $entry name register data clock
    set inst [take_spare $name SDFHx1_ASAP7_75t_L]
    set net [new_net "eco_[regsub -all {[^A-Za-z0-9_]} $register _]_QN"]
    [find_iterm $inst QN] connect $net
    dict set register_nets $register $net
    lappend uses [list $name SDFHx1_ASAP7_75t_L register $register]
}

foreach entry $spare_logic {
    lassign $entry name master function pin signal inputs
    set inst [take_spare $name $master]
    [find_iterm $inst $pin] connect [new_net $signal]
    foreach {input reference} $inputs {
        [find_iterm $inst $input] connect [reference_net $reference $inst]
    }
    lappend uses [list $name $master logic $signal]
    puts $report "spare $name ($function) drives $signal"
}

# --------------------------------------------------------------------------
# Changed inputs
# --------------------------------------------------------------------------
set cut_nets {}
foreach entry $spare_rewires {
    lassign $entry name pin reference
    set iterm [find_iterm [find_inst $name] $pin]
    lappend cut_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference [find_inst $name]]
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------
# A cell left without loads stays in place, since the base layers are
# frozen; its inputs go to the tie net of the nearest spare group.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d+_tie$} [$inst getName]]} {
        lappend groups [list [$inst getName] {*}[inst_centre $inst]]
    }
}

proc nearest_tie {inst} {
    lassign [inst_centre $inst] x y
    set best ""
    set best_distance -1
    foreach group $::groups {
        lassign $group name gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    $::block findNet "[string range $best 0 end-4]_lo"
}

set dead {}
set candidates $cut_nets
while {[llength $candidates] > 0} {
    set net [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[lsearch -exact $dead $inst] >= 0} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]] > 0} { set live 1 }
    }
    if {$live || [regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]]} continue
    set tie [nearest_tie $inst]
    $tie setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend candidates [$iterm getNet]
        $iterm disconnect
        $iterm connect $tie
    }
    lappend dead [list $inst [$tie getName]]
    puts $report "dead cell [$inst getName] ([[$inst getMaster] getName]) tied to [$tie getName]"
}

# --------------------------------------------------------------------------
# Clock sources
# --------------------------------------------------------------------------
# A flop's clock is traced through the tree's buffers to a port or a clock
# gate. A new register follows the nearest chained flop clocked straight
# from its own port, and takes that flop's leaf net and scan enable.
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
                set source [list gate [$inst getName]]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set source [clock_source [[find_iterm $inst A] getNet]]
            }
        }
    }
    set ::source_of($net) $source
    return $source
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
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

set chain_of [dict create]
dict for {chain flops} $chains {
    foreach flop $flops { dict set chain_of $flop $chain }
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

# The load of a net that leads, through buffers that drive nothing else, to
# the pin given; a buffer that also feeds logic would carry that logic over
# to the new flop.
proc leading_load {net target} {
    foreach load [loads_of $net] {
        if {$load eq $target} { return $load }
        set inst [$load getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [[find_iterm $inst Y] getNet]
            if {$next ne "NULL" && [llength [loads_of $next]] == 1 && [leading_load $next $target] ne ""} { return $load }
        }
    }
    return ""
}

foreach entry $spare_registers {
    lassign $entry name register data clock
    set inst [find_inst $name]
    [find_iterm $inst D] connect [reference_net $data $inst]
    lassign [inst_centre $inst] x y
    set candidates {}
    dict for {flop chain} $chain_of {
        if {[string match spare_* $flop] || [string match *.meta_q* $flop]} continue
        set other [find_inst $flop]
        if {[clock_source [[find_iterm $other CLK] getNet]] ne [list port $clock]} continue
        lassign [inst_centre $other] fx fy
        lappend candidates [list $flop [expr {abs($fx - $x) + abs($fy - $y)}]]
    }
    set best ""
    foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate flop distance
        set chain [dict get $chain_of $flop]
        set flops [dict get $chains $chain]
        set position [lsearch -exact $flops $flop]
        set target [scan_target $chain $position]
        set leader [find_inst $flop]
        set output [[find_iterm $leader QN] getNet]
        set load [leading_load $output $target]
        if {$load ne ""} {
            set best $flop
            set best_distance $distance
            break
        }
        puts $report "register $register: no plain scan path behind $flop, next candidate"
    }
    if {$best eq ""} { error "no chained flop clocked straight from $clock has a plain scan path" }
    $load disconnect
    $load connect [[find_iterm $inst QN] getNet]
    [find_iterm $inst SI]  connect $output
    [find_iterm $inst CLK] connect [[find_iterm $leader CLK] getNet]
    [find_iterm $inst SE]  connect [[find_iterm $leader SE] getNet]
    dict set chains $chain [linsert $flops [expr {$position + 1}] $name]
    dict set chain_of $name $chain
    puts $report [format "register %s on %s: chain %s behind %s, %.2f um away, clock leaf %s" \
        $register $name $chain $best [expr {$best_distance / 1000.0}] [[[find_iterm $leader CLK] getNet] getName]]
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
# Nets whose pins changed lose their wires and are routed again; every
# other wire stays, and no cell moves.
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

set patched_nets [changed_nets $start_nets]
foreach net $patched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
puts $report "nets with changed pins: [llength $patched_nets]"
estimate_parasitics -global_routing
report_stage eco_estimate
write_def $build_dir/eco_patch.def

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $drt_iterations -verbose 1
set violations [detailed_route_num_drvs]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# A patch path that misses setup loses the spare buffer that the fanout
# split put on it: its load moves back in front of the buffer, and a buffer
# left without loads is tied again. Only the nets that this changes are
# routed again. Cells are never resized or moved. Repair stops at zero
# slack, not at the full flow's 10 ps margin: each move loads the net in
# front of the buffer, and moving the loads of paths within 10 ps took the
# worst slack from 0 to -23 ps.
proc retie_spare {inst} {
    set tie [$::block findNet "[group_of [$inst getName]]_lo"]
    set output [[find_iterm $inst Y] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
    }
    odb::dbNet_destroy $output
    [find_iterm $inst A] connect $tie
    $inst setDoNotTouch 1
    set ::uses [lsearch -all -inline -not -index 0 $::uses [$inst getName]]
}

set repair_rounds 0
while {$repair_rounds < 3} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set moves {}
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
        set points [get_property $path points]
        for {set index 0} {$index < [llength $points] - 1} {incr index} {
            set name [get_full_name [get_property [lindex $points $index] pin]]
            if {![regexp {^(spare_g\d+_buf_\d+)/Y$} $name -> buffer]} continue
            set load [sta::sta_to_db_pin [get_property [lindex $points [expr {$index + 1}]] pin]]
            if {[lsearch -exact $moves $load] < 0} { lappend moves $load $buffer }
            break
        }
    }
    if {[llength $moves] == 0} break
    incr repair_rounds
    set before [net_state]
    global_route -start_incremental
    foreach {load buffer} $moves {
        set inst [find_inst $buffer]
        set source [[find_iterm $inst A] getNet]
        puts $report "repair round $repair_rounds: [[$load getInst] getName]/[[$load getMTerm] getName] moves in front of $buffer"
        $load disconnect
        $load connect $source
        if {[llength [loads_of [[find_iterm $inst Y] getNet]]] == 0} {
            retie_spare $inst
            puts $report "repair round $repair_rounds: $buffer has no load left and is tied again"
        }
    }
    foreach net [changed_nets $before] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route_drc.rpt \
        -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter $drt_iterations -verbose 1
    set violations [detailed_route_num_drvs]
}
puts $report "repair rounds: $repair_rounds"
check_antennas -report_file $build_dir/reports/antenna.rpt

# --------------------------------------------------------------------------
# Record of the spares used
# --------------------------------------------------------------------------
set use_record [open $build_dir/eco/spare_use.tsv w]
puts $use_record "instance\tmaster\tgroup\tuse\tsignal"
foreach use [lsort -index 0 $uses] {
    lassign $use name master kind signal
    puts $use_record "$name\t$master\t[string range [group_of $name] 6 end]\t$kind\t$signal"
}
close $use_record
set dead_record [open $build_dir/eco/dead_cells.tsv w]
puts $dead_record "instance\tmaster\ttie"
foreach entry $dead {
    lassign $entry inst tie
    puts $dead_record "[plain_name $inst]\t[[$inst getMaster] getName]\t$tie"
}
close $dead_record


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
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized "$name $master [[$inst getMaster] getName]" }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set removed [expr {[dict size $start_cells] - ([dict size $present] - $added)}]
set rerouted [llength [changed_nets $start_nets]]
set figures [open $build_dir/reports/route_figures.txt w]
puts $figures "router_violations $violations"
puts $figures "wiring_faults [check_wiring]"
puts $figures "cells_added $added"
puts $figures "cells_removed $removed"
puts $figures "cells_resized [llength $resized]"
puts $figures "cells_moved [llength $moved]"
puts $figures "nets_changed $rerouted"
puts $figures "spares_used [llength $uses]"
puts $figures "dead_cells [llength $dead]"
close $figures
foreach line $resized { puts $report "resized start cell: $line" }
foreach name $moved { puts $report "moved start cell: $name" }
puts $report "cells added $added, removed $removed, resized [llength $resized], moved [llength $moved]; nets with changed pins $rerouted"
close $report
if {$added || $removed || [llength $resized] || [llength $moved]} {
    error "the patch changed the base layers: $added added, $removed removed, [llength $resized] resized, [llength $moved] moved"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
save_stage route
