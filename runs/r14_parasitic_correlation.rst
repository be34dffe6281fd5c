Global-route estimate against extraction
========================================

The routing stage repairs slew, capacitance, setup and hold on the global routes, with a 25 ps setup
margin, a 15 ps hold margin and 25% slew and 15% capacitance margins, and then times the extracted
wires. In the run at commit ce0f1ee (`build/dev3`, r12_power_grid) the repaired estimate read setup
-23.8 ps and hold +7.7 ps, and the extracted wires read setup -10.6 ps and hold -16.7 ps. This record
measures that gap on the routed database of the same run, so that the margins can be set from it.

Method
------

`scripts/correlate_parasitics.tcl` loads the routed database as the routing stage loads a stage
(layer values, routing layers and layer adjustments of the flow) and times it under four sets of
parasitics in one session:

- stored guides: the estimate on the global routes that the routing stage kept in the database,
  which are the routes its repair last saw;
- global route: the wires and guides are taken off in the session and the design is routed globally
  again with the stage's settings (100 congestion iterations, overflow 0);
- fitted layers: the same routes with the layer values fitted below;
- extracted: the stage's own SPEF file, read at both corners as the stage reads it.

Per net it records the total wire capacitance (ground plus coupling) and the summed resistance from
the SPEF files, and the per-layer wire length of the global and detailed routes. Per endpoint it
records the slack at both corners. The database is not written.

.. code-block:: text

   DATABASE=build/dev3/7_route.odb SPEF=build/dev3/7_route.spef OUT=<folder> \
     openroad -no_init -no_splash -exit -threads 4 scripts/correlate_parasitics.tcl

The run read copies of the `build/dev3` files and took 6 to 9 minutes on four threads. It writes
`correlation.rpt`, `nets.csv` and `endpoints.csv` into the output folder. It stops on a missing input
or on any SPEF or wire-length line that it cannot parse. Given a SPEF file with one capacitor value
changed to `1.2.3` it stopped after 38 s:

.. code-block:: text

   Error: correlate_parasitics.tcl, 223 .../bad.spef line 200000: unparsed capacitor: 29 *1027:37 *1028:38 1.2.3

Slack
-----

The estimate on the stored guides reproduces the stage's figures to 0.2 ps. Extraction gains setup
and loses hold at both corners:

.. list-table:: WNS / TNS in ps (failing endpoints)
   :header-rows: 1

   * - check
     - stored guides
     - global route
     - fitted layers
     - extracted
   * - setup, slow
     - -24.0 / -137.5 (22)
     - -27.1 / -98.9 (12)
     - -6.4 / -8.2 (2)
     - -10.6 / -44.9 (5)
   * - hold, slow
     - +16.9 / 0 (0)
     - +2.8 / 0 (0)
     - +2.8 / 0 (0)
     - -9.8 / -40.9 (11)
   * - setup, fast
     - +239.7
     - +231.4
     - +240.5
     - +246.5
   * - hold, fast
     - +7.6 / 0 (0)
     - +3.4 / 0 (0)
     - -10.4 / -10.4 (1)
     - -16.7 / -45.7 (17)

A margin has to cover what an endpoint near failing loses between the estimate and extraction. For
the endpoints within 50 ps of failing on the stored guides:

.. list-table:: Slack lost to extraction (ps) and endpoints that lose more than a margin
   :header-rows: 1

   * - check
     - endpoints
     - p50
     - p90
     - p99
     - max
     - over 15 ps
     - over 20 ps
     - over 25 ps
   * - setup, slow
     - 501
     - -11.9
     - 6.6
     - 16.3
     - 20.3
     - 11
     - 1
     - 0
   * - hold, slow
     - 3,172
     - 1.4
     - 10.2
     - 32.0
     - 39.4
     - 237
     - 221
     - 143
   * - hold, fast
     - 11,397
     - 0.7
     - 6.6
     - 16.2
     - 36.1
     - 267
     - 17
     - 1

The worst setup endpoints on the estimate are the write data of banks 2 and 3 (-24.0 and -22.0 ps),
which gain over 30 ps. The worst after extraction are in the fill unit's read slice
(`u_fill.u_r_slice.out_data[128]`, +1.5 ps on the estimate, -10.6 ps extracted). The worst hold
endpoint after extraction, `u_fill.u_r_slice.out_data[5]` SI at the fast corner, lost 36.1 ps.

Clock tree
----------

The register clock arrival is taken from each register's setup check. Extraction spreads the tree at
both corners, with earlier early registers and later late ones:

.. list-table:: Register clock arrival (ps), 7,092 registers
   :header-rows: 1

   * - corner, source
     - earliest
     - latest
     - skew
     - largest change to extraction
   * - slow, stored guides
     - 487.6
     - 627.8
     - 140.2
     - 25.6
   * - slow, extracted
     - 470.7
     - 646.4
     - 175.7
     -
   * - fast, stored guides
     - 280.1
     - 390.3
     - 110.2
     - 15.4
   * - fast, extracted
     - 270.9
     - 405.7
     - 134.8
     -

The skew grows by 35 ps at the slow corner and 25 ps at the fast corner. This spread, more than the
data wires, is why hold at the slow corner loses more than at the fast corner.

Wires
-----

Extraction reads less capacitance and resistance than the estimate, and much less on short nets.
Ratios are extracted over estimated on the stored guides; the ratio of sums weighs long nets:

.. list-table:: Extracted over estimated, stored guides
   :header-rows: 1

   * - nets
     - count
     - C, ratio of sums
     - C, p10 / p50 / p90
     - R, ratio of sums
     - R, p10 / p50 / p90
   * - clock tree (buffers and gates)
     - 400
     - 0.91
     - 0.47 / 0.83 / 1.05
     - 0.83
     - 0.53 / 0.77 / 0.89
   * - clock leaf (drive registers or macros)
     - 826
     - 0.85
     - 0.65 / 0.81 / 0.96
     - 0.80
     - 0.72 / 0.79 / 0.87
   * - signal, all
     - 65,223
     - 0.88
     - 0.27 / 0.61 / 1.00
     - 0.83
     - 0.49 / 0.73 / 0.98
   * - signal, global route under 5 um
     - 49,432
     - 0.56
     - 0.24 / 0.52 / 0.85
     - 0.68
     - 0.47 / 0.66 / 0.90
   * - signal, 5 to 20 um
     - 10,739
     - 0.87
     - 0.61 / 0.84 / 1.07
     - 0.88
     - 0.71 / 0.86 / 1.04
   * - signal, 20 to 50 um
     - 3,137
     - 1.00
     - 0.80 / 0.99 / 1.19
     - 0.95
     - 0.83 / 0.94 / 1.10
   * - signal, 100 um and over
     - 361
     - 1.03
     - 0.83 / 1.03 / 1.23
     - 0.97
     - 0.89 / 0.97 / 1.06

By fanout the median C ratio rises from 0.54 (fanout 1) to 0.87 (fanout 8 and more). Coupling is
about half of the extracted capacitance and is timed as grounded. The fresh global route gives the
same ratios to within 0.03 on clock nets and on nets under 50 um. On nets of 100 um and over its
ratios of sums are 0.98 (C) and 0.88 (R).

The excess is in length, not in the layer values. The global routes are 27% longer than the detailed
routes on signal nets (450,338 um against 353,771 um) and 37% longer on clock leaf nets. A
least-squares fit of each net's value against its per-layer lengths gives the layer values below.
Fitted against its own routes, the estimate gives back its layer values 2 to 14% low (capacitance)
and 8 to 31% low (resistance), which is the accuracy of the method.

.. list-table:: Layer values (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - layer
     - C set
     - C extracted, routed lengths
     - C extracted, global lengths
     - R set
     - R extracted, routed lengths
   * - M2
     - 0.185
     - 0.172
     - 0.120
     - 46.2
     - 30.1
   * - M3
     - 0.154
     - 0.156
     - 0.108
     - 36.3
     - 31.5
   * - M4
     - 0.189
     - 0.195
     - 0.189
     - 20.3
     - 17.6
   * - M5
     - 0.172
     - 0.180
     - 0.142
     - 19.3
     - 17.7
   * - M6
     - 0.176
     - 0.196
     - 0.200
     - 11.9
     - 11.4
   * - M7
     - 0.147
     - 0.186
     - 0.170
     - 12.5
     - 11.1

Per um of routed wire, extraction reads -7% to +11% against the platform's capacitance on M2 to M6
(M7 carries 1% of the wire), and 8 to 18% above the estimate's own fitted values. Per um, the
extracted capacitance is not lower than the estimate's. Only M2 resistance is clearly lower in
extraction (30 against 46 ohm/um set and 43 ohm/um fitted on the estimate). The estimate
would match the extracted totals with M2 and M3 capacitance at 0.65 to 0.70 of the set values, but
that scale only stands in for the longer global routes of short nets. With those fitted values on the
fresh global routes the fast-corner hold WNS gap shrinks from 20.1 to 6.3 ps, and setup on the
estimate becomes optimistic (near-critical endpoints lose up to 46.7 ps, p90 31.0 ps, against 21.4
and 6.1 ps with the set values).

Clock leaf nets run 70% of their global and 65% of their detailed route length on M2 and M3, although
the clock layers are M4 to M7. The tree nets above them stay on M4 to M7 (4.5% on M2 and M3 after
detailed routing).

Recommendation
--------------

Keep the layer values. A scale in `set_layer_rc` would trade hold accuracy for setup accuracy,
because the estimate's excess is the length of short nets and not a layer value. M2 resistance could
be set to the extracted 30 ohm/um, which this run has not tried alone.

Set the margins from the measured loss:

- setup: 20 ps. The largest loss near failing was 20.3 ps (1 of 501 endpoints over 20 ps). The 25 ps
  margin is larger than the gap, and extraction gains 12 ps at the median.
- hold: 20 ps at the fast corner, where 17 of 11,397 endpoints lose more (267 at 15 ps). At the slow
  corner the spread of the clock tree costs more (221 endpoints over 20 ps, 38 over 30 ps), so hold at
  that corner needs either a repair after extraction or a tree whose spread the estimate predicts.

A wider hold margin only helps if the repair reaches it. In this run it stopped at +7.7 ps with a
15 ps margin (RSZ-0064), and earlier runs with 25 and 45 ps margins gave no result after 26 and
40 minutes, so the margin change must be tried with the repair's runtime in view.

Margins taken
-------------

`flow/scripts/route.tcl` now repairs with 20 ps of setup margin and 20 ps of hold margin, and the
ECO stage mends hold on the extracted wires at both corners. On the balanced tree of r13
(`build/c4`) the hold repair at global route found 5,651 endpoints under the margin, ran for 25
minutes and stopped at +4.5 ps with 83 buffers (RSZ-0064), and setup ended at -18.0 ps:

.. code-block:: text

   global route: routed, setup WNS -31.5 ps TNS -1736.9 ps, hold WNS -28.4 ps TNS -2590.3 ps
   global route: repaired, setup WNS -18.0 ps TNS -316.4 ps, hold WNS 4.5 ps TNS 0.0 ps

Not checked
-----------

This is one database of one run. The fitted layer values were tested on the same design they were
fitted to. The stored guides have no route to 853 pins in 244 nets (changed after the last global
route), so those nets' estimates are partial. Extraction has one corner, which both timing corners
read, as in the flow. No margin change was run through the flow.
