# lane_training: the second slot comparison of slot_agreed inverted, survivor 20 of revision 1.3's top draw
s/^\(                       && (previous_slot\[p+1\] \)==\( previous_slot\[p+2\]);\)$/\1!=\2/
