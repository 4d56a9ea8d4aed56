# Top power over the whole workload run, as releases 1.2 and 1.3 were
# measured. Only its power check is run, so it counts the top's own logic,
# and make signoff adds each slice at its whole-run figure.
include = "signoff/icefall_ssm.common.toml"

# The slice, hardened on its own, by its hand-off views. The slice writes
# Liberty for each corner in a session of its own.
[[macro]]
name = "ssm_slice"
lef = "build/ssm_slice/handoff/ssm_slice.lef"
gds = "build/ssm_slice/handoff/ssm_slice.gds"
lib = { slow = "build/ssm_slice/handoff/ssm_slice_ss.lib", typical = "build/ssm_slice/handoff/ssm_slice_tt.lib", fast = "build/ssm_slice/handoff/ssm_slice_ff.lib" }
report = "build/signoff/ssm_slice_whole_run/report.json"

[power]
from_ns = "run_start_ns"
to_ns = "run_end_ns"
