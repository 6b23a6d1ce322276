# Binner sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# about 50,000 cells planned; this is a ceiling at twice that
cells = 100000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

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

# outline fixed at RTL freeze: a 2:1 die, long side west to east, from 53%
# utilization of the frozen netlist (die 293.76 x 146.88 um)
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
