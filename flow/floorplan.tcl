# ==========================================================================
# floorplan.tcl : scan swap, outline, macros, pins, taps, grid
# ==========================================================================

source [file join [file dirname [info script]] settings.tcl]

read_physical
read_timing_libs
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints 0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Scan flops and port buffers
# --------------------------------------------------------------------------
# Both change the cell area, so they come first and the outline is sized
# for the netlist that placement starts from.
source $flow_dir/scan_swap.tcl
buffer_ports -inputs -outputs

# --------------------------------------------------------------------------
# Areas by unit
# --------------------------------------------------------------------------
# Unit areas come from the instance names of the flat netlist, which keep
# their module path.
set lanes 0
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[(\d+)\]\.} [unit_name $inst] -> lane]} {
        set lanes [expr {max($lanes, $lane + 1)}]
    }
}
set unit_prefixes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    dict set unit_prefixes lane$lane "g_lane\[$lane\]."
}
dict set unit_prefixes capture   {u_capture.}
dict set unit_prefixes queue     {u_queue.}
dict set unit_prefixes sequencer {u_sequencer.}
dict set unit_prefixes broadcast {u_broadcast.}
dict set unit_prefixes scalar    {u_scalar.}
dict set unit_prefixes weights   {u_weights.}
dict set unit_prefixes regs      {u_regs.}
dict set unit_prefixes cdc       {u_cdc.}
set cell_area  0.0
set macro_area 0.0
set banks      {}
set queue_ram  ""
foreach unit [dict keys $unit_prefixes] {
    dict set unit_area $unit 0.0
    dict set unit_cells $unit 0
}
dict set unit_area top 0.0
dict set unit_cells top 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        switch [$master getName] {
            fakeregfile_64x64 { lappend banks $inst }
            fakeram7_64x256   { set queue_ram $inst }
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [unit_name $inst]
    set owner top
    dict for {unit prefix} $unit_prefixes {
        if {[string first $prefix $name] == 0} {
            set owner $unit
            break
        }
    }
    dict set unit_area $owner [expr {[dict get $unit_area $owner] + $area}]
    dict incr unit_cells $owner
}
if {[llength $banks] != 12 || $queue_ram eq "" || !($lanes in {3 6})} {
    error "expected 12 banks, one queue macro and 3 or 6 lanes, found [llength $banks], '$queue_ram' and $lanes"
}
set banks_per_lane [expr {12 / $lanes}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The die is a times as wide as high, and the core holds cells and macros
# at the starting utilization. With a margin m all round, a core of height
# h is a h + (2a - 2) m wide, and the core area A sets h as the root of
# a h^2 + (2a - 2) m h - A = 0.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set a $core_aspect
set m $core_margin
set h [expr {(-(2 * $a - 2) * $m + sqrt(pow((2 * $a - 2) * $m, 2) + 4 * $a * $core_target)) / (2 * $a)}]
set w [expr {$a * $h + (2 * $a - 2) * $m}]
set derived_rows  [expr {2 * int(round($h / $row_height / 2.0))}]
set derived_sites [expr {int(round($w / $site_width))}]

# The outline is frozen with the block's RTL (cid at release 1.0's
# derivation); a later netlist keeps it, and its own derivation is only
# recorded.
if {[dict exists $frozen_outline $top]} {
    lassign [dict get $frozen_outline $top] rows sites
} else {
    set rows  $derived_rows
    set sites $derived_sites
}

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $m
source $platform/openRoad/make_tracks.tcl

# Read back what the floorplan made, so that every later figure is exact.
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_w  [expr {[$die dx] / double($dbu)}]
set die_h  [expr {[$die dy] / double($dbu)}]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set core_w [expr {$x1 - $x0}]
set core_h [expr {$y1 - $y0}]

proc snap {value grid {origin 0}} {
    expr {$origin + round(($value - $origin) / $grid) * $grid}
}

# Macro grids count from the die's corner, where the tracks start.
proc snap_up {value grid} {
    expr {$::die_y0 + ceil(($value - $::die_y0) / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
    expr {$::die_y0 + floor(($value - $::die_y0) / $grid + 1e-6) * $grid}
}

# --------------------------------------------------------------------------
# Macro sizes
# --------------------------------------------------------------------------
set bank_master  [[lindex $banks 0] getMaster]
set bank_w       [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_h       [expr {[$bank_master getHeight] / double($dbu)}]
set queue_master [$queue_ram getMaster]
set queue_w      [expr {[$queue_master getWidth]  / double($dbu)}]
set queue_h      [expr {[$queue_master getHeight] / double($dbu)}]
set bank_keepout  [expr {($bank_w + 2 * $macro_halo) * ($bank_h + 2 * $macro_halo)}]
set queue_keepout [expr {($queue_w + 2 * $macro_halo) * ($queue_h + 2 * $macro_halo)}]

# A lane's banks, ordered by name
proc lane_banks {lane} {
    set found {}
    foreach bank $::banks {
        if {[string first "g_lane\[$lane\]." [unit_name $bank]] == 0} {
            lappend found $bank
        }
    }
    if {[llength $found] != $::banks_per_lane} {
        error "lane $lane has [llength $found] banks"
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc fix_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set queue_x [snap [expr {$x0 + ($core_w - $queue_w) / 2.0}] $site_width $x0]
set queue_y [snap_up [expr {$y0 + $sample_channel}] $macro_y_grid]

if {$banks_per_lane == 2} {
    # ----------------------------------------------------------------------
    # Six lanes: bands
    # ----------------------------------------------------------------------
    # South band: sample channel, queue macro, lanes 4 and 5 on its flanks.
    # North row: lanes 0 to 3, banks at the bottom facing the spine.
    # Spine: what is left between them, broadcast root and scalar unit.
    set lane_w   [expr {$core_w / 4.0}]
    set south_h  [expr {[snap_up [expr {$y0 + $sample_channel}] $macro_y_grid] - $y0 + $queue_h + $macro_halo}]

    # The north row (lanes 0 to 3 and the weight unit) and the rest of the
    # core get the same cell density. This fixes the height of the north row.
    set north_area 0.0
    foreach unit {lane0 lane1 lane2 lane3 weights} {
        set north_area [expr {$north_area + [dict get $unit_area $unit]}]
    }
    set south_area [expr {$cell_area - $north_area}]
    set north_h [expr {($north_area * ($core_w * $core_h - 4 * $bank_keepout - $queue_keepout) + $south_area * 8 * $bank_keepout) / ($core_w * $cell_area)}]
    set north_h [snap $north_h $row_height]

    # The spine keeps a least height for the horizontal broadcast wiring.
    set spine_min [expr {30 * $row_height}]
    if {$core_h - $south_h - $north_h < $spine_min} {
        set north_h [expr {$core_h - $south_h - $spine_min}]
    }
    set spine_h [expr {$core_h - $south_h - $north_h}]
    set north_density [expr {$north_area / ($core_w * $north_h - 8 * $bank_keepout)}]
    set south_density [expr {$south_area / ($core_w * ($core_h - $north_h) - 4 * $bank_keepout - $queue_keepout)}]
    set free_density  [expr {$cell_area / ($core_w * $core_h - 12 * $bank_keepout - $queue_keepout)}]
    set spine_y0 [expr {$y0 + $south_h}]
    set spine_y1 [expr {$spine_y0 + $spine_h}]

    # ----------------------------------------------------------------------
    # Six lanes: macros
    # ----------------------------------------------------------------------
    # Each lane's two banks face each other across its datapath: the left
    # bank mirrored (MY) and the right bank as drawn (R0), so that the data
    # pins on the macro's west edge face the lane on both sides.
    fix_macro $queue_ram $queue_x $queue_y R0

    set south_bank_y [snap_down [expr {$queue_y + $queue_h - $bank_h}] $macro_y_grid]
    set north_bank_y [snap_up [expr {$spine_y1 + $macro_halo}] $macro_y_grid]
    foreach {lane column bank_y} [list 0 0 $north_bank_y 1 1 $north_bank_y 2 2 $north_bank_y 3 3 $north_bank_y \
                                       4 0 $south_bank_y 5 3 $south_bank_y] {
        set lane_x0 [expr {$x0 + $column * $lane_w}]
        set left_x  [snap [expr {$lane_x0 + $macro_halo}] $site_width $x0]
        set right_x [snap [expr {$lane_x0 + $lane_w - $macro_halo - $bank_w}] $site_width $x0]
        lassign [lane_banks $lane] left right
        fix_macro $left  $left_x  $bank_y MY
        fix_macro $right $right_x $bank_y R0
    }

    # Pin regions
    set sample_x0 [expr {$x0 + $lane_w}]
    set sample_x1 [expr {$queue_x + $queue_w}]
    set kernel_x0 [expr {$x0 + $lane_w}]
    set kernel_x1 [expr {$x1 - $lane_w}]
    set apb_y0    $spine_y0
    set clock_y0  $spine_y0
    set clock_y1  $spine_y1
} else {
    # ----------------------------------------------------------------------
    # Three lanes: bands
    # ----------------------------------------------------------------------
    # South band: lanes 0 and 1 west of the queue, lane 2 east of it, each
    # lane's four banks in two stacks of two that face each other across the
    # lane's datapath. North band: the weight unit at the north edge, the
    # broadcast root, scalar unit and sequencer in the middle, capture above
    # the queue, the APB registers at the east edge.
    #
    # The lower bank of each stack is flipped, so that the data pins of both
    # banks meet at the stack's middle, where one bit-ordered column of each
    # lane register serves all four banks. The upper bank's origin is on the
    # 2.16 um grid. The flipped bank's pins count down from its top edge,
    # and land on M4 tracks only with its origin 0.008 um above a multiple
    # of the 0.048 um pitch, so the two banks stand 2.184 um apart.
    set stack_gap   [expr {2 * $macro_halo + 0.024}]
    set upper_y     [snap_up [expr {$y0 + $macro_halo + $bank_h + $stack_gap}] $macro_y_grid]
    set lower_y     [expr {$upper_y - $stack_gap - $bank_h}]
    set stack_top   [expr {$upper_y + $bank_h + $macro_halo}]
    set south_h     [expr {$stack_top - $y0}]
    set north_h     [expr {$core_h - $south_h}]
    set queue_slot  [expr {$queue_w + 2 * $macro_halo}]

    # The lanes share the width that the queue and its pin channel leave,
    # and the channel takes what is over at whole lanes of lane_w_min.
    set stack_w     [expr {$bank_w + 2 * $macro_halo}]
    set lane_w      [expr {($core_w - $queue_slot - $queue_channel) / 3.0}]
    set channel_w   [expr {$lane_w - 2 * $stack_w}]

    set south_area 0.0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set south_area [expr {$south_area + [dict get $unit_area lane$lane]}]
    }
    set north_area    [expr {$cell_area - $south_area}]
    set south_free    [expr {3 * $lane_w * $south_h - 12 * $bank_keepout}]
    set north_free    [expr {$core_w * $north_h}]
    set south_density [expr {$south_area / $south_free}]
    set north_density [expr {$north_area / $north_free}]
    set free_density  [expr {$cell_area / ($core_w * $core_h - 12 * $bank_keepout - $queue_keepout)}]

    # ----------------------------------------------------------------------
    # Three lanes: macros
    # ----------------------------------------------------------------------
    # Lanes 0 and 1 from the west edge, then the channel at the queue's pin
    # edge, the queue, and lane 2 against the east edge.
    set queue_x [snap [expr {$x0 + 2 * $lane_w + $queue_channel + $macro_halo}] $site_width $x0]
    fix_macro $queue_ram $queue_x $queue_y R0

    foreach {lane lane_x0} [list 0 $x0 1 [expr {$x0 + $lane_w}] 2 [expr {$x1 - $lane_w}]] {
        set west_x [snap [expr {$lane_x0 + $macro_halo}] $site_width $x0]
        set east_x [snap [expr {$lane_x0 + $lane_w - $macro_halo - $bank_w}] $site_width $x0]
        lassign [lane_banks $lane] first second third fourth
        fix_macro $first  $west_x $lower_y R180
        fix_macro $second $west_x $upper_y MY
        fix_macro $third  $east_x $lower_y MX
        fix_macro $fourth $east_x $upper_y R0

        # The read data of all four banks enter the channel within a band
        # of 15 um at the stack's middle, and their wires need most of its
        # horizontal tracks, so cells stand there at a lower density.
        set band_y0 [expr {$lower_y + $bank_h - $read_pin_span}]
        set band_y1 [expr {$upper_y + $read_pin_span}]
        set blockage [odb::dbBlockage_create $block \
                          [expr {round(($west_x + $bank_w + $macro_halo) * $dbu)}] [expr {round($band_y0 * $dbu)}] \
                          [expr {round(($east_x - $macro_halo) * $dbu)}] [expr {round($band_y1 * $dbu)}]]
        $blockage setMaxDensity $read_band_density
    }

    # Pin regions
    set sample_x0 [expr {$queue_x - $queue_channel}]
    set sample_x1 [expr {$queue_x + $queue_w}]
    set kernel_x0 [expr {$x0 + $lane_w}]
    set kernel_x1 [expr {$x1 - $lane_w}]
    set apb_y0    $stack_top
    set clock_y0  $stack_top
    set clock_y1  [expr {$stack_top + $north_h / 2.0}]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set sample_pins  [concat smp_valid [lmap bit [lsort -integer [lmap port [get_ports smp_data*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {format "smp_data\[%d\]" $bit}]]
set kernel_pins  [get_ports {krn_*}]
set apb_pins     [get_ports {apb_* pclk presetn}]
set spine_pins   [get_ports {clk_core rst_core_n}]
set scan_pins    [get_ports {scan_en scan_in[15] scan_out[15]}]

set_io_pin_constraint -pin_names $sample_pins -region bottom:[format %.3f $sample_x0]-[format %.3f $sample_x1]
set_io_pin_constraint -pin_names $kernel_pins -region top:[format %.3f $kernel_x0]-[format %.3f $kernel_x1]
set_io_pin_constraint -pin_names $apb_pins    -region right:[format %.3f $apb_y0]-[format %.3f $y1]
set_io_pin_constraint -pin_names $spine_pins  -region left:[format %.3f $clock_y0]-[format %.3f $clock_y1]
set_io_pin_constraint -pin_names $scan_pins   -region left:*

# The clk_core chains take horizontal bands of flops from south to north,
# so each chain's two pins stand at its band's height on the west edge.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band_y0 [expr {$y0 + $chain * $core_h / $scan_chains}]
    set band_y1 [expr {$y0 + ($chain + 1) * $core_h / $scan_chains}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region left:[format %.3f $band_y0]-[format %.3f $band_y1]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# Rows are kept clear of the macros by the halo, and row pieces too short
# for a tap are dropped, so that every placed cell has a tap in reach.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $bank_channel_min

# --------------------------------------------------------------------------
# Derivation record
# --------------------------------------------------------------------------
set record [open $build_dir/reports/floorplan.rpt w]
puts $record [format "cell area         %10.1f um2" $cell_area]
puts $record [format "macro area        %10.1f um2" $macro_area]
puts $record [format "core target       %10.1f um2 at %.0f%%" $core_target [expr {100 * $core_utilization}]]
puts $record [format "derived core      %10d rows, %d sites" $derived_rows $derived_sites]
puts $record [format "core              %10.3f x %.3f um (%d rows, %d sites)" $core_w $core_h $rows $sites]
puts $record [format "die               %10.3f x %.3f um, ratio %.3f" $die_w $die_h [expr {$die_w / $die_h}]]
puts $record [format "utilization       %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
puts $record [format "free density      %10.1f %%" [expr {100 * $free_density}]]
puts $record [format "lanes             %10d, %d banks a lane" $lanes $banks_per_lane]
puts $record [format "south band        %10.2f um" $south_h]
if {$banks_per_lane == 2} {
    puts $record [format "spine             %10.2f um" $spine_h]
    puts $record [format "north row         %10.2f um" $north_h]
} else {
    puts $record [format "north band        %10.2f um" $north_h]
    puts $record [format "lane channel      %10.2f um" $channel_w]
    puts $record [format "queue channel     %10.2f um" $queue_channel]
}
puts $record [format "lane width        %10.2f um" $lane_w]
puts $record [format "north density     %10.1f %%" [expr {100 * $north_density}]]
puts $record [format "south density     %10.1f %%" [expr {100 * $south_density}]]
puts $record ""
puts $record [format "%-10s %8s %10s" unit cells area]
dict for {unit area} $unit_area {
    puts $record [format "%-10s %8d %10.1f" $unit [dict get $unit_cells $unit] $area]
}
close $record

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
source $flow_dir/pdn.tcl

save_stage floorplan
