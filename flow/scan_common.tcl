# ==========================================================================
# scan_common.tcl : scan flops, chain ends and idle cells
# ==========================================================================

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

# Scan flops by clock, each as {instance x y}.
proc scan_flops {} {
    set core {}
    set apb  {}
    foreach inst [$::block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match $::spare_prefix* [$inst getName]]} continue
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set box [$inst getBBox]
        set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $clock {
            clk_core { lappend core $entry }
            pclk     { lappend apb $entry }
            default  { error "[plain_name $inst] is clocked from '$clock'" }
        }
    }
    list $core $apb
}

# --------------------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------------------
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

# --------------------------------------------------------------------------
# Cells and records
# --------------------------------------------------------------------------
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

proc write_chains {file chains} {
    set record [open $file w]
    puts $record "chain\torder\tflop\tclock"
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set clock [expr {$chain < $::scan_chains ? "clk_core" : "pclk"}]
        set order 0
        foreach entry [lindex $chains $chain] {
            puts $record "$chain\t$order\t[plain_name [lindex $entry 0]]\t$clock"
            incr order
        }
    }
    close $record
}
