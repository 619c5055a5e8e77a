# lane_training: bit 5 of lane 3 read as 0 in the lane check, survivor 1 of revision 1.3's partition draw
s/^\(      lane_error\[p\] = \)\(phy_data\[16\*p +: 16\]\)\( != {rx_slot, 5'(p), common_info};\)$/\1(\2 \& (p == 3 ? ~16'h0020 : 16'hFFFF))\3/
