# ==========================================================================
# views.tcl : hand-off views of the routed block
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

set views $build_dir/views
file mkdir $views
set step $::env(VIEW_STEP)
read_physical

# --------------------------------------------------------------------------
# Constraints of one mode, written out plain
# --------------------------------------------------------------------------
# The sign-off constraints take their port budgets from a helper of the
# sign-off command, which references them to a register near the mean
# clock arrival on the layout at hand. Here the three corners are loaded
# together, the mean is taken from the helper, and one register near it at
# every corner is written into the file in place of the helper.
if {$step eq "sdc"} {
    set corners {SS TT FF}
    set mode $::env(VIEW_MODE)
    set source_sdc $::env(VIEW_SOURCE_SDC)
    set handle [open $source_sdc]
    set source_text [read $handle]
    close $handle
    set budgets [regexp -all -inline -line {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $source_text]
    if {![llength $budgets]} {
        error "$source_sdc takes no budget from at_mean_arrival"
    }
    set clocks [lsort -unique [lmap {line name clock} $budgets {set clock}]]

    # Means in OpenSTA
    # Each corner's mean comes from the helper in an OpenSTA session of its
    # own, as sign-off runs it, so that no other corner's delays and no
    # difference between the two timers reach the reference.
    set sessions {}
    foreach corner $corners {
        set script $build_dir/reports/views_mean_${mode}_$corner.tcl
        set handle [open $script w]
        foreach lib [concat [corner_libs $corner] $macro_libs] {
            puts $handle [list read_liberty $lib]
        }
        puts $handle [list read_verilog $build_dir/final/$top.v]
        puts $handle [list link_design $top]
        puts $handle [list read_spef $build_dir/final/$top.spef]
        puts $handle "set ::clock_tree_built 1"
        puts $handle [list read_sdc $source_sdc]
        puts $handle [list foreach clock $clocks {
            puts "MEAN\t$clock\t[mean_clock_arrival $clock]"
        }]
        puts $handle "puts DONE"
        close $handle
        dict set sessions $corner [open "|[list sta -no_splash -threads 1 -exit $script] 2>@1"]
    }

    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $build_dir/final/$top.odb
    source $platform/setRC.tcl

    # The budgets are measured on the clock tree as the file is read, so the
    # parasitics go in first.
    read_spef $build_dir/final/$top.spef
    set ::clock_tree_built 1
    read_sdc $source_sdc

    proc register_arrival {pin clock corner} {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        expr {($early + $late) / 2}
    }

    proc behind_gate {net} {
        set key [get_full_name $net]
        if {[info exists ::gated($key)]} { return $::gated($key) }
        set result 0
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master]} {
                set result 1
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
                set result [behind_gate [get_nets -of_objects $input]]
            }
        }
        set ::gated($key) $result
    }

    # Means
    set means {}
    foreach clock $clocks {
        foreach corner $corners {
            dict set means $clock $corner [mean_clock_arrival $clock $corner]
        }
    }
    dict for {corner channel} $sessions {
        set text [read $channel]
        set log $build_dir/reports/views_mean_${mode}_$corner.log
        set handle [open $log w]
        puts -nonewline $handle $text
        close $handle
        if {[catch {close $channel} message] || ![regexp -line {^DONE$} $text]} {
            error "OpenSTA gave no $corner means, see $log"
        }
        foreach clock $clocks {
            if {![regexp -line "^MEAN\t$clock\t(\[-0-9.e]+)\$" $text -> mean]} {
                error "no $corner mean of $clock from OpenSTA, see $log"
            }
            puts [format "mean %s %s %s here %.3f OpenSTA %.3f" $mode $clock $corner \
                [dict get $means $clock $corner] $mean]
            dict set means $clock $corner $mean
        }
    }

    # Reference pins
    # The reference register is taken from those that no clock gate drives,
    # because OpenSTA passes no edge through a gate whose enable a top holds
    # at 1 by case analysis.
    set reference_note {}
    set reference_words {}
    foreach {line name clock} $budgets {
        set clock_means [dict get $means $clock]
        set ranked {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro] || [behind_gate [get_nets -of_objects $pin]]} continue
            set off [expr {abs([register_arrival $pin $clock SS] - [dict get $clock_means SS])}]
            lappend ranked [list $off [get_full_name $pin] $pin]
        }
        if {![llength $ranked]} {
            error "no register on $clock without a clock gate"
        }
        set best {}
        foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 49] {
            set pin [lindex $entry 2]
            set off 0
            foreach corner $corners {
                set off [expr {max($off, abs([register_arrival $pin $clock $corner] - [dict get $clock_means $corner]))}]
            }
            if {![llength $best] || $off < [lindex $best 0]} {
                set best [list $off $pin]
            }
        }
        set pin [lindex $best 1]
        set pin_name [get_full_name $pin]
        dict set reference_words $name "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
        lappend reference_note "#   $clock: $pin_name"
        foreach corner $corners {
            set mean [dict get $clock_means $corner]
            set at [register_arrival $pin $clock $corner]
            lappend reference_note [format "#     %-3s mean %6.1f ps, reference %6.1f ps, %+5.1f ps" \
                $corner $mean $at [expr {round(10 * ($at - $mean)) / 10.0}]]
            puts [format "reference %s %s %s mean %.3f pin %.3f" $mode $clock $corner $mean $at]
        }
    }

    # Commands are copied in order. Variables are replaced by what they
    # hold, the tree condition by its body, and the helper by the note.
    set words $reference_words
    set body {}
    set pending {}
    set command ""
    set in_banner 1
    foreach line [split $source_text \n] {
        if {$in_banner} {
            if {[string trim $line] eq ""} { set in_banner 0 }
            continue
        }
        append command $line
        if {![info complete $command]} {
            append command \n
            continue
        }
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} {
            lappend pending $line
            continue
        }
        regexp {^\S+} $text verb
        if {$verb eq "source"} {
            set pending [concat \
                [list "" "# Budgets count from the mean clock arrival at the registers, which is" \
                      "# the insertion delay of the block. A budget of D ps lets data reach an" \
                      "# input up to D ps after the clock edge at the registers, that is D ps" \
                      "# plus the insertion delay after the edge at the clock port. Each" \
                      "# clock's delays are referenced to the clock pin of a register that no" \
                      "# clock gate drives, the one nearest the mean at every corner of the" \
                      "# routed database:" "#"] \
                $reference_note]
            continue
        }
        if {$verb eq "set"} {
            regexp {^set\s+(\S+)} $text -> name
            if {[dict exists $reference_words $name]} continue
            if {[regexp {^set\s+\w+\s+(\[get_(ports|clocks|pins) .*\])$} $text -> value]} {
                dict set words $name $value
                continue
            }
            error "cannot write '$text' as plain constraints"
        }
        if {$verb eq "if" && [string match {*clock_tree_built*} [lindex $text 1]]} {
            set text [string trim [lindex $text 2]]
        }
        set probe $text
        dict for {name value} $words {
            regsub -all "(\\{\\*\\})?\\\$$name\\M" $probe {} probe
        }
        if {[string first "\$" $probe] >= 0 || [string first "\{*\}" $probe] >= 0} {
            error "cannot write '$text' as plain constraints"
        }
        dict for {name value} $words {
            set value [string map {\\ \\\\ & \\&} $value]
            regsub -all "(\\{\\*\\})?\\\$$name\\M" $text $value text
        }
        lappend body {*}$pending $text
        set pending {}
    }
    lappend body {*}$pending

    set titles {func "functional mode constraints of the routed block" shift "scan shift constraints of the routed block"}
    set output [open $views/$mode.sdc w]
    puts $output "# =========================================================================="
    puts $output "# $mode.sdc : [dict get $titles $mode] (ps, fF)"
    puts $output "# =========================================================================="
    puts $output "# Generated by flow/views.tcl from constraints/$mode.sdc and the routed"
    puts $output "# database. Edit the source, not this file."
    puts $output ""
    puts $output [join $body \n]
    close $output
}

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------
# One corner a session, so that no other corner's delays leak into the
# model. The constraints lack set_driving_cell, which would otherwise be
# counted into every arc.
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $build_dir/final/$top.odb
    source $platform/setRC.tcl
    read_spef $build_dir/final/$top.spef
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
if {$step eq "abstract"} {
    read_db $build_dir/final/$top.odb
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# --------------------------------------------------------------------------
# Scan chains as DEF
# --------------------------------------------------------------------------
# Each chain of the scan description is traced again in the routed
# database, through the buffers that repair put in, so that the DEF holds
# the chains as routed and the inversions along them.
if {$step eq "scan"} {
    read_db $build_dir/final/$top.odb
    set block [ord::get_db_block]

    proc next_in_chain {net} {
        set found {}
        set stack [list [list $net 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] net inversions
            set stack [lrange $stack 0 end-1]
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*} [$bterm getName]]} {
                    lappend found [list [$bterm getName] $inversions $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found [list [plain_name $inst] $inversions $inst]
                } elseif {$pin eq "A" && [regexp {^(BUF|HB\d|INV)} $master]} {
                    set next [[$inst findITerm Y] getNet]
                    if {$next ne "NULL"} {
                        lappend stack [list $next [expr {$inversions + [string match INV* $master]}]]
                    }
                }
            }
        }
        if {[llength $found] != 1} {
            error "net [$net getName] reaches [llength $found] scan inputs or ports: [lmap item $found {lindex $item 0}]"
        }
        lindex $found 0
    }

    # Scan description
    set handle [open $build_dir/scan_chains.tsv]
    gets $handle
    set registers {}
    set clocks {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain order register clock
        set length [expr {[dict exists $registers $chain] ? [llength [dict get $registers $chain]] : 0}]
        if {$order != $length} {
            error "scan_chains.tsv: chain $chain is not in order at $register"
        }
        dict lappend registers $chain $register
        dict set clocks $chain $clock
    }
    close $handle

    # Trace
    set chains {}
    dict for {chain names} $registers {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set inversions 0
        set instances {}
        foreach name $names {
            lassign [next_in_chain $net] reached count inst
            if {$reached ne $name} {
                error "chain $chain reaches $reached where the description has $name"
            }
            lappend instances [$inst getName]
            set inversions [expr {$inversions + $count + 1}]
            set net [[$inst findITerm QN] getNet]
        }
        lassign [next_in_chain $net] reached count
        if {$reached ne "scan_out\[$chain\]"} {
            error "chain $chain ends at $reached"
        }
        incr inversions $count
        dict set chains $chain [list $instances $inversions]
    }

    # DEF
    set output [open $views/${top}_scan.def w]
    puts $output "# =========================================================================="
    puts $output "# ${top}_scan.def : scan chains of the routed block"
    puts $output "# =========================================================================="
    puts $output "# Generated by flow/views.tcl from the scan description and the routed"
    puts $output "# database. Every chain shifts on the rising edge of its clock with"
    puts $output "# scan_en high. The scan flops have only QN, so each register inverts,"
    puts $output "# and a chain with an odd count of inversions delivers at scan_out the"
    puts $output "# complement of what entered at scan_in."
    puts $output "#"
    puts $output [format "# %-6s %-9s %-10s %-11s %s" chain clock registers inversions parity]
    dict for {chain entry} $chains {
        lassign $entry instances inversions
        puts $output [format "# %-6s %-9s %-10d %-11d %s" $chain [dict get $clocks $chain] \
            [llength $instances] $inversions [expr {$inversions % 2 ? "odd, inverting" : "even"}]]
    }
    puts $output ""
    puts $output "VERSION 5.8 ;"
    puts $output "DIVIDERCHAR \"/\" ;"
    puts $output "BUSBITCHARS \"\[\]\" ;"
    puts $output "DESIGN $top ;"
    puts $output ""
    puts $output "SCANCHAINS [dict size $chains] ;"
    dict for {chain entry} $chains {
        lassign $entry instances inversions
        puts $output "- chain_$chain"
        puts $output "  + PARTITION [dict get $clocks $chain] MAXBITS [llength $instances]"
        puts $output "  + START PIN scan_in\[$chain\]"
        puts $output "  + COMMONSCANPINS ( IN SI ) ( OUT QN )"
        puts $output "  + ORDERED"
        foreach name $instances {
            puts $output "      $name"
        }
        puts $output "  + STOP PIN scan_out\[$chain\] ;"
    }
    puts $output "END SCANCHAINS"
    puts $output ""
    puts $output "END DESIGN"
    close $output
}
