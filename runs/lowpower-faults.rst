lowpower-faults: hand-made faults of the SRAM clock gates
=========================================================

In release 1.6 each SRAM wrapper (``hist_sram``) drives ``rclk`` through a clock gate enabled by
the read port's own enable ``ren`` and ``wclk`` through one enabled by ``wen``, with ``scan_en``
as test enable. In ``hist_bank_pipe`` the read enable is ``issue_valid || sweep_issue_read`` and
the write enable is ``write_valid || full_write``, where ``full_write`` joins the zero write of the
start-up clear and the CLEAR sweep with the fold write of a kept readout. Sign-off's mutant draw
on the copy put no mutant in these lines, so they are checked here by nine faults planted by hand.

``lowpower/run_faults.sh`` builds the copy (release 1.4's RTL and bench, the patches of
releases 1.1, 1.2 and 1.4, then ``lowpower/rtl.patch``) once without a fault and once with each
patch of ``lowpower/faults/``, and runs each copy on the twelve runs of the copy's design file
through ``tools/simulate_bench.sh`` (four-state simulator, seed 1). A run passes when it exits 0,
its last line is ``BENCH PASS`` and it printed no ``BENCH FAIL``. A fault whose title line starts
with "power only" must pass every run, and every other fault must fail at least one. The run below
is on commit c70c430 with the script and faults of commit 8bd2cc8, and took 14 s for the control
and the nine faults (120 runs, four side by side). A second run gave the same verdicts in 16 s.

Faults 03, 04, 05 and 09 take the gate's enable from a term of the pipeline rather than from the
merged port enable, which is the slip of review finding P-4. Because the wrapper sees only the
merged enables, each of these patches adds one wrapper input (``write_gate_enable`` or
``read_gate_enable``) driven from ``hist_bank_pipe``, while the macro's ``ren_in`` and ``wen_in``
keep their nets.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - fault
     - change
     - runs failed
     - first failure
   * - none
     - the copy as built by make
     - 0 of 12
     -
   * - 01
     - read gate enabled by ``wen``
     - 11, all but core_reset_flag
     - workload, ``m_axis_tdata unknown on a beat`` at 2,188.5 ns
   * - 02
     - read gate enabled by a flop of ``ren``, one cycle late
     - 11, as 01
     - workload, ``bin 0 read 49078, expected 6c214`` at 2,188.5 ns
   * - 03
     - write gate enabled by ``write_valid`` alone (P-4, no zero and no fold write)
     - 11, as 01
     - workload, as 01
   * - 04
     - write gate enabled by ``write_valid || zero_write`` (no fold write)
     - 6: counts, bincount, readout, commands, reset_fabric with both seeds
     - counts, ``bin 0 read f0000000, expected ffffffff`` at 81,146.5 ns
   * - 05
     - read gate enabled by ``issue_valid`` alone (no sweep read)
     - 11, as 01
     - workload, as 02
   * - 06
     - write gate enable inverted
     - 11, as 01
     - workload, as 01
   * - 07
     - test enable of both gates tied to 1 (power only)
     - 0 of 12, as required
     -
   * - 08
     - ``rclk`` and ``wclk`` swapped between the two gates
     - 11, as 01
     - workload, as 01
   * - 09
     - write gate enabled by ``write_valid || fold_valid`` (no zero write)
     - 11, as 01
     - workload, as 01

Every fault except 07 fails at least one run, so none survives. Faults 01, 03, 06, 08 and 09
lose the zero writes of the start-up clear, and the four-state SRAM model then holds unknown words
that the first readout streams. The bincount, commands and ahb runs first see them as
``hreadyout or hrdata unknown``. Faults 02 and 05 drop sweep reads, so the readout sends the read
data held from an earlier read and the beat sums are short.

Fault 04 is the case of P-4 by itself. In the counts run, bin 0 holds 0xF000_0000 in replica 0
and 0x2000_0000 in replica 1, and the first kept readout streams the saturated sum 0xFFFF_FFFF.
Replica 1's zero write still reaches the macro, but replica 0's fold write does not, so the second
kept readout reads replica 0's own 0xF000_0000. The review's 60 + 40 reading 60 is the same fault
at small values. Only the six runs with a kept readout catch it.

Fault 07 opens both gates on every edge, as in release 1.5. The macro still ignores an edge with
its port disabled, so no bench run can see it. Only the idle power measurement on the routed
netlist can, and it was not run on this fault. The core_reset_flag run fails none of the faults,
because it sends no vector and starts no readout, so SRAM data never reaches a port.

Not run in this record: the faults in Verilator, which sign-off's bench uses and where the SRAM
words start at a two-state value rather than unknown, other seeds, gate-level runs, and the idle
power measurement of fault 07. The script was also run once from a scratch folder with an inert
fault (a comment line) and a faulty patch titled "power only". It printed ``survives`` for the
first and ``a power-only fault fails a run`` for the second, and exited 1.
