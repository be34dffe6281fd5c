Release 1.1, third full run: delay cells ahead of the drivers, every round routed again
=====================================================================================

`make signoff THREADS=12` in a clean clone of 4828c22 with an empty build folder and an empty HOME
(`/var/cache/sennar_drp/r26`, named r28 here; started 12:15:16 UTC, ended 14:51:28 UTC,
9,372 s, exit 2). It was the first full run with the tree's delay cells put ahead of the branch
drivers as SLVT BUFx2 (r26_delay_cells) and with every ECO repair round routing all signal nets
again from their guides (r27_eco_reroute). It ran uninterrupted; the sign-off run and the
project's scripts ran on its database. A `--record` run started beside the sign-off run was
stopped, since the database failed.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 312 s
           fail slew/func/SS: 1 pins over; worst u_fill.beat_data[70]$_SDFFCE_PP0P_/SI 0.3263 ns (at most 0.32)
   FAIL  slack        48 of 54 items passed, 314 s
           fail hold/func/TT: -0.001091 ns (at least 0), u_clkctrl.reset_seqfill$_DFF_P_/QN to u_tilebuf.bank_data[147]$_DFFE_PP_/SI; ...
           fail hold/func/FF: -0.00414 ns (at least 0), u_clkctrl.reset_seqfill$_DFF_P_/QN to u_tilebuf.bank_data[147]$_DFFE_PP_/SI; 2 of 15225 endpoints miss
   FAIL  record       15 of 18 items passed, 0 s
           fail cell_area_um2: 7838, recorded as 8544.2 (within 171)
           fail power_mw: 115.63, recorded as 119.2 (within 2.38)
           fail wire_length_um: 3.4606e+05, recorded as 3.5611e+05 (within 7.12e+03)
   SIGNOFF FAIL sennar_drp (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The same three items fail in shift and mbist mode. Every other check passed, drc and ir included.
Setup at SS was +18.8 ps in every mode.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree (250 s)
     - 703 delay cells (700 BUFx2, 3 BUFx12), insertion 368.5 to 396.2 ps and skew 27.6 ps at SS on
       the estimate, 867 hold buffers; the same figures as the trial t5a at 3 threads
   * - routing
     - 61 hold buffers at global route (r24: 419); setup +17.1 ps, hold -4.0 ps on the extraction
   * - ECO stage (104 s)
     - 38 cells to SLVT, 87 hold buffers, 2 clock leaves split
   * - ECO route and rounds
     - round 0 setup -16.7 ps at SS, 22 slew violators; rounds 1 to 4 routed every signal net again
       (about 10 min of detailed routing each at 12 threads) and left 10, 4, 1 and 1 violators; round 4,
       the last, read setup +18.8 ps at SS and hold -4.1 ps at FF on its extraction, as sign-off did

Figures of the project's scripts
--------------------------------

.. list-table:: r28 against release 1.0 (r21) and r24
   :header-rows: 1

   * - figure
     - r21
     - r24
     - r28
   * - hold buffers
     - 10,883
     - 2,265
     - 1,243 (867 clock tree, 280 routing, 96 ECO stage and rounds)
   * - instances without fill, decap, taps and endcaps
     - 64,898
     - 56,332
     - 55,691
   * - standard-cell power at full load, TT
     - 28.73 mW
     - 27.86 mW
     - 25.39 mW (clock network 7.53, registers 7.64, logic 10.22)
   * - idle, quarter load
     - 8.3%, 33.1%
     - 8.5%, 33.4%
     - 7.1%, 32.2%
   * - straddling load, standard cells
     - 19.13 mW
     - 18.65 mW
     - 16.28 mW
   * - insertion and skew at SS (`scripts/clock_report.tcl`)
     - 374.9 to 417.6 ps, 42.6 ps
     - 362.2 to 418.0 ps, 55.8 ps
     - 368.0 to 449.8 ps, 81.8 ps (MISS)
   * - worst clock pin slew, TT / FF
     - 59.7 / 59.9 ps
     - 49.5 / 49.6 ps
     - 52.5 / 51.3 ps
   * - SLVT share, gated flops
     - 9.5%, 93.6%
     - 10.6%, 93.6%
     - 11.2%, 93.6%
   * - scan shift, check_floorplan
     - pass
     - pass
     - SCAN_SHIFT PASS, all checks pass

The full-load power of 25.39 mW meets the 27.3 mW target on this run's database, so the second
attempt (delay cells) reached it; the pending row `power_full_load` was taken out.

Causes of the misses
--------------------

Skew. The clock report's 26 latest pins are registers of `u_fill.beat_data` at 448.7 to 449.8 ps,
27 ps after the next latest (422.6 ps). Their capture clock path at SS:

.. code-block:: text

     fanout   cap   slew   delay   time
        5   20.65  28.30   34.83 1264.46 ^ clkbuf_2_3_0__48832_/Y (BUFx12_ASAP7_75t_SL)
        2   14.48  82.89   52.06 1316.52 ^ clkdelay_209/Y (BUFx2_ASAP7_75t_SL)
        6   11.25  22.13   33.00 1349.52 ^ clkbuf_4_13__f__48832_/Y (BUFx12_ASAP7_75t_SL)

The ECO stage split `clknet_4_13__leaf__48832_` for its clock pin slew and fed the copy of the leaf
buffer from the same net, which a BUFx2 delay cell drives; that cell then drove two BUFx12 inputs
and the wire to the copy, 14.5 fF, 52 ps instead of about 20. Fix (`flow/scripts/eco_clock.tcl`):
a leaf buffer fed by a delay cell gets its copy fed by a copy of that delay cell, placed with it.
On this run's routed database the ECO stage then reported `clock leaf clknet_4_13__leaf__48832_
split, 6 of 12 sinks moved to clkslew_0, fed by clkslew_delay_0, a copy of clkdelay_209` with the
same swaps and hold buffers (`/var/cache/sennar_drp/dev/e6`); its skew is not yet measured on a
routed database.

Hold. The miss is a scan hop from `u_clkctrl.reset_seqfill` to `u_tilebuf.bank_data[147]/SI` across
two gating domains, 34 ps of clock skew at FF against a 37 ps clock-to-output; round 3 had left
every hold path at +5.5 ps or more. Each round routed all 54,500 signal nets again, so wires that no
repair had touched moved, and with them coupling and clock arrivals; the slew violators came and
went the same way (the 4 B pins of `net6063` and `u_fill.beat_data[70]/SI` were in some rounds and
not others). Fix (0477eb6): a round routes incrementally and only on DRT-1231 runs again routing
every net; the rounds repair hold to 8 ps whenever FF hold reads under 5 ps, stop growing the
electrical margin at 30% (round 4 buffered 217 nets at 40% for one violator), and number six.

Slew. `u_fill.beat_data[70]/SI` hangs 51 um from `u_tilebuf.r_tap_bank[2]`, whose cell family is
barred in the rounds because it sits on a clock net; `repair_design` left the net unbuffered in every
round (3.5 to 12.5 ps over). Fix (`flow/scripts/eco_round.tcl`): a slew violator behind such a
register gets a BUFx4f beside the register; on r29's round 2 database the round printed
`buffered 1 slew violators on u_tilebuf.r_tap_bank[2]$_DFF_P_/QN` (`/var/cache/sennar_drp/dev/e7`).

The record check fails on every 1.1 database until a `--record` run of a passing one is committed.

Deck windows
------------

`signoff run --only drc --seed 2` and `--seed 3` on this run's database, each with its own `--out`,
passed with 0 judged markers, as the default draw did. `scripts/drc_windows.py` on the three draws:

.. code-block:: text

   full and drc_seed2: 22 windows in both
   full and drc_seed3: 18 windows in both
   drc_seed2 and drc_seed3: 21 windows in both
   together: 127 distinct windows of 297 (42.8%) in 3 draws
