# times in ps and capacitances in fF, as in the ASAP7 Liberty

# clocks
# scan shift runs every clock at 100 MHz (specification, Targets)
create_clock -name core_clk -period 10000 [get_ports core_clk]
for {set m 0} {$m < 8} {incr m} {
    create_clock -name fwd_clk$m -period 10000 [get_ports fwd_clk$m]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name phy_vclk -period 10000
create_clock -name fabric_vclk -period 10000
create_clock -name mesh_vclk -period 10000

# mode
# scan shift holds the scan enable high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set sdc_mode shift
source [file join [file dirname [info script]] interface.sdc]
