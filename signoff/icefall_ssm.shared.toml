# Top settings that both builds share: modes, scan ports, the reset and
# the calendar model. Each build's common file includes this one.

[[macro]]
name = "fakeram7_256x32"
model = ["macros/models/fakeram7_256x32.v"]

# Modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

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
