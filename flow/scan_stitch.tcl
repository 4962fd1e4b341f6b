# ==========================================================================
# scan_stitch.tcl : 16 chains by location, scan description
# ==========================================================================

# Chains 0 to 14 hold the clk_core flops and chain 15 the pclk flops. Each
# clk_core chain takes one horizontal band of flops, runs east along its
# lower half and back west along its upper half, so that both ends lie near
# its pins on the west edge. QN drives the next SI, so the data invert at
# every stage.
set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Clock of each flop
# --------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {net} {
    if {[info exists ::clock_of($net)]} { return $::clock_of($net) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV)} $master]} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set ::clock_of($net) $port
    return $port
}

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $clock {
        clk_core { lappend core_flops $entry }
        pclk     { lappend apb_flops $entry }
        default  { error "[plain_name $inst] is clocked from '$clock'" }
    }
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# A band runs east on its lower half and west on its upper half.
proc band_order {entries} {
    set entries [lsort -integer -index 2 $entries]
    set half [expr {[llength $entries] / 2}]
    set lower [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    concat $lower $upper
}

# A chain must not end on the first stage of a synchronizer, whose output
# may still be settling when scan_out is sampled.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![string match *.meta_q* [plain_name [lindex $chain $position 0]]]} break
    }
    if {$position < 0} { error "a chain of synchronizer first stages alone" }
    if {$position == $last} { return $chain }
    concat [lreplace $chain $position $position] [list [lindex $chain $position]]
}

set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend chains [safe_end [band_order [lrange $core_flops $first $last]]]
}
lappend chains [safe_end [band_order $apb_flops]]

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------
# Each scan port gets a buffer of its own, as every switching port must.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc drop_if_idle {inst} {
    set feeders {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return }
        } else {
            set driver [net_driver $net]
            if {$driver ne ""} { lappend feeders [$driver getInst] }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach feeder $feeders {
        if {[regexp {^(TIE|BUF)} [[$feeder getMaster] getName]]} {
            drop_if_idle $feeder
        }
    }
}

proc place_near {inst entry} {
    $inst setLocation [lindex $entry 1] [lindex $entry 2]
    $inst setPlacementStatus PLACED
}

set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\torder\tflop\tclock"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set clock [expr {$chain < $scan_chains ? "clk_core" : "pclk"}]

    set input_net [port_net "scan_in\[$chain\]"]
    foreach iterm [$input_net getITerms] {
        drop_if_idle [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    place_near $buffer [lindex $flops 0]

    set order 0
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[plain_name $inst]"]
            [$inst findITerm QN] connect $previous
        }
        puts $record "$chain\t$order\t[plain_name $inst]\t$clock"
        incr order
    }

    # The scan output was tied low in the netlist, perhaps behind a port buffer.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    $output_port disconnect
    if {$old_net ne "NULL"} {
        set driver [net_driver $old_net]
        if {$driver ne ""} {
            drop_if_idle [$driver getInst]
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set output_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $output_net
    $output_port connect $output_net
    place_near $buffer [lindex $flops end]
}
close $record

puts "scan stitch: [llength [lindex $chains 0]] flops in chain 0, [llength [lindex $chains end]] in chain 15"
