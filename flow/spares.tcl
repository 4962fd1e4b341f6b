# ==========================================================================
# spares.tcl : spare groups placed, tied and locked
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Layout for the plan
# --------------------------------------------------------------------------
# Rows, fixed cells, macro pin bands, slice columns and the centres of
# placed cells go to the planner, which picks each group's sites.
set layout_file $build_dir/spares/layout.tsv
file mkdir [file dirname $layout_file]
set out [open $layout_file w]
puts $out "dbu\t$dbu"
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "row\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t[$row getOrient]"
}

set control_pattern "^([join $spare_control_units |])\\."
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set name [unit_name $inst]
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            lappend pins [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
        }
        set xs [concat [lmap {a b c d} $pins {set a}] [lmap {a b c d} $pins {set c}]]
        set ys [concat [lmap {a b c d} $pins {set b}] [lmap {a b c d} $pins {set d}]]
        puts $out "fixed\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$name"
        puts $out "pins\t[tcl::mathfunc::min {*}$xs]\t[tcl::mathfunc::min {*}$ys]\t[tcl::mathfunc::max {*}$xs]\t[tcl::mathfunc::max {*}$ys]\t$name"
        continue
    }
    if {[$inst isFixed]} {
        if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane] && [$inst getPlacementStatus] eq "FIRM"} {
            puts $out "column\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$lane"
        } else {
            puts $out "fixed\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$name"
        }
        continue
    }
    set unit [expr {[regexp $control_pattern $name] ? "control" : "other"}]
    puts $out "cell\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]\t$unit"
}
close $out

# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------
set masters {}
set handle [open $spare_mix]
foreach line [split [read $handle] \n] {
    if {[regexp {^#} $line] || [regexp {^function\t} $line] || $line eq ""} continue
    lassign [split $line \t] function master count
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "spare master $master is not in the libraries" }
    lappend masters $function $master $count [$cell getWidth]
}
close $handle
set tie_master [$db findMaster $spare_tie]
lappend masters tie $spare_tie 1 [$tie_master getWidth]

set plan_file $build_dir/spares/plan.tsv
exec python3 $flow_dir/spare_plan.py --layout $layout_file --cells {*}$masters \
    --site [expr {round($site_width * $dbu)}] --prefix $spare_prefix \
    --reach $spare_reach --pitch $spare_pitch --control-reach $spare_control_reach \
    --rows $spare_rows --pin-clearance $spare_pin_clearance --column-clearance $spare_column_clearance \
    --pixel [expr {10 * $site_width}] --search 3.0 --out $plan_file --groups $build_dir/spares.tsv \
    >@ stdout 2>@ stderr

# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------
# Every input of a group hangs on its own tie cell, and outputs stay open.
# The cells are locked before detailed placement and kept from repair.
set handle [open $plan_file]
gets $handle
set created 0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] group name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    if {$master eq $spare_tie} {
        set net [odb::dbNet_create $block "${group}_lo"]
        [$inst findITerm L] connect $net
        set tie_net($group) $net
    }
    lappend members($group) $inst
    incr created
}
close $handle

foreach group [lsort [array names members]] {
    foreach inst $members($group) {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            $iterm connect $tie_net($group)
        }
        $inst setDoNotTouch 1
    }
    $tie_net($group) setDoNotTouch 1
}
puts "spares: [array size members] groups, $created cells"
