eco2-faults: hand-made faults of STATUS.CORE_RESET
==================================================

Sign-off's mutant draw on the copy of release 1.4 gives the same counts and survivors as on the
grade (28 of 30 and 18 of 20; survivors 6, 24, 99 and 109 of that draw, which no port shows on
release 1.3 either), and none of its mutants lies in the new lines. The new logic is therefore
checked by fourteen faults planted by hand, three of them the wrong versions of review finding
M-2. ``eco/eco2/run_faults.sh`` builds the copy (the grade's RTL and bench with the patches of
release 1.1, the grade and release 1.4) once with no fault and once with each patch of
``eco/eco2/faults/``, and runs each in the four-state simulator with seed 1 on the grade's twelve
runs and the new run ``core_reset_flag``, 13 runs in all. A run passes when its last line is
``BENCH PASS`` and it printed no ``BENCH FAIL``. The run below is on commit b6d9b55 and took 31 s
with six runs side by side.

.. list-table::
   :header-rows: 1
   :widths: 8 38 12 42

   * - fault
     - change
     - runs failed
     - first failure
   * - none
     - the copy as committed
     - 0 of 13
     - 
   * - f01
     - clear wins over the event in the same cycle (M-2)
     - 1
     - core_reset_flag, ``CORE_IN_RESET 1 with CORE_RESET 0`` at 1,270.1 ns
   * - f02
     - set from ``core_resetting`` alone, without the core-ready term (M-2)
     - 1
     - core_reset_flag, as f01
   * - f03
     - next state without ``hresetn`` (M-2)
     - 3
     - reset_fabric, ``CORE_RESET 1 with no core reset since it was cleared`` at 904.0 ns
   * - f04
     - STATUS bit 7 stuck at 0
     - 13
     - workload, ``CORE_RESET 0 after a core reset`` at 31.6 ns
   * - f05
     - STATUS bit 7 stuck at 1
     - 10
     - counts, ``CORE_RESET 1 with no core reset since it was cleared``
   * - f06
     - cleared by bit 7 of byte lane 1 (offset 0x0D)
     - 8
     - counts, as f05
   * - f07
     - cleared by ``hwdata[7]`` whatever the byte lanes
     - 1
     - core_reset_flag, ``CORE_RESET 0 after a core reset`` at 555.1 ns
   * - f08
     - cleared by any STATUS write, whatever the data
     - 2
     - ahb, ``CORE_RESET 0 after a core reset`` at 379.4 ns
   * - f09
     - set from CORE_IN_RESET of the cycle before
     - 1
     - core_reset_flag, ``2 W1C of CORE_RESET in the last cycle of CORE_IN_RESET left it set,
       expected 1`` at 2,077.6 ns
   * - f10
     - set only when a STATUS read sees CORE_IN_RESET
     - 13
     - workload, as f04
   * - f11
     - shown at STATUS bit 8
     - 13
     - workload, ``STATUS unused bits set: 00000102``
   * - f12
     - shown as bit 7 of CONFIG reads
     - 2
     - ahb, ``register 0 read 00000081, expected 00000001``
   * - f13
     - read as bit 7 of BIN_COUNT in place of the register bit
     - 4
     - ahb, ``register 1 read 00000480, expected 00000400``
   * - f14
     - shown as bit 7 of CTRL reads
     - 2
     - ahb, ``register 2 read 00000080, expected 00000000``

After the simulator's command line moved into ``tools/`` (commit 51499bd), the script gave the
same verdicts in 41 s with four runs side by side. In a scratch clone with one inert fault (a
comment line, ``f99-inert``) in place of the fourteen, it printed ``f99-inert: survives`` and
exited 1, as it must for a fault that no run shows.

Every fault fails at least one run. Four of them (f01, f02, f07 and f09) fail only the new run, so
the grade's twelve runs with bit 7 in their STATUS checks would not have caught them. The copy's
design file keeps sign-off's limit of twelve runs by leaving out the grade's second seed of
reset_core, which this script still runs.

A second run of the same faults, by the script's author on a bench whose check window for the
setting edge is one ``hclk`` period wider (the interface allows the first or the second edge after
``rst_n`` falls; that bench is not committed), gave the same verdicts, and in Verilator 5.046 (C++
at -O0) the copy without a fault passed the thirteen runs in 26.0 s and f01, f02, f07 and f09
failed the new run with the same first messages. A scratch run of that bench with ``hresetn`` low
for 200 ``hclk`` cycles and ``rst_n`` released at 23 ns read STATUS 0x82 8 ns after ``hresetn``
rose, so CORE_RESET is set after such a power-up too (review finding N-2); the bench's window for
CORE_IN_RESET does not model that order and failed there for both bits, and no committed run holds
``hresetn`` that long.

Not run in this record: the faults in Verilator, which sign-off's bench uses (it runs the copy
without a fault in CI), other seeds, and gate-level runs of the faults.
