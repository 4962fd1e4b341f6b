# ==========================================================================
# scan_order.tcl : chains ordered by clock leaf after the tree
# ==========================================================================

# A scan-in hop between two flops of one leaf sees almost no clock skew and
# meets hold unaided, while a hop between leaves pays their skew in hold
# buffers. Each chain therefore walks its band leaf by leaf: the lower half
# of the band's leaves eastwards, the upper half back west, and inside a
# leaf from each flop to the nearest one left. The chains keep their clock,
# their port buffers and their number.
source $flow_dir/scan_common.tcl

lassign [scan_flops] core_flops apb_flops

# --------------------------------------------------------------------------
# Leaves
# --------------------------------------------------------------------------
# Each leaf is {x y count entries}, at the centre of its flops.
proc leaves_of {entries} {
    set groups {}
    foreach entry $entries {
        dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set leaves {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach entry $members {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set count [llength $members]
        lappend leaves [list [expr {$x / $count}] [expr {$y / $count}] $count $members]
    }
    return $leaves
}

# Flops of one leaf, nearest first from the point given.
proc walk_leaf {members x y} {
    set order {}
    while {[llength $members]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $members {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $entry
        lassign $entry _ x y
    }
    return $order
}

# A band of leaves: the lower half eastwards, the upper half westwards.
proc band_walk {leaves} {
    set leaves [lsort -integer -index 1 $leaves]
    set total 0
    foreach leaf $leaves { incr total [lindex $leaf 2] }
    set lower {}
    set upper {}
    set seen 0
    foreach leaf $leaves {
        if {2 * ($seen + [lindex $leaf 2] / 2) < $total} {
            lappend lower $leaf
        } else {
            lappend upper $leaf
        }
        incr seen [lindex $leaf 2]
    }
    set leaves [concat [lsort -integer -index 0 $lower] [lsort -integer -decreasing -index 0 $upper]]
    set order {}
    set x 0
    set y [lindex $leaves 0 1]
    foreach leaf $leaves {
        set walked [walk_leaf [lindex $leaf 3] $x $y]
        set order [concat $order $walked]
        lassign [lindex $walked end] _ x y
    }
    return $order
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------
# Bands take whole leaves, cut where the running count of flops passes each
# chain's share.
set leaves [lsort -integer -index 1 [leaves_of $core_flops]]
set count [llength $core_flops]
set bands [lrepeat $scan_chains {}]
set seen 0
foreach leaf $leaves {
    set band [expr {min($scan_chains - 1, ($seen + [lindex $leaf 2] / 2) * $scan_chains / $count)}]
    lset bands $band [concat [lindex $bands $band] [list $leaf]]
    incr seen [lindex $leaf 2]
}
set chains {}
foreach band $bands {
    lappend chains [safe_end [band_walk $band]]
}
lappend chains [safe_end [band_walk [leaves_of $apb_flops]]]

set lengths {}
foreach chain [lrange $chains 0 end-1] { lappend lengths [llength $chain] }
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
    error "clk_core chains of $shortest to $longest flops, more than 5% apart"
}

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------
# Repair may have added, removed or split buffers on the scan paths since
# the stitch, so each chain's head net is found from scan_in through
# buffers, and its tail is the buffer that drives scan_out.
proc head_net {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} { return $net }
        set net $next
    }
}

proc tail_cell {chain} {
    set driver [net_driver [[$::block findBTerm "scan_out\[$chain\]"] getNet]]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    return [$driver getInst]
}

set heads {}
set tails {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lappend heads [head_net $chain]
    lappend tails [tail_cell $chain]
}

# The band order's scan-in nets are taken apart first, with any buffers
# that only they fed.
set old_nets {}
foreach entry [concat $core_flops $apb_flops] {
    set iterm [[lindex $entry 0] findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend old_nets $net }
    $iterm disconnect
}
foreach tail $tails {
    lappend old_nets [[$tail findITerm A] getNet]
    [$tail findITerm A] disconnect
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [lindex $heads $chain]
    set driver [net_driver $previous]
    if {$driver ne ""} { place_near [$driver getInst] [lindex $flops 0] }
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set tail [lindex $tails $chain]
    [$tail findITerm A] connect $previous
    place_near $tail [lindex $flops end]
}

set candidates {}
foreach net [lsort -unique $old_nets] {
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend candidates [[$driver getInst] getName]
    }
}
set before [llength [$block getInsts]]
foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { drop_if_idle $inst }
}
set dropped [expr {$before - [llength [$block getInsts]]}]
write_chains $build_dir/scan_chains.tsv $chains

puts "scan order: [llength $leaves] clk_core leaves, chains of $shortest to $longest flops,\
      $dropped idle buffers removed"
