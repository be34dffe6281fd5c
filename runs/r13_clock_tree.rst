Clock tree balanced on the timer's arrivals
===========================================

The tree of r12 had 497 to 683 ps of insertion and 162 to 186 ps of skew at the slow corner. Sign-off
read 180 ps of skew on the routed database, and the same spread showed up as 55 failing setup
endpoints on the region inputs, hold buffers on the port paths and 8 port registers up to 67 ps
ahead of the mean arrival. This record finds the cause, describes the tree that
`flow/scripts/cts.tcl` now builds, and gives its figures on the 4:1 outline (`build/c4`).

Cause
-----

The clock paths of `build/dev3/6_cts.odb` at the slow corner (placement parasitics, clock wires
on M5) show three faults. The builder balanced the ungated registers against the doubly gated
branches with a chain of 15 delay buffers at the root, and its delay model left those registers
the latest of all, 180 ps after the earliest:

.. code-block:: text

     1   11.39   53.40   25.45  963.45 ^ clk (in)
     2   10.39   17.70   21.33  984.78 ^ wire8786/Y (BUFx12f_ASAP7_75t_SL)
     1    2.02   11.37   25.14 1009.92 ^ delaybuf_83_clk/Y (BUFx12_ASAP7_75t_L)
   ... 13 more delay buffers of about 22 ps ...
     1    2.65   11.92   22.18 1316.12 ^ delaybuf_97_clk/Y (BUFx12_ASAP7_75t_L)
    ... 4 tree levels ...
                 58.35   10.73 1580.52 ^ u_clkctrl.enabled_tilebuf$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)

Each coarse gate was an ICGx1, which took 92 ps and left a 127 ps slew into its tree:

.. code-block:: text

     2    8.17  127.18   91.89  266.18 ^ u_clkctrl.u_gate_seqfill.u_cell/GCLK (ICGx1_ASAP7_75t_R)

And every coarse gate sat behind a leaf buffer of the root tree, so the gated registers, 94% of
the total, carried a root tree of four levels before their two gates.

Tree
----

`flow/scripts/cts.tcl` keeps the builder for the tree below each gate and changes the rest:

1. The coarse gates and their enable flops move to the centre of each gate's sinks, as before
   (r08).
2. The coarse gates become ICGx4 and fine gates with more than 24 sinks ICGx2 (57 gates in all).
3. The builder runs as before, with the SRAM clock pins taken off and hung on the register tree
   after it, each on a buffer of its own (r07).
4. Each coarse gate is fed from the net above its leaf buffer.
5. The builder's delay buffers are removed (79 in this run).
6. The tree is balanced on the timer's arrivals at every register and SRAM clock pin, at the slow
   corner. Walking down from the root, a branch whose latest sink is one buffer delay (24 ps) or
   more ahead of the latest sink of the whole tree gets a chain of BUFx12 ahead of all its loads,
   and sinks hung on a net beside deeper branches get a chain of their own. Three passes with
   legalization between them, and the third added none.

The port registers are then measured against the mean arrival at both corners. The step that moved
late port registers up one level is gone, since the balanced tree holds every register within the
port-skew bar.

Trials at the tree stage
------------------------

Each trial ran the stage's steps up to the balancing on the stitched database, without the timing
repair that follows, and measured all 7,105 clock pins (7,092 registers and 13 SRAM pins) on
placement parasitics. The first two columns are from the old outline's database, the rest from
`build/c4/5_stitch.odb`.

.. list-table:: Insertion and skew (ps), slow and fast corner
   :header-rows: 1

   * - trial
     - insertion, slow
     - skew, slow
     - skew, fast
     - buffers added
   * - builder as in r12
     - 497 to 659
     - 162
     - 126
     - 98 delay buffers
   * - ICGx4 and ICGx2 gates, builder's balancing
     - 422 to 555
     - 133
     - 96
     - 79 delay buffers
   * - gates sized, own balancing
     - 479 to 505
     - 26
     - 36
     - 578
   * - gates sized, fed one level up, own balancing (committed)
     - 433 to 460
     - 27
     - 37
     - 426
   * - gates sized, fed two levels up, own balancing
     - 439 to 465
     - 26
     - 30
     - 482

Feeding the gates two levels up made their wires longer than the buffer that it saved, so one level
was kept. The first version of the balancing missed the sinks whose names carry escaped brackets
and padded branches that already held the latest sink, which pushed the insertion up by 20 ps a
pass. The committed version keys each sink by its database pin.

Insertion
---------

The latest sinks lie below both gating levels. On the committed tree their clock path at the slow
corner is built from these steps:

.. list-table:: Levels of the latest branch, slow corner
   :header-rows: 1

   * - step
     - delay (ps)
   * - clock port and the buffer on its wire
     - 50 to 55
   * - two root levels to the coarse gate
     - 80 to 90
   * - coarse gate, ICGx4
     - 50 to 65
   * - three levels below the coarse gate
     - 95 to 110
   * - fine gate, ICGx2
     - 30 to 35
   * - two levels below the fine gate
     - 65 to 75
   * - total
     - 370 to 430

The project's target of 450 ps at the slow corner leaves 20 to 80 ps for the wires of a 324 um
block and the legalizer's moves. The stage measured 433 to 460 ps, so the latest branch is 10 ps
over the target on placement parasitics. That is the two gating levels' cost: each adds a gate and
two or three levels of tree below it.

Stage result
------------

.. code-block:: text

   clock tree: 57 clock gates upsized
   clock tree: 79 delay buffers of the builder removed
   clock tree: balance pass 1, 7105 sinks, 240.8 to 459.9 ps before, 306 delay buffers added
   clock tree: balance pass 2, 7105 sinks, 422.5 to 460.2 ps before, 120 delay buffers added
   clock tree: balance pass 3, 7105 sinks, 432.8 to 460.3 ps before, 0 delay buffers added
   clock tree: 574 port registers, at most 20.3 ps from the mean
   clock tree: slow corner, 7092 registers, insertion 432.8 to 460.3 ps, skew 27.5 ps
   clock tree: fast corner, 7092 registers, insertion 250.1 to 286.8 ps, skew 36.8 ps
   clock tree: 1477 buffers, setup WNS 8.5 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps

.. list-table:: Tree stage, r12 against this run
   :header-rows: 1

   * - figure
     - r12 (`build/dev3`)
     - this run (`build/c4`)
   * - insertion, slow
     - 497 to 683 ps
     - 433 to 460 ps
   * - skew, slow / fast
     - 186 / 146 ps
     - 28 / 37 ps
   * - port registers from the mean
     - 8 moved up, up to 67 ps at sign-off
     - at most 20.3 ps
   * - clock buffers
     - 1,131
     - 1,477
   * - hold buffers after the stage
     - 8,630
     - 5,853
   * - setup / hold WNS
     - -54.2 / +2.5 ps
     - +8.5 / +9.5 ps

Of the 5,853 hold buffers, 3,694 sit on scan paths (flop output straight to the next flop's scan
input), where the 5% derates on the unshared part of two branches exceed the clock-to-output delay.
The chains are stitched by location, not by clock branch.

Routed figures
--------------

`scripts/clock_report.tcl` (`make clock-report`) on the signed-off database of r16 and its hand-off
SPEF, one corner a session, over every register and SRAM clock pin:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - worst clock pin slew (ps)
   * - SS
     - 427.2 to 484.7
     - 451.5
     - 57.5
     -
   * - TT
     - 312.7 to 365.9
     - 333.5
     - 53.2
     - 54.9
   * - FF
     - 249.7 to 298.5
     - 267.9
     -  48.8
     -

Skew, the clock pin slew at TT and the slew on the tree at SS (136.6 ps, against 320 ps) meet the
project's targets, and sign-off's clocks check passes (skew 57.4 ps, port registers within 23.4 ps of
the mean). The insertion misses the project's 450 ps at SS by 35 ps, and the script fails on it:

.. code-block:: text

   ok   skew at the slow corner: 57.5 ps, at most 60.0 ps
   MISS insertion at the slow corner: 484.7 ps, at most 450.0 ps
   ok   slew on the tree at the slow corner: 136.6 ps, at most 320.0 ps
   ok   clock pin slew at the typical corner: 54.9 ps, at most 60.0 ps

The latest pin is bank 0's SRAM clock. Its path at SS (late arrival):

.. code-block:: text

     1   12.02   58.31   30.30   30.30 ^ clk (in)
     2   19.91   27.61   25.34   55.64 ^ wire8024/Y (BUFx12f_ASAP7_75t_SL)
     2   15.99   28.17   51.37  107.00 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
     3   24.20   36.41   44.86  151.86 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
     2   21.02   44.48   58.90  210.76 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
     2    4.93   26.93   49.01  259.77 ^ u_clkctrl.u_gate_tilebuf.u_cell/GCLK (ICGx4_ASAP7_75t_R)
     1    1.35   11.06   28.98  288.75 ^ clkbuf_regs_1_clk/Y (BUFx12_ASAP7_75t_L)
     2   16.01   27.86   30.50  319.25 ^ clkbuf_0_clk_tilebuf_regs/Y (BUFx12_ASAP7_75t_L)
     4   18.93   31.62   44.18  363.43 ^ clkbuf_1_0_0_clk_tilebuf_regs/Y (BUFx12_ASAP7_75t_L)
     8   32.68   39.15   44.92  408.35 ^ clkbuf_3_0_0_clk_tilebuf_regs/Y (BUFx12_ASAP7_75t_L)
     1   25.18   51.91  104.20  512.55 ^ clkbuf_macro_5/Y (BUFx8_ASAP7_75t_L)
                 39.23    2.61  515.16 ^ u_tilebuf.g_bank[0].u_bank.u_macro/clk (fakeram_256x64)

Two faults show in it. The tile-buffer coarse gate still sits behind a leaf buffer of the root tree:
the stage moved its feed above `delaybuf_32_clk`, a delay buffer of the builder, and the balancing
removed that buffer next, which put the gate back on its leaf. The lanes' gate was moved the same
way. And bank 0's clock buffer is fed from a tree net 70 um away, so its input slew and its 104 ps
set the latest arrival, to which the balancing pads every other branch. Lifting the gates after the
delay buffers are removed, and feeding each SRAM buffer from a net of its own bank's branch, are the
next changes. The insertion stays open in signoff/pending under the project's key `clock_insertion`.
