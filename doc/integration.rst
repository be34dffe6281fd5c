Integration notes
=================

These notes are for you if you place `sennar_drp` in the NPU. The block is one flat hardened
ASAP7 block of 324.0 x 81.0 um with 13 SRAMs inside. The NPU carries two instances, one per camera
cluster, and each instance has its own ports and its own fabric port.

The AXI pins lie on the south edge, the pooled stream on the east edge, and the clock, reset,
region stream, status and test pins on the west edge. The abstract blocks every layer from M1 to
M9 over the whole block, as the stock abstract does. Route nothing over the block, and join its
supplies only at its bump pads.

Several figures below depend on the layout. They come from the signed-off layout of release 1.5,
r46 in the run record *Release 1.5 runs: clock leaves among their sinks*, on the 324.0 x 81.0 um
die.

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
registers and SRAM clock pins (r46, `scripts/clock_report.tcl`). The arrival of each pin is midway
between its early and late arrival.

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
     - 391 ps
     - 373 ps
     - 416 ps
     - 18.5 ps
   * - TT
     - 0.70 V, 25 C
     - 299 ps
     - 287 ps
     - 326 ps
     - 19.2 ps
   * - FF
     - 0.77 V, 0 C
     - 251 ps
     - 240 ps
     - 283 ps
     - 19.3 ps

Balance the chip's tree as if the `clk` pin were a sink with the mean arrival as its insertion
delay, so that the clock reaches `clk` that much earlier than the registers on the other side of
the ports. The remaining offset of each port register is carried by the timing models. Sign-off
holds the port registers within 5% of the period (46.9 ps) of the mean, and in r46 all 607 port
registers lie within 19.3 ps of it.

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
       `rst_n` is low, and they act on the SRAMs only once the units are in reset, so offset
       writes still under way are not lost.
   * - 3
     - Hold `rst_n` low for at least 5 cycles. This covers the three register stages, the enable
       register of each clock gate and one gated edge.
   * - 4
     - Release `rst_n`. The units leave reset on the third clock edge that samples `rst_n` high,
       and `rgn_ready` can rise after that. A source may offer a beat in the first cycle, and it
       waits with `rgn_ready` low.

A reset clears every queue, slot, credit, count and `stat_error`, and returns both configuration
sets to zero, so send the configuration packets again after a reset. Offsets and tile data are
not cleared. The ports go on taking transfers for the first three cycles of `rst_n` low, and from
the fourth, the first cycle of the units' reset, `rgn_ready`, `pool_valid`, `m_axi_arvalid` and
`m_axi_rready` are low until the units leave reset.

The block drives `m_axi_aresetn` from the fill engine's reset register. It falls on the fourth
clock edge that samples `rst_n` low and rises on the fourth that samples it high, so it is low for
as many cycles as `rst_n`. `m_axi_arvalid` is already low when it falls. Connect `m_axi_aresetn`
to the reset of the fabric port that serves this instance. That port must drop the responses of
every burst issued before its reset, because the block forgets them. If it delivered them, the
first tiles after a reset would receive old data.

Fabric port
-----------

The block is an AXI4 read manager with one ID and no write channels. Every burst is INCR, 8 beats
of 16 bytes, 128-byte aligned, and at most 64 are outstanding. The latency is that of a burst
alone on the fabric. Full throughput holds up to 600 cycles when the fabric then returns a beat
every cycle. It needs at least 128 beats in every 196 cycles on average, and at a steady 0.70 beats
a cycle (7 beats in every 10 cycles) it holds up to 550 cycles. A SLVERR or DECERR response reads as zero and sets `stat_error`.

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
116.5 mW at TT on the workload (r46).

.. list-table::
   :header-rows: 1

   * - rail
     - drop at the workload's power (r46)
     - drop at 1.25 times that power
     - left of the 3% for the chip
   * - VDD
     - 2.23% (15.6 mV)
     - 2.79% (19.5 mV)
     - 0.21% (1.5 mV)
   * - VSS
     - 1.91% (13.4 mV)
     - 2.39% (16.7 mV)
     - 0.61% (4.3 mV)

The worst points are at the partial-sum SRAMs at the east end of the north edge.

Scan test
---------

The flops are stitched after placement into 16 chains between `scan_in[i]` and `scan_out[i]`,
and restitched once the clock tree is built so that neighbouring flops share a clock leaf where
they can (6,301 of the 7,161 hops in r46). The 7,177 scan flops, the 84 spare registers included, give
14 chains of 448 and 2 chains of 449 (chains 14 and 15). Each flop feeds its QN to the next flop's
scan input, so a chain of 448 flops delivers the bit shifted in and a chain of 449 its complement. The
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
       From this reset on, `test_mode` = 1 holds every SRAM disabled, so capture neither writes an
       SRAM nor reads one.
   * - 2
     - Set `scan_en` = 1 and shift for as many cycles as the longest chain has flops. `scan_in`
       must be stable and `scan_out` is valid within the shift budget of the port table.
   * - 3
     - Set `scan_en` = 0 and give one capture edge.
   * - 4
     - Set `scan_en` = 1 and shift the result out while the next pattern goes in.
   * - 5
     - To leave scan test, set `scan_en` = 0, drive `rst_n` low, set `test_mode` = 0 and reset
       the block. The SRAMs stay disabled until the reset has cleared the scan data in the units,
       so the offsets written before the scan test are kept. `test_mode` is applied only by a
       reset with `scan_en` = 0.

Every output comes straight from a register, so during shift and capture the outputs follow scan
data, `m_axi_aresetn` and the valid and ready outputs of the three streams included. In the reset
that leaves scan test, `rgn_ready`, `pool_valid`, `m_axi_arvalid` and `m_axi_rready` follow scan
data for the first three cycles with `rst_n` low and `scan_en` = 0 and are low from the fourth, as
in any reset. The other outputs, `m_axi_aresetn` included, follow scan data up to the fourth edge
that samples `rst_n` low with `scan_en` = 0. Keep the fabric port and the neighbouring blocks in
their own test mode or reset until then.

Change `scan_en` at least one shift period before the next rising edge of `clk`. Every sign-off
mode holds `scan_en` constant, and only the flow's repair constraints time its paths, at ten core
cycles. No mode times the capture cycle itself. The functional paths that it uses are timed in
func.

A shift simulation of the final netlist loads three patterns through every chain and checks every
flop and every output bit. It passed on the final netlist of r46.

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
     - Read `mbist_fail`, 0 for a pass and 1 for a mismatch in some SRAM. Both outputs are 0
       from reset until a BIST ends, hold until the next reset, and a second run needs a reset.
   * - 5
     - To leave the BIST, drive `rst_n` low, set `mbist_mode` = 0 and reset the block. A BIST
       writes every SRAM word, and a full run leaves each one 0, so send the offsets again after a
       BIST.

The testbench runs the BIST on good SRAMs (`mbist_fail` = 0) and with bit 5 of word 3 of the
offset store forced to 1 (`mbist_fail` = 1), each finishing after the same number of cycles. It
also cuts a BIST short with a reset of minimum length, runs it again in full and then runs
regions. Sign-off runs these cases on the final netlist too, and they passed on r46's at bfc823b.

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
     - r46
   * - `sennar_drp.lef`
     - abstract with the signal pins on their edges, the supply pins on the M9 strap groups and
       every layer blocked over the block
     - r46
   * - `sennar_drp.v`
     - netlist with the scan chains, without fill, decap and tap cells
     - r46
   * - `sennar_drp.spef`
     - parasitics of the routed wires, extracted with the platform's one set of RC rules
     - r46
   * - `sennar_drp_func.sdc`, `sennar_drp_shift.sdc`, `sennar_drp_mbist.sdc`
     - constraints of each mode with the clock propagated and the reference register of the port
       budgets written out
     - r46
   * - `sennar_drp_ss.lib`, `sennar_drp_tt.lib`, `sennar_drp_ff.lib`
     - timing models at SS, TT and FF from the functional constraints, with the clock insertion
       in their arcs
     - r46
   * - `build/flow/scan_chains.txt`
     - every chain's length, inversions and flops in order from `scan_in`, written by the
       clock-tree stage (`make cts`) and not copied into the hand-off folder
     - r46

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

Spare cells
-----------

From release 1.2 the block carries groups of spare cells in its base layers, so that a later
functional change can be made in the metal and via layers alone. Every group holds the same 26
cells, with their inputs tied and their outputs open. The placement stage builds the groups right after
the tie repair (`flow/scripts/spares.tcl`, with the content of a group in
`flow/scripts/spare_cells.tcl`), fixes them in place and marks them so that no later repair
changes them.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs tied
     - use in a change
   * - `inv`
     - INVx2_ASAP7_75t_L
     - 3
     - high
     - an inverted condition or a polarity fix
   * - `nand2`
     - NAND2x1_ASAP7_75t_L
     - 3
     - low
     - a new decode term
   * - `nor2`
     - NOR2x1_ASAP7_75t_L
     - 3
     - high
     - a new decode term, or a term cleared by a reset
   * - `aoi21`, `oai21`
     - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 2 each
     - high, low
     - a gated condition with an override, as in a next-state term
   * - `aoi22`, `oai22`
     - AOI22x1_ASAP7_75t_L, OAI22x1_ASAP7_75t_L
     - 1 each
     - high
     - a two-way select of a next state
   * - `xor2`, `xnor2`
     - XOR2x1_ASAP7_75t_L, XNOR2x1_ASAP7_75t_L
     - 1 each
     - high
     - a compare, a toggle or a count bit
   * - `sdfh`
     - SDFHx1_ASAP7_75t_L
     - 3
     - D low
     - a new control register
   * - `hb1`
     - HB1xp67_ASAP7_75t_R
     - 2
     - low
     - hold delay on a new short path
   * - `hb4`
     - HB4xp67_ASAP7_75t_R
     - 1
     - low
     - a larger step of hold delay
   * - `buf`
     - BUFx6f_ASAP7_75t_SL
     - 1
     - low
     - a wire across a unit, about 100 um
   * - `tiehi`, `tielo`
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     -
     - the group's own ties

The gates are the kinds that a new decode term, next-state term, inverted or gated condition needs in
the control units, at the x1 drive (x2 for the inverter), which is enough for a few loads within
reach of the group. The register is the control registers' own cell: SDFHx1_ASAP7_75t_L is 6,774
of the block's 7,092 registers, and 667 of 693 in the front end, 855 of 867 in the sequencer, 594
of 601 in the fill engine and 1,380 of 1,418 in the packer (`final.v` of r31). It has the same scan
input and synchronous reset made in logic as every register of the block.

A change can't swap the threshold flavour of a spare later, so each kind is built in the flavour
that its later use needs. The delays below are the Liberty's for one cell, with a 20 ps input slew
and 1.5 fF of load (20 fF for the buffer).

.. list-table::
   :header-rows: 1

   * - kinds
     - flavour
     - reason
     - delay of the flavours (R, L, SL)
   * - gates
     - LVT
     - A spare joins logic up to 25 um away, so it is built faster than the RVT logic that
       synthesis gives. SLVT would take another 3 ps off for ten times the leakage.
     - NAND2x1 at SS 25.5, 20.8 and 17.8 ps
   * - hold buffers
     - RVT
     - The slowest flavour gives the most hold delay per cell. HB4xp67_ASAP7_75t_R is also the cell
       of 1,248 of the 1,249 hold buffers in r31, so the group carries it in place of an HB2xp67.
     - HB1xp67 at FF 20.6, 16.9 and 14.5 ps, HB4xp67 at FF 45.4, 37.9 and 33.4 ps
   * - buffer
     - SLVT
     - It must drive about 100 um of signal wire (17 fF) at the least delay and slew.
     - BUFx6f at SS into 20 fF 45.9, 36.2 and 30.0 ps, with an output slew of 53, 44 and 38 ps
   * - register
     - LVT
     - as the control registers
     -

Each input of a gate or buffer is tied to the level at which the Liberty gives the cell its least
leakage at TT, and the register's D is tied low. For the NAND2x1_ASAP7_75t_L that is both inputs
low (378 pW, against 975 pW with both high), and for the NOR2x1_ASAP7_75t_L both high (287 pW,
against 1,042 pW with both low).

Names and layout
~~~~~~~~~~~~~~~~

Every spare instance is named `spare_<group>_<kind>_<index>`, for example `spare_07_nand2_2`. The
tie nets of a group are `spare_<group>_high` and `spare_<group>_low`, and the QN net of a spare
register is `spare_<group>_sdfh_<index>_qn` until the scan stitch joins it to a chain. The cells of
a group take 230 sites (12.4 um of row, 3.35 um2). They are packed into the free sites nearest the
group's centre, the tie cells first so that the tie nets stay short, and are placed FIXED (FIRM in
the database).

The groups are placed in three steps.

1. Seven groups lie along the middle of the band below the macros, at one seventh of the die width
   apart (46.3 um).
2. One group goes to the centre of the placed cells of each control unit: the front end
   (`u_frontend`), the sequencer and arbiter (`u_sequencer`, `u_arbiter`), the fill engine
   (`u_fill`) and the packer (`u_packer`). The arbiter is combinational, and no cell keeps its name
   after synthesis, so its group is the sequencer's, whose issue registers drive it.
3. Groups are added until every register lies within 23 um of a group. Each goes where it brings the
   most of the registers left into reach.

The reach is measured from the centre of a register's box to the centre of the bounding box of the
group's cells, as a straight line. Every register that is not a spare must lie within 25 um of a
complete group. The placement stage plans to 23 um, because the legalizer and the clock-tree stage
move registers after the groups are placed. The reach, not a target share, sets how many groups the
block gets, and the check holds their share of the instances between 0.8% and 1.5%.

The table below gives the complete groups by region of the release database (r46), as
`make spare-check` prints them. A group belongs to the control unit that holds the most of the
registers in its reach, when that is at least a quarter of them, and otherwise to the part of the
floorplan that it lies in. Each group holds the 26 cells of the table above, so a region's count of
each kind is its group count times the kind's count in a group. runs/spares.png marks the groups,
their numbers and their reach on the layout (`make spare-map`).

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - cells
     - spare registers
   * - front end
     - 5
     - 130
     - 15
   * - sequencer and arbiter
     - 5
     - 130
     - 15
   * - fill engine
     - 4
     - 104
     - 12
   * - packer
     - 6
     - 156
     - 18
   * - south band, other
     - 2
     - 52
     - 6
   * - bank channels
     - 5
     - 130
     - 15
   * - macro row, east end
     - 1
     - 26
     - 3
   * - all
     - 28
     - 728, 1.27% of the 57,208 instances
     - 84

Every register lies within 22.9 um of a complete group, the farthest being
`u_mbist.bist_address[3]` (r46).

Repairs
~~~~~~~

The spare gates, buffers and tie cells and both tie nets of every group are marked dont_touch, so no
repair, resize or removal of the OpenROAD commands reaches them, and `global_connect` joins their
supplies before they are marked. The spare registers are left free, because the clock tree builder
can't connect a dont_touch clock pin (ODB-0370) and the scan stitch moves their scan inputs. The
later stages treat the spares as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - what could change a spare
     - what keeps it off
   * - placement, scan stitch, clock tree, routing
     - `repair_design`, `repair_timing` (sizes, flavour swaps, buffer removal), `repair_hold`,
       `detailed_placement`
     - dont_touch on the gates, buffers and ties, FIXED on every spare. A spare register is not
       marked, and keeps its size only because it lies on scan hops alone, far from any setup margin
       and slew limit. `make spare-check` fails should a repair resize it.
   * - scan stitch and scan order
     - the chains take every SDFH
     - nothing, by design: the spare registers join the chains
   * - ECO
     - the swap to SLVT of every cell on a setup path under 25 ps
     - the swap skips every instance named `spare_*`
   * - ECO repair rounds
     - `repair_design`, `repair_timing`
     - the masters of every cell on a clock net, the spare registers included, are barred
   * - fill
     - `filler_placement` fills gaps only
     - nothing is needed

`make spare-check` (part of `make signoff` through the project's own checks) reads the final
database and fails on any group that is not complete, on a register beyond 25 um of a complete
group and on a spare share outside 0.8% to 1.5% of the instances (taps, decaps and fillers left
out). A group is complete when every cell is present with its master, FIXED, marked dont_touch but
for the registers, with its inputs on the group's ties and its outputs open, when both tie nets are
dont_touch, and when each spare register's clock comes from `clk` without a clock gate.

Spare registers
~~~~~~~~~~~~~~~

Each spare register is a full member of the block's clocking and scan from the release on, so that
a change only has to give it a D input and a reset.

.. list-table::
   :header-rows: 1

   * - pin
     - connection in the release
     - in a later change
   * - CLK
     - the ungated `clk` net, so the tree builder balances it as a sink
     - kept
   * - SE
     - the scan enable net of the nearest scan flop
     - kept
   * - SI, QN
     - stitched into a scan chain like every SDFH
     - kept, and QN also drives the new logic
   * - D
     - the group's low tie
     - the new next-state logic, with the reset made from spare gates, for example a NOR2 or AOI21
       that forces the next state low while the nearby unit's reset register is asserted

The spare registers stand as follows towards the flow's and sign-off's checks.

.. list-table::
   :header-rows: 1

   * - check
     - standing
   * - scan chains
     - They are stitched at placement and restitched by clock leaf with every other flop, so the
       chains grow by the spare registers (7,177 flops on 16 chains in r46).
   * - chain check (`make check`, `make check-final`)
     - Each spare register is a scan flop on exactly one chain, as the check requires of every
       SDFH.
   * - sign-off's `[[inserted]]` entry
     - The entry holds `scan_en` and `test_mode` at 0 for the comparison of the layout with the
       synthesized netlist. Then a spare register loads 0 every cycle and its QN reaches only the
       next flop's scan input, which is not selected, so it drives nothing that the comparison
       sees. Whether `equiv` and `rtl` take these registers without a change of the entry is
       shown by the release runs: both passed in r33, r39 and r46 with the entry unchanged.
   * - gated flop share (`scripts/check_cells.tcl`)
     - Each spare register counts as an ungated flop. The share was 6,641 of 7,092 (93.6%) in r31
       and must stay at 90% or above, which allows at most 286 ungated spare registers. With three
       a group the share is 6,641 of 7,181 (92.5%) in r46, with the four non-scan registers.
   * - clock report (`make clock-report`)
     - The spare registers are clock pins of the ungated tree and count in its insertion, skew and
       pin slew like every other register.

Metal-only changes
------------------

A later functional change can be made without new base layers. Every cell, fill cell included,
keeps its master and its place, and only the wires and vias of the signal layers change. The base
layers (wells, diffusion, gates and the cells' own layers) stay, and so do M8, V8 and M9, which carry
the power grid. A change routed below M7 also keeps M7 and V7, which carry grid straps too. The
change then needs new masks for M1 to M6 and V1 to V5 alone.

Release 1.3 was such a change on the release 1.2 database: a status-clear packet (type 4, which
clears `stat_error`) in 10 spare cells of the groups 07 and 00 beside the front end. It was built
and checked but not signed off (doc/release.rst), and the present design does not contain it. Its
patches, the metal-only stage (`flow/metal_eco.sh`, `flow/scripts/metal_eco*`), its scripts and
`signoff/sennar_drp_stat_clear.toml` stay in the repository outside the build and CI. They run at
commit d791698, whose Makefile holds the `stat-clear-*` targets named below and rebuilds the 1.2
database bit for bit. On another base database the patch list must be derived again from that
database's netlist. The change is carried in `eco/stat_clear/`:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - `rtl.patch`, `model.patch`, `bench.patch`
     - the change to the front end, the reference model and its cases, and the testbench
   * - `design.json`
     - the design file of the patched copy, which sign-off's function checks read
   * - `patch_list.tsv`
     - each spare used, its cell, its connections, what it computes and the RTL signal of its
       output

At commit d791698, `make signoff` carries out the procedure below after the 1.2 sign-off, and you
can run each step on its own. Run them at the release thread count (`THREADS=8`).

1. Make the patched copy. `make stat-clear-src` copies `rtl/`, `tb/`, `model/`, `models/`,
   `tests/cases/` and `design.json` to `build/stat_clear/src`, applies every patch of
   `eco/stat_clear/` with `patch -p1`, regenerates the cases and runs the model's checks. The copy
   is redone when the content of a source or patch changes.
2. Synthesize the copy (`make stat-clear-synth`, giving `build/stat_clear/flow/1_synth.v`). This
   netlist, not the release's, is the reference of sign-off's `equiv` check (`files.synth`), and
   `rtl` compares the layout with the changed RTL.
3. Find the cone that changed. Synthesis maps the whole netlist anew, so the cells of the two
   netlists can't be compared one by one. `make stat-clear-synth-diff` compares the logic between
   registers of the whole netlist on random values, and `make stat-clear-cone` proves with ABC,
   register by register, that only `u_frontend.stat_error` of the front end's 693 registers has
   another next state. Its cone (127 cells in the 1.2 netlist, 144 in the new one) is the change.
4. Map the cone onto spares within reach and write the patch list. Express the new next state in
   the nets of the release netlist: here the old next state's own inputs, the header and take
   terms that the decoder already computes, four type bits and the last bit of the pin slice, the
   fill engine's error register and the reset. Take each cell from a group within 25 um of the
   cells that it joins, and keep at least one unused cell of every kind in the group, so that the
   group still serves a further change. The second step of `make stat-clear-cone` proves the
   patched 1.2 netlist's next state of `stat_error` equal to the new netlist's before any layout
   is touched.
5. Run the metal-only stage (`make stat-clear-final`, which runs `flow/metal_eco.sh` on
   `build/flow`). Its first step refuses a cell that is not a spare, a spare that another line
   uses, a spare beyond 25 um of the nearest other cell on each of its nets, and a cell, net or pin
   that the database does not hold (`make stat-clear-refusals` shows each refusal on a bad list in
   `tests/cases/metal_eco`). It takes dont_touch off the used spares and their tie nets, connects
   the spares, takes the old driver of the flag's D net off it (the cell stays and drives
   nothing), marks the spares and tie nets dont_touch again and writes the edited layout.
6. The stage routes the 25 changed nets (the patch's 22 and the 3 tie nets that the spares leave)
   in a scratch database read from the DEF, on M2 to M6. Every other net is held: as special wires
   for the global route, which then plans the changed nets alone, and as routed nets without
   guides for the detailed route, which keeps such a net as it is and checks every rule against
   it. The merge takes the changed nets' routes into the edited layout, refuses a route that
   changed any other net, and writes `final.odb`, `final.def` and `final.v`. An extraction follows.
   The stage runs no `repair_timing`, `repair_design`, `repair_hold`, resize, flavour swap,
   `detailed_placement` or `filler_placement`.
7. Close the timing with the spares within reach alone. `make stat-clear-paths` gives the worst
   setup path at SS and hold path at FF through each spare. Where a path fails, choose a nearer or
   faster spare, or add spare hold buffers in series.
8. Sign the change off (`make stat-clear-signoff`): the stream and hand-off views of the 1.3
   database, `signoff run signoff/sennar_drp_stat_clear.toml --out build/signoff/stat_clear`,
   and the project's scripts on the 1.3 database. The configuration repeats every entry of the 1.2
   one but `files` and `design`, and adds:

.. code-block:: toml

   [frozen]
   start = "build/flow/final.odb"
   keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["M8", "V8", "M9", "M7", "V7"]

with goals of no cell added, removed, moved or resized, and `nets_rerouted` at most 25. The
`clock_tree` item holds as long as the change adds no clock gate and moves no register to another
branch. `make spare-check` with the patch list (`PATCH_LIST`, which the 1.3 build sets) checks
that each used spare is connected as listed and every other spare is as placed, and counts a group
for the reach only while it keeps an unused cell of every kind. `make stat-clear-gds-diff` lists
the layers whose shapes differ between the 1.2 and 1.3 streams, which are the masks of the change.

The detailed router must not see the held nets as special wires. Against them it missed the
corner-to-corner spacing of M2 and M3 (M2.S.6, M3.S.6) that sign-off's deck found, and the wire
path iterator of OpenDB leaves out the router's patches (RECT), so the stage reads those from the
DEF. A second route on the routed database itself first stopped on the release's old guides, which
reach M7 (DRT-0155), and then crashed while writing its access points back
(`odb::dbITerm::setAccessPoint`), so the route runs in a scratch database (runs/r36_metal_eco.rst).
The merged layout is read from the LEF into a database of its own, and the release database's
layer and via parasitics, which the flow set and the LEF lacks, are copied into its technology.
Read into the release database's own libraries instead, it kept their access points to the removed
block, and sign-off's router check crashed on it (runs/r36_release_1_3.rst).
