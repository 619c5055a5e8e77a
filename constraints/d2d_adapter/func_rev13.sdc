# revision 1.3, functional mode with the partitions' phase FIFO read bound where their cells are seen
source [file join [file dirname [info script]] func.sdc]
source [file join [file dirname [info script]] phase_fifo.sdc]
