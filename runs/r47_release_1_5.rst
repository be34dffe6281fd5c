Release 1.5 runs: clock leaves among their sinks
=================================================

The release 1.5 layout of r42 (runs/r42_release_1_5.rst) missed two clock targets on its final
database: clock pin slew 117.3 ps at SS on `u_fill.beat_data[13]` and skew 55.2 ps. The runs here
trace both to leaf buffers that the tree builder left far from their sinks, try two mends of the
clock tree stage on r42's stitched database, and build release 1.5 again with the second.

Cause
-----

`clock_report.tcl` reads the arrival of every register clock pin; the earliest and latest pins of
r42's routed extraction (7_route.spef) and of its final database with the hand-off SPEF, at SS:

.. list-table::
   :header-rows: 1

   * - database
     - earliest
     - latest
   * - routed
     - 377.4 ps, `u_fill.beat_data[79]` on `clknet_4_8__leaf__48912_`
     - 419.1 ps, `u_packer.fifo_data[36]`
   * - final
     - 377.1 ps, `spare_03_sdfh_1` and `_2` on `clknet_leaf_53_clk_regs`
     - 432.2 ps, `u_fill.beat_data[11]` on `clknet_4_8__leaf__48912_`, slew 117.1 ps

Without those two leaves the final database spans 390.6 to 422.3 ps. Both leaves were split by the
ECO (`flow/scripts/eco_clock.tcl`), which moves the half of a slow leaf's sinks farthest from its
buffer to a copy. The buffer of `clknet_4_8__leaf__48912_`, a BUFx12 at (182.9, 41.9) um, drove
five fill registers at x = 137 to 140 um, y = 60 to 68 um (62 to 72 um away) and one,
`beat_data[79]`, at (183.1, 63.5) um. The split moved three of the five and left `beat_data[11]`
and `[13]` on the original buffer with the 44 um wire. Across the stitched database's 852 register
leaves the 26 farthest-reaching had a sink 32.4 to 72.2 um from the buffer. Most were leaves of
gated branches: the builder put the eight leaf buffers `clkbuf_4_8__f__48912_` to `clkbuf_4_15__f__48912_`
at x = 182 to 198 um, y = 27 to 42 um, below the bank row, 39.6 to 72.2 um from their farthest
sinks, which stand in the bank channels at y = 60 to 75 um.

Trial r44: leaf buffers moved to the centre of their sinks
-----------------------------------------------------------

The clock tree stage (bcd8109) moved each leaf buffer whose farthest sink was over 30 um away to the
centre of its sinks' box, where that brought the farthest sink 10 um nearer. It ran on r42's
stitched database at 8 threads in a folder of its own, the clock tree and routing stages only.

.. code-block:: text

   clock tree: leaf clkbuf_4_8__f__48912_ moved from (182.8, 41.8) to (160.0, 64.3) um, farthest of 6 sinks 26.9 um, was 72.1 um
   clock tree: 27 leaf buffers moved to the centre of their sinks
   clock tree: slow corner, 7181 registers, insertion 354.2 to 378.8 ps, skew 24.5 ps
   global route: pass 1, late sink u_fill.beat_data\[79\]$_SDFFCE_PP0P_/CLK 460.7 ps
   global route: balance pass 3 on the global routing estimate, 7194 sinks, 391.6 to 446.2 ps
   global route: repaired, setup WNS -17.7 ps TNS -56.8 ps, hold WNS 2.5 ps TNS 0.0 ps

The centre (160.0, 64.3) um lies inside the bank macro `u_tilebuf.g_bank[3]` (143.3 to 160.0 um),
and the legalizer put the buffer at (140.3, 64.3) um, in the channel of five of its sinks. The wire
to the sixth, in the next channel east, runs down past the macros and back up, and on the global
routes that sink came 44 ps after the other five; the balancing then delayed the rest of the tree
towards it. The trial was stopped during detailed routing.

Trial r46: far leaves cut by channel
-------------------------------------

The clock tree stage (bfc823b) cuts the sinks of each leaf whose farthest sink is over 30 um away
into groups at every gap of over 15 um between neighbours in x (the bank channels are about 16 um
wide between macros of 16.7 um). The largest group keeps the buffer and each other group gets a
copy of it fed from the same net; each buffer goes to the centre of its group where that brings
its farthest sink 10 um nearer. Same database, threads and stages as r44:

.. code-block:: text

   clock tree: leaf clkbuf_4_8__f__48912_ at (138.3, 64.3) um, 5 of 6 sinks, farthest 5.2 um
   clock tree: leaf clkbuf_4_8__f__48912__part1 at (183.1, 63.5) um, 1 of 6 sinks, farthest 0.0 um
   clock tree: 25 leaf buffers moved to the centre of their sinks, 12 leaves split by channel
   clock tree: 574 port registers, at most 12.3 ps from the mean
   clock tree: slow corner, 7181 registers, insertion 352.9 to 377.0 ps, skew 24.1 ps
   clock tree: 1562 buffers, setup WNS 9.0 ps TNS 0.0 ps, hold WNS 3.7 ps TNS 0.0 ps
   global route: balance pass 1 on the global routing estimate, 7194 sinks, 362.8 to 402.4 ps
   global route: balance pass 3 on the global routing estimate, 7194 sinks, 378.1 to 402.6 ps
   global route: repaired, setup WNS -9.9 ps TNS -51.2 ps, hold WNS -9.1 ps TNS -38.0 ps

Of the 863 register leaves of its tree, none has a sink over 30.4 um from its buffer but one
single-sink delay cell of the balancing (52.4 um). Most of the twelve splits give one far spare
register a buffer of its own. On the global routes the tree spans 24.5 ps, against 40.7 ps for
r42, and ends 8.6 ps earlier. After the global-route repairs setup is 16.1 ps and hold 9.0 ps
worse than in r42; they are left to the routed repairs and the ECO.
