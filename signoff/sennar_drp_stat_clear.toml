name = "sennar_drp"
include = ["signoff/sennar_drp.limits.toml", "signoff/power_sources.toml"]
design = "eco/stat_clear/design.json"
patience = 4

# Release 1.3 database and the resynthesized netlist of the patched RTL
[files]
synth = "build/stat_clear/flow/1_synth.v"
odb = "build/stat_clear/flow/final.odb"
gds = "build/stat_clear/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Macros and their own models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan added after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into 16 chains after placement, and the clock gates take scan_en on their test input"

# Fixed burst shape
[[allow]]
what = "constant_output"
names = ["m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*"]
reason = "every burst is INCR, 8 beats of 16 bytes"

# Burst alignment
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]"]
reason = "every burst fetches one 128-byte tile row from a 128-byte aligned address"

# Error responses
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "bit 1 alone marks SLVERR and DECERR; EXOKAY never comes back because the engine issues no exclusive access"

# Metal-only change on the 1.2 database
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9", "M7", "V7"]
reason = "a metal-only change on the spare cells of release 1.2, with its wires below M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets that the change may route again
# The patch list's 22 nets (9 new, 12 that gain a load and the flag's D net) and the 3 tie nets that its spares
# leave. Every other net keeps its wires.
[[goal]]
figure = "nets_rerouted"
max = 25
