# scan shift at 100 MHz with scan_en high
set period 10000
set scan_mode 1
source [file join [file dirname [info script]] lane_module.sdc]
