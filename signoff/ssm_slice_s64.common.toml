# Slice partition, placed eight times from one master. The level itself
# is signoff/ssm_slice_s64.toml, which adds the power window.
include = ["signoff/ssm_slice_s64.limits.toml", "signoff/ssm_slice.shared.toml"]
design = "designs/ssm_slice_s64.json"

# Behavioural models of the memories, because the kit's fakeram model ORs
# writes and its fakeregfile model has other ports
[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.v"]

[files]
synth = "build/ssm_slice_s64/synth/ssm_slice_s64.v"
def = "build/ssm_slice_s64/finish/ssm_slice_s64.def"
gds = "build/ssm_slice_s64/handoff/ssm_slice_s64.gds"
