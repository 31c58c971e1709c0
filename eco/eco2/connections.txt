# ECO 2 connection table on release 1.5's routed eight-lane top
#
# Each row moves one instance pin from its old net to a new one ("-" for an
# open output). Nets that no cell drives yet are created. A rename gives a
# net the name that equivalence pairs it by. Net names are written as in the
# Verilog netlist.

# Instance pin                            Old net                          New net

# Result stall, in group 13 beside the scheduler's start logic
spare_13_a21oi_0/A1                       spare_13_hi                      _01123_
spare_13_a21oi_0/A2                       spare_13_lo                      _01124_
spare_13_a21oi_0/B1                       spare_13_hi                      net3270
spare_13_a21oi_0/Y                        -                                eco2_job_ready
spare_13_nand2_0/A                        spare_13_hi                      eco2_job_ready
spare_13_nand2_0/B                        spare_13_lo                      u_estimator.u_scheduler.outstanding[1]
spare_13_nand2_0/Y                        -                                eco2_credits_held_n
spare_13_inv_0/A                          spare_13_hi                      _01121_
spare_13_inv_0/Y                          -                                eco2_job_running
spare_13_nor2_0/A                         spare_13_hi                      eco2_credits_held_n
spare_13_nor2_0/B                         spare_13_lo                      eco2_job_running
spare_13_nor2_0/Y                         -                                eco2_credit_stall
spare_13_o21ai_0/A1                       spare_13_hi                      spare_13_sdfrbp_1__scan_q
spare_13_o21ai_0/A2                       spare_13_lo                      eco2_credit_stall
spare_13_o21ai_0/B1                       spare_13_lo                      _01472_
spare_13_o21ai_0/Y                        -                                eco2_result_stall_next_n
spare_13_inv_1/A                          spare_13_lo                      eco2_result_stall_next_n
spare_13_inv_1/Y                          -                                eco2_result_stall_next
spare_13_sdfrbp_1/D                       spare_13_lo                      eco2_result_stall_next
spare_13_buf_0/A                          spare_13_hi                      spare_13_sdfrbp_1__scan_q
spare_13_buf_0/X                          -                                eco2_status_result_stall

# STATUS[2] read term, in group 29 beside the read data registers
spare_29_nor2_0/A                         spare_29_hi                      _06132_
spare_29_nor2_0/B                         spare_29_lo                      _01378_
spare_29_nor2_0/Y                         -                                eco2_index_even_low
spare_29_nand2_0/A                        spare_29_hi                      net4445
spare_29_nand2_0/B                        spare_29_lo                      eco2_status_result_stall
spare_29_nand2_0/Y                        -                                eco2_stall_mapped_n
spare_29_nand2_1/A                        spare_29_hi                      _06141_
spare_29_nand2_1/B                        spare_29_lo                      eco2_index_even_low
spare_29_nand2_1/Y                        -                                eco2_status_selected_n
spare_29_inv_0/A                          spare_29_hi                      net7384
spare_29_inv_0/Y                          -                                eco2_read_data2_n
spare_29_o21ai_0/A1                       spare_29_hi                      eco2_stall_mapped_n
spare_29_o21ai_0/A2                       spare_29_lo                      eco2_status_selected_n
spare_29_o21ai_0/B1                       spare_29_lo                      eco2_read_data2_n
spare_29_o21ai_0/Y                        -                                eco2_read_data2
u_registers.axi_rdata[2]$_SDFF_PP0_/D     net7384                          eco2_read_data2

# ID[0] read term, in group 23 west of them, since group 29's a21oi output
# lies under a held net's Metal2
spare_23_nor2_0/A                         spare_23_hi                      _06130_
spare_23_nor2_0/B                         spare_23_lo                      _06141_
spare_23_nor2_0/Y                         -                                eco2_id_mapped
spare_23_a21oi_0/A1                       spare_23_hi                      eco2_id_mapped
spare_23_a21oi_0/A2                       spare_23_lo                      eco2_index_even_low
spare_23_a21oi_0/B1                       spare_23_hi                      net7295
spare_23_a21oi_0/Y                        -                                eco2_read_data0_n
spare_23_inv_0/A                          spare_23_hi                      eco2_read_data0_n
spare_23_inv_0/Y                          -                                eco2_read_data0
u_registers.axi_rdata[0]$_SDFF_PP0_/D     net7295                          eco2_read_data0

# Net renames                             Old name                         New name
rename                                    spare_13_sdfrbp_1__scan_q        u_estimator.u_scheduler.result_stall
