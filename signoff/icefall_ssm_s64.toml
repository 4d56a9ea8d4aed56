# Top level
include = "signoff/icefall_ssm_s64.common.toml"

# The slice, hardened on its own, by its hand-off views. The slice writes
# Liberty for each corner in a session of its own.
[[macro]]
name = "ssm_slice_s64"
lef = "build/ssm_slice_s64/handoff/ssm_slice_s64.lef"
gds = "build/ssm_slice_s64/handoff/ssm_slice_s64.gds"
lib = { slow = "build/ssm_slice_s64/handoff/ssm_slice_s64_ss.lib", typical = "build/ssm_slice_s64/handoff/ssm_slice_s64_tt.lib", fast = "build/ssm_slice_s64/handoff/ssm_slice_s64_ff.lib" }
report = "build/signoff/ssm_slice_s64/report.json"

# Power in steady traffic: whole multiframes of the workload run after the
# reset walk, the configuration and the priming of the buffers
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
