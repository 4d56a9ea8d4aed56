# Slice power over the whole workload run, as releases 1.2 and 1.3 were
# measured. Only its power check is run.
include = "signoff/ssm_slice.common.toml"

[power]
from_ns = "run_start_ns"
to_ns = "run_end_ns"
