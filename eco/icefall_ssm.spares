# Spare cells of the top that release 1.3 connects (flow/eco/top.tcl)
spare_i04_nor2_1    # top status read of address 1
spare_i04_inv_1     # top status read of address 1, inverted
spare_i04_nand2_1   # read data bit 0 without the old revision bit, inverted
spare_i04_inv_2     # read data bit 0
spare_i04_nor2_2    # read data bit 1 before the change, inverted
spare_i04_nand2_2   # read data bit 1 with the new revision bit
