Sennar-DRP unit interfaces
==========================

This page fixes the signals between the units of `sennar_drp`. Every unit has `clk` (its gated
clock), `reset` (its own active-high reset register from the clock controller) and `enabled` (the
enable register of its gate, 1 in every cycle that ends with an edge of its clock). Handshakes are
valid/ready, and a transfer happens in a cycle when both are 1. A unit drives every valid and
ready that crosses to another clock domain ANDed with its own `enabled`.

Packed arrays are written `[N-1:0][W-1:0]` with the element index first.

Tag of a sample
---------------

The sample tag travels from the issue register to the packer.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - bin
     - 0 to 48
   * - 7:6
     - index
     - sample in the bin, 0 to 3
   * - 8
     - first_group
     - the pass is group 0 of its slice
   * - 9
     - last_group
     - the pass is the last group of its slice
   * - 10
     - last_slice
     - the slice is the region's last
   * - 11
     - set
     - configuration set of the region

Front end (`drp_frontend`)
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - signal
     - dir
     - meaning
   * - `rgn_data`, `rgn_valid`, `rgn_last`, `rgn_ready`
     - pins
     - region stream, through `drp_stream_slice`
   * - `region_valid`, `region_ready`, `region_desc[45:0]`
     - out, in, out
     - head of the region queue to the coordinate generator
   * - `offset_write_valid`, `offset_write_ready`
     - out, in
     - one offset word to write
   * - `offset_write_address[7:0]`, `offset_write_data[63:0]`
     - out
     - word address slot x 25 + k, and the data beat
   * - `config_base[1:0][32:0]`
     - out
     - base address bits 39:7 of each set
   * - `config_row_stride[1:0][11:0]`, `config_slice_stride[1:0][19:0]`
     - out
     - strides in 128-byte units
   * - `config_slices[1:0][4:0]`
     - out
     - slices minus 1
   * - `config_width[1:0][7:0]`, `config_height[1:0][7:0]`
     - out
     - W minus 1, H minus 1
   * - `config_scale[1:0][15:0]`, `config_shift[1:0][4:0]`
     - out
     - requantization
   * - `slot_release_valid`, `slot_release_slot[3:0]`
     - in
     - pulse: the coordinate generator has read the region's offsets for the last time
   * - `region_done_valid`, `region_done_set`
     - in
     - pulse: the packer has sent a region's last beat
   * - `axi_error`
     - in
     - pulse: an error response
   * - `work`
     - out
     - register, a region is queued or in flight (sum of set use counts is not zero)
   * - `frontend_busy`
     - out
     - register, a packet is partly received or a beat is held
   * - `stat_error`
     - out
     - register, sticky error flag (drives the pin)

The region queue macro (`u_queue_ram`, `sram_32x46`) is written on enqueue and read into a head
register. A read has priority over a write in the same cycle, and the write waits a cycle.

Coordinate generator (`drp_coordgen`)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - signal
     - dir
     - meaning
   * - `region_*`, `offset_write_*`
     - in
     - from the front end
   * - `config_width`, `config_height`
     - in
     - map size of both sets
   * - `footprint_valid`, `footprint_ready`
     - out, in
     - one region's footprint to the sequencer
   * - `footprint_desc[44:0]`
     - out
     - descriptor bits 44:0
   * - `footprint_tx_lo[3:0]`, `footprint_ty_lo[3:0]`
     - out
     - first tile column and row
   * - `footprint_nx[4:0]`, `footprint_ny[4:0]`
     - out
     - tile columns and rows, 1 to 16
   * - `footprint_empty`
     - out
     - no tap in the map
   * - `pass_valid`, `pass_ready`
     - in, out
     - one sample pass requested by the sequencer
   * - `pass_desc[44:0]`, `pass_tx_lo`, `pass_ty_lo`, `pass_nx`
     - in
     - region and footprint of the pass
   * - `pass_group[5:0]`, `pass_slot_first[2:0]`
     - in
     - group and the slot of its first tile
   * - `pass_first_group`, `pass_last_group`, `pass_last_slice`
     - in
     - tag bits
   * - `pass_release`
     - in
     - the last pass of the region, whose end releases the offset slot
   * - `sample_valid`, `sample_ready`
     - out, in
     - one sample to the sequencer
   * - `sample_tap_enable[3:0]`
     - out
     - tap in the map and in the pass's group
   * - `sample_tap_slot[3:0][2:0]`, `sample_tap_row[3:0][3:0]`
     - out
     - slot and row in the tile, for the fill check
   * - `sample_tap_bank[3:0][2:0]`, `sample_tap_word[3:0][7:0]`
     - out
     - bank and word of each tap
   * - `sample_weight[3:0][8:0]`
     - out
     - weights, zero for a disabled tap
   * - `sample_tag[11:0]`
     - out
     - tag of the sample
   * - `sample_pass_end`
     - out
     - the last sample of the pass
   * - `slot_release_valid`, `slot_release_slot[3:0]`
     - out
     - to the front end
   * - `coordgen_busy`
     - out
     - register, a pass, a footprint or an offset write is in progress

The offset store (`u_offset_ram`, `sram_256x64`) serves, in priority order, the sample pass (one
word per two bins), an offset write, and the footprint pass.

Tile sequencer (`drp_sequencer`)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - signal
     - dir
     - meaning
   * - `footprint_*`, `sample_*`
     - in
     - from the coordinate generator
   * - `pass_*`
     - out
     - pass requests, one per work item, in order
   * - `config_*`
     - in
     - base, strides, slices and height of both sets
   * - `tile_valid`, `tile_ready`
     - out, in
     - one tile to fetch
   * - `tile_slot[2:0]`, `tile_address[39:0]`, `tile_rows[4:0]`, `tile_row_stride[11:0]`
     - out
     - slot, address of row 0, rows 1 to 16, row stride
   * - `row_landed_valid`, `row_landed_slot[2:0]`
     - in
     - pulse: the eighth beat of a row was written
   * - `issue_valid`
     - out
     - register, a sample is in stage G
   * - `issue_tap_enable[3:0]`, `issue_tap_bank[3:0][2:0]`, `issue_tap_word[3:0][7:0]`
     - out
     - registers, the taps of the sample in stage G
   * - `issue_weight[3:0][8:0]`, `issue_tag[11:0]`
     - out
     - registers
   * - `bin_credit_return`
     - in
     - pulse: the packer took a bin from its FIFO
   * - `seqfill_busy`
     - in/out
     - the sequencer's part of the seqfill busy term

Bank arbiter (`drp_arbiter`)
----------------------------

Combinational. Inputs are the `issue_tap_*` registers, the fill beat register (`beat_valid`,
`beat_slot[2:0]`, `beat_row[3:0]`, `beat_index[2:0]`, `beat_data[127:0]`) and the tile buffer's
`enabled`. Outputs are `beat_grant` and, for each bank b, `bank_enable[7:0]`,
`bank_write[7:0]`, `bank_address[7:0][7:0]` and `bank_write_data[7:0][63:0]`. A beat is granted
when `beat_valid` is 1, the tile buffer is enabled, and no enabled tap uses either of its banks.

Fill engine (`drp_fill`)
------------------------

Inputs `tile_*` from the sequencer and `beat_grant` from the arbiter. Outputs the beat register,
`row_landed_*`, `axi_error` (a pulse per error beat) and `fill_busy` (bursts outstanding, a tile
in progress, a beat held, or a pin slice holding data). It owns the AR and R pin slices. Because a slot is freed only after all its rows land, at most 8 tiles are ever in
the fill engine. An 8-entry tile queue keeps each tile's slot and last row, and a counter of 0 to
64 bursts outstanding bounds the AR channel. Beats are matched to their tile and row in order.

Tile buffer (`drp_tilebuf`)
---------------------------

Inputs the bank controls from the arbiter, the `issue_*` registers (stage G), `test_mode_applied`
and the BIST port. It holds 8 `sram_256x64` banks (`g_bank[b].u_bank`), the bank output registers (stage
R) and the stage X registers. Outputs at the end of X: `lane_valid`, `lane_pixel[3:0][63:0]` (tap
t's pixel, zero for a disabled tap), `lane_weight[3:0][8:0]`, `lane_tag[11:0]`, and
`tilebuf_busy`.

Channel lane (`drp_lane`)
-------------------------

Inputs `pixel[3:0][7:0]` (byte c of each tap) and `weight[3:0][8:0]`. Output `sum[18:0]`, the
signed sum of the four products, two cycles later (M1 products, M2 sum). No valid or reset.

Partial-sum buffer (`drp_psum`)
-------------------------------

Inputs `lane_valid` and `lane_tag` (stage M1, from the tile buffer) and the lanes' `sum` (stage A,
`lane_sum[7:0][18:0]`). It delays the tag to match the lanes. Outputs `bin_valid`,
`bin_sum[7:0][23:0]`, `bin_tag[11:0]` to the packer at the end of W, and `psum_busy`. It holds
the three `rf_64x64` macros (`g_byte[k].u_ram`, byte k of every lane's sum).

Output packer (`drp_packer`)
----------------------------

Inputs `bin_*` and the configuration's `scale` and `shift`. The tag's last_slice bit marks the
region's last beat. It drives the pool pins
through `drp_stream_slice`, and outputs `bin_credit_return`, `region_done_valid`,
`region_done_set` and `packer_busy`.

Clock controller (`drp_clkctrl`)
--------------------------------

Inputs `clk`, `rst_n`, `scan_en`, `test_mode`, `mbist_mode`, `work`, `offset_write_valid` and
the busy terms. Outputs the gated clocks `clk_coordgen`, `clk_seqfill`, `clk_tilebuf`,
`clk_lanes`, `clk_psum`, their `enabled` registers, the reset registers `reset_frontend`,
`reset_coordgen`, `reset_seqfill`, `reset_tilebuf`, `reset_psum` and `reset_mbist`, `reset_ports`
(the root register, which clears the pin slices of the front end, fill engine and packer one
cycle ahead of their units), `test_mode_applied` (to every SRAM wrapper and the tile buffer) and
`m_axi_aresetn`. `test_mode_applied` and the count of reset edges that loads it (`reset_held`) are
plain flops outside the scan chains.

Memory BIST (`drp_mbist`)
-------------------------

Inputs `mbist_mode` and `mbist_start`. It drives one BIST bus to every wrapper: `bist_enable`
(the port select, from `mbist_mode` as taken in reset), `bist_write`, `bist_read`,
`bist_address[7:0]` and `bist_data` (the background bit, repeated over the word, which a read
carries as its expected value). Each wrapper takes part only at addresses below its depth, compares its own read
data and returns `bist_error`, a register set by a mismatch. The controller ORs the 13 error bits
and drives `mbist_done` and `mbist_fail` from registers. Comparing in the wrappers keeps the
814 read-data bits off the long wires to the controller.
