# Release 1.1 sign-off configuration: the counter-clear ECO on release 1.0.4's layout
include = ["signoff/binner.limits.toml", "signoff/bump_sources.toml", "signoff/binner_release.toml", "signoff/binner_common.toml"]
name = "binner-eco1"
design = "eco/counter_clear/design.json"
patience = 4

# the patched RTL's netlist, so that equiv proves the ECO against the new function
[files]
synth = "build/eco1/flow/synth/binner.v"
odb = "build/eco1/flow/final/binner.odb"
gds = "build/eco1/flow/final/binner.gds"

# Release 1.0.4's placement, clock tree and pins stay. The new cells change
# the base layers, and the rerouted leaf nets reach every metal up to M7
# (run eco1-1), so no layer is held. Each cell below is a gate of an old
# cone that the patch leaves without a load (eco/flow/patch.tcl), checked
# against the patch's own list by eco/flow/frozen_except.py.
[frozen]
start = "build/flow/final/binner.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.0.4 is frozen at the chip, so the change of function comes as an ECO on its layout; the listed cells are the old cones' gates that the patch removes"
# gates of the old cones, written by eco/flow/frozen_except.py
except = [
  # old cone of u_register_file.counter_value[0]_reg
  "_69120_", "_69121_",
  # old cone of u_register_file.counter_value[32]_reg
  "_69250_", "_69251_",
  # old cone of u_register_file.counter_value[33]_reg
  "_69246_", "_69247_", "_69248_", "_69249_",
  # old cone of u_register_file.counter_value[34]_reg
  "_69241_", "_69242_", "_69243_", "_69244_", "_69245_",
  # old cone of u_register_file.counter_value[64]_reg
  "_69372_", "_69373_",
  # old cone of u_register_file.counter_value[65]_reg
  "_69368_", "_69369_", "_69370_", "_69371_",
  # old cone of u_register_file.counter_value[66]_reg
  "_69365_", "_69366_", "_69367_",
  # old cone of u_register_file.counter_value[96]_reg
  "_69476_", "_69477_",
  # old cone of u_register_file.read_data[0]_reg
  "_68828_", "_68829_", "_68830_", "_68831_", "_68832_", "_68833_", "_68834_", "_68835_",
  # old cone of u_register_file.read_data[1]_reg
  "_68821_", "_68822_", "_68823_", "_68824_", "_68825_", "_68826_", "_68827_", "place2239",
]

# the ECO's own targets, from the specification's Release 1.1 ECO section
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 134

[[goal]]
figure = "cells_removed"
max = 40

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
