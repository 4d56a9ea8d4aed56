# Spare cells of the slice that release 1.3 connects (flow/eco/slice.tcl)
spare_i31_nor2_1    # address bits 7 to 4 all low
spare_i31_inv_2     # address bits 7 to 4 not all low
spare_i31_nor2_2    # address is 4
spare_i31_inv_1     # address is not 4
spare_i31_oai22_1   # alarm next state, inverted
spare_i32_nand2_1   # claimed status read of register 4, inverted
spare_i32_inv_2     # claimed status read of register 4 (clear)
spare_i32_nor2_1    # alarm kept
spare_i32_inv_1     # scan enable, inverted
spare_i32_aoi22_1   # scan multiplexer of the alarm register
spare_i32_dff_1     # underrun alarm register
spare_i32_nor2_2    # status word bit 0, inverted
spare_i32_oai22_1   # status word bit 0 with the alarm
