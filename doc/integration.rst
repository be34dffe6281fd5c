Integration notes
=================

These notes are for you if you place `sennar_drp` in the NPU. The block is one flat hardened
ASAP7 block of 324.0 x 81.0 um with 13 SRAMs inside. The NPU carries two instances, one per camera
cluster, and each instance has its own ports and its own fabric port.

The AXI pins lie on the south edge, the pooled stream on the east edge, and the clock, reset,
region stream, status and test pins on the west edge. The abstract blocks every layer from M1 to
M9 over the whole block, as the stock abstract does. Route nothing over the block, and join its
supplies only at its bump pads.

Several figures below depend on the layout. They come from the release run of release 1.1, which
passed sign-off, in the run record *Release 1.1 release run* (r31), on the 324.0 x 81.0 um die.

Clock
-----

Drive `clk` at the period of each mode below. Every port is synchronous to the rising edge of
`clk`, and no input is asynchronous.

.. list-table::
   :header-rows: 1

   * - mode
     - `scan_en`
     - `test_mode`
     - `mbist_mode`
     - clock period
   * - func
     - 0
     - 0
     - 0
     - 938 ps
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
   * - mbist
     - 0
     - 0
     - 1
     - 938 ps

The clock tree inside the block presents the following insertion delay from the `clk` pin to its
registers and SRAM clock pins (r31, `scripts/clock_report.tcl`; the port registers from sign-off's
`clocks` check). The arrival of each pin is midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - mean arrival
     - earliest register
     - latest register
     - port registers, farthest from the mean
   * - SS
     - 0.63 V, 100 C
     - 396 ps
     - 367 ps
     - 426 ps
     - 29.9 ps
   * - TT
     - 0.70 V, 25 C
     - 303 ps
     - 278 ps
     - 333 ps
     - 29.7 ps
   * - FF
     - 0.77 V, 0 C
     - 253 ps
     - 230 ps
     - 284 ps
     - 30.9 ps

Balance the chip's tree as if the `clk` pin were a sink with the mean arrival as its insertion
delay, so that the clock reaches `clk` that much earlier than the registers on the other side of
the ports. The remaining offset of each port register is carried by the timing models. Sign-off
holds the port registers within 5% of the period (46.9 ps) of the mean, and in r31 all 603 port
registers lie within 30.9 ps of it.

Port budgets
------------

The block's constraints count every input and output delay from the mean clock arrival at its
registers, not from the `clk` pin. They call `at_mean_arrival clk` of the sign-off command's SDC
helper, which names the register whose arrival is nearest the mean at every corner as the
reference pin. The hand-off constraints are written on the routed layout with that register in
them, so they need neither the helper nor a measurement of the tree.

An input delay is the time that your side may take from the clock edge at the block's registers
to a stable value at the pin. An output delay is the time that your side needs from the pin to
its capturing register, setup included. The minimum delay is 0 on every port, so an input must
not change before that edge.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - input and output delay
   * - region stream
     - `rgn_data`, `rgn_valid`, `rgn_last`
     - `rgn_ready`
     - 470 ps
   * - fabric port
     - `m_axi_arready`, `m_axi_rdata`, `m_axi_rresp`, `m_axi_rlast`, `m_axi_rvalid`
     - `m_axi_araddr`, `m_axi_arlen`, `m_axi_arsize`, `m_axi_arburst`, `m_axi_arvalid`,
       `m_axi_rready`, `m_axi_aresetn`
     - 375 ps
   * - pooled stream
     - `pool_ready`
     - `pool_data`, `pool_valid`, `pool_last`
     - 420 ps
   * - reset, test and status
     - `rst_n`, `scan_en`, `test_mode`, `scan_in`, `mbist_mode`, `mbist_start`
     - `scan_out`, `mbist_done`, `mbist_fail`, `stat_idle`, `stat_error`
     - 470 ps
   * - every port in scan shift
     -
     -
     - 3,000 ps (30% of the shift period)

The block was closed with a BUFx4_ASAP7_75t_R driving every input, 4 fF on every output, a clock
uncertainty of 28 ps for setup and 8 ps for hold, and a 5% derate on cells and nets (10% on the
SRAMs, whose views are typical only).

Reset
-----

`rst_n` is synchronous and active low, so `clk` must run while it is low. It passes a pin
register, a root register and one reset register in each unit.

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - 1
     - Drive `rst_n` low with `clk` running.
   * - 2
     - Set `test_mode` and `mbist_mode` for the mode that follows. They may change only while
       `rst_n` is low.
   * - 3
     - Hold `rst_n` low for at least 5 cycles. This covers the three register stages, the enable
       register of each clock gate and one gated edge.
   * - 4
     - Release `rst_n`. The units leave reset on the third clock edge that samples `rst_n` high,
       and `rgn_ready` can rise after that. A source may offer a beat in the first cycle, and it
       waits with `rgn_ready` low.

A reset clears every queue, slot, credit, count and `stat_error`, and returns both configuration
sets to zero, so send the configuration packets again after a reset. Offsets and tile data are
not cleared.

The block drives `m_axi_aresetn` from the fill engine's reset register. It falls on the fourth
clock edge that samples `rst_n` low and rises on the fourth that samples it high, so it is low for
as many cycles as `rst_n`. `m_axi_arvalid` is already low when it falls. Connect `m_axi_aresetn`
to the reset of the fabric port that serves this instance. That port must drop the responses of
every burst issued before its reset, because the block forgets them. If it delivered them, the
first tiles after a reset would receive old data.

Fabric port
-----------

The block is an AXI4 read manager with one ID and no write channels. Every burst is INCR, 8 beats
of 16 bytes, 128-byte aligned, and at most 64 are outstanding. Full throughput needs a latency of
at most 600 cycles from AR accepted to the first R beat and a sustained 0.65 beats a cycle. A
SLVERR or DECERR response reads as zero and sets `stat_error`.

Feature map layout
------------------

The map base, the row stride and the slice stride must be multiples of 128 bytes, and each row
must be padded to a multiple of 16 pixels. A tile row is then one burst that never crosses a 4 KB
boundary. The block refuses a configuration whose strides are too small for the map and sets
`stat_error`.

A tap outside the map reads zero (zero padding per tap), so a sample half a pixel outside the map
next to a pixel of 100 gives 50. Confirm with the owner of the network that it was trained with
this definition of deformable pooling at the map edge.

Software sequence
-----------------

Send a configuration packet for each set that you use, then for each region its offsets (to a
free slot) and its descriptor. With two sets and ten slots the stream never has to wait for the
engine to drain, as long as you reuse a set or slot only after the regions that named it. A packet
for a set or slot still in use waits with `rgn_ready` low, which stalls the stream behind it but
loses nothing.

Power
-----

The block takes VDD and VSS from 12 bump pads of 16 um over its own area, in two rows 50 um apart.
Along each row VDD and VSS alternate at a 50 um pitch, and the south row is offset by half a
pitch, so each rail has six pads. The pad centres below are from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - row (y)
     - VDD pads (x)
     - VSS pads (x)
   * - north (65.5 um)
     - 24.5, 124.5, 224.5 um
     - 74.5, 174.5, 274.5 um
   * - south (15.5 um)
     - 99.5, 199.5, 299.5 um
     - 49.5, 149.5, 249.5 um

Each pad sits on a group of eight M9 straps, 1.9 um wide at a 2.9 um step, that runs the whole
height of the block. Six straps of each group lie inside the pad. The two outermost groups, both
VDD, run on to the west and east edges. These groups are the VDD and VSS pins of the abstract.
Below them the block has straps on M5 to M8 and rails on M1 and M2 of its own.

The specification allows a static drop of 3% per rail at 1.25 times full-load power. Sign-off
measures the block's drop at the workload's power with ideal supplies at the straps inside the
pads, so any drop in the bumps, the package and the chip's grid adds to it. The block drew
115.6 mW at TT on the workload (r31).

.. list-table::
   :header-rows: 1

   * - rail
     - drop at the workload's power (r31)
     - drop at 1.25 times that power
     - left of the 3% for the chip
   * - VDD
     - 2.19% (15.3 mV)
     - 2.74% (19.2 mV)
     - 0.26% (1.8 mV)
   * - VSS
     - 1.91% (13.4 mV)
     - 2.39% (16.7 mV)
     - 0.61% (4.3 mV)

The worst points are at the partial-sum SRAMs at the east end of the north edge.

Scan test
---------

The flops are stitched after placement into 16 chains between `scan_in[i]` and `scan_out[i]`,
and restitched once the clock tree is built so that neighbouring flops share a clock leaf where
they can (6,253 of the 7,076 hops in r31). The 7,092 flops give 12 chains of 443 and 4 chains of
444 (chains 5, 8, 14 and 15). Each flop feeds its QN to the next flop's scan input, so a chain of
443 flops delivers the complement of the bit shifted in and a chain of 444 the bit itself. The
clock-tree stage writes the order of every chain to its chain file (see the hand-off table). No
lockup latch is needed, because every flop takes the same edge and `scan_en` holds every clock
gate open. A hop between two gating domains is then an ordinary path of `clk` through two open
gates, and its hold is repaired and signed off in the shift mode like any other.

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - 1
     - With `rst_n` low, set `test_mode` = 1 and `mbist_mode` = 0, then release `rst_n`.
       `test_mode` = 1 holds every SRAM disabled, so capture neither writes an SRAM nor reads one.
   * - 2
     - Set `scan_en` = 1 and shift for as many cycles as the longest chain has flops. `scan_in`
       must be stable and `scan_out` is valid within the shift budget of the port table.
   * - 3
     - Set `scan_en` = 0 and give one capture edge.
   * - 4
     - Set `scan_en` = 1 and shift the result out while the next pattern goes in.
   * - 5
     - To leave scan test, drive `rst_n` low, set `test_mode` = 0 and reset the block.

Change `scan_en` at least one shift period before the next rising edge of `clk`. Every sign-off
mode holds `scan_en` constant, and only the flow's repair constraints time its paths, at ten core
cycles. No mode times the capture cycle itself. The functional paths that it uses are timed in
func.

A shift simulation of the final netlist loads three patterns through every chain and checks every
flop and every output bit. It passed on the final netlist of r31.

Memory BIST
-----------

The BIST runs March C- on all 13 SRAMs in parallel at speed, with solid backgrounds of all 0
and all 1 words. Each SRAM compares its own read data, and `mbist_fail` is the OR of the 13
results, so the ports show that some SRAM failed but not which.

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - 1
     - With `rst_n` low, set `mbist_mode` = 1, `test_mode` = 0 and `scan_en` = 0, then release
       `rst_n`. Send no region while `mbist_mode` is 1.
   * - 2
     - Keep `mbist_start` low for at least 8 cycles after `rst_n` rises, then raise it. The start
       is taken on its rising edge, so a pulse of one cycle is enough.
   * - 3
     - Wait for `mbist_done`. It rises 2,565 cycles (2.41 us) after the first edge that samples
       `mbist_start` high.
   * - 4
     - Read `mbist_fail`, 0 for a pass and 1 for a mismatch in some SRAM. Both outputs hold until
       the next reset, and a second run needs a reset.
   * - 5
     - To leave the BIST, drive `rst_n` low, set `mbist_mode` = 0 and reset the block.

The testbench runs the BIST on good SRAMs (`mbist_fail` = 0) and with bit 5 of word 3 of the
offset store forced to 1 (`mbist_fail` = 1), each finishing after the same number of cycles. It
also cuts a BIST short with a reset of minimum length, runs it again in full and then runs
regions. Sign-off runs these cases on the final netlist too, and they passed in r31.

Hand-off files
--------------

`make handoff` (or `make views`) builds the files from the routed and filled database into
`build/flow/handoff` and lists their checksums in `SHA256SUMS` there. They are not kept in the
repository. Each mode's constraints are plain SDC, read back alone in a timer with the hand-off
netlist and parasitics, and must give the slacks of the source constraints.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - latest build
   * - `sennar_drp.gds`
     - layout with fill and decap cells, streamed by `make gds`
     - r31
   * - `sennar_drp.lef`
     - abstract with the signal pins on their edges, the supply pins on the M9 strap groups and
       every layer blocked over the block
     - r31
   * - `sennar_drp.v`
     - netlist with the scan chains, without fill, decap and tap cells
     - r31
   * - `sennar_drp.spef`
     - parasitics of the routed wires, extracted with the platform's one set of RC rules
     - r31
   * - `sennar_drp_func.sdc`, `sennar_drp_shift.sdc`, `sennar_drp_mbist.sdc`
     - constraints of each mode with the clock propagated and the reference register of the port
       budgets written out
     - r31
   * - `sennar_drp_ss.lib`, `sennar_drp_tt.lib`, `sennar_drp_ff.lib`
     - timing models at SS, TT and FF from the functional constraints, with the clock insertion
       in their arcs
     - r31
   * - `build/flow/scan_chains.txt`
     - every chain's length, inversions and flops in order from `scan_in`, written by the
       clock-tree stage (`make cts`) and not copied into the hand-off folder
     - r31

Each timing model is written in a session of its own with only that corner's Liberty loaded,
because with several corners loaded the faster models would take the slow clock-to-output delays
and hide hold misses at the top. The models are written without a driving cell on `clk`, so that
the driver is not counted into every clock arc.

From release 1.1, each output carries two clock arcs (the hand-off of release 1.0, r21, has one). The late arc is the writer's own, raised by a guard band of
2 ps, and gives the maximum clock-to-output. The early arc, marked `sdf_cond : "early"`, gives the
minimum, so hold at the block's outputs is timed on the block's early paths. A timer takes the
smaller of the two for min paths and the larger for max paths. A tool that keeps only one arc of
equal pins and role would lose one of them, so check that yours reads both. The input setup and
hold checks leave out the delay of the constraints' driving cell, which your own driver replaces.
`make handoff-compare` times the models against the flat netlist at SS and FF and fails on an arc
that reads more than 1 ps better than flat timing in either direction (runs/r23_handoff_models.rst).
