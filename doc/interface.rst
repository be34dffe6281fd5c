Sennar-DRP interface
====================

This page gives everything that can be seen at the ports of `sennar_drp`, fully enough to verify
the block from them. The arithmetic of a pooled byte is in :doc:`specification`.

Ports
-----

All ports are synchronous to the rising edge of `clk`. Every input is registered at its pin and
every output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 61

   * - port
     - dir
     - width
     - edge
     - function
   * - `clk`
     - in
     - 1
     - west
     - clock, 938 ps (10 ns in scan shift)
   * - `rst_n`
     - in
     - 1
     - west
     - synchronous reset, active low, at least 5 cycles
   * - `rgn_data`
     - in
     - 64
     - west
     - region stream beat
   * - `rgn_valid`
     - in
     - 1
     - west
     - beat valid
   * - `rgn_last`
     - in
     - 1
     - west
     - last beat of a packet
   * - `rgn_ready`
     - out
     - 1
     - west
     - beat accepted when `rgn_valid` and `rgn_ready` are both 1
   * - `pool_data`
     - out
     - 128
     - east
     - pooled beat, two bins of 8 channels
   * - `pool_valid`
     - out
     - 1
     - east
     - beat valid
   * - `pool_last`
     - out
     - 1
     - east
     - last beat of a region
   * - `pool_ready`
     - in
     - 1
     - east
     - beat taken when `pool_valid` and `pool_ready` are both 1
   * - `m_axi_araddr`
     - out
     - 40
     - south
     - burst address, 128-byte aligned
   * - `m_axi_arlen`
     - out
     - 8
     - south
     - constant 7 (8 beats)
   * - `m_axi_arsize`
     - out
     - 3
     - south
     - constant 4 (16 bytes)
   * - `m_axi_arburst`
     - out
     - 2
     - south
     - constant 1 (INCR)
   * - `m_axi_arvalid`
     - out
     - 1
     - south
     - address valid
   * - `m_axi_arready`
     - in
     - 1
     - south
     - address accepted
   * - `m_axi_rdata`
     - in
     - 128
     - south
     - read data
   * - `m_axi_rresp`
     - in
     - 2
     - south
     - read response (OKAY or EXOKAY good, SLVERR or DECERR an error)
   * - `m_axi_rlast`
     - in
     - 1
     - south
     - last beat of a burst
   * - `m_axi_rvalid`
     - in
     - 1
     - south
     - read data valid
   * - `m_axi_rready`
     - out
     - 1
     - south
     - read data accepted
   * - `m_axi_aresetn`
     - out
     - 1
     - south
     - reset of the fabric port, active low
   * - `stat_idle`
     - out
     - 1
     - west
     - no region queued or in flight, no burst outstanding, no packet partly received
   * - `stat_error`
     - out
     - 1
     - west
     - a packet or response error was seen since reset
   * - `scan_en`
     - in
     - 1
     - west
     - scan shift enable, test input of every clock gate
   * - `test_mode`
     - in
     - 1
     - west
     - scan test, holds every macro disabled
   * - `scan_in`
     - in
     - 16
     - west
     - scan chain inputs
   * - `scan_out`
     - out
     - 16
     - west
     - scan chain outputs (0 in the RTL, chains are stitched after placement)
   * - `mbist_mode`
     - in
     - 1
     - west
     - memory BIST mode, changed only in reset
   * - `mbist_start`
     - in
     - 1
     - west
     - a rising edge starts the BIST
   * - `mbist_done`
     - out
     - 1
     - west
     - BIST finished
   * - `mbist_fail`
     - out
     - 1
     - west
     - BIST found a mismatch

The AXI port has no write channels and uses one ID, so it has no ID signals. Bursts are in order.

Region stream packets
---------------------

A packet is one or more 64-bit beats, the last with `rgn_last` = 1. Bits 63:60 of the first beat
give its type. Reserved bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - type
     - beats
     - content
   * - 1
     - 1
     - region descriptor in bits 45:0
   * - 2
     - 26
     - offsets: slot in bits 3:0 of the first beat, then 25 data beats
   * - 3
     - 3
     - configuration: set in bit 0 of the first beat, then two data beats
   * - 4
     - 1
     - status clear (release 1.3): clears `stat_error`, bits 59:0 reserved

Region descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - `x0`
     - box left edge, unsigned, 1/16 pixel
   * - 23:12
     - `y0`
     - box top edge, unsigned, 1/16 pixel
   * - 31:24
     - `bin_w`
     - bin width, unsigned, 1/16 pixel
   * - 39:32
     - `bin_h`
     - bin height, unsigned, 1/16 pixel
   * - 43:40
     - `slot`
     - offset slot, 0 to 9
   * - 44
     - `set`
     - configuration set
   * - 45
     - reserved
     - stored in the queue and ignored

Offsets
~~~~~~~

Data beat k (0 to 24) holds bins 2k and 2k + 1. Bits 15:0 are `dx` and bits 31:16 are `dy` of
bin 2k, bits 47:32 and 63:48 those of bin 2k + 1. The upper half of beat 24 is ignored, because
there is no bin 49. Offsets are signed 16-bit fractions of the box size in units of 2^-15.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - format
   * - 1
     - 32:0
     - `base`
     - map base address bits 39:7
   * - 1
     - 44:33
     - `row_stride`
     - units of 128 bytes
   * - 1
     - 49:45
     - `slices`
     - slices per region minus 1 (1 to 32 slices, 8 channels each)
   * - 1
     - 54:50
     - `shift`
     - requantization shift, 0 to 31
   * - 2
     - 19:0
     - `slice_stride`
     - units of 128 bytes
   * - 2
     - 27:20
     - `width`
     - map width W minus 1 (1 to 256 pixels)
   * - 2
     - 35:28
     - `height`
     - map height H minus 1 (1 to 256 pixels)
   * - 2
     - 51:36
     - `scale`
     - requantization scale, unsigned

A set takes all its fields when the packet's third beat is accepted. After reset both sets are
zero.

Status clear
~~~~~~~~~~~~

Release 1.3 adds the status clear, so that you can clear `stat_error` without a reset and keep
the regions that are queued. The packet is one beat with `rgn_last` = 1. `rgn_ready` behaves for
it as for the first beat of an unknown type, and no queue, set, slot or region is changed by it.

A clear taken at the pins in cycle u acts when the front end's decoder takes it. If no earlier
beat is still in the front end, `stat_error` reads 0 from cycle u + 2. Behind earlier beats the
clear acts later:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - clear taken in cycle u
     - `stat_error` is 0 from cycle
   * - no earlier beat in the front end (for example after `stat_idle` has read 1, with
       nothing sent since)
     - u + 2
   * - right behind the last beat of a configuration packet
     - u + 4
   * - behind a beat that waits with `rgn_ready` low (queue full, set or slot in use)
     - two cycles after the decoder takes the waiting beat, and at the latest in the cycle in
       which the second beat after the clear is taken at the pins

An error found in the cycle in which the clear acts leaves the flag set, and so does every error
found later. A type 4 packet whose first beat has `rgn_last` = 0 has the wrong length and clears
nothing.

Pooled stream
-------------

Each region gives 25 beats per slice in slice order. In a slice, beat k (0 to 23) carries bin 2k
in bits 63:0 and bin 2k + 1 in bits 127:64, and beat 24 carries bin 48 in bits 63:0 and zero in
bits 127:64. In a bin, byte c is channel 8s + c of slice s. `pool_last` is 1 on beat 24 of the
region's last slice and 0 on every other beat. Regions leave in the order their descriptors
arrived.

AXI read requests
-----------------

Each tile row is one burst of 8 beats of 16 bytes at the address given in :doc:`specification`.
The tiles of a region and slice are requested in work-item order and rows in row order. At most
64 bursts are outstanding. `m_axi_arvalid` is low while `m_axi_aresetn` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - sample tap and fill beat on one bank
     - The sample is granted. The beat stays in the beat register and `m_axi_rready` stays low
       until a cycle in which no enabled tap uses either of its banks. Data is never lost and the
       order of beats is kept.
   * - touch and packer on the partial-sum read port
     - They never meet. The packer takes finished bins from stage W and never reads the macros.
       Only sample 0 of groups 1 and later reads them.
   * - first touch against a bin that the packer has not taken
     - They never meet on storage. A finished bin is copied into the packer's FIFO, and a first
       touch of the next slice either starts from zero in the bypass register or overwrites the
       macro word. The sequencer issues sample 0 of a bin in a last group only when the packer has
       a free FIFO entry (credit).
   * - partial-sum write and read of one bin
     - The read (sample 0 of group g) comes 196 samples after the write (sample 3 of group g - 1),
       so the order is always write then read.
   * - configuration packet for a set in use
     - The packet waits with `rgn_ready` low until the last region naming that set has sent its
       last beat. Packets behind it wait too. Queued regions keep the old values.
   * - offset packet for a slot in use
     - The packet waits with `rgn_ready` low until no queued or running region names the slot.
   * - region descriptor with the queue full (32 entries)
     - The descriptor waits with `rgn_ready` low.
   * - descriptor naming slot 10 to 15
     - The descriptor is discarded and `stat_error` is set.
   * - offset packet naming slot 10 to 15
     - The packet is discarded up to its `rgn_last` beat and `stat_error` is set.
   * - unknown packet type
     - The packet is discarded up to its `rgn_last` beat and `stat_error` is set.
   * - status clear whose first beat has `rgn_last` = 0
     - The packet is discarded up to its `rgn_last` beat and `stat_error` is set. Nothing is
       cleared.
   * - packet or AXI error in the cycle in which a clear acts
     - The error wins and `stat_error` stays 1.
   * - packet of the wrong length
     - A packet whose `rgn_last` comes early ends there. A packet whose expected last beat has
       `rgn_last` = 0 is discarded up to the next `rgn_last`. Both set `stat_error`. Offset beats
       already accepted stay written, including the beat that carries the early `rgn_last`. A configuration set is written only by a whole packet.
   * - configuration with `row_stride` < ceil(W / 16) or `slice_stride` < H x `row_stride`
     - The set is not written and `stat_error` is set.
   * - AXI response SLVERR or DECERR
     - The beat's 16 bytes are taken as zero, the burst goes on, and `stat_error` is set.
   * - reset with bursts outstanding
     - `m_axi_arvalid` falls with the reset tree, `m_axi_aresetn` is low as long as the fill
       engine is in reset, and the fabric port drops the responses of earlier bursts. The first
       region after reset sees only its own beats.
   * - `rgn_valid` in the first cycle after `rst_n` rises
     - The beat is held by the source, because `rgn_ready` is low until the front end leaves
       reset three cycles later. It is then accepted as usual.
   * - `pool_ready` low across the end of a region
     - `pool_valid` and the beat hold, and the packer's clock stays on until the beat is taken.

Status
------

`stat_idle` is 1 when no region is queued or in flight, no burst is outstanding and no packet is
partly received, one cycle after that holds. `stat_error` is set by any error above. It is
cleared by reset and, from release 1.3, by a status clear.

AXI errors around a clear
~~~~~~~~~~~~~~~~~~~~~~~~~

An R beat with SLVERR or DECERR that is taken at the pins in cycle t sets `stat_error` from
cycle t + 3 + W. W is the number of cycles that the beat waits in the R pin slice while the beats
ahead of it are held by the bank arbiter. Every beat of the first burst after idle or reset has
W = 0. In other traffic W depends on the samples that the engine issues. It cannot be seen at
the ports and can reach a few hundred cycles (275 in the runs of the release 1.3 testbench).

For a clear taken in cycle u with no earlier beat in the front end, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - error beat taken in cycle t
     - `stat_error`
   * - t <= u - 2 - W
     - cleared, 0 from u + 2
   * - t = u - 1 - W
     - stays 1, because the error and the clear meet in cycle u + 1
   * - t >= u - W
     - 0 from u + 2, and 1 again from t + 3 + W

For the first burst after idle this is exact: a beat taken up to u - 2 is cleared, one taken in
u - 1 keeps the flag set, and one taken from u on sets it again at t + 3. In other traffic two
bounds hold at the ports. An error beat taken from cycle u - 1 on always leaves the flag set. An
error beat taken before a cycle in which `stat_idle` reads 1 has already set the flag by that
cycle, so a clear taken while `stat_idle` is 1 clears it. Between these bounds the order is not
defined, and a driver that must know whether its clear removed an error should send the clear
while `stat_idle` is 1.
