Hand-off views
==============

The hand-off folder holds everything that the NPU team needs to place `sennar_drp`: the stream, an
abstract, the netlist and its parasitics, one standalone SDC for each mode and Liberty models at
the SS, FF and TT corners. `make handoff` builds it from the routed database into
`$(FLOW_DIR)/handoff`, and `make views` now builds the same folder. This record covers the first
build, from the final database of the `build/dev3` run (commit ce0f1ee), and compares the models
with the flat timing of that database.

Commands
--------

The final database, netlist, DEF, GDS and flow variables of `build/dev3` were copied into a build
folder of their own. The flow stages before `final.odb` would have run again, because their inputs
have changed in the working tree since that run, so `-o` keeps make from remaking the database.

.. code-block:: text

   make handoff FLOW_DIR=/var/cache/sennar_drp/h_views THREADS=4 -o /var/cache/sennar_drp/h_views/final.odb
   make handoff-compare FLOW_DIR=/var/cache/sennar_drp/h_views THREADS=4 -o /var/cache/sennar_drp/h_views/final.odb

`make handoff` took 8 min 14 s on four threads from an empty folder (the stream stage kept its
unchanged GDS), and 9 s when nothing had changed. `make handoff-compare` took 1 min 37 s.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - `sennar_drp.gds`
     - stream, a copy of `final.gds`
     - `flow/scripts/gds.py`
   * - `sennar_drp.lef`
     - abstract
     - `write_abstract_lef -bloat_occupied_layers`, supply pins moved first
   * - `sennar_drp.v`
     - netlist without fill, decap and tap cells
     - `flow/scripts/final.tcl`
   * - `sennar_drp.spef`
     - extracted wires, one RC corner
     - `extract_parasitics`
   * - `sennar_drp_func.sdc`, `sennar_drp_shift.sdc`, `sennar_drp_mbist.sdc`
     - each mode's constraints, read on the extracted layout and written back
     - `write_sdc`
   * - `sennar_drp_ss.lib`, `sennar_drp_ff.lib`, `sennar_drp_tt.lib`
     - timing models, one corner a session
     - `write_timing_model`
   * - `SHA256SUMS`
     - checksums of the ten files above
     - `sha256sum`

The `.sha` files beside them are the stage digests of the flow and are not part of the hand-off.

Abstract
--------

In the final database each supply port is a set of slivers where the M1, M2, M6 and M8 straps meet
the die edge (714 shapes for VDD), and the old abstract wrote them as the supply pins. The block is
fed from bumps, so the views stage replaces them with the rail's M9 straps before it
writes the abstract: 54 straps for VDD and 48 for VSS, each 1.9 um wide and running from 3.87 to
77.47 um. The stage checks that each of the 12 pads covers at least one strap of its own rail and
none of the other rail. Every pad covers at least six. The abstract blocks every layer that the block uses
over the whole block, M1 to M9 and the threshold implants. The obstruction covers the pins, as the
stock abstract does for the signal pins on M4 and M5.

.. code-block:: text

   abstract: VDD on 54 and VSS on 48 M9 straps, 12 pads each over at least 6 straps of their own rail
   abstract: 320.112 x 82.08 um, 431 pins for 431 ports, obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP

`scripts/check_abstract.py` reads the LEF back, prints each pin's edge (from its shapes against
the MACRO SIZE) and layers, and fails on a pin off its edge or outside M2 to M7, a missing or
misplaced supply pin, an obstruction that does not cover the block on any of M1 to M7, or any
line that it does not parse. On the hand-off abstract:

.. code-block:: text

   pin VDD: POWER on M9, 54 shapes
   pin clk: west on M4
   pin m_axi_araddr[0]: south on M5
   pin pool_data[0]: east on M4
   abstract sennar_drp: 431 pins (131 east, 189 south, 109 west), obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP
   abstract: pass

The old abstract of `build/dev3/views` fails it on its supply pins (`VDD is on M1, M2, M6, M8, not
only on M9`). Copies of the hand-off abstract, each edited with sed, fail as follows (exit 1):

.. list-table::
   :header-rows: 1

   * - edit
     - checker
   * - `pool_valid` moved from the east edge to x = 0 (RECT 0 31.536 0.084 31.56)
     - `pool_valid is on west, specified east`
   * - PIN VDD deleted
     - `no VDD pin`
   * - M6 obstruction deleted
     - `no obstruction on M6`
   * - M5 obstruction cut to x < 160 um
     - `the obstruction on M5 leaves part of the block open`
   * - one pin RECT replaced by a POLYGON
     - `line 2609: unparsed line: POLYGON ...`

Constraints
-----------

Each mode file sources the project's budget script, which picks the register nearest the mean
clock arrival as the reference pin of every port budget. The views stage reads the mode on the
extracted layout with both corners and writes it back with `write_sdc`, so the hand-off file names
that register (`u_sequencer.item_group_queue[46]$_DFFE_PP_/CLK` in func and mbist) and sources
nothing. A separate `sta` session (`flow/scripts/check_sdc.tcl`) then reads only the hand-off
netlist, SPEF and SDC with the cell Liberty. It refuses any line that is not a constraint command
and any warning, and requires the worst setup and hold slack and the setup TNS of each corner to
equal those of the source file within 0.01 ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS (ps)
     - hold WNS at SS (ps)
     - setup WNS at FF (ps)
     - hold WNS at FF (ps)
   * - func
     - -53.493
     - -4.459
     - 224.622
     - -3.968
   * - shift
     - 6469.798
     - 31.411
     - 6723.536
     - -0.601
   * - mbist
     - -53.493
     - -4.459
     - 224.622
     - -3.968

These are OpenSTA figures on OpenROAD's extraction, which differ from sign-off's (-49.9 ps setup,
-2.3 ps hold). The func and mbist files differ only in the case value of `mbist_mode`, and their
worst paths do not pass through it. The read-back failed, as it must, on three edited copies of
the func file: a `source` line in front (`line 1: source is not a constraint command`), a reference
pin renamed (`Warning 363 ... pin 'u_sequencer.no_such_flop/CLK' not found`), and the 470 ps
budgets raised to 480 ps (`max is -63.49 ps, -53.493 ps with the source constraints`).

Liberty models
--------------

Each model is written in a session with only its corner's Liberty loaded (the TT cell files and
the SRAMs' one typical view for TT), from the hand-off func file without the driving cell on `clk`.
Each later model is checked to share no clock-to-output value with the earlier ones (0 of 187
equal). `clk` to `m_axi_araddr[7]` at the smallest load is 665.2 ps at SS, 483.8 ps at TT and
380.1 ps at FF.

`scripts/compare_model.tcl` times each model under a wrapper module in one `sta` session and the
flat netlist with the SPEF and cell Liberty in another, with the same zero budgets, a 4 fF load,
the BUFx4 driving cell on the data inputs, no driver on `clk`, no uncertainty and the functional
case values. Neither side is derated, because `write_timing_model` sets the derates aside while it
measures. Clock to output is the arrival at the port, setup and hold the time that an input needs
before and after the clock edge at `clk`. All values are in ps, and diff is model minus flat.

.. list-table::
   :header-rows: 1

   * - arc
     - check
     - SS model
     - SS flat
     - SS diff
     - FF model
     - FF flat
     - FF diff
   * - clk to pool_data[0]
     - max
     - 714.2
     - 714.5
     - -0.2
     - 385.3
     - 385.5
     - -0.2
   * - clk to pool_data[0]
     - min
     - 709.3
     - 686.8
     - 22.5
     - 384.6
     - 373.4
     - 11.2
   * - clk to pool_valid
     - max
     - 722.5
     - 722.7
     - -0.2
     - 385.6
     - 385.8
     - -0.2
   * - clk to pool_valid
     - min
     - 715.8
     - 695.2
     - 20.6
     - 384.9
     - 374.5
     - 10.4
   * - clk to m_axi_araddr[7]
     - max
     - 674.8
     - 675.6
     - -0.8
     - 385.3
     - 386.0
     - -0.7
   * - clk to m_axi_araddr[7]
     - min
     - 672.0
     - 651.0
     - 21.1
     - 384.6
     - 374.8
     - 9.8
   * - clk to m_axi_arvalid
     - max
     - 699.4
     - 699.9
     - -0.5
     - 399.2
     - 399.7
     - -0.4
   * - clk to m_axi_arvalid
     - min
     - 698.6
     - 675.4
     - 23.2
     - 399.1
     - 388.1
     - 11.0
   * - clk to m_axi_rready
     - max
     - 712.2
     - 713.6
     - -1.4
     - 407.2
     - 408.3
     - -1.1
   * - clk to m_axi_rready
     - min
     - 703.5
     - 683.0
     - 20.5
     - 406.6
     - 396.3
     - 10.3
   * - clk to rgn_ready
     - max
     - 683.7
     - 684.5
     - -0.7
     - 404.7
     - 405.3
     - -0.6
   * - clk to rgn_ready
     - min
     - 677.2
     - 659.3
     - 17.9
     - 404.4
     - 394.7
     - 9.7
   * - clk to stat_idle
     - max
     - 724.8
     - 725.6
     - -0.8
     - 427.3
     - 428.0
     - -0.7
   * - clk to stat_idle
     - min
     - 717.5
     - 701.4
     - 16.1
     - 426.8
     - 418.5
     - 8.4
   * - clk to mbist_done
     - max
     - 787.6
     - 788.1
     - -0.5
     - 458.2
     - 458.6
     - -0.5
   * - clk to mbist_done
     - min
     - 778.0
     - 760.2
     - 17.9
     - 455.7
     - 446.7
     - 9.0
   * - rgn_data[0] to clk
     - setup
     - -160.9
     - -168.5
     - 7.7
     - -156.9
     - -160.5
     - 3.5
   * - rgn_data[0] to clk
     - hold
     - 293.7
     - 301.8
     - -8.2
     - 211.0
     - 214.5
     - -3.5
   * - rgn_valid to clk
     - setup
     - -169.3
     - -172.1
     - 2.8
     - -154.8
     - -156.1
     - 1.3
   * - rgn_valid to clk
     - hold
     - 291.1
     - 294.0
     - -3.0
     - 213.1
     - 214.5
     - -1.4
   * - m_axi_rdata[0] to clk
     - setup
     - -254.9
     - -256.0
     - 1.1
     - -182.1
     - -182.6
     - 0.6
   * - m_axi_rdata[0] to clk
     - hold
     - 378.4
     - 379.6
     - -1.2
     - 236.1
     - 236.6
     - -0.6
   * - m_axi_rvalid to clk
     - setup
     - -134.3
     - -143.4
     - 9.1
     - -105.1
     - -109.3
     - 4.2
   * - m_axi_rvalid to clk
     - hold
     - 372.4
     - 382.1
     - -9.7
     - 239.8
     - 244.1
     - -4.3
   * - m_axi_arready to clk
     - setup
     - -129.7
     - -131.4
     - 1.7
     - -110.5
     - -111.3
     - 0.8
   * - m_axi_arready to clk
     - hold
     - 372.2
     - 374.0
     - -1.8
     - 235.0
     - 235.9
     - -0.9
   * - pool_ready to clk
     - setup
     - -158.2
     - -160.5
     - 2.4
     - -95.4
     - -96.6
     - 1.1
   * - pool_ready to clk
     - hold
     - 413.4
     - 415.8
     - -2.4
     - 233.1
     - 234.2
     - -1.1
   * - rst_n to clk
     - setup
     - -200.0
     - -203.9
     - 3.9
     - -172.2
     - -174.0
     - 1.8
   * - rst_n to clk
     - hold
     - 252.4
     - 256.5
     - -4.2
     - 202.8
     - 204.6
     - -1.9
   * - mbist_start to clk
     - setup
     - -283.2
     - -286.2
     - 2.9
     - -204.6
     - -205.9
     - 1.3
   * - mbist_start to clk
     - hold
     - 322.9
     - 325.7
     - -2.7
     - 228.6
     - 229.9
     - -1.3

The models follow the flat setup timing closely. Clock to output (max) is within 1.4 ps. The input
checks differ by up to 9.7 ps at SS and 4.3 ps at FF, and the model needs more setup and less hold
than the flat netlist. The likely cause is that `write_timing_model` measures an input from the
port's arrival, which already holds the BUFx4 driving cell's delay, and the top adds its own driver
again. A trial SS
model written without any driving cell swung the other way (setup 5.0 to 7.6 ps short, hold 4.4 to
7.9 ps long), so the hand-off keeps the driving cells on the data inputs.

The min column is the real gap. `write_timing_model` writes one delay per arc, taken from the late
paths, so the top times a hold check on a block output against a clock to output 16 to 23 ps (SS)
or 8 to 11 ps (FF) later than the earliest flat path. A hold check at the top on the pool, AXI,
region-ready or status outputs needs that much margin, or the flat netlist with the SPEF.

The old views stage wrote its models from the source func file in the same kind of single-corner
session. Against the same flat timing, its SS model ran 10.4 to 12.0 ps high on clock to output
(for example 686.7 against 675.6 ps to `m_axi_araddr[7]`), with the same input checks as now. The
cause was not traced.

Not done
--------

- No top-level run has used the views. The abstract was checked only by the project's checker, and
  not read into a placer or router.
- The GDS is a copy of the stream stage's file and was not compared against the abstract.
- The TT model was not compared with flat timing, and no model was compared in the shift or mbist
  modes.
- The obstruction on M9 covers the supply pins. A top-level tool that refuses pins under an
  obstruction needs the M9 obstruction cut around the straps.
- The SPEF has one RC corner for all three models.
- The integration notes still describe `make gds views` and the `views` folder.

Closure database
----------------

`make handoff` and `make handoff-compare` were run again on the closure database (`build/c4`, r16,
commit 3a8b53e). All ten files were written, the abstract check and the three constraint read-backs
passed, and the models compare with the flat timing as on the first build. Clock to output (max)
agrees within 1 ps, the models' minimum clock to output runs 8 to 13 ps late at FF, so hold at the
NPU level on the block's outputs reads that much better than flat timing, and the input checks agree
within 1 ps but for `m_axi_rvalid` (8.7 ps of setup, 9.1 ps of hold) and `m_axi_arready` (3.3 ps), at FF:

.. code-block:: text

   arc                          check          model      flat     diff
   clk to pool_data[0]          max            333.2     333.4     -0.2
   clk to pool_data[0]          min            332.4     321.6     10.7
   clk to pool_valid            max            358.9     359.0     -0.1
   clk to pool_valid            min            358.4     345.3     13.1
   clk to m_axi_araddr[7]       max            315.8     316.1     -0.4
   clk to m_axi_araddr[7]       min            315.0     306.2      8.8
   clk to m_axi_arvalid         max            335.5     335.7     -0.2
   clk to m_axi_arvalid         min            335.0     325.6      9.4
   clk to m_axi_rready          max            351.0     351.9     -0.9
   clk to m_axi_rready          min            350.3     341.6      8.7
   clk to rgn_ready             max            353.7     354.0     -0.3
   clk to rgn_ready             min            352.9     341.6     11.3
   clk to stat_idle             max            345.5     345.9     -0.3
   clk to stat_idle             min            344.8     335.3      9.5
   clk to mbist_done            max            372.5     372.7     -0.2
   clk to mbist_done            min            370.1     361.8      8.3
   rgn_data[0] to clk           setup         -143.4    -144.0      0.6
   rgn_data[0] to clk           hold           198.1     198.7     -0.6
   rgn_valid to clk             setup          -91.5     -92.3      0.8
   rgn_valid to clk             hold           187.9     188.7     -0.8
   m_axi_rdata[0] to clk        setup         -140.0    -140.6      0.6
   m_axi_rdata[0] to clk        hold           183.4     184.0     -0.6
   m_axi_rvalid to clk          setup          -31.7     -40.4      8.7
   m_axi_rvalid to clk          hold           189.9     199.0     -9.1
   m_axi_arready to clk         setup          -49.2     -52.4      3.3
   m_axi_arready to clk         hold           185.8     189.1     -3.3
   pool_ready to clk            setup          -62.9     -63.8      0.9
   pool_ready to clk            hold           178.8     179.7     -0.9
   rst_n to clk                 setup         -160.1    -160.8      0.7
   rst_n to clk                 hold           192.2     192.9     -0.7
   mbist_start to clk           setup         -163.1    -164.0      0.9
   mbist_start to clk           hold           188.0     188.9     -0.9

Drop maps and power reports
---------------------------

`scripts/ir_maps.py` drew the drop of both rails from sign-off's `ir` results of the closure run
(`build/signoff/c4b/ir`), with the bumps as white squares and the worst node ringed:

.. code-block:: text

   ir_maps: VDD worst drop 15.424 mV, 2.203% of 0.7 V, at u_psum.g_byte[1].u_ram.u_macro VDD (296.884, 66.912), 139498 nodes, 144 bumps
   ir_maps: VSS worst drop 13.449 mV, 1.921% of 0.7 V, at u_psum.g_byte[2].u_ram.u_macro VSS (313.924, 66.912), 139498 nodes, 144 bumps

.. image:: ir_vdd.png

.. image:: ir_vss.png

`scripts/power/run.sh` (`make power-ratio`) simulated the final netlist of the closure run on the
workload, idle and quarter-load benches and timed each window at TT in mode func, as sign-off's
power check does. Every macro enable is constant low in the idle window.

.. code-block:: text

   idle/full standard-cell power 7.4% (2.024 of 27.170 mW), limit 15%, pass
   quarter/full standard-cell power 32.5% (8.821 of 27.170 mW), limit 40%, pass
   POWER PASS

The reports by group, from `build/power/summary.txt` of that run (macros by their Liberty view,
without sign-off's 43 mW macro allowance):

.. code-block:: text

   run workload
     window 41182.0 ns, 43904 cycles of 0.938 ns from cycle 7694, simulation 674 s
     mW                 internal  switching    leakage      total
     clock network        5.1003     3.0922     0.0066     8.1992
     registers            6.6395     0.9031     0.0274     7.5700
     combinational        5.3657     5.9738     0.0614    11.4009
     macros              45.8975     0.0000     1.6757    47.5732
     total               63.0029     9.9691     1.7711    74.7431
     standard cells      17.1055     9.9691     0.0954    27.1699
   run idle
     window 1877.4 ns, 2002 cycles of 0.938 ns from cycle 21, simulation 5 s
     mW                 internal  switching    leakage      total
     clock network        0.8429     0.4372     0.0091     1.2891
     registers            0.6170     0.0000     0.0290     0.6460
     combinational        0.0000     0.0000     0.0884     0.0884
     macros               2.8678     0.0000     1.6757     4.5435
     total                4.3277     0.4372     1.8022     6.5670
     standard cells       1.4599     0.4372     0.1265     2.0235
   run quarter
     window 70596.7 ns, 75263 cycles of 0.938 ns from cycle 1014, simulation 416 s
     mW                 internal  switching    leakage      total
     clock network        2.0642     1.1953     0.0079     3.2674
     registers            2.3388     0.2292     0.0287     2.5967
     combinational        1.3651     1.5205     0.0710     2.9566
     macros              15.6813     0.0000     1.6757    17.3570
     total               21.4496     2.9449     1.7833    26.1777
     standard cells       5.7682     2.9449     0.1076     8.8207

