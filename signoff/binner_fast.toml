# Release 1.2 sign-off configuration: binner_fast, the 1.1 GHz speed grade of release 1.1
include = ["signoff/binner_fast.limits.toml", "signoff/bump_sources.toml", "signoff/binner_common.toml"]
name = "binner_fast"
design = "fast/design.json"
patience = 4

# the grade's seven-metal set-up, with SLVT beside LVT and RVT
[platform]
lef = ["build/fast/flow/tech/tech.lef", "build/fast/flow/tech/cells_LVT.lef", "build/fast/flow/tech/cells_RVT.lef", "build/fast/flow/tech/cells_SLVT.lef"]

[[mode]]
name = "func"
sdc = ["fast/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["fast/constraints/shift.sdc"]

[files]
synth = "build/fast/flow/synth/binner.v"
odb = "build/fast/flow/final/binner.odb"
gds = "build/fast/flow/final/binner.gds"

# The grade is laid out afresh, so only what the chip sees of the block is
# held to release 1.0.4.
[frozen]
start = "build/flow/final/binner.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip places either speed grade in the same slot, so the grade keeps release 1.0.4's ports, pin shapes, pin order and outline"

# hold margin of the chip's timing, at SS and FF in both modes
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.007

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.007

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007
