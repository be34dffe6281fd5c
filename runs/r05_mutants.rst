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
