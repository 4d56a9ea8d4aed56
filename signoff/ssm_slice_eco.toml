# Slice partition of release 1.1: the 1.0 layout with the functional ECO
include = "signoff/ssm_slice.limits.toml"
design = "designs/ssm_slice_eco.json"

# Behavioural models of the memories, because the kit's fakeram model ORs
# writes and its fakeregfile model has other ports
[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.v"]


# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

[files]
synth = "build/eco/ssm_slice/synth/ssm_slice.v"
def = "build/eco/ssm_slice/finish/ssm_slice.def"
gds = "build/eco/ssm_slice/handoff/ssm_slice.gds"

# The ECO starts from the signed-off 1.0 layout and keeps its ports, pins,
# outline, placement and clock tree.
[frozen]
start = "build/ssm_slice/finish/ssm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is a functional ECO on the frozen 1.0 layout; the cells under except are dead after the change: old counter logic that nothing reads any more, swept by the ECO stage"
# Swept cells, written by scripts/frozen_except.py from the ECO stage's removed_cells.txt
except = [
    "_19753_",
    "_19754_",
    "_19755_",
    "_19756_",
    "_19758_",
    "_21256_",
    "_21259_",
    "_21262_",
    "_21264_",
    "_21265_",
    "_21266_",
    "_21267_",
    "_21268_",
    "_21269_",
    "_21270_",
    "_21272_",
    "_21273_",
    "_21274_",
    "_21275_",
    "_21276_",
    "_21277_",
    "_21278_",
    "_21279_",
    "_21280_",
    "_21281_",
    "_21282_",
    "_21283_",
    "_21284_",
    "_21285_",
    "_21286_",
    "_21287_",
    "_21288_",
    "_21289_",
    "_21290_",
    "_21291_",
    "_21292_",
    "_21293_",
    "_21301_",
    "_21304_",
    "_21308_",
    "_21310_",
    "_21312_",
    "_21313_",
    "_21314_",
    "_21315_",
    "_21316_",
    "_21317_",
    "_21318_",
    "_21319_",
    "_21320_",
    "_21321_",
    "_21322_",
    "_21323_",
    "_21324_",
    "_21325_",
    "_21326_",
    "_21327_",
    "_21328_",
    "_21329_",
    "_21330_",
    "_21331_",
    "_21332_",
    "_21333_",
    "_21334_",
    "_21335_",
    "_21336_",
    "_21337_",
    "_21338_",
    "_21350_",
    "_21353_",
    "_21354_",
    "_21355_",
    "_21356_",
    "_21357_",
    "_21358_",
    "_21359_",
    "_21360_",
    "_21361_",
    "_21362_",
    "_21363_",
    "_21364_",
    "_21365_",
    "_21366_",
    "_21367_",
    "_21368_",
    "_21369_",
    "_21370_",
    "_21371_",
    "_21372_",
    "_21373_",
    "_21374_",
    "_21375_",
    "_21376_",
    "_21377_",
    "_21378_",
    "_21379_",
    "_21380_",
    "_21381_",
    "_21382_",
    "_21383_",
    "_21392_",
    "_21394_",
    "_21397_",
    "_21400_",
    "_21403_",
    "_21405_",
    "_21406_",
    "_21407_",
    "_21408_",
    "_21409_",
    "_21410_",
    "_21411_",
    "_21412_",
    "_21413_",
    "_21414_",
    "_21415_",
    "_21416_",
    "_21417_",
    "_21418_",
    "_21419_",
    "_21420_",
    "_21421_",
    "_21422_",
    "_21423_",
    "_21424_",
    "_21425_",
    "_21426_",
    "_21427_",
    "_21428_",
    "_21429_",
    "_21430_",
    "_21431_",
    "_21432_",
    "_21435_",
    "_21438_",
    "_21441_",
    "_21442_",
    "_21443_",
    "_21444_",
    "_21445_",
    "_21446_",
    "_21447_",
    "_21448_",
    "_21449_",
    "_21450_",
    "_21451_",
    "_21452_",
    "_21453_",
    "_21454_",
    "_21455_",
    "_21456_",
    "_21457_",
    "_21458_",
    "_21459_",
    "_21460_",
    "_21461_",
    "_21462_",
    "_21463_",
]
# End of the swept cells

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

# ECO figures, estimated before the first run of the ECO's sign-off.
# The patch copies about 220 cells and the repair of the new logic adds about
# 30 buffers; about 160 cells of the old counter logic fall dead. The router
# may take up some neighbouring nets with the 540 or so that it must route.
# No cell of the start layout moves or changes size.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800
