Integration notes
=================

These notes are for you if you place `sennar_drp` in the NPU. The NPU carries two copies, one per
camera cluster, and each copy has its own ports and its own fabric port.

Clock and reset
---------------

Drive `clk` at 938 ps in functional and BIST modes and at 10 ns in scan shift. Every port is
synchronous to it and none is asynchronous. Port budgets count from the mean clock arrival at the
block's registers, with a BUFx4_ASAP7_75t_R driver and a 4 fF load:

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
   * - `m_axi_*`
     - 375 ps
   * - `rgn_*`, `rst_n`, `stat_*`, `mbist_*`, `scan_en`, `test_mode`
     - 470 ps
   * - `pool_*`
     - 420 ps
   * - every port in scan shift
     - 30% of 10 ns

Hold `rst_n` low for at least 5 cycles. Change `test_mode` and `mbist_mode` only while `rst_n` is
low.

Fabric port
-----------

The block is an AXI4 read manager with one ID and no write channels. Every burst is INCR, 8 beats
of 16 bytes, 128-byte aligned, and at most 64 are outstanding. Full throughput needs a latency of
at most 600 cycles from AR accepted to the first R beat and a sustained 0.65 beats a cycle.

Connect `m_axi_aresetn` to the reset of the fabric port that serves this block. That port must
drop the responses of every burst issued before its reset, because the block forgets them. If it
delivered them, the first tiles after a reset would receive old data.

Feature map layout
------------------

The map base, the row stride and the slice stride must be multiples of 128 bytes, and each row
must be padded to a multiple of 16 pixels. A tile row is then one burst that never crosses a 4 KB
boundary. The block refuses a configuration whose strides are too small for the map and sets
`stat_error`.

Samples outside the map read zero for each tap outside it (zero padding). Confirm with the owner
of the network that it was trained with this definition of deformable pooling at the map edge.

Software sequence
-----------------

Send a configuration packet for each set that you use, then for each region its offsets (to a
free slot) and its descriptor. With two sets and ten slots the stream never has to wait for the
engine to drain, as long as you reuse a set or slot only after the regions that named it. A packet
for a set or slot still in use waits with `rgn_ready` low, which stalls the stream behind it but
loses nothing.

Test
----

The scan chains are stitched after placement into 16 chains on `scan_in` and `scan_out`. Scan
shift is `scan_en` = 1 and `test_mode` = 1. The memory BIST runs with `mbist_mode` = 1 after a
rising `mbist_start` and reports on `mbist_done` and `mbist_fail`.

Hand-off views
--------------

`make gds views` builds the views from the routed database. They are written to `build/flow` and
are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - `final.gds`, `final.def`, `final.odb`
   * - abstract
     - `views/sennar_drp.lef`
   * - netlist
     - `views/sennar_drp.v` (no fill, decap or tap cells)
   * - parasitics
     - `views/sennar_drp.spef`
   * - constraints
     - `views/sennar_drp.sdc`, written from `constraints/func.sdc` on the routed database
   * - timing models
     - `views/sennar_drp_slow.lib`, `views/sennar_drp_fast.lib`

Each timing model is written in a session of its own with only that corner's Liberty loaded,
because with both corners loaded the fast model would take the slow clock-to-output delays and
hide hold misses at the top. The models are written without a driving cell on `clk`, so that the
port's driver is not counted into every clock arc.

The abstract blocks every layer from M1 to M9 over the whole block, as the stock abstract does.
Route nothing over the block, and join its supplies on the M9 straps at its bump pads.

The clock insertion delay inside the block is about 0.5 to 0.66 ns at the slow corner. The timing
models include it, and the port budgets above count from the mean arrival at the registers.
