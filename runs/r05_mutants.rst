Mutants and coverage
====================

`signoff run signoff/sennar_drp.toml --only mutants` draws 30 mutants over all modules and 20 in
control logic. The first runs, on commit 456ef57 with the bench cases of that commit, left these
survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - answer
   * - `drp_sequencer_items.sv`: `row_carry` held at 0 after a slice step
     - The tile address is added in a low and a high part with a carry between them, and no
       bench address carried out of the low part. The `regions` run now has a map whose base lies
       just below a multiple of 2^27 bytes and one near the top of the 40-bit space, so slice and
       row steps carry and wrap. Killed.
   * - `drp_coordgen_resolve.sv`: bit 8 of the upper part of the footprint's y sum held at 0
     - The `regions` run now has regions whose samples land one and two pixels past the bottom and
       right edges, which must give an empty footprint and no bursts. Killed.
   * - `drp_packer.sv`: `pair[0]` inverted on the hold path of the packer's idle mux
     - Not killable at the ports. The hold path is used only while the packer is idle, `pair` is
       read only while `active` is 1, and `active` rises only with `bin_valid`, which also clears
       `pair`. The proof that sign-off attempts did not finish, so it stays a survivor. A later
       lockstep simulation of the original and the mutated RTL, side by side on the 12 bench
       stimuli (seed 1), found no output port that differed in any cycle, while `pair` itself
       differed in 686 to 15,454 cycles a run. The same set-up flagged a mutant on the count path
       (bit 0 of `pair + 1` inverted) in 50,474 of 51,885 workload cycles. The lockstep harness was
       a scratch build and is not part of the repository.
   * - `drp_clkctrl.sv`: `work` held at 1 in the seqfill gate enable
     - Not killable at the ports. It only keeps the sequencer and fill clock running while both
       units are idle, and an extra edge changes none of their registers. Its effect is power,
       which the idle-power script will measure once the final netlist exists.

After the new cases: all 30 general mutants caught (100%) and 19 of 20 control mutants (95%),
against bars of 85% and 70%. Coverage over the 12 runs: 99.4% of lines and 98.9% of branches
(commit 456ef57, `--only coverage`), against 90% each.

Reset-entry change
------------------

The mend of the reset entry (commit 1988db1) changed the RTL, so sign-off draws another set of
mutants. On 074c8ed, with the new bench checks, `--only mutants` caught 29 of 30 general mutants
and 18 of 20 control mutants, one of them proved equivalent, and listed three survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - answer
   * - 0, `drp_tilebuf.sv`: `~test_mode_applied` held at 1 in the bank read-pending term
     - Not killable at the ports in any operation that the specification allows. The term only
       keeps the bank output registers closed while test mode is applied, where no region is sent,
       so that scan capture does not load the SRAMs' unknown outputs. Only a gate-level capture
       with unknown SRAM outputs would show it, and no such simulation is run.
   * - 101, `drp_packer.sv`: `pair[0]` inverted on the idle hold path
     - As above.
   * - 104, `drp_mbist.sv`: the match of the IDLE state held at 1
     - Not killable at the ports. The BIST controller then also takes a rising `mbist_start` in
       its done state and runs the last March element again, one read of address 255 expecting 0,
       which every SRAM holds after a BIST, and `mbist_done` and `mbist_fail` hold their values. The
       `mbist` and `mbist_stuck` runs now raise `mbist_start` again after the BIST ends and check
       that both outputs hold, and the `idle` and `quarter` runs raise it in func mode and check
       that no BIST starts. A controller that ignores the mode or clears `mbist_done` on a new
       start fails them, and mutant 104 passes. Sign-off's proof of it did not finish.
