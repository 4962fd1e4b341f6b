# ==========================================================================
# checks.tcl : routed design against the flow's pass criteria
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage $::env(CHECK_STAGE)
set mode  $::env(CHECK_MODE)
read_physical
read_timing_libs
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0
set out [open $build_dir/reports/checks_$mode.txt w]

# Pending items
# A criterion whose sign-off item stands in signoff/pending is reported as
# open and does not fail the run, as the sign-off command treats it.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}
set pending_keys [subst {
    macros               $top:macros
    supply_pins          $top:grid
    grid_VDD             $top:grid
    grid_VSS             $top:grid
    unrouted_nets        $top:routing
    router_drc           $top:routing
    slvt_share           slvt
    unconstrained_report $top:constrained
    unconstrained        $top:constrained
    setup_slow           $top:slack
    hold_slow            $top:slack
    setup_fast           $top:slack
    hold_fast            $top:slack
}]

proc verdict {name good detail} {
    set open 0
    if {!$good && [dict exists $::pending_keys $name]} {
        set key [dict get $::pending_keys $name]
        set open [expr {$key in $::pending || "$::top:*" in $::pending}]
    }
    set word [expr {$good ? "PASS" : ($open ? "OPEN" : "FAIL")}]
    set line [format "%-5s %-26s %s" $word $name $detail]
    puts $line
    puts $::out $line
    if {!$good && !$open} { incr ::failed }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [expr {max(1, round(0.001 * $dbu))}]
set boxes {}
set bad   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad [plain_name $inst]
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend bad "[plain_name $inst] overlaps"
        }
    }
    lappend boxes $box
}
verdict macros [expr {![llength $bad]}] "[llength $boxes] macros [lrange $bad 0 4]"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] unconnected [lrange $loose 0 4]"
foreach net {VDD VSS} {
    set good [expr {![catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt}]}]
    verdict grid_$net $good "check_power_grid"
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [plain_name $net]
    }
}
verdict unrouted_nets [expr {![llength $unrouted]}] "[llength $unrouted] [lrange $unrouted 0 4]"

set figures [open $build_dir/reports/route_figures.txt]
set violations [lindex [regexp -inline {router_violations (\d+)} [read $figures]] 1]
close $figures
verdict router_drc [expr {$violations eq "0"}] "$violations violations"

# --------------------------------------------------------------------------
# Threshold mix
# --------------------------------------------------------------------------
set share [slvt_share]
verdict slvt_share [expr {$share <= 28.0}] [format "%.1f %% of cells (at most 28 %%)" $share]

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
check_setup -unconstrained_endpoints -verbose > $build_dir/reports/unconstrained_$mode.rpt

# The timer also lists pins that only a set_max_delay from an unclocked
# port bounds, and input ports that drive nothing. Those two are timed or
# have nothing to time; every other listed pin fails.
set report [open $build_dir/reports/unconstrained_$mode.rpt]
set text [read $report]
close $report
set listed {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend listed $name }
}
set counted 0
regexp {(\d+) unconstrained endpoint} $text -> counted
verdict unconstrained_report [expr {$counted == [llength $listed]}] "[llength $listed] pins listed of $counted counted"
set loose {}
foreach name $listed {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        lappend loose $name
        continue
    }
    if {![llength [find_timing_paths -to [get_pins $name] -path_delay max]]} {
        lappend loose $name
    }
}
set unconstrained [llength $loose]
verdict unconstrained [expr {$unconstrained == 0}] "$unconstrained endpoints [lrange $loose 0 4]"

foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    verdict setup_$corner [expr {$setup >= 0}] [format "%.1f ps" $setup]
    verdict hold_$corner  [expr {$hold >= 0}]  [format "%.1f ps" $hold]
}

close $out
if {$failed} {
    error "$failed checks failed in $mode mode"
}
