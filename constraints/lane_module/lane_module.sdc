# func.sdc and shift.sdc set period and scan_mode before they source this file

# clocks
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name fwd_clk -period $period [get_ports fwd_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# until the tree is built, registers see the 40 ps slew that the tree is built
# to, not the port buffer's slew into every clock pin
set_clock_transition 40 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty is a typical view only, so its arcs take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test mode
# scan_en selects the scan path of every flop and the test enable of every clock gate
set_case_analysis $scan_mode [get_ports scan_en]

# drivers and loads
# every input, clocks included, is driven by a port buffer of the top
# the timing views leave the clock ports undriven, because a view adds the
# clock port's driver to every arc
if {[info exists timing_view] && $timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# north outputs go to a top band register up to 20 um away
set_load 4 [all_outputs]
# south outputs go to a port buffer in the 6 um PHY band
set_load 2 [get_ports {phy_tx_ctl[*] phy_tx_data[*]}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fwd_edge [at_mean_arrival fwd_clk]

# core_clk ports toward the top, half of the period less uncertainty each side
set boundary 458
set core_inputs [get_ports {core_rst_n st_tx_valid st_tx_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] ctl_slot_zero ctl_frame[*] ctl_train scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_edge -max $boundary $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {st_rx_valid st_rx_data[*] cfg_ack cfg_rdata[*] sts_trained sts_failed sts_training scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_edge -max $boundary $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# PHY transmit, the PHY's 424 ps and 40 ps for the top's port buffer
set_output_delay {*}$core_edge -max 464 [get_ports {phy_tx_ctl[*] phy_tx_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {phy_tx_ctl[*] phy_tx_data[*]}]

# PHY receive, against fwd_clk at its pin
set_input_delay -clock fwd_clk -max 330 [get_ports {phy_rx_ctl[*] phy_rx_data[*]}]
set_input_delay -clock fwd_clk -min 0 [get_ports {phy_rx_ctl[*] phy_rx_data[*]}]

# fwd_clk scan chains
set_input_delay {*}$fwd_edge -max $boundary [get_ports {scan_in[4] scan_in[5]}]
set_input_delay {*}$fwd_edge -min 0 [get_ports {scan_in[4] scan_in[5]}]
set_output_delay {*}$fwd_edge -max $boundary [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$fwd_edge -min 0 [get_ports {scan_out[4] scan_out[5]}]

# crossings between core_clk and fwd_clk
# The reset and the write pointer's round mark pass through synchronisers, so
# one period bounds them, and hold between the mesochronous clocks is not
# checked. A FIFO word can be read less than a period after its write, so
# revision 1.3 bounds the entries into R1 at half a period (phase_fifo.sdc).
# Revisions 1.1 and 1.2 keep one period on those paths too.
set_max_delay $period -ignore_clock_latency -from [get_clocks fwd_clk] -to [get_clocks core_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk]
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]
