# times in ps and capacitances in fF, as in the ASAP7 Liberty

# core clock
# 943 ps is the 1.06 GHz core clock of the specification (Targets)
create_clock -name core_clk -period 943 [get_ports core_clk]

# forwarded receive clocks
# one per partition at the core rate, mesochronous to core_clk and timed as asynchronous (specification, Targets)
for {set m 0} {$m < 8} {incr m} {
    create_clock -name fwd_clk$m -period 943 [get_ports fwd_clk$m]
}

# register port clock
# 100 MHz from the management controller, asynchronous (specification, Targets)
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# neighbour clocks
# PHY transmit, fabric and mesh neighbours at the core rate, synchronous to core_clk
create_clock -name phy_vclk -period 943
create_clock -name fabric_vclk -period 943
create_clock -name mesh_vclk -period 943

# mode
# scan shift is off in functional mode, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

set sdc_mode func
source [file join [file dirname [info script]] interface.sdc]
