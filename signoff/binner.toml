# Binner sign-off configuration; the limits come from the specification
# The bump feed points under [power] are generated from the floorplan.
include = ["signoff/binner.limits.toml", "signoff/bump_sources.toml", "signoff/binner_release.toml", "signoff/binner_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/binner.v"
odb = "build/flow/final/binner.odb"
gds = "build/flow/final/binner.gds"
