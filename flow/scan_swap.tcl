# ==========================================================================
# scan_swap.tcl : every flop to its scan twin
# ==========================================================================

# DFFHQN and SDFH both drive QN alone, so the swap keeps every register's
# polarity. SE goes to scan_en now, and SI is stitched after placement.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

set scan_port   [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set master_name [$master getName]
    if {![regexp {^([A-Z]+x\d+)_ASAP7_75t_(\w+)$} $master_name -> kind vt]} continue
    if {[string match ICG* $kind] || [string match SDF* $kind]} continue
    if {![dict exists $scan_twins $kind]} {
        lappend plain "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster "[dict get $scan_twins $kind]_ASAP7_75t_$vt"]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    # The scan twin has two more pins, so it replaces the flop under the
    # same name rather than swapping the master in place.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops"
