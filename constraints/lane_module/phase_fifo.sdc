# phase FIFO read
# Training can set a read point at which an entry is read 1 - u cycles after its write, less than one
# period, so the entries' paths into R1 are bounded at half a period (471 ps at 943 ps). This bound is
# more specific than the one period between the clocks and takes its place for these paths only.
set fifo_read_bound [expr {$period / 2}]
set_max_delay $fifo_read_bound -ignore_clock_latency -from [get_cells {u_phase_fifo.g_entry*}] \
    -to [get_cells {u_phase_fifo.read_data* u_phase_fifo.read_ctl*}]
