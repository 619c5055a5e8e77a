# lane_training: bit 1 of the information bit vote's count read as 0, for survivor 25 of revision 1.3's top draw
s/^\(      common_info\[b\] = \)\(ones(info_votes\[b\])\)\( >= 5'd10;\)$/\1(\2 \& 5'b11101)\3/
