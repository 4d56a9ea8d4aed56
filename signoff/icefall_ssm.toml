# Top level
include = "signoff/icefall_ssm.common.toml"

# The slice, hardened on its own, by its hand-off views. The slice writes
# Liberty for each corner in a session of its own.
[[macro]]
name = "ssm_slice"
lef = "build/ssm_slice/handoff/ssm_slice.lef"
gds = "build/ssm_slice/handoff/ssm_slice.gds"
lib = { slow = "build/ssm_slice/handoff/ssm_slice_ss.lib", typical = "build/ssm_slice/handoff/ssm_slice_tt.lib", fast = "build/ssm_slice/handoff/ssm_slice_ff.lib" }
report = "build/signoff/ssm_slice/report.json"

# Power in steady traffic: whole multiframes of the workload run after the
# reset walk, the configuration and the priming of the buffers
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 1.4 power goals in the window. macro_power_mw holds the eight
# slices at the power of their own sign-off, so the rest is the top's own
# logic.
[[goal]]
figure = "power_mw"
max = 236.0

[[goal]]
figure = "top_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 4.1
