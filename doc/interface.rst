Sennar-DRP interface
====================

This page gives everything that can be seen at the ports of `sennar_drp`, fully enough to verify
the block from them. The arithmetic of a pooled byte is in :doc:`specification`.

Ports
-----

All ports are synchronous to the rising edge of `clk`. Every input but `scan_en` and `test_mode`
is registered at its pin, and every output comes straight from a register. `scan_en` acts at once
on the test input of every clock gate and the scan enable of every flop. `test_mode` is taken into
a register outside the scan chains from the fourth edge in a row that samples `rst_n` low with
`scan_en` low, so it acts on the macros from the reset in which it changes.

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
     - beat valid. `rgn_valid` may fall before its beat is taken. Only taken beats count.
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
     - scan test, holds every macro disabled from the reset in which it is set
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
     - BIST finished, 0 from reset until a BIST ends
   * - `mbist_fail`
     - out
     - 1
     - west
     - BIST found a mismatch, 0 from reset until a BIST ends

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
     - The descriptor waits with `rgn_ready` low. Regions that the engine has already taken from
       the queue, and beats in the pin slice, do not count, so more than 32 descriptors can be
       taken before `rgn_ready` falls.
   * - descriptor naming slot 10 to 15
     - The descriptor is discarded and `stat_error` is set.
   * - offset packet naming slot 10 to 15
     - The packet is discarded up to its `rgn_last` beat and `stat_error` is set.
   * - unknown packet type
     - The packet is discarded up to its `rgn_last` beat and `stat_error` is set.
   * - packet of the wrong length
     - A packet whose `rgn_last` comes early ends there. A packet whose expected last beat has
       `rgn_last` = 0 is discarded up to the next `rgn_last`. Both set `stat_error`. Offset beats
       already accepted stay written, including the beat that carries the early `rgn_last`. A
       descriptor or configuration whose expected last beat has `rgn_last` = 0 is discarded whole:
       no region is queued and no set is written.
   * - configuration with `row_stride` < ceil(W / 16) or `slice_stride` < H x `row_stride`
     - The set is not written and `stat_error` is set.
   * - AXI response SLVERR or DECERR
     - The beat's 16 bytes are taken as zero, the burst goes on, and `stat_error` is set.
   * - `rst_n` falls in cycle R
     - The ports take transfers as usual up to cycle R + 2. From R + 3, the first cycle of the
       units' reset, `rgn_ready`, `pool_valid`, `m_axi_arvalid` and `m_axi_rready` are low until
       the units leave reset. An offset beat taken up to cycle R is written unless its packet was
       waiting for its slot, in whichever cycle of the reset `test_mode` or `mbist_mode` changes.
   * - reset with bursts outstanding
     - `m_axi_aresetn` is low from R + 4 for as many cycles as `rst_n` was low, and the fabric
       port drops the responses of earlier bursts. The first region after reset sees only
       its own beats.
   * - `rgn_valid` in the first cycle after `rst_n` rises
     - The beat is held by the source, because `rgn_ready` is low until the front end leaves
       reset three cycles later. It is then accepted as usual.
   * - `pool_ready` low across the end of a region
     - `pool_valid` and the beat hold, and the packer's clock stays on until the beat is taken.

In the three cases that wait (a set in use, a slot in use, a full queue), the waiting beat stays in
the pin slice, which takes one more beat before `rgn_ready` falls.

Status
------

`stat_idle` is 1 when no region is queued or in flight, no burst is outstanding and no packet is
partly received. A burst counts as outstanding from the cycle in which it is requested on
`m_axi_arvalid` until its last R beat is taken. After any beat taken in cycle u, `stat_idle` reads
0 from u + 2, and a one-beat packet that queues no region keeps it 0 for two cycles (u + 2 and
u + 3). It reads 1 again from p + 3 after the last pooled beat is taken in cycle p, and from r + 7
after the last R beat is taken in cycle r, whichever is later.

`stat_error` is set by any error above and cleared only by reset. After the beat that shows a
packet error is taken in cycle u, with no earlier beat in the front end, `stat_error` reads 1 from
u + 2. This holds for an unknown type, a descriptor or offset packet naming slot 10 to 15, an
early or missing `rgn_last` and a short configuration. A refused configuration sets it from u + 4
after its last beat is taken in cycle u.

An R beat with SLVERR or DECERR that is taken in cycle t sets `stat_error` from t + 3 + W. W is
the number of cycles that the beat waits in the R pin slice while the beats ahead of it are held
by the bank arbiter. Every beat of the first burst after idle or reset has W = 0. In other traffic
W depends on the samples that the engine issues. It cannot be seen at the ports and can last
several passes of 196 cycles. An error has set `stat_error` by the first cycle in which `stat_idle`
reads 1 after the beat that shows it, counted from u + 2 for a beat taken at the pins in cycle u and
from t + 1 for an R beat taken in cycle t.
