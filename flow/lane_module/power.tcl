source [file join [file dirname [info script]] session.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are the partition's supply pins
# the strap pitch of 3.456 um is two steps of the top's grid, so that every copy
# of the partition has its straps on the same M5 tracks
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.456 -offset 1.2 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins on M4 join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo 2.16
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

source [file join [file dirname [info script]] save.tcl]
