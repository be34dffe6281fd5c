Coarse gates and their enable flops
===================================

`make cts` on the stitched database (`build/flow/5_stitch.odb`, commit fa42957). The stage now
finds the centre of the 7,092 register clock pins, moves the five coarse gates of `u_clkctrl`
together with their enable flops and the inverters between them to that point, and legalizes
before `clock_tree_synthesis`.

.. code-block:: text

   clock tree: root point (162.6, 32.1) um over 7092 registers
   clock tree: u_clkctrl.u_gate_lanes.u_cell and 2 enable cells at the root point
   clock tree: slow corner, 7092 registers, insertion 508.9 to 622.5 ps, skew 113.5 ps
   clock tree: fast corner, 7092 registers, insertion 288.5 to 372.5 ps, skew 84.0 ps
   clock tree: 1136 buffers, setup WNS -23.5 ps TNS -103.4 ps, hold WNS 2.5 ps TNS 0.0 ps

Before the move the lanes gate sat at (230.4, 32.9) um and its enable flop 100 um away, behind an
INVx1 that took 126 ps. Now the enable path is a few microns long.

The insertion delay did not change. Reading the clock paths of the earliest and latest registers
shows why: the coarse gates were never the cause. Every gated register sits below two gates, a
coarse gate and a fine gate from synthesis, and the builder gives each gate's output net its own
tree of two or three levels. The ungated registers and the SRAM clock buffers are then balanced
against that depth with delay buffers (99 in this tree, 5 ahead of each coarse gate and up to 17
ahead of the ungated registers). The port wire from the west pin to the root buffer adds 57 ps.

.. code-block:: text

   57.31   57.31 ^ clk (in)
   47.43  104.74 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   ...    five delay buffers
   48.69  347.91 ^ u_clkctrl.u_gate_tilebuf.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   ...    tree of clk_tilebuf, fine gate, tree of the fine gate
   34.63  581.13 ^ clkbuf_3_3_0__48897_/Y (BUFx12_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, slow (ps)
     - skew, slow (ps)
     - setup WNS after repair (ps)
     - hold WNS after repair (ps)
   * - r07, gates where the placer left them
     - 509 to 622
     - 113
     - -30.4
     - +3.6
   * - this run, gates at the root point
     - 509 to 622
     - 114
     - -23.5
     - +2.5

