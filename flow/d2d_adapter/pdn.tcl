# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M1 and M2 rails in the top's own rows, M5 straps in the bands and channels, and M8 and M9 straps over the whole
# block. The M8 and M9 pitch is half the 16 um pad, so every pad covers two straps of its net whatever its place.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $upper_strap_width -spacing $upper_strap_gap -pitch $upper_strap_pitch -offset 0.8
add_pdn_stripe -grid top -layer M9 -width $upper_strap_width -spacing $upper_strap_gap -pitch $upper_strap_pitch -offset 0.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the stacks from M5 up to M8 keep their V6 cuts apart as the deck asks
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078
# default via arrays between M8 and M9 break the deck's cut spacing, so the cuts are spread
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# each copy is fed by stacked vias from the M8 straps down onto its M5 strap pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078

pdngen
