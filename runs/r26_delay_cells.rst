Clock tree delay cells ahead of the branch drivers (clock-tree stage trials)
============================================================================

Second attempt at the release 1.1 full-load power target (27.3 mW of standard cells at TT),
after r24 read 27.86 mW. Judged at the clock-tree stage, from r25's stitched database
(`5_stitch.odb` of b1f67d1, the same placement as r24), before any full run.

Cause
-----

The tree is balanced by `flow/scripts/cts.tcl` in whole delay steps on the timer's slow-corner
arrivals. Until now each step was a BUFx12_ASAP7_75t_SL put between a net's driver and its loads,
so the last delay buffer of a chain drove the whole branch (registers or leaf buffers) and the
original driver drove one input. In r21, 309 of the 404 chains were one cell long, and the
545 delay buffers took 4.1 mW at full load, nearly all of it internal power of a cell sized for
a full leaf (`report_power -instances clkdelay_*` on the r21 activity; r24_release_1_1).

Change
------

A branch that is delayed as a whole now gets its chain ahead of its driver's clock input: each
delay cell drives one clock input (the next delay cell, the leaf buffer or the clock gate), so an
SLVT BUFx2 serves. The branch keeps the driver and the loads that the tree builder gave it. The
Liberty's slow-corner table gives BUFx2_ASAP7_75t_SL 17 to 21 ps into 1.4 to 2.9 fF at input slews
of 10 to 20 ps, and the step was set at that figure, so a chain stays short of its target and the
next pass adds the rest. Registers that hang on a net beside deeper branches still get a BUFx12
chain of their own after the driver (3 cells in trial a).

Trials
------

Both from the same `5_stitch.odb`, 3 threads each, with a copy of the head's scripts whose
`insert_delay` for whole branches was replaced as above (`/var/cache/sennar_drp/dev/t5a`, `t5b`).
Power is `report_power` at TT on the placement estimate (`estimate_parasitics -placement`, clock
wires on M5) with r24's full-load activity (`build/power/workload/activity.saif`), the same script
for all three databases; the figures are for comparison, not the release figure, which comes from
`scripts/power/run.sh` on the routed database.

.. list-table:: clock-tree stage, r25's database against the trials
   :header-rows: 1

   * - figure
     - r25 (BUFx12 after the driver)
     - t5a (BUFx2 ahead, 21 ps step)
     - t5b (BUFx3 ahead, 19 ps step)
   * - delay cells
     - 545
     - 703 (700 BUFx2, 3 BUFx12)
     - 778
   * - balance passes (buffers added)
     - 336, 191, 18
     - 377, 189, 137
     - 383, 173, 222
   * - insertion at SS (registers)
     - 372.2 to 398.8 ps
     - 368.5 to 396.2 ps
     - 372.0 to 394.9 ps
   * - skew at SS / FF
     - 26.6 / 30.9 ps
     - 27.6 / 27.5 ps
     - 22.9 / 24.2 ps
   * - setup WNS SS, hold WNS FF
     - +9.6, +4.0 ps
     - +9.3, +3.3 ps
     - +9.2, +3.4 ps
   * - clock network power (estimate)
     - 10.48 mW
     - 7.52 mW
     - 8.03 mW
   * - standard cells in all (estimate)
     - 27.61 mW
     - 24.67 mW
     - 25.19 mW

The BUFx2 step was kept (t5a): it saves 2.96 mW of clock power on the estimate with the skew
within 1 ps of r25's at SS; BUFx3 balanced tighter but cost 0.5 mW more. The balance loop still
adds 137 cells in its third pass, since a BUFx2 delays less than the 21 ps step in most places;
the spread before the third pass was 364.7 to 396.2 ps, and the loop was left at three passes.
The release figure of this change is the one of the full run of its commit.
