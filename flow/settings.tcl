# Flow settings by stage

# Floorplan
set utilization 0.53
set aspect_ratio 4.0
set macro_halo 2.0
set pair_channel 16.0
set edge_margin 6.0
set west_gap 8.0
set axi_span 110.0
set site asap7sc7p5t

# Bumps
set bump_pitch 50.0
set bump_row_distance 50.0
set pad_size 16.0
set pad_points 4

# Power grid
set m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 2.16 offset 1.504}
set m7_strap {width 0.544 spacing 0.536 pitch 2.16 offset 0.8}
set m8_strap {width 1.6 spacing 0.8 pitch 4.8 offset 2.0}
set m9_strap_width 1.9
set m9_strap_step 2.9
set m9_straps_per_pad 8

# Scan
# The register that applies test_mode to the macros and the count of reset edges that loads it must hold
# their values through shift and capture, so they stay plain flops outside the chains. Each pattern is given
# with the number of flops that it must match.
set non_scan_registers {
  u_clkctrl.test_mode_applied* 1
  u_clkctrl.reset_held* 3
}

# Placement
# Scan flops and clock gates stay free for sizing here, unlike in synthesis.
set dont_use_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ*}

# Hold repair cells
# The platform's *xp* pattern also bars the kit's hold buffers, which give more delay for their area than any
# BUF cell. Hold repair alone may use them.
set hold_buffer_cells {*/HB1xp67_ASAP7* */HB2xp67_ASAP7* */HB3xp67_ASAP7* */HB4xp67_ASAP7*}
set place_density 0.70

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_layers {M8 M9}
