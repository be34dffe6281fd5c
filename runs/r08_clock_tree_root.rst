Coarse gates and their enable flops
===================================

The plan puts the five coarse gates of `u_clkctrl` near the clock root with their enable flops
beside them. Three arrangements were built by `flow/scripts/cts.tcl` on the same stitched
database (`build/flow/5_stitch.odb` of commit fa42957), each followed by the stage's setup and
hold repair.

First, the enable flops and the inverters behind them were moved to the centre of the 7,092
register clock pins, (162.6, 32.1) um, together with the gates. The tree builder then moved every
gate back to the centre of its own sinks, which the log showed by the gate positions after
`clock_tree_synthesis`, so each enable flop ended up 30 to 90 um from its gate.

.. code-block:: text

   AT before_cts u_clkctrl.u_gate_lanes.u_cell 162.54 32.4 PLACED
   AT after_cts u_clkctrl.u_gate_lanes.u_cell 230.353 33.339 PLACED

Second, the gates were held at the root point (placement status FIRM) while the tree was built.
Each gated branch then needed a tree from the centre of the block across its whole unit, the
insertion rose by about 80 ps, and hold repair stopped at -27 ps.

.. code-block:: text

   clock tree: slow corner, 7092 registers, insertion 585.2 to 705.4 ps, skew 120.2 ps
   clock tree: 1150 buffers, setup WNS -63.8 ps TNS -1150.8 ps, hold WNS -27.2 ps TNS -178.0 ps

Third, each gate with its enable flop is moved to the centre of the gate's own sinks before the
tree is built, and the builder leaves the gate within about 12 um of that point. This is the
stage as committed in a5957ac.

.. code-block:: text

   clock tree: u_clkctrl.u_gate_lanes.u_cell and 2 enable cells at (242.5, 30.3) um, the centre of 696 sinks
   clock tree: u_clkctrl.u_gate_lanes.u_cell built at (230.4, 33.3) um
   clock tree: slow corner, 7092 registers, insertion 497.4 to 659.5 ps, skew 162.2 ps
   clock tree: 1131 buffers, setup WNS -11.1 ps TNS -26.6 ps, hold WNS 2.5 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - arrangement
     - insertion, slow (ps)
     - skew, slow (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - r07, gates and flops where the placer left them
     - 509 to 622
     - 113
     - -30.4
     - +3.6
   * - flops at the root point, gates moved back by the builder
     - 509 to 623
     - 114
     - -23.5
     - +2.5
   * - gates held at the root point
     - 585 to 705
     - 120
     - -63.8
     - -27.2
   * - gate and flop at the centre of the gate's sinks
     - 497 to 660
     - 162
     - -11.1
     - +2.5

The coarse gates therefore sit at the centre of their units, not at the root. In delay they are
still the first cells below the root tree, and every enable comes straight from a flop beside its
gate, which is what the early-clocked enable paths need.

The insertion delay is set by the two gating levels, not by the coarse gates' position. Every
gated register sits below a coarse gate and a fine gate from synthesis, the builder gives each
gate's output its own tree of two or three levels, and the ungated registers and SRAM clock
buffers are balanced against that depth with delay buffers (99 in the second arrangement). The
port wire from the west pin to the root buffer adds about 57 ps. The third arrangement was run
with 4 threads; `make cts` runs with 8.
