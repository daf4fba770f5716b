equiv-modes: the strongest equivalence check that completes in CI
=================================================================

CI's equivalence check (``make equiv``) compared the placed, scan-stitched netlist with the RTL
with registers matched by behaviour, the reference free to start in any state and glitches on
clocks and resets not looked for. The stronger settings of the equivalence checker were each run
on the inputs of commit 37bd752, with four threads. *Tools*, section Equivalence, names each
setting and states what a pass proves.

.. list-table::
   :header-rows: 1

   * - setting
     - result
     - time
   * - any start state (the old CI job)
     - equivalent
     - 10 s
   * - registers paired one to one
     - no answer: the lockup latch and six constant allocator registers have no partner
     - 64 to 74 s
   * - compared only after some clock ticks
     - equivalent, and weaker than the old job
     - 7 s
   * - from both resets low
     - equivalent
     - 7 to 10 s
   * - from both resets low, in both directions
     - equivalent
     - 6 to 10 s
   * - glitch and crossing rule on, with any of the above
     - no answer within 429 to 464 s (three runs), or stopped after 10 and 13 minutes (two runs)
     - over 7 minutes

CI now runs the check from both resets low in both directions, and the old any-state job after
it (commit 4cdbb2e); both must pass, and together they take about 20 s. On a small test design, a
netlist that differs only from an unreachable power-up state passed the one-direction reset job
and the any-state job but failed the two-direction one, which is why that one was chosen.

Seen to fail: with one AND gate of the merge adder turned into an OR gate, and with the D pin of
``u_merge.s2_sum[10]`` moved to the net of ``s2_sum[11]``, both jobs reported a difference at the
SRAM write data pins and the script exited 1. With the checker missing from PATH the script also
exited 1.

Left out, and listed as a weakness in the release notes: one-to-one register pairing, glitches on clocks
and resets and the clock-domain crossings (left to sign-off's crossing check), scan (``scan_en``
held at 0 and ``scan_out`` removed from both designs), and the inside of the SRAMs.
