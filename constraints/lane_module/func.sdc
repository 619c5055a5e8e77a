# functional mode at 1.06 GHz, scan shift off
set period 943
set scan_mode 0
source [file join [file dirname [info script]] lane_module.sdc]
