Metal-only stage of release 1.3
===============================

The status clear was first put into release 1.2's database by hand-run trials of the metal-only
stage (e1 to e4) on r33's `final.odb`, which has the 1.2 hashes. A rebuild of the 1.2 database ran
beside them (r35).

Base rebuild (r35)
------------------

`make signoff` at 8 threads in a clean clone of 31ee068 (the last 1.2 commit, which changes no
flow input of b8a411c) with an empty build folder and an empty HOME ran uninterrupted from 03:57:56
to 05:55:21 UTC (1 h 57 min 25 s) and exited 0.

.. code-block:: text

   SIGNOFF PASS sennar_drp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release hash: c16e07b400fb31e2cd97ca1d270e212dfe27a47c0f01e4199ff5c0a3328b9715  final.def
   release hash: 71c68c4cd90dd3175bcfc0da3a5446e1c2b8bacaf1c224522569ff4722a8d71c  final.gds

Both hashes are those that doc/release.rst records for 1.2 (r33, r34). `scripts/check_release_hash.py`
was seen to fail on r31's `final.def` (884e0c04... against c16e07b4...), on a missing GDS and on a
copy of the notes without the 1.2 GDS hash.

The changed cone
----------------

Synthesis of the patched RTL maps the whole netlist anew: 35,401 of the 1.2 netlist's 51,965 cells
have no structural twin in the new one (52,125 cells), so a cell-by-cell comparison says nothing.
`scripts/eco_cone.py` instead extracts each register's next-state cone down to register outputs,
ports and macro outputs in both netlists, and proves the two equal with ABC's `cec`. Of the front
end's 693 registers only `u_frontend.stat_error` differs (127 cells in its 1.2 cone, 144 in the new
one), and `scripts/synth_diff.py` found no other difference in the whole netlist on 262,144 random
vectors. The old next state is `AOI21(A1, A2, B = reset)`, with the header and take terms of the
decoder already inside A1 and A2. The patch keeps that gate's inputs, adds the clear term
(`state == HEADER && beat_take && type == 4 && beat_last && !axi_error`) to its B input, and drives
the D net from a spare AOI21:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - output
   * - `spare_07_nor2_1`
     - NOR of the decoder's two header-take terms (`_10334_`, `_10240_`)
     - `state == HEADER && beat_take`
   * - `spare_07_nor2_2`, `spare_07_nand2_1`, `spare_07_nand2_2`, `spare_00_nor2_3`
     - the type bits 63 to 60 and the last bit of the pin slice
     - `beat_type == 4 && beat_last`
   * - `spare_07_oai21_1`, `spare_07_inv_1`
     - with the fill engine's error register and enable (`net7292`, `net7582`)
     - `... && !axi_error`
   * - `spare_07_aoi21_1`, `spare_07_inv_2`
     - with the front end's reset (`net5948`)
     - `reset || status_clear && !axi_error`
   * - `spare_00_aoi21_1`
     - the old AOI21's inputs, with the term above as B; drives `_09459_`, whose old driver
       `_92898_` is taken off
     - next state of `stat_error`

The second step of `make stat-clear-cone` proves r33's `final.v` with these 10 spares connected
equal to the new synthesis at `stat_error`, and the same check fails on the unpatched `final.v`
and on a list with one input swapped. Groups 07 and 00 keep an unused cell of every kind, and every
register stays within 22.9 um of a group that does.

Route trials
------------

.. list-table::
   :header-rows: 1

   * - trial
     - route
     - result
   * - e1
     - on the edited `final.odb` itself, every other net special, M2 to M6
     - DRT-0155: the release's guides of `_00759_` reach M7. With the guides removed the route
       ended with 4 violations (a short of `stat_clear_type` on `spare_00_nor2_1`'s output under
       `_47361_` on M2, so the patch takes `spare_00_nor2_3`), then crashed in
       `odb::dbITerm::setAccessPoint` while writing its access points back
   * - e2
     - in a scratch database read from the edited DEF, every other net special with its wires copied
       as special wires
     - 0 router violations, 25 nets routed, every other net kept. Sign-off of the merged layout:
       28 checks passed, `frozen` with `nets_rerouted` 25, and `routing` and `drc` failed on 9
       corner-to-corner spacings (M2.S.6 once, M3.S.6 five times at the deck)
   * - e3
     - as e2, with the router's patches (RECT) added to the special wires, since OpenDB's wire path
       iterator leaves them out (93,261 patches on 40,827 nets)
     - the M2 marker gone, 7 on M3 (`Corner Spacing/M3` at sign-off's router check, 4 M3.S.6 at the
       deck), each between a changed net and a held one
   * - e4
     - as e3 for the global route, then the held nets back to regular routed nets without guides for
       the detailed route
     - the router saw 86 violations against the held wires after its first pass, 2 after the second
       and 0 after the third; none of the 57,178 held nets changed (their DEF statements are equal
       before and after), 594.0 um of wire on the changed nets

The detailed router keeps a routed net that has no guide as it is, and checks every rule against
it, while it checked the corner spacing of neither M2 nor M3 against special wires. e4 is the stage
that `flow/metal_eco.sh` runs. DRT-1231 stopped none of the trials.

Timing of the changed paths on e2's database (`scripts/eco_paths.tcl`, its own extraction): the
worst setup path through a spare has +249.5 ps at SS (from `u_frontend.region_valid` through the
header-take term) and the worst hold path +64.8 ps at FF (from `u_fill.axi_error_reg`), so no hold
buffer or BUFx6f of a group was needed.

Bad patch lists
---------------

`scripts/metal_eco_refusals.sh` runs the stage's edit step on each list in `tests/cases/metal_eco`
against r33's database. Each was refused before anything was written:

.. code-block:: text

   ok   beyond_reach: refused: ... spare_07_nand2_1 is 264.1 um from the nearest cell on stat_clear_type_high, beyond 25 um
   ok   missing_cell: refused: ... the database holds no instance spare_07_nor2_9
   ok   missing_net: refused: ... the database holds no net _10334x_, and no spare drives it
   ok   missing_pin: refused: ... NOR2x1_ASAP7_75t_L has no signal pin C
   ok   not_spare: refused: ... _92898_ is not a spare cell
   ok   used_twice: refused: ... spare spare_07_nand2_1 is already used on line 5
   metal_eco_refusals: all 6 bad lists refused

The refusal script itself fails when a list is not refused, which was seen with the committed patch
list put among the bad ones.

Trial of the 1.3 steps (t13)
----------------------------

`make stat-clear-signoff THREADS=8` in a clone at 59f9498, on r35's database, ran every 1.3 step
of `make signoff` once before the release runs. It found three faults, each fixed before the release
runs started:

.. list-table::
   :header-rows: 1

   * - step
     - fault
     - fix
   * - `make stat-clear-cone`
     - the Liberty list held the RVT cells only, and the cone of the first register holds an
       `AND4x1_ASAP7_75t_SL`
     - every flavour and the macros are read (32df1a8)
   * - `make stat-clear-views`
     - the 1.3 abstract differed from 1.2's in the place of the VDD and VSS pins alone, because the
       DEF lists the supply pins first and the database read from it kept that order
     - the merged DEF lists the pins in the edited database's order, and the merge checks it
       (6998d6f)
   * - `make clock-report` on the 1.3 database
     - insertion 385.0 to 422.5 ps at SS against 392.5 to 439.0 ps on 1.2, on an unchanged tree
       (sign-off read 414.5 ps of mean arrival on both). The database read from the LEF lacked the
       layer and via resistances that the flow had set, so the hand-off extraction gave a clock
       leaf net 401 ohm against 867
     - the merged DEF is read into the edited database's technology and libraries; the same net
       then extracts to 867.2 ohm, as on 1.2 (28aece7)

Apart from these, t13 passed: `SIGNOFF PASS sennar_drp: 30 passed; not applicable: antenna, rebuilt,
levels, faults` with `frozen` judged (0 cells added, removed, moved or resized, 25 nets
rerouted) and setup +21.1 ps at SS and hold +6.9 ps at FF, `--release` passed, every project script
passed, the refusals, the cone proofs and the synthesis comparison passed, and `make handoff-compare`
passed at SS and FF. Its database had the hashes 196167e9... (DEF) and 3ad6f583... (GDS), which the
fixes above change.
