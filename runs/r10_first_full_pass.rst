First full pass
===============

The whole flow ran from synthesis to GDS and the hand-off views, followed by
`signoff run signoff/sennar_drp.toml` and the project's own scripts, through `make signoff` in a
fresh clone of the repository. The clone was started at commit fa42957. When a stage failed or a
fault showed, the fix was committed, pulled into the same clone and `make signoff` started again,
so every stage whose inputs were unchanged in content was kept (`inputs unchanged, kept` in the
log) and the rest were rebuilt. The figures below are from the clone at commit 5bfcc07.

Faults found on the way
-----------------------

Four faults stopped or spoiled the pass before the final run. Each was found by a routed trial in
`build/flow` or by the sign-off command on it, and each fix is in the commit named.

.. list-table::
   :header-rows: 1

   * - fault
     - seen as
     - fix
     - commit
   * - extraction does not reach the timer
     - the routed report read +1.4 ps setup and +9.3 ps hold, equal to the global-route estimate
     - the extracted wires go through a SPEF file; the trial then read -23.1 ps setup and -14.0 ps hold
     - d3506f6
   * - `extract_parasitics` drops the router's patches
     - sign-off's `routing` check on the trial: 24,533 M2 minimum-area faults, "no wire has a patch"
     - the routed databases are written before extraction
     - 5c0ba34
   * - the stream reader drops 9 M2 slivers
     - sign-off's `lvs` and `drc`: "9 wires ... missing from the GDS", first at (166.434, 6.795) um
     - DEF paths are split at points with their own extension before streaming
     - f106b3f
   * - the ECO's detailed route stops on broken connectivity
     - `Error: checkConnectivity break, net sample_weight\[1\]`, then no progress for 30 minutes, twice
     - the ECO swaps threshold flavours only, and the global-route repair takes margins of 35 ps setup
       and 45 ps hold
     - e6bcc47 (not enough), 5bfcc07

The gap between the global-route estimate and the extracted wires was measured on two routed
databases, both repaired to a 10 ps margin at global route:

.. list-table::
   :header-rows: 1

   * - routed database
     - setup WNS, estimate / extracted (ps)
     - hold WNS, estimate / extracted (ps)
   * - trial in `build/flow`
     - +1.4 / -23.1
     - +9.3 / -14.0
   * - clone, commit f106b3f
     - -1.9 / -32.0
     - +9.7 / -32.1
