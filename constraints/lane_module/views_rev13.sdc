# revision 1.3, functional mode for the partition timing views
set period 943
set scan_mode 0
set timing_view 1
source [file join [file dirname [info script]] lane_module.sdc]
source [file join [file dirname [info script]] phase_fifo.sdc]
