# ECO 3 connection table on release 1.6's ECO'd eight-lane top
#
# Each row moves one instance pin from its old net to a new one ("-" for an
# open output). Nets that no cell drives yet are created, and nets left with
# no pin are removed. Net names are written as in the Verilog netlist.
#
# ID goes from 0x53544503 to 0x53544504. The ID select, address 0x000, is
# rebuilt as eco3_id_selected_n from ECO 2's address terms eco2_id_mapped
# and eco2_index_even_low. Bit 0 returns to its old D net, bit 1 is cleared
# and bit 2 is set under the select.

# Instance pin                            Old net                          New net

# ID select, in group 23
spare_23_nand2_0/A                        spare_23_hi                      eco2_id_mapped
spare_23_nand2_0/B                        spare_23_lo                      eco2_index_even_low
spare_23_nand2_0/Y                        -                                eco3_id_selected_n

# ID[0] back to 0: axi_rdata[0] reads its old D net again
u_registers.axi_rdata[0]$_SDFF_PP0_/D     eco2_read_data0                  net7295

# ID[1] to 0: old D net and not the select, with ECO 2's ID[0] cells in
# group 23
spare_23_inv_0/A                          eco2_read_data0_n                net7268
spare_23_inv_0/Y                          eco2_read_data0                  eco3_read_data1_old_n
spare_23_a21oi_0/B1                       net7295                          eco3_read_data1_old_n
spare_23_a21oi_0/Y                        eco2_read_data0_n                eco3_read_data1
u_registers.axi_rdata[1]$_SDFF_PP0_/D     net7268                          eco3_read_data1

# ID[2] to 1: the last gate of STATUS[2] reads 0 in place of the old D net's
# complement under the select, in group 29
spare_29_mux2_0/A1                        spare_29_hi                      eco2_read_data2_n
spare_29_mux2_0/S                         spare_29_lo                      eco3_id_selected_n
spare_29_mux2_0/X                         -                                eco3_read_data2_n
spare_29_o21ai_0/B1                       eco2_read_data2_n                eco3_read_data2_n
