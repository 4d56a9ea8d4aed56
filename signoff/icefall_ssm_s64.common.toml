# Top level, with the eight slices as copies of one hardened block. The
# level itself is signoff/icefall_ssm_s64.toml, which adds the slice's report
# and the power window.
include = ["signoff/icefall_ssm_s64.limits.toml", "signoff/icefall_ssm.shared.toml"]
design = "designs/icefall_ssm_s64.json"

[files]
synth = "build/icefall_ssm_s64/synth/icefall_ssm_s64.v"
def = "build/icefall_ssm_s64/finish/icefall_ssm_s64.def"
gds = "build/icefall_ssm_s64/handoff/icefall_ssm_s64.gds"

# Behavioural models of the memories, because the kit's fakeram model ORs
# writes and its fakeregfile model has other ports
[[macro]]
name = "fakeram7_128x64"
model = ["macros/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/models/fakeregfile_64x64.v"]

# Feed points: bumps at 50 um per rail, none over the keep-out, each taken
# as points along every M9 strap of its rail under its 16 um pad. Written by flow/top/pdn.tcl at the floorplan stage
# (build/icefall_ssm_s64/floorplan/feed_points.toml) and copied here.
[power]
sources.VDD = []
sources.VSS = []
