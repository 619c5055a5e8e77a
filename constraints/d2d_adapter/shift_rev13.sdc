# revision 1.3, scan shift with the partitions' phase FIFO read bound where their cells are seen
source [file join [file dirname [info script]] shift.sdc]
source [file join [file dirname [info script]] phase_fifo.sdc]
