# Sennar-DRP: the specification's limits for the block sennar_drp (ASAP7).
# Mode names: func (functional), shift (scan shift), mbist (at-speed memory BIST).
kind = "block"
kit = "asap7"

# Planned size is about 50,000 instances as placed; this is a ceiling at twice that.
cells = 100000

[limits]
# Static drop within 3% per rail at 1.25 times full-load power. The drop is linear
# in the current, so the bar at the workload's own power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# Signal and clock on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Macro power for analysis, each macro active every cycle.
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_32x46 = 1.0

# Core clock, 1.066 GHz, in the functional and memory BIST modes.
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# Scan shift clock, 100 MHz, on the same port.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

# AXI4 read master, adjacent memory fabric.
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Region and configuration stream, from the offset head across the NPU.
[[timing.port]]
name = ["rgn_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Pooled feature stream.
[[timing.port]]
name = ["pool_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Reset, status and test ports on the west edge, at the region stream's budget.
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every port in scan shift, at 100 MHz.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput: cycles per 256-channel region within one tile, scaled to
# eight lanes, from the workload's FIGURE lines region_cycles and lanes.
[[goal]]
figure = "region_cycles_at_8_lanes"
value = "bench_region_cycles * bench_lanes / 8"
max = 6272

# Outline, fixed at RTL freeze: a 4:1 rectangle at 53% utilization. The frozen
# netlist's standard-cell area (6,781.9 um2) and the macro area (7,090.5 um2)
# over 0.53 give 26,174 um2; the die lies within about 1% of that.
[[goal]]
figure = "die_area_um2"
min = 25900
max = 26450

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.96
max = 4.04
