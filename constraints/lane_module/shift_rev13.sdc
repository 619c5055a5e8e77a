# revision 1.3, scan shift at 100 MHz with scan_en high and the phase FIFO read bound
set period 10000
set scan_mode 1
source [file join [file dirname [info script]] lane_module.sdc]
source [file join [file dirname [info script]] phase_fifo.sdc]
