# lane_training: the transmit map reloaded in traffic, mutant 100 of the top's draw on revision 1.2
s/^\(  assign tx_map_load = (state == FAR) && group_done && info\[16\]\) && !tx_traffic;$/\1 \&\& 1'b1;/
