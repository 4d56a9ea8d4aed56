# Top level, with the eight slices as copies of one hardened block
include = "signoff/icefall_ssm.limits.toml"
design = "designs/icefall_ssm.json"

[files]
synth = "build/icefall_ssm/synth/icefall_ssm.v"
def = "build/icefall_ssm/finish/icefall_ssm.def"
gds = "build/icefall_ssm/handoff/icefall_ssm.gds"

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# The slice, hardened on its own, by its hand-off views. The slice writes
# Liberty for each corner in a session of its own.
[[macro]]
name = "ssm_slice"
lef = "build/ssm_slice/handoff/ssm_slice.lef"
gds = "build/ssm_slice/handoff/ssm_slice.gds"
lib = { slow = "build/ssm_slice/handoff/ssm_slice_ss.lib", typical = "build/ssm_slice/handoff/ssm_slice_tt.lib", fast = "build/ssm_slice/handoff/ssm_slice_ff.lib" }
report = "build/signoff/ssm_slice/report.json"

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

# Scan ports in func, where they carry nothing. They get the ODU budget, as
# the scan pins sit on the north and south edges like other outputs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# rst_n is asynchronous and passes two flip-flops in ssm_reset_sync.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin with no timing, synchronized in both edges"

# Scan chains are stitched in layout, so the RTL has the ports with its
# outputs tied low. The function checks compare with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the first placement"

# Feed points: bumps along the M9 straps at 50 um per rail, none over the
# keep-out. Written by flow/top/pdn.tcl at the floorplan stage
# (build/icefall_ssm/floorplan/feed_points.toml) and copied here.
[power]
sources.VDD = [["M9", 14.040, 25.000], ["M9", 14.040, 75.000], ["M9", 14.040, 125.000], ["M9", 14.040, 175.000], ["M9", 14.040, 225.000], ["M9", 68.040, 25.000], ["M9", 57.240, 25.000], ["M9", 68.040, 75.000], ["M9", 57.240, 75.000], ["M9", 68.040, 125.000], ["M9", 57.240, 125.000], ["M9", 68.040, 175.000], ["M9", 57.240, 175.000], ["M9", 68.040, 225.000], ["M9", 57.240, 225.000], ["M9", 111.240, 25.000], ["M9", 111.240, 75.000], ["M9", 111.240, 125.000], ["M9", 111.240, 175.000], ["M9", 111.240, 225.000], ["M9", 165.240, 25.000], ["M9", 165.240, 75.000], ["M9", 165.240, 125.000], ["M9", 165.240, 175.000], ["M9", 165.240, 225.000], ["M9", 219.240, 25.000], ["M9", 208.440, 25.000], ["M9", 219.240, 75.000], ["M9", 208.440, 75.000], ["M9", 219.240, 125.000], ["M9", 208.440, 125.000], ["M9", 219.240, 175.000], ["M9", 208.440, 175.000], ["M9", 219.240, 225.000], ["M9", 208.440, 225.000], ["M9", 262.440, 25.000], ["M9", 262.440, 75.000], ["M9", 262.440, 125.000], ["M9", 262.440, 175.000], ["M9", 262.440, 225.000], ["M9", 316.440, 25.000], ["M9", 305.640, 25.000], ["M9", 316.440, 75.000], ["M9", 305.640, 75.000], ["M9", 316.440, 125.000], ["M9", 305.640, 125.000], ["M9", 316.440, 175.000], ["M9", 305.640, 175.000], ["M9", 316.440, 225.000], ["M9", 305.640, 225.000], ["M9", 370.440, 25.000], ["M9", 359.640, 25.000], ["M9", 370.440, 75.000], ["M9", 359.640, 75.000], ["M9", 370.440, 125.000], ["M9", 359.640, 125.000], ["M9", 370.440, 175.000], ["M9", 359.640, 175.000], ["M9", 370.440, 225.000], ["M9", 359.640, 225.000], ["M9", 413.640, 25.000], ["M9", 413.640, 75.000], ["M9", 413.640, 125.000], ["M9", 413.640, 175.000], ["M9", 413.640, 225.000], ["M9", 467.640, 25.000], ["M9", 456.840, 25.000], ["M9", 467.640, 75.000], ["M9", 456.840, 75.000], ["M9", 467.640, 125.000], ["M9", 456.840, 125.000], ["M9", 467.640, 175.000], ["M9", 456.840, 175.000], ["M9", 467.640, 225.000], ["M9", 456.840, 225.000], ["M9", 517.558, 25.000], ["M9", 517.558, 75.000], ["M9", 517.558, 125.000], ["M9", 517.558, 175.000], ["M9", 517.558, 225.000], ["M9", 562.108, 225.000], ["M9", 616.108, 225.000], ["M9", 605.308, 225.000]]
sources.VSS = [["M9", 41.040, 25.000], ["M9", 30.240, 25.000], ["M9", 41.040, 75.000], ["M9", 30.240, 75.000], ["M9", 41.040, 125.000], ["M9", 30.240, 125.000], ["M9", 41.040, 175.000], ["M9", 30.240, 175.000], ["M9", 41.040, 225.000], ["M9", 30.240, 225.000], ["M9", 95.040, 25.000], ["M9", 84.240, 25.000], ["M9", 95.040, 75.000], ["M9", 84.240, 75.000], ["M9", 95.040, 125.000], ["M9", 84.240, 125.000], ["M9", 95.040, 175.000], ["M9", 84.240, 175.000], ["M9", 95.040, 225.000], ["M9", 84.240, 225.000], ["M9", 138.240, 25.000], ["M9", 138.240, 75.000], ["M9", 138.240, 125.000], ["M9", 138.240, 175.000], ["M9", 138.240, 225.000], ["M9", 192.240, 25.000], ["M9", 181.440, 25.000], ["M9", 192.240, 75.000], ["M9", 181.440, 75.000], ["M9", 192.240, 125.000], ["M9", 181.440, 125.000], ["M9", 192.240, 175.000], ["M9", 181.440, 175.000], ["M9", 192.240, 225.000], ["M9", 181.440, 225.000], ["M9", 235.440, 25.000], ["M9", 235.440, 75.000], ["M9", 235.440, 125.000], ["M9", 235.440, 175.000], ["M9", 235.440, 225.000], ["M9", 289.440, 25.000], ["M9", 289.440, 75.000], ["M9", 289.440, 125.000], ["M9", 289.440, 175.000], ["M9", 289.440, 225.000], ["M9", 343.440, 25.000], ["M9", 332.640, 25.000], ["M9", 343.440, 75.000], ["M9", 332.640, 75.000], ["M9", 343.440, 125.000], ["M9", 332.640, 125.000], ["M9", 343.440, 175.000], ["M9", 332.640, 175.000], ["M9", 343.440, 225.000], ["M9", 332.640, 225.000], ["M9", 386.640, 25.000], ["M9", 386.640, 75.000], ["M9", 386.640, 125.000], ["M9", 386.640, 175.000], ["M9", 386.640, 225.000], ["M9", 440.640, 25.000], ["M9", 429.840, 25.000], ["M9", 440.640, 75.000], ["M9", 429.840, 75.000], ["M9", 440.640, 125.000], ["M9", 429.840, 125.000], ["M9", 440.640, 175.000], ["M9", 429.840, 175.000], ["M9", 440.640, 225.000], ["M9", 429.840, 225.000], ["M9", 494.640, 25.000], ["M9", 483.840, 25.000], ["M9", 494.640, 75.000], ["M9", 483.840, 75.000], ["M9", 494.640, 125.000], ["M9", 483.840, 125.000], ["M9", 494.640, 175.000], ["M9", 483.840, 175.000], ["M9", 494.640, 225.000], ["M9", 483.840, 225.000], ["M9", 541.858, 25.000], ["M9", 536.458, 25.000], ["M9", 531.058, 25.000], ["M9", 541.858, 75.000], ["M9", 536.458, 75.000], ["M9", 531.058, 75.000], ["M9", 541.858, 125.000], ["M9", 536.458, 125.000], ["M9", 531.058, 125.000], ["M9", 541.858, 175.000], ["M9", 536.458, 175.000], ["M9", 531.058, 175.000], ["M9", 541.858, 225.000], ["M9", 536.458, 225.000], ["M9", 531.058, 225.000], ["M9", 589.108, 225.000], ["M9", 643.108, 225.000], ["M9", 632.308, 225.000]]

# Outline fixed at RTL freeze (specification, Outline at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 178477
