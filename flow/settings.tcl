# ==========================================================================
# settings.tcl : flow settings by stage, and design loading
# ==========================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD_DIR)
set platform  $::env(PLATFORM_DIR)
set top       $::env(FLOW_TOP)
set_thread_count $::env(FLOW_THREADS)
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Platform
# --------------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef \
                     $platform/lef/fakeram7_64x256.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_64x64.lib \
                     $platform/lib/NLDM/fakeram7_64x256.lib]

proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                     $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                     $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_cell    TAPCELL_ASAP7_75t_L
set fill_cells  {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Fractional drive strengths crowd the pins, the flops without scan twins
# would break the chains, and latches are not part of the design.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
                    ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set core_utilization 0.63
set core_aspect      1.6
set core_margin      2.16

# Core rows and sites of each block, frozen with its RTL from the
# derivation of its first synthesis. A block without an entry takes the
# derivation of its own netlist.
set frozen_outline {
    cid  {448 3639}
    cid3 {408 3318}
}
set sample_channel   5.4
set macro_halo       1.08
set bank_channel_min 14.0

# Three lanes: the queue's pins face west, into a channel between it and
# lane 1's east stack. The channel holds the window registers and the hold
# buffers of the queue's inputs, so it is as wide as a row piece that
# keeps its taps (bank_channel_min).
set queue_channel    14.04

# Read data pins of a bank span 6.24 um from its data edge; the placement
# density over them, in per cent, where four banks meet.
set read_pin_span     6.24
set read_band_density 45.0
set tap_distance     25

# Macro pins sit on M4 at a pitch of 0.096 um. Their tracks (0.048 um) and
# the rows (0.27 um) meet every 2.16 um, so macros are placed on that grid.
set macro_y_grid     2.16

# Pin layers: M4 on the east and west edges, M5 on the north and south edges.
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set pdn_m5_width    0.216
set pdn_m5_pitch    2.700
set pdn_m8_width    0.800
set pdn_m8_spacing  0.500
set pdn_m8_pitch    2.700
set pdn_m9_width    1.600
set pdn_m9_spacing  1.000
set pdn_m9_pitch    10.800

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density   0.62

# With four banks a lane, 512 data pins of a lane meet at the middle of its
# channel, so the derivative's placement spreads cells where the router
# runs short.
set place_routability [dict get {cid 0 cid3 1} $top]
set place_seed      1
set max_fanout      24
set scan_chains     15

# Bit-slice columns: position across the channel between a lane's banks,
# as a share of its width, left bank to right bank.
set slice_columns {
    bcast_g_q 0.10
    bcast_u_q 0.24
    read_q    0.38
    update_q  0.55
    write_q   0.72
    bcast_x_q 0.88
}

# Spare groups: a lattice at spare_pitch, then groups where control-unit
# cells are beyond spare_control_reach, then wherever a site is beyond
# spare_reach. Groups keep spare_pin_clearance from macro pins and
# spare_column_clearance from the bit-slice columns.
set spare_prefix           spare_
set spare_mix              $flow_dir/spare_mix.tsv
set spare_tie              TIELOx1_ASAP7_75t_L
set spare_reach            15.0
set spare_pitch            15.0
set spare_control_reach    13.0
set spare_control_units    {u_regs u_cdc u_sequencer u_capture u_scalar}
set spare_rows             3
set spare_pin_clearance    5.0
set spare_column_clearance 1.08

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew    30
set hold_margin     7
set hold_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_margin    10

# Sign-off takes the ports' reference pin at the mean clock arrival of the
# extracted layout. In cid3's first layout the sample registers, at the
# south edge, were clocked 13 ps after that pin and missed input hold by up
# to 2.9 ps at FF, 10 ps worse than the flow's global-route view. The
# derivative's clocked inputs are therefore repaired for hold against a
# minimum delay this much below the budget's (ps).
set port_hold_margin [dict get {cid 0 cid3 10} $top]

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set route_adjust    0.25
set drt_iterations  64

# --------------------------------------------------------------------------
# Loading
# --------------------------------------------------------------------------
proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_timing_libs {} {
    define_corners slow fast
    foreach lib [concat [corner_libs SS] $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [corner_libs FF] $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

# The clock tree builder needs the functional constraints. Port budgets
# follow the tree once clock_tree_built is set.
proc read_constraints {tree_built} {
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)

    # The flow leaves scan_en free, so that the chains' SI paths get hold
    # repair beside the functional D paths, and holds scan_en to its shift
    # budget's minimum at the SE and TE pins of each clock. Its setup
    # budget belongs to shift mode, which sign-off times.
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival pclk]     -min 0 -add_delay [get_ports scan_en]

    # Shift mode holds the scan ports against their clocks, which functional
    # mode leaves out. Those hold checks are added here, so that functional
    # repair covers them too.
    set core_scan {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_scan "scan_in\[$chain\]"
    }
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
    set_input_delay  {*}[at_mean_arrival clk_core] -min 0 [get_ports $core_scan]
    set_input_delay  {*}[at_mean_arrival pclk]     -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports [string map {scan_in scan_out} $core_scan]]
    set_output_delay {*}[at_mean_arrival pclk]     -min 0 [get_ports {scan_out[15]}]

    if {$::port_hold_margin > 0} {
        set margin [expr {-$::port_hold_margin}]
        set_input_delay {*}[at_mean_arrival clk_core] -min $margin [get_ports {smp_valid smp_data[*] krn_ready}]
        set_input_delay {*}[at_mean_arrival pclk]     -min $margin \
            [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
    }

    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    set_dont_use $::dont_use_cells

    # The specification caps SLVT at 28% of the cells. Synthesis sets the
    # mix, sizing keeps each cell's threshold and new buffers are LVT, so
    # only the threshold swaps of setup repair after the tree add SLVT.
    # Clock gates keep synthesis's LVT: a gate swapped to SLVT clocks its
    # branch earlier than its neighbours, and the skew costs hold cells.
    set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
    set_opt_config -keep_sizing_vt 1
}

proc open_stage {name} {
    read_physical
    read_timing_libs
    read_db $::build_dir/$name.odb
}

# The database escapes the brackets of the flat netlist's names.
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# cid3 holds the shared RTL as one instance, so unit names count from the
# path of that instance, which the queue macro's name gives.
proc design_root {} {
    if {![info exists ::design_root]} {
        set ::design_root ""
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram7_64x256" &&
                [regexp {^(.*)u_queue\.} [plain_name $inst] -> root]} {
                set ::design_root $root
            }
        }
    }
    return $::design_root
}

proc unit_name {object} {
    set name [plain_name $object]
    set root [design_root]
    if {[string first $root $name] == 0} {
        set name [string range $name [string length $root] end]
    }
    return $name
}

# Resized cells lose their supply pins' connections, so every stage joins
# them again before it saves.
proc save_stage {name} {
    global_connect
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# SLVT share of the logic cells; taps, fill and macros do not count.
proc slvt_share {} {
    set all 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr all
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    expr {100.0 * $slvt / max($all, 1)}
}

proc report_stage {name} {
    set file $::build_dir/reports/$name.rpt
    file mkdir [file dirname $file]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    report_wns >> $file
    report_tns >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    set share [format "SLVT share %.1f %%" [slvt_share]]
    puts $share
    set out [open $file a]
    puts $out $share
    close $out
}
