# revision 1.3, functional mode at 1.06 GHz with scan shift off and the phase FIFO read bound
set period 943
set scan_mode 0
source [file join [file dirname [info script]] lane_module.sdc]
source [file join [file dirname [info script]] phase_fifo.sdc]
