Design review
=============

The plan was reviewed twice by reading it against the requirements, with concrete cases worked
through it. Each row below is a fault that was shown with a failing case, the fix that the
specification now carries, and the test or run that covers it. Bench runs are the `+test=` runs of
`tb/sennar_drp_tb.sv`. The status of each run is in the README and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - With 16 bursts in flight and a 700-cycle fabric, the port delivers 0.18 beats a cycle
       against the 0.65 that one-tile slices need, so a 256-channel region takes about 22,700
       cycles.
     - high
     - 64 bursts in flight, fill state per slot row, tiles requested as soon as a slot is freed.
       Full throughput is specified up to 600 cycles of latency.
     - `workload` at 600 cycles prints `region_cycles`; `slow` at 1,000 cycles shows the
       predicted slowdown with correct data.
   * - 2
     - Macros alone draw 1.7 W/mm2 and one source point per bump gives about 5% static drop
       against 2.4% at the workload's power.
     - high
     - Bumps are 16 um pads with source points on the M9 straps under each pad, the north row
       over the bank row, dense M7 and M8 straps and groups of narrow M9 straps about 22 um wide
       (runs/r12_power_grid.rst).
     - Grid-only drop analysis at the floorplan stage, then sign-off `ir`.
   * - 3
     - A bank pair's 2 x 138 pins need about 174 um2 of registers, hold buffers and BIST
       multiplexers, and an 8 um channel gives 168 um2.
     - high
     - 16 um channels between mirrored banks, no input register at the banks, output registers
       may sit south of the pair.
     - Placement density and global-route usage maps of the bank row
       (runs/r15_bank_row.rst): no overflow, one gcell at full use.
   * - 4
     - A reset with bursts outstanding leaves old beats in the fabric, and the first new burst
       receives them, so every later tile lands one tile late.
     - high
     - The block drives `m_axi_aresetn` from the fill engine's reset stage, `m_axi_arvalid` is low
       while it is low, and the fabric port drops earlier responses.
     - `reset`: reset at the minimum length with bursts outstanding, then a descriptor in the
       first cycle after reset.
   * - 5
     - From a random start `pool_valid` is 1 and the packer's gate is closed, so reset never
       reaches the packer and a junk beat stays valid.
     - high
     - Reset and `mbist_mode` force every coarse gate open. The minimum reset length of 5 cycles
       covers the tree, the enable register, the gate and one gated edge.
     - Four-state reset simulation, gate simulation from random and all-ones starts, `reset` at
       exactly 5 cycles.
   * - 6
     - With one region alone, no occupancy term stays set after the last grant, so the packer's
       gate closes while bin 48 and the last beat are pending.
     - high
     - Each coarse enable includes the unit's own pending work, including `pool_valid` and the bin
       FIFO.
     - `quarter` checks each region's last beat within a bound; `backpressure` holds
       `pool_ready` low across the end of a region.
   * - 7
     - If every touch read the partial-sum macro, a slice would need 245 reads in 196 cycles.
     - medium
     - Touches within a pass use the bypass register, only sample 0 of a later group reads the
       macro, and the packer never reads it.
     - `workload` (`region_cycles`), `regions` with multi-group footprints.
   * - 8
     - A configuration packet decoded at once requantizes already queued regions with the new
       scale.
     - medium
     - Two configuration sets named by each descriptor, and a packet for a set in use waits.
     - `regions`: mid-queue configuration change on each set, checked region by region.
   * - 9
     - With ready only reaching a register at the pins, a valid cannot drop in time and a burst
       or pooled beat is transferred twice.
     - medium
     - A two-entry register slice at each valid/ready interface.
     - `backpressure` with protocol assertions and transfer counts on all three streams.
   * - 10
     - With `scan_en` held at 1 in the flow's constraints, no edge passes the clock gates, so
       shift-mode hold is never repaired.
     - medium
     - The flow's repair constraints leave `scan_en` and `test_mode` free. Only the sign-off mode
       constraints hold them.
     - Sign-off `slack` in mode `shift` at the fast corner.
   * - 11
     - A registered grant at the bank inputs made the read span two stages, so the partial-sum
       stage numbers and bypass window were one cycle off.
     - medium
     - The grant drives the macro pins directly in stage G.
     - Placed timing of the grant path to the farthest bank at the slow corner, in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 12
     - With one-tile regions and 600 cycles of latency, requesting all four tiles of a half only
       when the halves swap lands 184 of 512 beats before the half is read. Conflict-free filling
       then holds only up to 272 cycles, not 656.
     - high
     - A tile is requested as soon as its slot is freed, and a sample always wins over a fill beat,
       so a half's beats land while the other half is read. The plan's rule that a beat wins after
       8 cycles is dropped, because it would take sample cycles.
     - `workload` at 600 cycles and `slow` at 1,000 cycles.
   * - 13
     - With dense rows a tile-row burst can cross a 4 KB boundary, and with a width of 75 a beat
       holds pixels of two rows.
     - medium
     - Base, row stride and slice stride are multiples of 128 bytes and rows are padded to 16
       pixels. The strides are configured apart from the width, and a configuration that breaks
       the padding is refused with `stat_error`.
     - `regions`: maps whose width is not a multiple of 16, and a configuration with a bad
       stride.
   * - 14
     - The value of a sample outside the map was undefined, and with zero padding a region wholly
       outside the map had no tiles, no samples and so hung the packer.
     - high
     - Zero padding per tap, and a region with an empty footprint still runs one pass per slice
       with every tap disabled, so all its bins are sent as zero.
     - `regions`: regions at the edge and wholly outside the map.
   * - 15
     - The odd bin 48 could be packed alone or with bin 0 of the next slice, and the receiver
       cannot tell which.
     - medium
     - Bin 48 goes alone in bits 63:0 of a slice's 25th beat with bits 127:64 zero, and
       `pool_last` marks the region's final beat.
     - Every bench run checks every beat against the model.

The rule of finding 14 is the specification's choice. It must match the pooling definition that
the network was trained with, and the integration notes ask you to confirm it.

Review of the release 1.2 plan
------------------------------

The plan of release 1.2 (spare cells and a release database that rebuilds exactly) was reviewed by
reading it against the flow scripts, the sign-off notes and the records of release 1.1. The rows
keep the review's own numbers, 12 to 16, which are not those of the tables above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 12
     - The scan stitch takes every SDFH into a chain and stops on one that is clocked from anything
       but `clk`, the chain check wants every scan flop on exactly one chain, and a dont_touch spare
       register stops the tree builder (ODB-0370). Ungated spare registers also lower the gated-flop
       share, 6,641 of 7,092 flops (93.6%) in release 1.1, which allows about 280 of them.
     - high
     - Each group has three spare SDFHx1 on the ungated `clk` net, free of dont_touch, stitched into
       the chains like every scan flop, with D tied low: 75 spare registers in 25 groups.
     - The chain check, the scan shift simulation and the gated-flop count on the release
       database (runs/r33_release_1_2.rst).
   * - 13
     - The placement stage's `repair_tie_fanout -separation 0` gives each tied pin its own tie cell,
       so 800 spares with about two tied inputs each would add about 2,300 instances against 1,594
       of headroom under 57,000.
     - high
     - One TIEHI and one TIELO per group, built after the tie repair and counted with the spares.
     - The instance count with a spare class on the release database (runs/r33_release_1_2.rst).
   * - 14
     - The clock report held skew to 60 ps and clock pin slew to 60 ps at TT only, and checked no
       port register, so a layout with 55 ps of skew and 64.9 ps of pin slew at SS passed it.
     - medium
     - `scripts/clock_report.tcl` holds skew to 50 ps and insertion to 450 ps at SS, the port
       registers to 25 ps from the mean arrival at every corner, and clock pin slew to 60 ps at SS
       and 57 ps at TT and FF, and prints MISS and fails on each. On release 1.1's database it
       fails on skew (59.2 ps), the port registers (29.9, 29.7, 30.9 ps) and pin slew at SS
       (64.9 ps).
     - The clock report at SS, TT and FF in the release run (runs/r33_release_1_2.rst).
   * - 15
     - The stage digests covered the inputs and `STAGE_SETTINGS`, which only synthesis set, so a
       build folder made at another thread count was kept and signed off. The GDS header carried
       its write time, so equal layouts hashed differently.
     - high
     - Every stage digests the thread count, the Makefile sets `RELEASE_THREADS`, `make signoff`
       refuses another count and prints the hashes of `final.def` and `final.gds`, and the GDS is
       written without its time.
     - A second clean run of the release commit reproduces both hashes (runs/r33_release_1_2.rst).
   * - 16
     - The flow closes setup by threshold-voltage swaps and hold by added hold buffers. Both change
       the base layers, so a later change whose new path missed hold at FF could not be closed in
       metal.
     - medium
     - Each group holds two HB1xp67 and one HB4xp67 in RVT and a BUFx6f in SLVT, each kind is built
       in the flavour of its later use, and the procedure closes a change's timing with the spares
       within reach alone.
     - The spare map and the procedure in the integration notes. A later metal-only change is
       judged by sign-off's `frozen` check with `base_layers` kept.

Review of the release 1.3 plan
------------------------------

The plan of release 1.3 (the status-clear packet as a metal-only change on the rebuilt 1.2
database) was reviewed once by reading it against the flow scripts, the sign-off configuration,
the decoder's RTL and the records of releases 1.0 to 1.2. The rows keep the review's own numbers.
Release 1.3 was not signed off and the present design does not contain it, so the make targets and
runs named below are those of commit d791698.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 17
     - Every incremental detailed route on an ECO-routed database of this block has at some point
       stopped with DRT-1231 on an untouched SE pin (r19, r25, r29 round 1), and the only answer
       that worked, routing every signal net again, took a hold path from +5.5 ps to -4.1 ps at FF
       in r28. Release 1.2 holds +7.0 ps of hold, and the change may run no repair. A bound on
       `nets_rerouted` that counts only the patch's nets ignores the neighbours that the router
       moves.
     - high
     - The change routes its own nets alone, below M7, in a scratch database read from the DEF.
       Every other net is held: as special wires for the global route, then as routed nets without
       guides, which the detailed router keeps as they are while it checks every rule against them.
       The merge refuses a route that changed any other net. A full reroute is no fallback.
       `nets_rerouted` is bounded by the patch's 22 nets and the 3 tie nets that its spares leave.
     - The change's route tried on release 1.2's database (runs/r36_metal_eco.rst: e1 to e4) and
       the release runs' sign-off, `frozen` with M7 and V7 kept and `nets_rerouted` 25.
   * - 18
     - An R beat with SLVERR taken in cycle t sets `stat_error` at t + 3 if the fill engine holds no
       beat, and later behind bank conflicts. A clear taken in cycle u clears it at u + 2. A test
       of a clear in the same cycle as an error response sees the flag fall and rise again, never
       meets the rule, and would pass an RTL in which the clear wins.
     - medium
     - doc/interface.rst gives the outcome at the ports: an error beat taken up to u - 2 - W is
       cleared, one taken in u - 1 - W keeps the flag set, and one taken from u - W on sets it
       again, with W = 0 on the first burst after idle. The wait W has no fixed bound in other
       traffic (275 cycles in the bench's runs), so the plan's figure of about 19 cycles does not
       hold, and the document gives the two bounds that do.
     - The patched `axi_error` run, with error beats of the first burst after idle held at the
       fabric from 4 cycles before to 1 cycle after the clear, and an RTL in which the clear wins
       failing it.
   * - 19
     - The change's configuration was planned with its `[[inserted]]` entry and modes only. The 1.2
       configuration also has three `[[allow]]` entries, three `[[macro]]` models, the
       power-source include and `patience = 4`, without which `structure`, `macros`, `gatesim`
       and `ir` fail or judge the wrong thing. It cannot include the 1.2 configuration, because
       `files` and `design` cannot be overridden.
     - medium
     - signoff/sennar_drp_stat_clear.toml repeats every entry of the 1.2 configuration except
       `files` and `design`.
     - `signoff validate` and `--only lock,design,structure,macros` on a stand-in database, then
       the release runs' sign-off of the change.
   * - 20
     - design.json lists twelve runs, the most that sign-off allows, so a new
       `+test=status_clear` run fails `design`.
     - medium
     - The clear's tests go into the patched `axi_error`, `reset` and `mix` runs. The twelve runs
       take 1.06 s together, and the workload case is unchanged.
     - The patched bench in CI (`make function-stat-clear`) and `gatesim` on the 1.3 layout.
   * - 21
     - CI took 13 min 58 s, and 20 min 18 s beside release runs. A second function pass for the
       changed copy would push it to about 25 minutes.
     - medium
     - The changed copy's function checks run after the 1.2 ones in one lane beside the flow,
       which still takes longer, so CI uses no more threads than before.
     - CI on the final head, with its time in the README.

Faults found in release 1.2 at the entry into reset
---------------------------------------------------

Two faults at the entry into reset were shown at the ports after release 1.2, with cycle R the
first cycle of `rst_n` low. They changed the RTL, so the layout was built again (release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 22
     - A reset from a busy state with `rgn_ready`, `pool_valid`, `m_axi_arvalid` and
       `m_axi_rready` at 1: all four stay 1 in R + 3, the first cycle of the units' reset, and a
       descriptor, R beat or request taken then is lost or answered by a fabric already in reset.
       An idle engine holds `m_axi_rready` at 1 behind a closed clock gate.
     - medium
     - The four pin slices clear their valid, ready and spare entry from the root reset register,
       one edge ahead of the units, and every coarse gate is forced open from the pin register, so
       that the slices behind gates get that edge.
     - Every reset of every bench run checks the four outputs low from R + 3. The `mbist_reset`
       run resets once with all four at 1 and once from idle with a descriptor offered from
       R + 3.
   * - 23
     - An offset packet that ends in R - 2 to R, with `test_mode` raised in R to R + 2: the last
       one to three offset words keep the old values, because `test_mode` disabled the macros
       straight from the pin while the writes were still under way. `mbist_mode` in R lost the
       last word the same way through `bist_enable`.
     - medium
     - `test_mode` reaches the macros through a register that takes the pin only while the units
       are in reset and is kept out of the scan chains, so it holds through shift and capture.
       `bist_enable` follows `mbist_mode` as taken in reset.
     - The `mbist_reset` run: 18 offset packets ending 0, 1 or 2 cycles before the fall, with
       `test_mode` or `mbist_mode` raised in R, R + 1 or R + 2, and a region pooled from the slot
       after a reset back into func mode.

Fault found in release 1.4 at the exit from scan test
-----------------------------------------------------

One fault at the exit from scan test was shown in a directed RTL simulation after release 1.4, with
cycle R the first cycle of `rst_n` low. It changed the RTL and the scan settings, so the layout was
built again (release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 24
     - The last shift leaves `reset_frontend` at 1, `reset_mbist` at 0 and the BIST controller in
       its write phase at address 150. Scan test is left in R with `test_mode` = 0: the test mode
       register takes the 0 at the first edge, because it loaded whenever `reset_frontend` was 1,
       and the edge that ends R + 1 writes all ones into word 150 of the offset store and of every
       tile bank. The slot's offsets change with nothing shown at the ports.
     - medium
     - The test mode register takes the pin only from the fourth edge in a row that samples
       `rst_n` low with `scan_en` low, counted by three flops that are kept out of the scan chains
       like the register itself, so no scan load can advance it.
     - `make scan-exit` (in CI): three cases load a post-scan state into the reset and BIST
       registers, leave scan test and check every macro idle to R + 3, the slot's words in the
       offset store and the pooled region against the model. Cases 1 and 3 (`rst_n` low through
       the last shift) fail on the 1.4 RTL, and all three pass on the 1.5 RTL.
