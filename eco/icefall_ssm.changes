# Registers of the top whose next state release 1.1 changes: the bits of the
# read data that the revision register sets (0x0000_0101)
u_cfg_decoder.read_data[0]
u_cfg_decoder.read_data[8]
