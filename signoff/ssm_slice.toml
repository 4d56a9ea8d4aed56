# Slice partition
include = "signoff/ssm_slice.common.toml"

# Power in steady traffic: whole multiframes of the workload run after the
# reset walk, the configuration and the priming of the buffers
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Release 1.4 power goals in the window. The sign-off adds the memory
# budget of the limits (18.5 mW a slice) to the memories' Liberty power, so
# the second goal is the figure without it.
[[goal]]
figure = "power_mw"
max = 29.0

[[goal]]
figure = "power_without_memory_budget_mw"
value = "power_mw - 18.5"
max = 10.5
