# ==========================================================================
# pdn.tcl : M8 and M9 mesh down to the rails
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
# M9 carries the block pins. M5 is the only layer below M8 that the grid
# takes from the router. Its straps and the M8 straps stand every 2.7 um,
# so that every rail segment and every stack of vias has a short way up.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing -pitch $pdn_m8_pitch -offset 1.000
add_pdn_stripe -grid core -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing -pitch $pdn_m9_pitch -offset 2.000

# The deck wants 45 nm between V6 cuts and more than pdngen's default
# spacing between V8 cuts, so both stacks get an explicit cut pitch. The
# M6 landing of a stack from M5 to M8 may be at most 0.64 um tall, so the
# stack is held to seven rows of cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------
# The banks and the queue bring VDD and VSS out on M4 bars. M5 straps over
# each macro join the bars to the M8 mesh above.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x256} -voltage_domains CORE -halo 0 -grid_over_pg_pins
add_pdn_stripe -grid macros -layer M5 -width $pdn_m5_width -spacing 0.072 -pitch 2.700 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt
