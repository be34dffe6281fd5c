Clock findings of release 1.2 (r33)
===================================

Two findings on the clock tree of release 1.2, taken from r33's databases (commit b8a411c, 8 threads).
Arrivals are at SS on `final.odb` with the hand-off SPEF and `constraints/func.sdc`, as
`scripts/clock_report.tcl` reads them, and they give the same 392.5 to 439.0 ps as r33's clock
report. Power is at TT on r33's full-load activity with the netlist, SPEF and Liberty of
`scripts/power/run.sh`, which gives the same 8.29 mW clock network, and r31's (release 1.1) was
measured the same way. Neither finding can be mended by a metal-only change, so each ends with what
the next base-layer release would change.

Latest clock pins at SS
-----------------------

The three latest pins of the tree are `u_psum.m2_tag[11]`, `u_psum.a_tag[11]` and
`u_psum.bin_tag[11]` (438.95 to 439.00 ps). They sit at x = 86.9 to 87.9 um in `5_place.odb` and
in `final.odb`. The 1,846 registers behind the partial-sum coarse gate have a median x of 304.5 um
in `5_place.odb`, and 96% of them lie east of x = 270 um.

Cause
~~~~~

Bit 11 of the tag is the configuration set of a bin. The tile buffer and the partial-sum unit only
pass it down their pipelines, and the packer uses it to pick the scale and shift of the bin. Its
registers form a chain of single inverter hops with no other load:

.. list-table:: Tag bit 11 in `final.odb`
   :header-rows: 1

   * - register
     - x, y (um)
     - routed wire into its D (um)
   * - `u_sequencer.issue_tag[11]`
     - 107.8, 29.8
     - 3.7 (one hold buffer)
   * - `u_tilebuf.r_tag[11]`
     - 95.5, 28.2
     - 32.3
   * - `u_tilebuf.x_tag[11]`
     - 88.5, 27.4
     - 10.4
   * - `u_tilebuf.lane_tag[11]`
     - 88.3, 26.9
     - 8.7
   * - `u_psum.m2_tag[11]`
     - 87.9, 26.6
     - 4.1 (two hold buffers)
   * - `u_psum.a_tag[11]`
     - 87.3, 26.3
     - 8.7
   * - `u_psum.bin_tag[11]`
     - 86.9, 26.1
     - 2.0

`bin_tag[11]` drives, through an inverter and three BUFx2, the select of 21 muxes (an AND2 and an
AOI21 each, at x = 46.9 to 56.3 um), and `u_packer.held_info[3]` at x = 261.9 um. Each mux picks
between two registers of `u_frontend.config_scale` or `u_frontend.config_shift` (42 registers at
x = 45.3 to 56.0 um), and its output runs 209.6 to 232.8 um (mean 218.2 um, through a BUFx2 and a
BUFx3) to the held scale and shift registers of the packer at x = 261.5 to 276.8 um. The muxes
sit at the configuration registers because each has two inputs there and one output, and moving
them east would double the long wire.

The data of the chain therefore pulls every one of its registers towards a line from the sequencer
(x = 108 um) to the muxes (x = 50 um). Their only pull towards the partial-sum unit is the clock
pin, one of 483 on `clk_psum` at placement (298.2 um half-perimeter), and the placer put them where
their data nets are shortest.

The tree builder then gave the three registers a leaf of their own at (86.9, 26.6) um, fed over
155.9 um of routed wire (35.9 fF) from a BUFx16f at (231.9, 32.3) um:

.. code-block:: text

   clkbuf_2_2_0_clk_psum_regs    BUFx12  (259.2, 18.5)  out 311.4 ps
   clkdelay_939                  BUFx2   (231.5, 32.0)  in 316.3, out 339.2 ps   (routing stage, pass 1)
   wire8027                      BUFx16f (231.9, 32.3)  in 339.3, out 359.2 ps
   clkbuf_leaf_47_clk_psum_regs  BUFx8   (86.9, 26.6)   in 402.4, out 438.9 ps
   u_psum.bin_tag[11]/CLK                               439.0 ps

The long wire takes 43.2 ps, and its slow edge makes the leaf buffer take 36.5 ps, against 20.3 ps
for the leaf of the neighbouring tag bits (`clkbuf_leaf_48_clk_psum_regs`, `m2_tag[10]` at
413.5 ps). The routing stage's first balancing pass put `clkdelay_939` (22.9 ps) above this branch,
so its global-route estimate read the branch at 419.4 ps or earlier against a target of 440.4 ps.
Without that cell the three pins would arrive at 416.1 ps, still the latest of the tree by 6.8 ps.

Next base-layer release
~~~~~~~~~~~~~~~~~~~~~~~

Move the three registers to their clock branch in the placement stage, after the timing-driven
global placement and before the repairs. A register more than 150 um from the median x of the
register pins behind its coarse gate is placed beside the nearest register of that gate. In r33's
placement this finds these three registers and no other. The next, `m2_tag[10]` at x = 190 um, lies
114 um from the partial-sum median, and no register of another gate lies more than 96 um from its
own.

Beside the other tag bits at x = 190 um, the hop from `lane_tag[11]` and the select of the muxes
each grow by about 100 um. Both have room at SS: 557.9 ps of setup slack at
`m2_tag[11]/D`, and 334.8 ps on the worst path from `bin_tag[11]` (to `u_packer.held_scale[8]`).
With the three pins on a leaf like their neighbours', the latest pin of r33 would be
`u_tilebuf.lane_pixel[70]` at 432.1 ps, so the insertion at SS would read 432.1 ps and the skew
39.6 ps, the other arrivals being equal.

Delay cells of the routing stage
--------------------------------

The clock network draws 8.29 mW at full load in release 1.2 against 7.53 mW in release 1.1.

.. list-table:: Clock network at full load, TT
   :header-rows: 1

   * - cells
     - r31 (mW)
     - r33 (mW)
     - change (mW)
   * - buffers and gates of the tree (1,129 in r31, 1,161 in r33)
     - 6.421
     - 6.650
     - +0.229
   * - delay cells of the tree stage (703, 727)
     - 1.112
     - 1.119
     - +0.007
   * - delay cells of the routing stage (0, 439)
     - 0
     - 0.520
     - +0.520
   * - clock network
     - 7.533
     - 8.288
     - +0.756

The routing stage's BUFx2 cells draw 1.18 uW each (internal 0.374 mW, switching 0.142 mW in all).
The rest of the rise comes from 15 more leaf buffers on the ungated tree, which carries the spare
registers (64 leaves against 49, 10 of which clock only spare registers, +0.117 mW), 8 more BUFx12
(+0.049 mW), the ECO's clock leaf split (9 cells against 3, +0.036 mW), three more SRAM clock
buffers (+0.015 mW) and the buffers on long tree nets (+0.012 mW).

Where the cells sit
~~~~~~~~~~~~~~~~~~~

The 439 cells form 434 chains, 429 of one cell and 5 of two, each within 2.7 um of the tree cell
that it delays (0.6 um on average). Each adds 19.2 ps on average at SS (15.6 to 25.7 ps).

.. list-table:: Routing-stage delay cells by x
   :header-rows: 1

   * - x (um)
     - 0 to 40
     - 40 to 80
     - 80 to 120
     - 120 to 160
     - 160 to 200
     - 200 to 240
     - 240 to 280
     - 280 to 324
   * - cells
     - 30
     - 71
     - 51
     - 61
     - 68
     - 18
     - 31
     - 109

Of the chains, 191 sit ahead of delay cells of the tree stage and lengthen them, 152 ahead of BUFx12
buffers of the tree, 78 ahead of leaf buffers, 10 ahead of fine clock gates and 3 ahead of BUFx16f
buffers on long nets. One (`clkdelay_842`, 22.6 ps) sits ahead of the sequencer and fill coarse gate
and delays all of its 1,468 pins.

The cells delay almost the whole tree. Only 204 pins have none on their path, all of them behind
the partial-sum gate (402.2 to 408.5 ps). The other 6,979 of the 7,183 pins get 32.8 ps on average
(at most 58.3 ps), and the mean insertion at SS rises from 382.6 to 414.5 ps. Taken out on the same
extraction, the cells would leave the pins at 356.2 to 416.1 ps, a spread of 59.9 ps against the
50 ps target, so they bought 13.4 ps of skew for 31.8 ps of mean insertion.

.. list-table:: By coarse gate, arrivals at SS without and with the routing-stage cells
   :header-rows: 1

   * - gate
     - clock pins
     - cells below
     - pins delayed
     - mean delay (ps)
     - without (ps)
     - with (ps)
   * - coordgen
     - 1,387
     - 66
     - 1,387
     - 35.2
     - 360.5 to 385.6
     - 394.6 to 418.0
   * - lanes
     - 696
     - 25
     - 696
     - 30.0
     - 375.8 to 402.0
     - 409.2 to 429.1
   * - psum
     - 1,849
     - 131
     - 1,645
     - 22.5
     - 377.2 to 416.1
     - 402.2 to 439.0
   * - seqfill
     - 1,468
     - 83
     - 1,468
     - 34.7
     - 361.3 to 409.3
     - 399.4 to 431.9
   * - tilebuf
     - 962
     - 79
     - 962
     - 35.2
     - 368.2 to 401.9
     - 411.9 to 432.1
   * - ungated
     - 821
     - 55
     - 821
     - 39.8
     - 356.2 to 383.4
     - 392.5 to 425.8

The stage delays every branch up to the latest arrival on its estimate, and a few pins set that
target. In the first pass four partial-sum tag registers at x = 190 um set it at 440.4 ps, 13.1 ps
above the next pin, and 240 cells were added against it. After the first pass's incremental route
the same registers read at least 26 ps earlier, and the second pass gave them a delay cell of their
own (`clkdelay_1077`), but cells once added are never taken out:

.. code-block:: text

   global route: pass 1, late sink u_psum.m2_tag\[10\]$_DFF_P_/CLK 440.4 ps
   global route: pass 1, late sink u_packer.product_carry\[79\]$_DFF_P_/CLK 427.3 ps
   global route: balance pass 1 on the global routing estimate, 7183 sinks, 380.7 to 440.4 ps
   global route: 240 delay buffers added
   global route: balance pass 2 on the global routing estimate, 7183 sinks, 404.4 to 435.2 ps
   global route: 190 delay buffers added

Next base-layer release
~~~~~~~~~~~~~~~~~~~~~~~

Bring the late end of the tree down at the tree stage instead of raising the rest at the routing
stage. The tree stage would time its trunks on a global route, as the routing stage does now, and
buffer or size the long trunk nets of the late branches until the late end meets the rest. The
routing stage would then only trim what its own estimate finds.

Without the routing-stage cells, and with the three tag registers at their branch, 775 pins arrive
after 400 ps. 735 of them are behind the partial-sum gate (median 398.0 ps), and 40 sit on 7 leaves
of the fill, tile-buffer and lane branches, three of which are the ECO's split leaves. The
partial-sum trunk reaches its gate at 152.1 ps, 25.5 ps of it on one net of 120.3 um with four
loads from `clkbuf_1_1_0_clk`. That is the kind of long trunk net that the placement estimate reads
short (runs/r32_clock_balance.rst).

The saving is estimated by applying the routing stage's own rule again to r33's extracted arrivals
with the 439 cells taken out. Each branch gets floor((target - latest) / 21 ps) cells, each adding
the measured 19.2 ps, in up to three passes. On the tree as built the rule asks for 373 cells where
the stage added 439 on its estimate, so the figures below hold to about a fifth.

.. list-table:: Routing-stage cells by the same rule on r33's arrivals (estimate)
   :header-rows: 1

   * - case
     - latest pin (ps)
     - cells
     - pins after balancing (ps)
     - power (mW)
   * - as built
     - 416.0
     - 373
     - 390.6 to 416.0
     - 0.44
   * - the three tag registers at their branch's 399.9 ps
     - 409.2
     - 214
     - 384.9 to 409.2
     - 0.25
   * - also no pin after 400 ps (partial-sum trunk about 10 ps faster)
     - 400.0
     - 164 to 207
     - 373.9 to 400.0
     - 0.19 to 0.24

The power column counts 1.18 uW a cell. Against the model's own 373 cells, moving the three
registers saves about 0.19 mW, and trimming the late end saves 0.20 to 0.25 mW. Scaled to the 439
cells that r33 carries, that is 0.22 and 0.23 to 0.29 mW of the 0.52 mW. A faster trunk costs little
beside this, since a BUFx12 of the tree draws 4.0 uW.

Not checked
-----------

Nothing here was rebuilt. The moved registers, the faster trunk and their effect on setup, hold and
the ECO are estimates on r33's arrivals. Hold at FF was not timed for the longer tag hops, which
only gain data delay. The rule's count is a model of the routing stage on the extraction and not
on its global-route estimate.
