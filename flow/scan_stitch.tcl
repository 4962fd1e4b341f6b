# ==========================================================================
# scan_stitch.tcl : 16 chains by location after global placement
# ==========================================================================

# Chains 0 to 14 hold the clk_core flops and chain 15 the pclk flops. Each
# clk_core chain takes one horizontal band of flops, runs east along its
# lower half and back west along its upper half, so that both ends lie near
# its pins on the west edge. QN drives the next SI, so the data invert at
# every stage. The clock tree step orders the chains again by clock leaf.
source $flow_dir/scan_common.tcl

lassign [scan_flops] core_flops apb_flops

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

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    set input_net [port_net "scan_in\[$chain\]"]
    foreach iterm [$input_net getITerms] {
        drop_if_idle [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $input_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    place_near $buffer [lindex $flops 0]

    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[plain_name $inst]"]
            [$inst findITerm QN] connect $previous
        }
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
write_chains $build_dir/scan_chains_placed.tsv $chains

puts "scan stitch: [llength [lindex $chains 0]] flops in chain 0, [llength [lindex $chains end]] in chain 15"
