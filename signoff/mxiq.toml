# Sign-off configuration of the flat block mxiq
include = "signoff/mxiq_common.toml"
design = "design.json"
patience = 3

# The flow's build folder; another can be named with -D build=PATH
[vars]
build = "build/flow"

[files]
synth = "$build/synth/mxiq.v"
def = "$build/results/asap7/mxiq/base/6_final.def"
gds = "$build/results/asap7/mxiq/base/6_final.gds"
