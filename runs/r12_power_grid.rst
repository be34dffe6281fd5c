Power grid rework
=================

The first full pass (r10_first_full_pass, r11_uninterrupted_pass) missed the drop limit on both
rails and broke three deck rules, all in the grid. This record covers the new grid, the clock and
slew fixes that went with it, and a run of the new flow at commit ce0f1ee in `build/dev3` from the
floorplan to GDS (synthesis kept, its inputs unchanged since 3024499), with its sign-off.

Cause
-----

.. code-block:: text

   fail drop/VDD: 4.8277 % (at most 2.4), 33.8 mV at u_psum.g_byte[0].u_ram.u_macro (277.252, 67.968)
   fail drop/VSS: 4.2159 % (at most 2.4), 29.5 mV at u_frontend.u_queue_ram.u_macro (9.04, 76.272)
   fail rule/M6.W.2: 456 of 'Max. vertical width of M6 : 640nm'
   fail rule/M9.W.5: 12 of 'Max. width of M9 : 2000nm'
   fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The old grid joined M8 to M5 through stacked vias only, with no M7 straps. Each stack's M6 landing
pad was as tall as the 1.6 um M8 strap, which breaks the 640 nm limit of M6.W.2, and a stack could
only stand where no M6 strap of the other rail crossed, so 888 of the 2,516 crossings on VDD had
one. The M9 straps were one 16 um strap a pad, which M9.W.5 forbids.

The drop was split by layer with a scratch solver: OpenROAD's `write_pg_spice` network of the
first pass's grid with sign-off's sheet and via resistances, each cell's power from sign-off's
power/instances.tsv at its place in the first pass, the macro_mw figures added to the macros, and
the bumps' source points. It read 5.08% on VDD where sign-off read 4.83%, so it runs about 5%
high. Near the worst point the M9 and M8 nodes were 18 to 20 mV down and the M5 and M6 nodes 31 to
35 mV, so the stacks carried about 40% of the drop and the vertical run on M9 from the south bumps
most of the rest. The partial-sum macros at the east end draw 23 mW (Liberty power plus the
specification's 2 mW each), and the rail without a north bump there (VDD) feeds them from the
south row, 40 to 65 um away.

Fix
---

The grid now has VDD and VSS straps on M7 (0.544 um, the widest in M7's width table) every 2.16 um,
M6 straps every 2.16 um instead of 4.32, and each layer from M5 to M9 joined to the next at every
crossing, with no stacked vias. Each bump gets a group of eight 1.9 um M9 straps at a 2.9 um step,
and the outermost groups run on to the die edges. The bump source points lie on the six straps
inside each pad.

The scratch solver on grids built on the first pass's floorplan (loads and sources as above):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - first pass (M5 to M8 stacks, 16 um M9 straps)
     - 5.08%
     - not solved
   * - M7 straps every 4.32 um, M6 every 4.32 um, 1.9 um M9 straps
     - 3.42%
     - 2.40%
   * - M7 and M6 straps every 2.16 um
     - 2.73%
     - 1.76%
   * - as above, end groups run to the die edges (committed)
     - 2.18%
     - 1.63%

These are estimates against a limit of 2.4%. The margin is small, and sign-off's `ir` and `drc`
on a routed database of this grid are the next run. The V6 and V7 via arrays are drawn at a
0.078 um cut pitch, as the M5 to M8 stacks were, and have not been through the deck yet. With a
first try of pdngen's per-strap calls at a 100 um pitch, every second strap of a group was left
out, so each group is one call with its strap count.

The grid-only check at the floorplan stage (`flow/scripts/ir_grid.tcl`) counts only the
specification's macro figures and no cells, and now reads 0.21% on VDD and 0.24% on VSS. It shows
that the grid is connected and fed, not the sign-off drop.

Clock and slew fixes
--------------------

Tie cells: synthesis left one TIEHI cell on 198 pins, whose 0.75 ns slew was the worst of the 102
slew misses. Placement now runs `repair_tie_fanout` for both tie cells (197 TIEHI and 33 TIELO
cells inserted).

Slew margin: the extracted wires raised slews by up to 35% over the global-route estimate, so
`repair_design` at global route now keeps a 25% slew and 15% capacitance margin. It inserted 522
buffers in 228 nets.

Port skew: the AXI reset flop was clocked 53 ps after the mean clock arrival (sign-off's bar is
46.9 ps). After the tree, a port register more than 35 ps late at either corner now moves to the
net above its leaf buffer. The run moved four registers (`u_clkctrl.m_axi_aresetn`, 57.6 ps, and
three of the region-stream slice, 35.2 to 35.4 ps).

Two fixes for the 8 clock pins over the 60 ps slew bar failed and were taken out:

.. list-table::
   :header-rows: 1

   * - try
     - clock tree at the slow corner
     - slack after the tree's repair
   * - first pass, no fix
     - insertion 497 to 660 ps, skew 162 ps
     - setup -11.1 ps, hold +2.5 ps
   * - `repair_clock_nets -max_wire_length 25` after the tree (259 buffers in 128 nets)
     - insertion 545 to 937 ps, skew 393 ps
     - setup -57.5 ps
   * - own buffer beside each register pin over 30 um from its leaf buffer (94 pins)
     - insertion 497 to 716 ps, skew 218 ps
     - setup -47.6 ps, hold -71.4 ps
   * - neither (committed)
     - insertion 497 to 683 ps, skew 186 ps
     - setup -54.2 ps, hold +2.5 ps

The clock slew miss stays open. The committed tree's setup miss is on region-stream inputs into
the front end's pin slice (rgn_last, -54.2 ps), whose paths carry seven hold buffers. The first
pass had -11.1 ps there. Which of the changes (tie cells, port registers) moved it has not been
separated.

Hold at global route
--------------------

The hold margin at global route went from 10 to 15 ps. The repair found 2,316 endpoints, inserted
36 hold buffers and finished in a few minutes.

.. code-block:: text

   global route: routed, setup WNS -234.0 ps TNS -22799.1 ps, hold WNS -16.0 ps TNS -867.7 ps
   global route: repaired, setup WNS -23.8 ps TNS -134.4 ps, hold WNS 7.7 ps TNS 0.0 ps

The first pass reached -0.4 ps setup and +9.9 ps hold at this point. After detailed routing and
extraction the new flow lost much less hold than the first pass:

.. list-table::
   :header-rows: 1

   * - step (flow's own timing)
     - first pass, setup / hold WNS (ps)
     - new flow, setup / hold WNS (ps)
   * - global route, repaired
     - -0.4 / +9.9
     - -23.8 / +7.7
   * - routed and extracted
     - -24.7 / -33.6 (hold TNS -1,745.7)
     - -10.6 / -16.7 (hold TNS -45.7)
   * - after the ECO's flavour swaps
     - +2.9 / -33.6 (48 cells)
     - +2.3 / -16.7 (42 cells)

The router left 0 violations and 0 antenna nets. Routing took 4,701 s on ten threads.

A hold repair by threshold flavour in the ECO (LVT and SLVT cells on failing hold paths swapped to
RVT where the setup slack through the cell was at least 40 ps) was tried on the first pass's routed
database. It swapped 131 cells and moved hold TNS from -1,745.7 to -1,481.3 ps with the worst
endpoint unchanged at -33.6 ps, so it was not adopted. Its first version crashed in
`sta::Path::prevArc` (signal 6) because it read path points after `replace_cell` had changed the
netlist.

A CTS run stopped with `[ERROR STA-0524] -format full_clock_expa not recognized` because its script
was edited while OpenROAD was still reading it. OpenROAD reads a script as it goes, so a stage's
script must not change while the stage runs.

Sign-off of the new flow
------------------------

`signoff run` on the `build/dev3` database, GDS and netlist, with the limits and pending list of
the project's configuration (a local copy of signoff/sennar_drp.toml with the `build/dev3` paths):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 1274 s
        note: the deck ran on 60 of the die's 297 windows; --seed draws others
   fail slew/func/SS: 4 pins over; worst clkbuf_0_clk_psum/A 0.344 ns (at most 0.32)
   fail setup/func/SS: -0.049906 ns (at least 0), rgn_data[46] to u_frontend.u_pin_slice.out_data[46]$_SDFFE_PP0P_/D; 55 of 15225 endpoints miss
   fail hold/func/FF: -0.002283 ns (at least 0), u_coordgen.u_pass.origin_y[13]$_DFFE_PP_/QN to u_tilebuf.bank_data[89]$_DFFE_PP_/SI; 12 of 15225 endpoints miss
   fail port_skew/func/SS/clk: 0.066956 ns (at most 0.0469), u_coordgen.u_footprint.scale_x[2]$_DFFE_PP_/CLK at 0.5115, mean 0.5785; 8 of 598 port registers over
   fail slew/func/TT: 62.195 ps (at most 60), u_frontend.u_pin_slice.in_ready$_SDFF_PP0_/CLK; 4 of 7092 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (r11)
     - new flow
   * - static drop, worst rail
     - 4.83%
     - 2.31% (16.2 mV), pass
   * - judged deck markers
     - 477
     - 0, pass
   * - setup WNS at SS
     - -9.3 ps (20 endpoints)
     - -49.9 ps (55 endpoints)
   * - hold WNS at FF
     - -11.8 ps (215 endpoints)
     - -2.3 ps (12 endpoints)
   * - pins over the slew limit at SS
     - 102
     - 4
   * - clock slew at TT
     - 91.1 ps at 8 pins
     - 62.2 ps at 4 pins
   * - port skew
     - 52.7 ps, 1 register late
     - 67.0 ps, 8 registers early
   * - power
     - 115.7 mW
     - 116.0 mW
   * - cell area (sign-off)
     - 8,360 um2
     - 8,539 um2

The scratch estimate of the drop (2.18% on VDD) was 6% under sign-off's 2.31%. The drop passes
with little margin. The setup miss grew, on the region-stream inputs into the front end's pin
slice, and moving late port registers up a level left eight port registers early instead of one
late, so both need a further change. The own scripts (reset, cells, scan shift, power ratio) were
not run on this database.
