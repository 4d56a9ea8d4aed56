# Slice settings that both builds share: modes, scan, port budgets and the
# calendar model. Each build's common file includes this one.

[[macro]]
name = "fakeram7_256x32"
model = ["macros/models/fakeram7_256x32.v"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

# The buffer keeps words, not frames, and counts frames at their last word,
# so the first-word marker of the slice's own lane is carried to the slice
# but read by nothing.
[[allow]]
what = "unread_input"
names = ["cli_in_sof[0]"]
reason = "frames are counted at cli_eof; cli_sof has no use in a word buffer"

# Scan chains are stitched in layout, so the RTL has the ports with its
# outputs tied low. The function checks compare with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the first placement"

# Slice port budgets in func, from the one-cycle bus paths (specification,
# section Slice port budgets). Every feedthrough gets 150 ps pin to pin.
[[timing.port]]
name = "pos_in_*"
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = "pos_out_*"
modes = ["func"]
output_ns = [0.0, 0.113]

[[timing.port]]
name = "cli_in_ready*"
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "cli_in_*"
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "cli_out_ready*"
modes = ["func"]
input_ns = [0.0, 0.253]

[[timing.port]]
name = "cli_out_*"
modes = ["func"]
output_ns = [0.0, 0.203]

[[timing.port]]
name = "sub_in_*"
modes = ["func"]
input_ns = [0.0, 0.160]

[[timing.port]]
name = "sub_out_*"
modes = ["func"]
output_ns = [0.0, 0.603]

[[timing.port]]
name = "creq_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "crsp_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.465]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Every port during scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port, clocks included. A slice port meets a
# neighbour's port buffer across a channel of 8 um or less.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0
