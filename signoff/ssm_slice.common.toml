# Slice partition, placed eight times from one master. The level itself
# is signoff/ssm_slice.toml, which adds the power window.
include = ["signoff/ssm_slice.limits.toml", "signoff/ssm_slice.shared.toml"]
design = "designs/ssm_slice.json"

# Behavioural models of the memories, because the kit's fakeram model ORs
# writes and its fakeregfile model has other ports
[[macro]]
name = "fakeram_256x64"
model = ["macros/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.v"]

[files]
synth = "build/ssm_slice/synth/ssm_slice.v"
def = "build/ssm_slice/finish/ssm_slice.def"
gds = "build/ssm_slice/handoff/ssm_slice.gds"
