grade-layout: layouts of the 1 GHz grade
========================================

Each layout was built by ``make grade-final`` (``grade-global_route`` for the trials) from an
empty grade folder or from the stage that its change touched, at the frozen outline with the
release's floorplan, and judged at global route and on the flow's extracted timing. The first
and the adopted one were judged by sign-off too. Slack is in ps, setup at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - layout
     - change against the one before
     - synthesized cells
     - overflow after repair at global route
     - setup at global route
     - setup, extracted (flow)
     - outcome
   * - grade-1
     - release 1.1's RTL synthesized at 1,000 ps, release 1.1's grid
     - 18,135
     - 3 tracks
     - +87.6
     - +89.5; sign-off +95.0, hold at FF +7.6
     - every group of run grade-baseline met without an RTL change
   * - grade-2
     - the replica sums' prefix adder (commit 1c2c4dd)
     - 18,568
     - 21 tracks
     - +84.3
     - +85.2
     - kept: the plan asks for it (S-1)
   * - grade-3
     - two via columns in the SRAM stacks (commit ac3c2a3)
     - 18,568
     - 12 tracks
     - +97.7
     - +98.7, 0 routing violations
     - overflow over pipeline 7's SRAM; the wider stacks failed the abstract check (below)
   * - trial a
     - placement density 0.58 instead of 0.62
     - 18,568
     - 18 tracks
     - +74.8
     - not routed
     - dropped: spreading moved more nets over the SRAMs
   * - trial b
     - M6 adjustment 0.15 at global route
     - 18,568
     - 2 tracks
     - +80.4
     - not routed
     - the overflow follows M6's capacity over the SRAMs
   * - grade-4
     - M6 adjustment 0.1 at global route (commit e950a8c)
     - 18,568
     - 1 track
     - +105.1
     - +112.3; the project's abstract check failed on 1,056 M7 shapes of the two-column stacks
     - stacks dropped
   * - grade-5
     - one-column stacks, M5 straps of 0.312 um under every M9 strap over the SRAMs (commit
       c72c51c)
     - 18,568
     - 16 tracks, vertical, beside the SRAM edges
     - +77.7
     - +77.9, 0 routing violations
     - dropped for the overflow
   * - grade-6
     - M5 straps under the VDD straps only (commit 6d274fa)
     - 18,568
     - 1 track
     - +89.1
     - +91.7; the abstract comparison failed on 1,086 pin shapes, placed anew by the pin placer
     - pins taken from release 1.1
   * - grade-7
     - release 1.1's pin shapes from ``grade/pins.txt`` (commit 084a763)
     - 18,568
     - 1 track
     - +80.1
     - +82.6; whole sign-off: +87.4 setup at SS, +2.4 hold at FF, IR 1.39% on VDD, every check
       passing but drc (M6.W.2 2, V6.S.1-2-3 173, V7.M7.EN.1 1, all at the M5 straps' vias) and
       record (no rows yet)
     - vias split, hold margin raised
   * - grade-8
     - the M5 straps' vias split along the strap at 0.3 um (commit cb42c00), hold margins of
       10 ps at the tree and at global route (commit a322aec)
     - 18,568
     - 92 tracks, along the VDD straps over the SRAMs
     - not kept
     - 0 routing violations; the sign-off run was stopped
     - dropped for the overflow
   * - trial c
     - vias at 0.5 um
     - 18,568
     - 1 track
     - +73.6
     - not routed
     - taken
   * - trial d
     - vias at 0.5 um, their M6 landings on the routing grid and of minimum width
     - 18,568
     - 1 track
     - +87.7
     - not routed
     - no better in overflow; the plain split is kept
   * - grade-9
     - vias at 0.5 um (commit 0ba3bb7)
     - 18,568
     - see run grade-signoff
     - see run grade-signoff
     - see run grade-signoff
     - the release candidate

Synthesis at the grade's period met every group that failed on release 1.1's layout: the SRAM to
write data paths and merge stage 3 were built with faster adders at 1,000 ps, without any change to
the RTL. Synthesis names ``rst_n`` to ``m_axis_tvalid``, an input-to-output path with 117 ps after
the two budgets and the uncertainty, as its latest path by its own estimate (36 ps short); the
layouts close it by placement (G-6).

With the two-column stacks the overflow lay over the SRAM of pipeline 7 at x = 75.8 to 76.4 um
and y = 95 to 97 um, beside the VSS strap at 76.5 um. Over an SRAM only M5, M6 and M7 carry
signals, M6 is the only horizontal one, and the stacks from the SRAM's supply pins to M9 take M6
tracks there. Five or six nets cross the SRAM eastwards at that height towards the readout pins.
The wider stacks also brought their M7 landings within spacing of the reserved M7 tracks, which
the project's abstract check found in the hand-off abstract of grade-4, so the grid was changed
(*Henan-HIST plan*, section Release 1.2). With M5 straps under every M9 strap, the straps under
the VSS straps, near both edges of each SRAM, took the vertical tracks beside it (16 tracks of
overflow, the first routes 4,166). Under the VDD straps alone one track is left, horizontal, at
x = 73.0 um just below the SRAM of pipeline 7. The detailed router routes every layout above with
no violation.

The first layouts placed their pins with the pin placer, which put most of them elsewhere than
in release 1.1, so the abstract comparison of grade-6 failed, for example::

    reference: FAIL 1086 differences; 615 pins, 642 shapes compared against build/eco1/handoff/henan_hist.lef
      pin haddr[0]: M5 rect (26.448 0) (26.472 0.084) is missing
      pin haddr[0]: M5 rect (25.104 0) (25.128 0.084) is not in the reference

From grade-7 on the floorplan stage places every signal pin from ``grade/pins.txt``, the table of
release 1.1's pin shapes, and the comparison passes with 0 differences. Sign-off's drc check on
grade-7 found the via array from each M5 strap to M9 merged into M6 landings taller than 0.64 um,
with V6 cuts closer than 45 nm::

    FAIL  drc          3 of 6 items passed, 755 s
          fail rule/M6.W.2: 2 of 'Max. vertical width of M6 : 640nm' at (73.42, 34.42) ...
          fail rule/V6.S.1-2-3: 173 of 'Min. spacing between V6 : 45nm' at (73.42, 18.94) ...
          fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (73.42, 17.65) ...

The kit's DRC deck, run on a window of the grid stage around the SRAM of pipeline 3, gave the same
V6 and M6 faults on the continuous array and none with the vias split at 0.5, 0.3, 0.25 or 0.2 um.
Each split landing takes the M6 tracks at its height where horizontal wires cross a VDD strap over
an SRAM, so at 0.3 um global routing of grade-8 overflowed by 92 tracks along those straps, and at
0.5 um by one.
The window does not hold the signal routing, so the V7 enclosure fault, one shape at the SRAM's
lower edge, could not be reproduced there; the next whole sign-off judges it. The hold slack of
2.4 ps at FF in ``shift`` (3.5 ps in ``func``) is the least of any release, so the grade repairs hold
to 10 ps at the tree and at global route instead of 5 ps.

The grid was chosen before these layouts with ``flow/ir_estimate.tcl`` on the grade's floorplan
(table in *Henan-HIST plan*, section Release 1.2). Sign-off's ir check on release 1.1's layout
with the grade's limits (``-D pnr=build/eco1/pnr --only ir``) gave::

    FAIL  ir           1 of 2 items passed, 591 s
          fail drop/VDD: 2.0489 % (at most 2), 14.3 mV at u_pipe_4.u_sram.u_macro (12.676, 101.28)

Not run on the trials: sign-off, and the project's checks.
