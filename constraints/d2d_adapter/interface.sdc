# uncertainty
# 28 ps setup and 8 ps hold on every clock (specification, Targets)
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# 5% early and late on cells and nets, the OCV margin of sign-off (specification, Targets)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Neighbour drivers and loads are assumed until their views are given. A BUFx4 drives every input, clocks
# included, and every output sees 4 fF, a flop or buffer input and a short abutment wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# neighbour clock latency
# The neighbours are clocked from the same core clock as this block, so each virtual clock takes the mean arrival
# at our own core_clk registers as its source latency. That is the only clock-path term, and the port delays below
# hold the data-path terms. mean_clock_arrival gives 0 before the clock tree is built.
set_clock_latency -source [mean_clock_arrival core_clk] [get_clocks {phy_vclk fabric_vclk mesh_vclk}]

# stream ports
# 377 ps input and output delay to fabric_vclk (specification, Targets), st_frame_start included
set stream_inputs [get_ports {st_tx_valid* st_tx_data* st_frame_start}]
set stream_outputs [get_ports {st_rx_valid* st_rx_data*}]
set_input_delay -clock fabric_vclk -max 377 $stream_inputs
set_input_delay -clock fabric_vclk -min 0 $stream_inputs
set_output_delay -clock fabric_vclk -max 377 $stream_outputs
set_output_delay -clock fabric_vclk -min 0 $stream_outputs

# PHY transmit
# 424 ps output delay to phy_vclk (specification, Targets)
set phy_outputs [get_ports {phy_tx_ctl* phy_tx_data*}]
set_output_delay -clock phy_vclk -max 424 $phy_outputs
set_output_delay -clock phy_vclk -min 0 $phy_outputs

# PHY receive
# 330 ps input delay against each module's forwarded clock at its own pin (specification, Targets), so the
# clock has no latency here and the delay is given against the port. In shift the PHY is idle and the same
# delay counts from the mean arrival, like every other port of that mode.
for {set m 0} {$m < 8} {incr m} {
    set phy_inputs [get_ports [list phy_rx_ctl$m* phy_rx_data$m*]]
    set phy_clock [expr {$sdc_mode eq "shift" ? [at_mean_arrival fwd_clk$m] : [list -clock fwd_clk$m]}]
    set_input_delay {*}$phy_clock -max 330 $phy_inputs
    set_input_delay {*}$phy_clock -min 0 $phy_inputs
}

# mesh link
# 472 ps input and output delay to mesh_vclk (specification, Targets)
set mesh_inputs [get_ports {mesh_e_in* mesh_w_in*}]
set mesh_outputs [get_ports {mesh_e_out* mesh_w_out*}]
set_input_delay -clock mesh_vclk -max 472 $mesh_inputs
set_input_delay -clock mesh_vclk -min 0 $mesh_inputs
set_output_delay -clock mesh_vclk -max 472 $mesh_outputs
set_output_delay -clock mesh_vclk -min 0 $mesh_outputs

# register port
# 40% of the 10 ns reg_clk period, 4000 ps, counted from the mean arrival at the reg_clk registers
# (specification, Targets)
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# resets
# core_rst_n and reg_rst_n assert asynchronously and are released by a synchroniser in their own domain. Each gets
# a zero input delay on its own clock so that it has an arrival, and the bound of one functional core period then
# takes the place of the setup check and keeps the assertion within one cycle of every synchroniser that it
# reaches. The hold check is removed because the port has no clock of its own.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] 943
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# scan chains
# Chains 0 to 7 are the top's core_clk chains and chain 8 its reg_clk chain. Chain 9 + 6m + k is chain k of
# partition m, on core_clk for k = 0 to 3 and on fwd_clk<m> for k = 4 and 5. The tester gets 40% of the chain
# clock's period at each end, the share that the specification gives the other slow port.
proc scan_clock {chain} {
    if {$chain < 8} {
        return core_clk
    }
    if {$chain == 8} {
        return reg_clk
    }
    if {($chain - 9) % 6 < 4} {
        return core_clk
    }
    return fwd_clk[expr {($chain - 9) / 6}]
}
array unset tester
for {set chain 0} {$chain < 57} {incr chain} {
    set clock [scan_clock $chain]
    if {![info exists tester($clock)]} {
        set tester($clock) [at_mean_arrival $clock]
    }
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$tester($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$tester($clock) -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$tester($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$tester($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# register port crossings
# Address and write data are held from the request until the acknowledge, and the request and acknowledge cross
# through two-flop synchronisers. The bound of one functional core period makes the held bits settle before the
# first synchroniser stage can see the request flip. Hold is not checked, because the clocks have no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 943
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# read data and acknowledge back to reg_clk, bounded and without hold for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 943
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# flat timing across the hierarchy
# The forwarded clock crossings lie inside the partitions (phase FIFO read, the round mark's synchroniser and
# the fwd_clk reset synchroniser), so they exist only where the partitions are read as netlists and nothing
# matches them against the timing views. They are bounded at one functional core period as in the partition's
# own constraints, and revision 1.3 bounds the FIFO entries into R1 at half a period (phase_fifo.sdc). Hold is
# not checked, because the clocks are mesochronous with no fixed phase.
if {[llength [get_cells -quiet u_lane0/*]] > 0} {
    # the SRAMs inside have a typical view only, so their arcs take twice the derate, as in the partition's own
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
    for {set m 0} {$m < 8} {incr m} {
        set_max_delay -ignore_clock_latency -from [get_clocks fwd_clk$m] -to [get_clocks core_clk] 943
        set_false_path -hold -from [get_clocks fwd_clk$m] -to [get_clocks core_clk]
        set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk$m] 943
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk$m]
    }
}
