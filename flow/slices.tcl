# ==========================================================================
# slices.tcl : lane registers in bit-ordered columns
# ==========================================================================

# Each lane's word registers and broadcast copies stand in columns between
# its banks, one bit a row, centred on the banks' data pins (rdata and
# wdata, bits ascending upwards). With two banks a lane they face each
# other across the columns; with four, two stacks face each other, and the
# data pins of a stack's two banks meet at its middle. The columns are
# fixed, and the placer fills the lane's logic around them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Registers by lane
# --------------------------------------------------------------------------
set site_dbu  [expr {round($site_width * $dbu)}]
set row_dbu   [expr {round($row_height * $dbu)}]
set registers [dict keys $slice_columns]
set pattern   "^g_lane\\\[(\\d+)\\\]\\.u_lane\\.([join $registers |])\\\[(\\d+)\\\]"
set flops {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [unit_name $inst] -> lane register bit]} {
        dict set flops $lane $register $bit $inst
    }
}

# --------------------------------------------------------------------------
# Rows and fixed cells
# --------------------------------------------------------------------------
# Taps and endcaps are already in the rows, so a column moves sideways by
# whole sites until it clears them in every row it covers.
set row_orient {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_orient [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}

# A column keeps a few sites clear on its right, so that repair can upsize
# its flops without overlapping a tap or the next column.
proc column_clear {x width y_list} {
    set width [expr {$width + 8 * $::site_dbu}]
    foreach y $y_list {
        if {![dict exists $::row_orient $y]} { return 0 }
        set inside 0
        foreach piece [dict get $::row_orient $y] {
            lassign $piece low high
            if {$x >= $low && $x + $width <= $high} { set inside 1 }
        }
        if {!$inside} { return 0 }
        if {![dict exists $::blocked $y]} continue
        foreach span [dict get $::blocked $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} { return 0 }
        }
    }
    return 1
}

proc row_orientation {x y} {
    foreach piece [dict get $::row_orient $y] {
        lassign $piece low high orient
        if {$x >= $low && $x < $high} { return $orient }
    }
    error "no row at $x $y"
}

# --------------------------------------------------------------------------
# Columns
# --------------------------------------------------------------------------
set core_y0  [[$block getCoreArea] yMin]
set record   [open $build_dir/slices.tsv w]
puts $record "lane\tregister\tbit\tinstance\tx_um\ty_um"
set placed 0

dict for {lane by_register} $flops {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "g_lane\[$lane\]." [unit_name $inst]] == 0} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] $inst]
        }
    }
    set macros [lsort -integer -index 0 $macros]
    if {[llength $macros] == 2} {
        lassign [lmap entry $macros {lindex $entry 2}] left right
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            error "lane $lane banks are not MY and R0"
        }
        set pins_mid [expr {[[$right getBBox] yMin] + round(6.75 * $dbu)}]
    } elseif {[llength $macros] == 4} {
        set west [lsort -integer -index 1 [lrange $macros 0 1]]
        set east [lsort -integer -index 1 [lrange $macros 2 3]]
        lassign [lmap entry [concat $west $east] {lindex $entry 2}] west_low west_high east_low east_high
        if {[$west_low getOrient] ne "R180" || [$west_high getOrient] ne "MY" ||
            [$east_low getOrient] ne "MX" || [$east_high getOrient] ne "R0"} {
            error "lane $lane banks are not R180 and MY on the west, MX and R0 on the east"
        }
        set left  $west_low
        set right $east_low
        set pins_mid [expr {([[$east_low getBBox] yMax] + [[$east_high getBBox] yMin]) / 2}]
    } else {
        error "lane $lane has [llength $macros] banks"
    }
    set channel_x0 [expr {[[$left getBBox] xMax] + round($macro_halo * $dbu)}]
    set channel_x1 [expr {[[$right getBBox] xMin] - round($macro_halo * $dbu)}]

    dict for {register share} $slice_columns {
        if {![dict exists $by_register $register]} {
            error "lane $lane has no register $register"
        }
        set bits  [dict get $by_register $register]
        set count [dict size $bits]
        set width [[[dict get $bits 0] getMaster] getWidth]
        set row0  [expr {$core_y0 + $row_dbu * round(($pins_mid - $core_y0 - $count * $row_dbu / 2.0) / $row_dbu)}]
        set rows  {}
        for {set bit 0} {$bit < $count} {incr bit} {
            lappend rows [expr {$row0 + $bit * $row_dbu}]
        }
        set x_mid [expr {$channel_x0 + $share * ($channel_x1 - $channel_x0) - $width / 2.0}]
        set x_mid [expr {$site_dbu * round($x_mid / $site_dbu)}]
        set x ""
        for {set step 0} {$step < 40 && $x eq ""} {incr step} {
            foreach candidate [list [expr {$x_mid + $step * $site_dbu}] [expr {$x_mid - $step * $site_dbu}]] {
                if {[column_clear $candidate $width $rows]} {
                    set x $candidate
                    break
                }
            }
        }
        if {$x eq ""} {
            error "no clear column for lane $lane $register"
        }
        for {set bit 0} {$bit < $count} {incr bit} {
            set inst [dict get $bits $bit]
            set y [lindex $rows $bit]
            $inst setOrient [row_orientation $x $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend blocked $y [list [expr {$x - 2 * $site_dbu}] [expr {$x + [[$inst getMaster] getWidth] + 8 * $site_dbu}]]
            puts $record [format "%d\t%s\t%d\t%s\t%.3f\t%.3f" $lane $register $bit [plain_name $inst] \
                              [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr placed
        }
    }
}
close $record
puts "slices: $placed flops in columns"
