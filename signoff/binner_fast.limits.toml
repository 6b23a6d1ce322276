# Binner fast speed grade: the release 1.1 design at 1.1 GHz, from the
# specification's targets; every other limit is the 1.0 GHz block's
kind = "block"
kit = "asap7"

# about 50,000 cells planned; this is a ceiling at twice that
cells = 100000

[timing]
max_delay_ns = 0.909

# 1.1 GHz core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The chip-level wires to the neighbours do not speed up with the clock, so
# the port budgets stay in nanoseconds.

# vertex stream, west
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# list writes, east
[[timing.port]]
name = ["lw_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register port, north
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 3

# the macros' 3 and 5 mW at 1.0 GHz, scaled to 1.1 GHz
[power]
macro_mw.fakeram_256x64 = 3.3
macro_mw.fakeram_256x128 = 5.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# sustained workload, one 2x2 group a cycle
[[goal]]
figure = "bench_groups_per_kcycle"
min = 900

# one-group primitive, input handshake to its list-write beat
[[goal]]
figure = "bench_latency_cycles"
max = 20

# the 1.0 GHz block's outline, so that the speed grade takes its place on
# the chip (die 293.76 x 146.88 um)
[[goal]]
figure = "die_area_um2"
min = 43140
max = 43150

[[goal]]
figure = "die_width_um"
max = 293.77

[[goal]]
figure = "die_height_um"
max = 146.89
