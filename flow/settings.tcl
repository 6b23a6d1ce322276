# Flow settings for binner, by stage

# design
set design_top binner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]

# technology
set top_routing_layer M7
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set macro_masters {fakeram_256x64 fakeram_256x128}

# Vt flavours: the first gives the flops and clock buffers. SLVT stays out
# until timing needs it, and then at most 25% of the cells.
set vt_list {LVT RVT}
set corners {SS FF TT}
set slow_corner SS

# synthesis
set clock_period_ps 1000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set abc_driver_cell BUFx2_ASAP7_75t
set abc_load_ff 3.898

# frozen outline, from make outline at RTL freeze
set core_width 289.44
set core_height 142.56
set utilization_target 0.53
set utilization_tolerance 0.06
set aspect_ratio 2.0
set core_margin 2.16
set site asap7sc7p5t

# macro places, core coordinates in um
set macro_width 16.72
set bank_height 42.0
set queue_height 84.0
set bank_channel 8.0
set bank_pair_gap 4.0
set bank_centre_gap 10.0
set bank_row_queue_gap 6.0
set output_queue_channel 10.0
set output_queue_east_strip 9.0
set macro_halo 2.0
set macro_pattern(bank) {bank\D*(\d+)}
set macro_pattern(input_queue) {input}

# pin regions, core coordinates in um
set vertex_pin_span {6.0 56.0}
set register_pin_span {19.5 45.0}
set list_pin_half_span 35.0
set scan_pin_west_span {2.0 45.0}
set scan_pin_east_margin 4.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap {width 0.216 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.544 spacing 0.096 pitch 7.2 offset 2.0}
set m7_strap {width 0.544 spacing 0.096 pitch 7.2 offset 2.0}
set middle_band_track_share 0.20
set m6_m7_cut_pitch {0.34 0.08}

# bumps, die coordinates in um
set bump_pitch 50.0
set bump_vdd_offset {12.5 25.0}
set bump_vss_offset {37.5 25.0}
set bump_footprint 16.0
set supply_volts 0.70
set drop_corner TT
set macro_power_mw {fakeram_256x64 3.0 fakeram_256x128 5.0}
set ir_drop_limit 0.03

# scan
set scan_chain_limit 400
set scan_clocks {clk cfg_clk}

# placement
set place_density 0.60
set place_pad 1

# reports
set bank_pending_pattern {*pending_data*}
set congestion_tile 5.0
set output_queue_region {230.0 20.0 289.44 122.56}

# decap and fill
# Decaps are placed before detailed routing, largest first, and plain
# fillers after it, both in every Vt flavour.
set decap_masters {}
set filler_masters {}
foreach vt $vt_list {
  set flavour [string map {VT ""} $vt]
  foreach size {10 6 4 2 1} {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
