Release 1.5 runs: a second clean run, DRC draws and RSZ-0074
============================================================

Release 1.5 was signed off on r46, whose stages up to the stitched database came from r42, and
the clean run r47 reproduced r46's databases without reaching its own sign-off
(runs/r47_release_1_5.rst). The runs here repeat the clean run to the end, draw more DRC windows
on the release database and trace the error that stopped r45.

DRC draws on the release database
---------------------------------

`signoff run signoff/sennar_drp.toml --only drc --seed 2` and `--seed 3`, each with its own `--out`
and 3 cores, ran on r46's final database (its `final.gds` has the release SHA-256 b3d66482...),
beside r48. Both passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1533 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
           note: 258300 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 1522 s
           note: the deck ran on 60 of the die's 297 windows; --seed draws others
           note: 258051 markers lie in 18 rules that stock blocks break too, and are not judged

With the default draw of r46's sign-off, `scripts/drc_windows.py` counts:

.. code-block:: text

   full and drc_seed2: 20 windows in both
   full and drc_seed3: 18 windows in both
   drc_seed2 and drc_seed3: 20 windows in both
   together: 129 distinct windows of 297 (43.4%) in 3 draws

So 168 windows of the release database have not been drawn.

RSZ-0074 in r45's second repair round
-------------------------------------

r45, a clean run of bcd8109, stopped in the setup repair of the ECO's second repair round:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tilebuf.lane_weight\[17\]$_DFF_P_/QN' and net '_07266_' at grid (197505, 13965): found route to 1 pins, expected 3

The round was run again outside the flow, in a copy of r45's checkout with its `8_eco_round1.odb`
and extraction, with `flow/scripts/eco_round.tcl` cut after its setup repair and the resizer's
`repair_net` debug messages at level 2. It stopped with the same message. The resizer printed the
grid points of the net's four pins and no segment of its route:

.. code-block:: text

   [DEBUG RSZ-repair_net] pin u_tilebuf.lane_pixel\[66\]$_SDFF_PN0_/SI grid (197505 12825) layer 1
   [DEBUG RSZ-repair_net] pin place8635/A grid (197505 13965) layer 1
   [DEBUG RSZ-repair_net] pin _49865_/A grid (198075 13395) layer 1
   [DEBUG RSZ-repair_net] pin u_tilebuf.lane_weight\[17\]$_DFF_P_/QN drvr grid (197505 13965) layer 1

The net has 9 guides in the database, which join all four pins. But each repair round runs in an
OpenROAD process of its own, and `global_route -start_incremental` sets up the router without
reading them, so the router held no route for the net. The resizer, which builds a net's tree from
the global routes, found only the load that shares the driver's grid cell (`place8635/A`) and
stopped. In r45 the first round's setup repair resized 5 cells (1 up,
4 to another Vt) and built no tree from the routes. The second round built one for `_07266_` in its
first iteration. The net's driver is a register on a clock net, whose cell family the rounds may
not resize. The release runs r46, r47 and r48 run the same code and did not stop there.

Two more copies of the probe asked the router whether it has routes (`grt::have_routes`), which
reads the database guides into it when it holds none, one before and one after
`global_route -start_incremental`. Both printed 1, and the setup repair then ended without the
error. It swapped two cells to another Vt and printed no `repair_net` message, so it built no tree
from the routes at all. Why the move order differs with the routes read was not traced.

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   13.985 |     -831.1 |        0.0 |      2 | g_lane\[0\].u_lane.prod
       final |       0 |       2 |        0 |      0 |     0 |    +0.0% |   21.610 |     -831.1 |        0.0 |      0 | g_lane\[2\].u_lane.prod
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

The probes did not go on to place and route the repair. The change was not put into the flow. With
the guides read, the router holds every net's route through the rounds, and the routes of the
repaired nets at `global_route -end_incremental` can come out differently, so the release database
would have to be built and signed off again. It stays listed as open.
