# phase FIFO read in each partition
# Only flat timing sees the partitions' cells. Each FIFO entry is bounded at half a period into its
# read register, as in the partition's own constraints, in place of the one period between the clocks.
if {[llength [get_cells -quiet u_lane0/*]] > 0} {
    set fifo_read_bound [expr {int([get_property [get_clocks core_clk] period] / 2)}]
    for {set m 0} {$m < 8} {incr m} {
        set_max_delay $fifo_read_bound -ignore_clock_latency -from [get_cells u_lane$m/u_phase_fifo.g_entry*] \
            -to [get_cells [list u_lane$m/u_phase_fifo.read_data* u_lane$m/u_phase_fifo.read_ctl*]]
    }
}
