# Slice partition
include = "signoff/ssm_slice_s64.common.toml"

# Power in steady traffic: whole multiframes of the workload run after the
# reset walk, the configuration and the priming of the buffers
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
