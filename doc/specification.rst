Sennar-DRP specification
========================

Sennar-DRP is the deformable region-of-interest pooling engine of the detection NPU. It takes
region boxes and per-bin offsets on a 64-bit stream, fetches 16x16 tiles of an INT8 feature map
over a 128-bit AXI4 read port, and returns 7x7 pooled INT8 features on a 128-bit stream. The
block `sennar_drp` is one flat hardened block in ASAP7 at 938 ps (1.066 GHz) with 13 SRAM macros.
The NPU places two copies, one per camera cluster.

This page is the functional and micro-architectural specification. The port and packet level
view, with every outcome where requests meet, is in :doc:`interface`. The reference model
(`model/drp_model.py`) implements the arithmetic of this page bit for bit.

Function
--------

A region box is split into 7x7 bins. Bin (i, j), with row i and column j in 0..6, is shifted by
its own learned offset (dx, dy) scaled to the box. Each bin holds 2x2 sample points. Each sample
is a bilinear blend of four pixels (taps), and all channels share its four weights. For every
channel the 16 weighted taps of a bin are summed in 24 bits and requantized to INT8.

All positions are fixed point. The descriptor gives the box origin `x0`, `y0` in 1/16 pixel and
the bin size `bin_w`, `bin_h` in 1/16 pixel, so the box is 7 x `bin_w` wide. The offsets `dx`,
`dy` are signed 16-bit fractions of the box size in units of 2^-15. Sample positions are formed
in 1/64 pixel and truncated to 1/16 pixel for the weights.

For bin (i, j) with offsets (dx, dy) and sample (sy, sx) in {0, 1}:

.. code-block:: text

   shift_x = (dx * (7 * bin_w)) >>> 13          1/64 pixel, arithmetic shift (floor)
   shift_y = (dy * (7 * bin_h)) >>> 13
   xs = 4*x0 + 4*j*bin_w + (2*sx + 1)*bin_w + shift_x
   ys = 4*y0 + 4*i*bin_h + (2*sy + 1)*bin_h + shift_y
   xq = xs >>> 2        yq = ys >>> 2            1/16 pixel, floor
   x  = xq >>> 4        y  = yq >>> 4            integer tap, floor (may be negative)
   fx = xq & 15         fy = yq & 15

The four taps t = 0..3 are (x, y), (x+1, y), (x, y+1) and (x+1, y+1), with the weights

.. code-block:: text

   w0 = (16 - fx) * (16 - fy)      w1 = fx * (16 - fy)
   w2 = (16 - fx) * fy             w3 = fx * fy

Each weight lies in 0..256 (9 bits), and the four add up to 256.

A tap outside the feature map (x < 0, x >= W, y < 0 or y >= H) reads zero. This is zero padding
per tap: a sample at x = -0.5 next to a pixel of 100 gives 50. A region that lies wholly outside
the map still returns all its bins, each zero after requantization of a zero sum.

For channel c the bin sum is

.. code-block:: text

   S = sum over the 4 samples, sum over the 4 taps in the map, of w_t * p(x_t, y_t, c)

where p is the signed INT8 pixel. Its magnitude is at most 128 x 1,024 = 131,072, so the 24-bit
accumulator never overflows. The pooled byte is

.. code-block:: text

   r = (shift > 0) ? 2^(shift-1) : 0
   q = clamp((S * scale + r) >>> shift, -128, 127)

with the configuration's unsigned 16-bit `scale` and 5-bit `shift`. A plain average of the 16
taps is `scale` = 1 and `shift` = 10.

Feature map in memory
---------------------

The map is stored in slices of eight channels. A pixel of a slice is 8 bytes, channel 8s + c of
slice s being byte c. Pixel (x, y) of slice s lies at

.. code-block:: text

   base + s * slice_stride + y * row_stride + 8 * x

`base`, `slice_stride` and `row_stride` are multiples of 128 bytes, and rows are padded to a
multiple of 16 pixels, so `row_stride` >= 128 x ceil(W / 16) and `slice_stride` >= H x
`row_stride`. One tile row (16 pixels, 128 bytes) is then one aligned AXI burst of eight 16-byte
beats that never crosses a 4 KB boundary. A configuration that breaks either inequality is
refused (:doc:`interface`). Addresses wrap at 2^40.

The map is at most 256 x 256 pixels and 32 slices (256 channels). A map of W x H pixels has
ceil(W / 16) x ceil(H / 16) tiles.

Throughput
----------

The engine handles one sample across all eight lanes per cycle. A slice of a region costs 49 x 4
= 196 cycles. A 256-channel region whose footprint is one tile therefore costs 6,272 cycles, and
this rate holds back to back in the sustained workload with clock gating on. The fabric latency
is that of a burst alone on the fabric. Full throughput holds up to 600 cycles when the fabric then
returns a beat every cycle. The bound for a slower fabric is given under Fabric port in
:doc:`integration`. The latency bound is derived under `Tile slots and fill`_.

The lane count is the top-level parameter `LANES`. The trial synthesis set it to 8 (runs/ has the
count). The 4-lane variant with 256x32 banks would need the fill mapping derived again, so the
RTL accepts only `LANES` = 8.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - unit
     - module
     - function
   * - front end
     - `drp_frontend`
     - pin register slice of the region stream, packet decoder, the two configuration sets, the
       region queue on its macro, use counts of sets and offset slots
   * - coordinate generator
     - `drp_coordgen`
     - offset store on its macro, footprint pass one region ahead, sample passes that produce tap
       banks, words and weights
   * - tile sequencer
     - `drp_sequencer`
     - work items, tile slot ring, tile requests, fill state per slot, in-order sample issue,
       packer credits
   * - bank arbiter
     - `drp_arbiter`
     - grant of the 8 banks from the issued sample and the fill beat
   * - fill engine
     - `drp_fill`
     - AXI4 read master with its pin slices, up to 64 bursts in flight, beat register
   * - tile buffer
     - `drp_tilebuf`
     - 8 bank macros, bank output registers, half select and parity permute
   * - channel lanes
     - `drp_lane` x 8
     - four products and their sum for one channel
   * - partial-sum buffer
     - `drp_psum`
     - accumulation with bypass, three regfile macros for sums held between groups
   * - output packer
     - `drp_packer`
     - requantization, bin FIFO, beat packing, pin register slice of the pooled stream
   * - clock controller
     - `drp_clkctrl`
     - reset tree, coarse gate enables and gates
   * - memory BIST
     - `drp_mbist`
     - March C- on all 13 macros in parallel

SRAMs sit behind `sram_256x64`, `sram_32x46` and `rf_64x64`, which hold the BIST multiplexers
and the test-mode enable block. Clock gates sit behind `clock_gate`. Every valid/ready interface
at the pins goes through `drp_stream_slice`, a two-entry register slice whose valid, data and
ready are all registered.

Region flow
-----------

A descriptor enters the region queue. The coordinate generator takes it from the queue head and
runs the footprint pass, which reads the region's 25 offset words and finds the tiles that its
taps touch. The sequencer turns the footprint into work items, one for each slice and group,
allocates tile slots, requests their tiles from the fill engine, and asks the coordinate
generator for one sample pass per work item. It issues the pass's 196 samples in order as their
tile rows land. Each sample goes from the grant (stage 0) through the banks, the lanes and the
partial-sum buffer. The last pass of a slice sends each finished bin to the packer, which
requantizes it and packs two bins into each output beat.

Footprint and groups
~~~~~~~~~~~~~~~~~~~~

The footprint pass handles one bin a cycle. For each bin it forms the samples sx = 0 and sx = 1
(and sy alike), which give the smallest and largest tap of the bin because `bin_w` >= 0. Over
the region it keeps `X_lo` = the least x, `X_hi` = the greatest x + 1, and `Y_lo`, `Y_hi` alike.
The box is clipped to the map: `cx_lo` = max(`X_lo`, 0), `cx_hi` = min(`X_hi`, W - 1), and the
same for y. If `cx_lo` > `cx_hi` or `cy_lo` > `cy_hi` the footprint is empty. Otherwise

.. code-block:: text

   tx_lo = cx_lo >> 4     tx_hi = cx_hi >> 4     nx = tx_hi - tx_lo + 1
   ty_lo = cy_lo >> 4     ty_hi = cy_hi >> 4     ny = ty_hi - ty_lo + 1
   T = nx * ny            G = max(1, ceil(T / 4))

Every tap that lies in the map lies in one of these T tiles. A tap's tile index is
`(ty - ty_lo) * nx + (tx - tx_lo)` with `tx` = x >> 4 and `ty` = y >> 4. Tiles are numbered in
raster order and grouped four at a time, so group g holds tile indexes 4g to 4g + 3.

Work items and passes
~~~~~~~~~~~~~~~~~~~~~

A region with S slices has S x G work items, in the order slice 0 group 0, slice 0 group 1, and
so on. Each work item is one sample pass: bins 0 to 48 in raster order (bin = 7i + j), and in
each bin the samples (sy, sx) = (0,0), (0,1), (1,0), (1,1), index 0 to 3. Every pass issues all
196 samples. In the pass of group g a tap is enabled when it lies in the map and its tile is in
group g. A tap that is not enabled has its weight forced to zero and reads no bank. Each tap in
the map is so counted in exactly one pass of its slice. An empty footprint gives one pass per
slice in which no tap is enabled.

A touch is one sample's contribution to its bin. The first touch of a bin in a slice (group 0,
sample 0) starts from zero. Samples 1 to 3 add to the previous touch through the bypass register.
Sample 0 of a later group adds to the value that the previous group wrote to the partial-sum
macros. Sample 3 of a group other than the last writes the bin to the macros. Sample 3 of the
last group sends the bin to the packer. The macros are read only by sample 0 of groups 1 and
later, and that bin was written 196 samples before, far outside the pipeline, so its newest value
is never in flight when it is read. A slice with one group never reads or writes the macros.

Tile slots and fill
~~~~~~~~~~~~~~~~~~~

The tile buffer has 8 slots of one 16x16 tile of a slice. Slot n is in half n[2]. The 8 banks are
the four pixel-parity classes times the two halves:

.. code-block:: text

   bank = {y[0], x[0], n[2]}              (bank number 4*y[0] + 2*x[0] + n[2])
   word = {n[1:0], y[3:1], x[3:1]}        (x, y within the tile)

The four taps of a sample have four different parity classes, so they never meet on a bank,
whatever slots their tiles occupy.

Slots form a ring. A work item with k tiles (k = min(4, T - 4g), or 0 for an empty footprint)
takes the next k slots of the ring when k slots are free, and tile p of the item goes to slot
(first + p) mod 8. The sequencer sends each allocated tile to the fill engine at once, in
allocation order. A tile of tile row ty has R = min(16, H - 16 ty) rows, and row r is one burst at

.. code-block:: text

   base + s * slice_stride + (16*ty + r) * row_stride + 128 * tx

Bursts are issued in row order. Beat k of a row carries pixels 2k (bits 63:0) and 2k + 1 (bits
127:64) and writes two banks of the slot's half at the same word.

The fill state of a slot is the count of its rows landed, 0 to 16, cleared at allocation. A row
has landed when its eighth beat is written. A sample is issued when every enabled tap's row is
below its slot's count. A slot is freed, in ring order, when the pass of its work item has issued
its last sample and all R rows of its tile have landed. Rows that no sample needs still land
before the slot is reused, so no late beat of an old tile can land in a new one.

The first sample of a pass whose first slot is 0 or 4 also waits until every allocated slot of
that half has all its rows. This only orders the start of a half. Without it, at start-up all 8
tiles are requested at once, the second tile of a half arrives while the first is read, and every
later pass then lands its own tile while it issues (196 + 128 cycles a slice), a state that the
stream never leaves. In the steady state the wait never holds a sample.

Each cycle the issued sample enables up to four banks, and the fill beat at the head writes its
two banks if neither is enabled by the sample. The sample always wins. Samples are issued only
when their rows have landed and a beat is only held back by samples that can issue, so the beat
is written as soon as the sample stream stops or moves to the other half, and the two never wait
on each other. A waiting beat holds `m_axi_rready` low through the pin slice.

With one-tile regions each slice is one work item of one tile, read for 196 cycles. A slot is
freed 196 cycles after the one before it and its next tile is requested at once. Because every
sample of a slice reads all four classes of its half, beats for a half land while the other half
is read. The tile requested as the last slot of a half is freed (time 0) must have landed before
that half is read again, 784 cycles later, so with latency L it needs L + 128 <= 784, or
L <= 656 cycles. The tiles requested earlier in the half have more time. At most four tiles
(64 bursts) are in flight at L = 600. Full throughput is specified up to L = 600. At a longer
latency the halves start to wait for their last rows. From about L = 1,000 the 64 outstanding
bursts set the rate, 512 beats in each round trip of L cycles, so a 256-channel region of 512
bursts takes about 8 x L cycles.

Sample pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - stage
     - name
     - work
     - unit
   * - 0
     - G
     - grant, bank addresses and enables at the macro pins
     - arbiter, sequencer issue register
   * - 1
     - R
     - bank read into the bank output registers
     - tile buffer
   * - 2
     - X
     - half select, parity permute, disabled taps forced to zero, transport to the lanes
     - tile buffer
   * - 3
     - M1
     - four products of the 8-bit pixel and 9-bit weight; partial-sum read address at the macro
       pins
     - lanes, partial-sum buffer
   * - 4
     - M2
     - sum of the products; partial-sum macro read into a register
     - lanes, partial-sum buffer
   * - 5
     - A
     - base (zero, bypass or macro data) plus the lane sum
     - partial-sum buffer
   * - 6
     - W
     - macro write or hand-over to the packer
     - partial-sum buffer

Stages 7 to 9 are the margin for timing fixes in the RTL. After the grant nothing stalls. Two
touches of one bin can be in consecutive cycles, and stage A then takes the earlier touch's sum
from the bypass register that it wrote in the cycle before.

Packer and credits
~~~~~~~~~~~~~~~~~~

Finished bins leave stage W at least four cycles apart, because a bin has four samples and
nothing stalls after the grant. The packer therefore requantizes two lanes a cycle with one pair
of multipliers, and a bin reaches its FIFO of 8 entries six cycles after stage W. An
output beat takes bins 2k and 2k + 1 of a slice, or bin 48 alone in bits 63:0 with bits 127:64
zero, so a slice gives 25 beats. Lane c is byte c of a bin. `pool_last` marks beat 24 of the
region's last slice. The sequencer holds 8 credits. It takes one when it issues sample 0 of a bin
in the last group of a slice and gets it back when that bin leaves the FIFO, so the FIFO never
overflows and nothing after the grant stalls.

Output is in region, slice and bin order.

Configuration sets and offset slots
-----------------------------------

There are two configuration sets and ten offset slots. Each descriptor names one of each. A set
or slot is in use from the moment a descriptor naming it enters the queue. A slot is released
when the coordinate generator has read the region's offsets for the last time, and a set when the
region's last beat has left (`pool_last` transferred). A configuration packet for a set in use, or
an offset packet for a slot in use, waits with `rgn_ready` low until it is free. A packet
therefore never changes a region that is already queued.

Status flag
-----------

`stat_error` is one register in the front end. It is set by the decoder's packet error and by the
fill engine's error pulse, and cleared only by reset.

A beat taken at the pins in cycle u is in the output register of the pin slice in cycle u + 1. If
the slice held no earlier beat and the decoder waits for a header, the decoder takes it in that
cycle and raises the error of an unknown type, so `stat_error` reads 1 from u + 2. The last beat
of a configuration packet stays in the slice for two more cycles while the strides are checked
and the set is written, so a refused configuration sets the flag from u + 4.

The error of an R beat passes three registers: the R pin slice, the error pulse register, which
is set in the cycle in which the beat enters the fill engine's beat register, and `stat_error`.
A beat taken in cycle t that finds the beat register free or granted reaches the flag at t + 3.
The beat register is only held by the bank arbiter, while the issued sample uses one of the two
banks of the beat. A beat therefore waits behind at most two beats (the one in the beat register
and the one in the slice's output), and each of them waits as long as samples of its half issue
back to back, which can last several passes of 196 cycles. During the first burst after idle or
reset no sample with an enabled tap can issue, because none of the region's rows has landed, so
those beats never wait. The outcomes at the ports are given in :doc:`interface`.

Clocks, reset and modes
-----------------------

There is one clock, `clk`, at 938 ps. Scan shift uses the same port at 10 ns. No input is
asynchronous.

`rst_n` is synchronous and active low. It is registered at the pin, passes a root register, and
reaches one reset register in each unit, so a unit sees reset three cycles after the pin.
The four pin slices (`rgn_`, AR, R and `pool_`) are also cleared from the root register, one edge
earlier than the units, so `rgn_ready`, `pool_valid`, `m_axi_arvalid` and `m_axi_rready` are low
from the first cycle of the units' reset. `m_axi_aresetn` is driven by a register that follows the
fill engine's reset register one cycle later. `m_axi_arvalid` is therefore low from the first cycle
of the fill engine's reset, before `m_axi_aresetn` falls, and the engine cannot request a burst
in the one cycle after its own reset ends, while `m_axi_aresetn` is still low. Every coarse clock
gate is forced open from the pin register, one cycle before the unit reset registers are asserted,
so the pin slices behind the gates get the edge that clears them, and a gated unit sees at least
one clock edge in reset.

The minimum reset length is 5 cycles of `clk` with `rst_n` low. It covers the three register
stages of the tree, the enable register of the gate, and one gated edge. During reset and until
the unit behind a port is out of reset, `rgn_ready`, `pool_valid`, `m_axi_arvalid` and
`m_axi_rready` are low. A reset clears every queue, slot, credit, count and the error flag, and
the configuration sets return to zero. Offsets and tile data are not cleared. The fabric port that
serves the engine resets with `m_axi_aresetn` and drops the responses of bursts issued before it
(:doc:`integration`).

The modes are:

.. list-table::
   :header-rows: 1

   * - mode
     - `scan_en`
     - `test_mode`
     - `mbist_mode`
     - clock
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

`test_mode` and `mbist_mode` change only during reset, and both act on the macros only from the
cycle after the units' reset registers are asserted. Up to then, offset writes of beats taken
before the reset still reach the offset store. `test_mode` reaches the macros through one register
in the clock controller (`test_mode_applied`). It takes the pin on the fourth and every later edge
in a row that samples `rst_n` low with `scan_en` low, which three further registers
(`reset_held`) count. The fourth such edge is the first at which the pin, root and unit reset
registers all hold the reset. These four registers are kept out of the scan chains, so a scan load
sets none of them. `test_mode_applied` therefore holds through shift and capture, and after scan
test it keeps the macros disabled until the reset has cleared the scan data in the units, whatever
the last shift leaves in the reset registers. While it is 1, every macro's
enables are low, so scan capture neither writes a macro nor reads unknown data from one.
`mbist_mode` reaches the wrappers' port select (`bist_enable`) through a register of the BIST
controller that also takes it only in reset.

Clock gating
------------

Each unit but the front end, the clock controller and the MBIST controller sits behind one coarse
gate, the first gate below the root tree: sequencer and fill (`seqfill`), coordinate generator (`coordgen`), tile
buffer with its macros (`tilebuf`), lanes (`lanes`), and partial-sum buffer with the packer
(`psum`). The partial-sum and offset macros are on their unit's gated clock, and the region queue
macro on the ungated clock. Each gate's enable is a register placed beside the gate, computed one
cycle ahead from queue occupancy and the unit's own pending work:

.. code-block:: text

   work        = a region is queued or in flight (accepted, last beat not yet sent)
   en_coordgen = work | coordgen_busy | offset write pending
   en_seqfill  = work | seqfill_busy              (slots allocated, bursts in flight, beat waiting)
   en_tilebuf  = work | seqfill_busy | tilebuf_busy
   en_lanes    = work | lanes_busy
   en_psum     = work | psum_busy                 (any stage, bin FIFO, pool_valid)
   enable      = registered(en_unit | reset pin or root register | mbist_mode)

`busy` is the OR of the unit's valid, state and count registers. A unit's valid output to another
domain, and every ready it drives, is qualified by its own enable register, so no transfer is made
while either side's clock is stopped. This follows the occupancy-driven gating of idle engines in
"Low Power Network Processor Design Using Clock Gating" (section on the clock gating scheme). Fine
gates come from register enables (Yosys `clockgate` to `ICGx1_ASAP7_75t_R`). Every gate takes
`scan_en` on its test input.

Idle (clock running, no region) therefore stops every gated unit, and no macro is enabled.

Memory BIST
-----------

With `mbist_mode` = 1 after reset, a rising `mbist_start` runs March C- on all 13 macros in
parallel at 938 ps:

.. code-block:: text

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

One address counter runs over 0 to 255, and a macro of depth D takes part at addresses below D. A
zero word is all bits 0 and a one word is all bits 1. Read data is compared in the cycle after the
read. `mbist_done` rises when the last element ends, and `mbist_fail` is set by any mismatch.
Both are 0 from reset until a BIST ends and then hold until reset. The test takes about 2,600
cycles. The wrappers select the BIST port after the reset in which `mbist_mode` was set to 1,
until the next reset. A BIST writes every SRAM word, and a full run leaves each one 0, so send
the offsets again after a BIST.

Floorplan and clocking
----------------------

The outline is a 4:1 rectangle between the convolution array (north) and the memory fabric
(south). Its area is the synthesized standard-cell area plus the macro area, over 0.53. Data
flows west to east: regions enter at the west, tiles rise from the south, results leave at the
east.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 9
     - 6,320
   * - fakeregfile_64x64
     - 8.36 x 28.0
     - 3
     - 702
   * - fakeram_32x46
     - 6.08 x 11.2
     - 1
     - 68
   * - total
     -
     - 13
     - 7,090

The offset store and region queue sit at the west end of the north edge with their pins facing
east. The 8 banks line the north edge in four pairs {b, b^1}, mirrored (MY, R0) so that each
pair's pins face a shared channel of about 16 um that holds the hold buffers and BIST multiplexers
of 2 x 138 pins. The bank row is centred over the AXI pins in the middle of the south edge. The
three regfiles sit at the east end of the north edge, pins facing west. The south band of about
35 um holds the coordinate generator and sequencer (west of centre), the fill engine (centre), the
lanes (east of centre) and the partial-sum logic and packer (east). The farthest bank is about
130 um from the lanes, which stage X covers.

At the slow corner a register-to-register path has 938 ps less 28 ps uncertainty, 5% derate,
clock-to-output and setup, or about 780 ps of logic and wire. The SRAM read takes 218 ps, 240 ps
derated. The SRAM clock pins hang on the register tree, because their inputs need about 50 ps of
hold.

Each coarse gate sits at the centre of its own sinks with its enable register beside it, so the
enable path is a few microns long. The tree builder places the gates there in any case, and a
tree that held all five gates at the centre of the block was 80 ps longer and missed hold
(runs/r08_clock_tree_root.rst). Below each coarse gate the tree reaches the fine gates and the
registers of its unit. Each SRAM clock pin is driven by a buffer of its own beside the pin, fed
from the branch of its unit's registers. Clock wires are estimated on M5 and routed on M4 to M7.

Coarse gates are ICGx4 and fine gates with more than 24 sinks ICGx2, because an ICGx1 at the head
of a unit's tree took 92 ps. Every cell of the tree, the gates included, is SLVT, because the
insertion at the slow corner comes mostly from cell delays. On the same placement this took the
tree stage's latest pin from 460 to 399 ps (runs/r18_release.rst). Each coarse gate is fed from the
net above its leaf buffer. The tree
is balanced on the timer's arrivals at every register and SRAM clock pin at the slow corner: a
branch that ends one buffer delay or more ahead of the latest pin gets a chain of BUFx12 ahead of
its loads, and the builder's own delay chains are removed first (runs/r13_clock_tree.rst). The
project holds the tree to 60 ps of skew and 450 ps of insertion at the slow corner and to 60 ps of
clock pin slew at the typical corner, measured by `scripts/clock_report.tcl`. The insertion of the
signed-off run misses its target (runs/r13_clock_tree.rst).

The power grid has rails on M1 and M2 along every row and straps on every layer from M5 up. M5,
M6 and M7 each carry one VDD and one VSS strap every 2.16 um (0.12, 0.288 and 0.544 um wide), M8
one of each every 4.8 um (1.6 um wide), and each layer is joined to the next at every crossing.
The bumps lie in two rows 50 um apart, with VDD and VSS alternating at a 50 um pitch and the
rows offset by half a pitch, so each rail has six bumps. M9 may be at most 2 um wide, so each bump
gets a group of eight 1.9 um straps at a 2.9 um step, about 22 um wide, that runs the whole height
of the die. The groups at both ends run on to the die edge, because the partial-sum macros at the
east end are fed by the rail whose nearest bump is in the south row. The drop analysis feeds each
rail at points on the six straps inside each 16 um pad, four points along each strap. The M7
straps take about half of that layer's tracks, and signals used 10,005 um of M7 in the first full
pass (runs/r10_first_full_pass.rst).

Scan chains are stitched after placement into 16 chains of equal length (within one flop). The
flops are sorted by height into 16 bands of equal count. Each chain runs east through the lower
half of its band and back west through the upper half, so both of its ends lie at the west edge,
where `scan_in` and `scan_out` are placed. There
is one clock edge and every gated branch runs in shift, so no lockup latch is needed. The design
has no synchronizer, because no input is asynchronous, so the rule that no chain ends on a
synchronizer holds without a special case. The block is one flat level with no hardened partition inside it, so there is no flat
timing across a hierarchy to check beyond the block's own sign-off timing.
