# ECO 3 connection table on release 1.5's routed eight-lane partition
#
# Each row moves one instance pin from its old net to a new one ("-" for an
# open output). Nets that no cell drives yet are created. Net names are
# written as in the Verilog netlist.
#
# The zero flag's last gate _30991_ (nand4) reads on C the term that er is
# not zero (_15574_). That input moves to the new term that er is at or
# above the floor, ~(er[14:10] == 0 | er == 0), which equals ~(er < 1024).
# The D net of the flag is routed on Metal4, and this input net is not.

# Instance pin                            Old net                          New net

# Floor term, in group 23 beside the normalizer's clamp stage
spare_23_nor2_0/A                         spare_23_hi                      u_normalizer.scaled0[10]
spare_23_nor2_0/B                         spare_23_lo                      u_normalizer.scaled0[11]
spare_23_nor2_0/Y                         -                                eco3_er_bits_11_10_clear
spare_23_inv_0/A                          spare_23_hi                      _15574_
spare_23_inv_0/Y                          -                                eco3_er_zero
spare_23_a21oi_0/A1                       spare_23_hi                      _15573_
spare_23_a21oi_0/A2                       spare_23_lo                      eco3_er_bits_11_10_clear
spare_23_a21oi_0/B1                       spare_23_hi                      eco3_er_zero
spare_23_a21oi_0/Y                        -                                eco3_er_above_floor
_30991_/C                                 _15574_                          eco3_er_above_floor
