rf64-faults: hand-made faults of the two-file SRAM wrapper
==========================================================

In release 1.7 each ``hist_sram`` holds two 64-word files selected by bit 6 of the word address,
with split read and write enables, the mask and data to both halves, one select register loaded
with ``raddr[6]`` only in a cycle with ``ren``, the read multiplexer, and four clock gates, each
enabled by its own file's enable net with ``scan_en`` as test enable. Eight faults of the wrapper
are planted by hand (``rf64/faults/``) and judged three ways:

- the copy's bench, the twelve runs of the design file, through ``lowpower/run_faults.sh`` with
  the part's patches and models (``rf64/run_faults.sh``);
- the side-by-side random run of release 1.4's wrapper with the 128-word model against the
  faulty two-file wrapper (``rf64/wrapper_tb.sv``, 200,000 cycles after a write of all 128 words,
  random reads, writes and masks, ``scan_en`` high in about a quarter of the cycles, read data
  compared in every cycle, with or without a read);
- the test-enable trace (``scripts/check_test_enable.py``) on the faulty copy's synthesized
  netlist, 32 gates expected.

The run is ``make rf64-wrapper-faults`` on the working tree that became commit 7dbdd66, with the
layout of commit 71fbb0c. It took 94 s, 21 s of them for the 108 bench runs, four side by side.
A fault named "power only" must pass all three, "test only" must be seen by the trace, and every
other fault must be seen by the bench or the side-by-side run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 12 28

   * - fault
     - bench runs failed
     - side-by-side mismatching cycles
     - trace
     - seen by
   * - none
     - 0 of 12
     - 0
     - pass
     -
   * - 01 select loaded in every cycle
     - 0 of 12
     - 62,268
     - pass
     - side-by-side run only (review finding Q-3)
   * - 02 select not registered
     - 11 of 12
     - 62,268
     - pass
     - bench and side-by-side run
   * - 03 read multiplexer's halves swapped
     - 11 of 12
     - 200,080
     - pass
     - bench and side-by-side run
   * - 04 a write enables both halves
     - 9 of 12
     - 148,645
     - pass
     - bench and side-by-side run
   * - 05 mask to the low half only
     - 9 of 12
     - 80,120
     - pass
     - bench and side-by-side run
   * - 06 low read gate on the high half's enable
     - 11 of 12
     - 74,277
     - pass
     - bench and side-by-side run
   * - 07 test enable of the four gates tied low (test only)
     - 0 of 12
     - 0
     - 32 gates fail
     - trace only (review finding L-3)
   * - 08 both write gates on the port's write enable (power only)
     - 0 of 12
     - 0
     - pass
     - none, as expected: both files' write clocks run on every write

Fault 01 is the case of Q-3. The pipelines and the readout use read data only in the cycle after a
read, so the bench cannot see a select that follows ``raddr[6]`` in idle cycles; the bench's miss
stays listed here and the side-by-side run, which compares the held read data, stands beside it in
CI (``make rf64-wrapper-sim``, and ``make rf64-wrapper-sim-case`` with faults 01 and 03, which
must fail). Swapping the halves for reads and writes together is an equivalent change, so fault 03
swaps only the read multiplexer.

The runner itself was seen to fail on a harmless patch (reported as surviving), on a fault
mislabelled as power only and on a missing patch. The side-by-side run also passed seeds 2 to 4
at 500,000 cycles, run by hand; CI runs seed 1 only.

Not checked here: the trace of each fault runs on a synthesized netlist, since only the clean
copy has a routed one, and the trace does not check a gate's enable or clock source (the wrapper
proof and fault 06 cover the enable). Fault 08 changes power only and no functional check can
see it; sign-off's workload power and the port duty by half in run rf64-signoff would.
