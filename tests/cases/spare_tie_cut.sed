# spare_tie_cut.sed: three faults in release 1.3's DEF for the spare
# check. Group g010 loses its two NAND gates, the second input of
# g020's XOR gate is cut from its tie net, and g030's buf_4 output is
# put on its group's tie net.
/^    - spare_g010_nand2_1_[12] /d
s/ ( spare_g020_xor2_1_1 B )//
s/^\(    - spare_g030_lo\) /\1 ( spare_g030_buf_4_1 X ) /
