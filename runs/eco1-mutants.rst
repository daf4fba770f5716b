eco1-mutants: hand-made mutants of the kept readout
===================================================

Sign-off's mutant draw on the patched copy (run eco1-1) put none of its 50 mutants in the lines
that the RTL patch adds, so 13 faults of the new logic were planted by hand, one at a time, in
scratch copies of ``build/eco1/src`` (the release RTL and bench with both patches of commit
1fb3c4a). Each copy was built in Verilator with the flags of sign-off's bench, the C++ at -O0 and
the models of ``sim/``, and ran the twelve runs of ``eco/design.json`` with one seed. The copy
without a change passed all twelve.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 16 38

   * - id
     - fault
     - runs failed
     - first run
     - first failure
   * - m01
     - KEEP level stuck at 0
     - 6 of 12
     - counts
     - ``bin 0 read 0, expected ffffffff`` at 90,194.9 ns
   * - m02
     - KEEP level stuck at 1
     - 10 of 12
     - merge
     - ``bin 0 read 106141, expected 9369c`` at 1,874.3 ns
   * - m03
     - level loaded when the command is taken (E-1)
     - 3 of 12
     - bincount
     - ``bin 112 read fed9, expected 0`` at 12,071.3 ns
   * - m04
     - level not cleared at DONE
     - 2 of 12
     - bincount
     - ``bin 0 read 2c66e, expected 21748`` at 15,358.4 ns
   * - m05
     - command's KEEP stuck at 0
     - 6 of 12
     - counts
     - as m01
   * - m06
     - held message field stuck at 1 (fabric end)
     - 10 of 12
     - merge
     - as m02
   * - m07
     - message field stuck at 1 (core end)
     - 10 of 12
     - merge
     - as m02
   * - m08
     - KEEP taken from CTRL bit 0
     - 6 of 12
     - counts
     - as m01
   * - m09
     - replica 0 zero write not skipped under KEEP
     - 8 of 12, by the RTL assertion only
     - counts
     - ``Assertion failed in henan_hist_tb.dut.u_pipe_0`` (``hist_bank_pipe.v``, fold meets a zero
       write) at 89,987 ns
   * - m10
     - fold valid stuck at 0
     - 6 of 12
     - counts
     - ``bin 0 read f0000000, expected ffffffff`` at 90,194.9 ns
   * - m11
     - fold word not reset at a readout's start
     - 4 of 12
     - bincount
     - ``bin 144 read 0, expected 13a27`` at 14,265.3 ns
   * - m12
     - the two sums of a fold swapped in ``u_pipe_0`` (K-1)
     - 6 of 12
     - counts
     - as m01
   * - m13
     - fold word one ahead (the fold written one word late)
     - 6 of 12
     - counts
     - as m01

Every mutant is caught in RTL simulation. Mutant m09 is caught only by the assertion that a fold
never meets a zero write: with assertions off (``+verilator+noassert``) all twelve runs pass,
because each extra zero write of a replica 0 word comes two edges before that word's fold, which
overwrites it, and the word is not read in between. No port can show it, so sign-off's mutant
check, which runs without assertions, and the gate-level runs would not catch it. Mutant m03 is
caught only by the two sequences written for E-1 (a kept READOUT right after a BIN_COUNT write in
bincount, and in the first ``hclk`` cycles after ``hresetn`` in both reset_fabric runs), and m11
only where a kept readout follows a shorter readout.

Not run: sign-off's own bench check on the mutants (its configuration names the unchanged copy),
gate-level runs, and further seeds.
