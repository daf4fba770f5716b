relayout: layout at the frozen outline after the post-freeze RTL changes
========================================================================

The RTL changed twice after the first full pass, each for a review finding: the replay queue was
sized to its derived bound (DR-21, commit 53fabd4), and the core's capture of the fabric reset was
moved behind a register (DR-26, commit 9c1d02a). Each time the layout was built again by
``make final`` at the outline frozen at RTL freeze, 90.45 x 135.54 um. Three layouts were judged
with sign-off's slack, electrical and clock checks (``--only slack,electrical,clocks``) before the
whole sign-off ran on the fourth.

.. list-table::
   :header-rows: 1

   * - layout
     - RTL
     - setup repair margin at global route
     - setup at SS, flow
     - setup at SS, sign-off
     - hold at FF, sign-off
     - SLVT share of placed cells
   * - a
     - 53fabd4
     - 5 ps
     - +41.0
     - +46.4
     - +6.9
     - 3.5%
   * - b
     - 53fabd4
     - 40 ps
     - +52.2
     - +56.9
     - +7.0
     - not kept
   * - c
     - 53fabd4
     - 60 ps
     - +114.1
     - +121.6
     - +6.8
     - 5.1%
   * - final
     - 9c1d02a
     - 60 ps
     - +74.6
     - +80.1 (signoff-3)
     - +8.2 (signoff-3)
     - 5.0%

Layout a lost 14 ps of setup at SS against the first full pass (+60.2 ps in run signoff-2). Its
worst paths were those of the first pass: an SRAM read through a 32-bit add and the saturation
logic into ``u_readout.sum_data`` and ``u_pipe_N.write_count``, about 750 ps of logic after the
SRAM's 240 ps clock to output. The smaller netlist placed differently, and the repair at global
route, whose margin was 5 ps, left paths with more slack than that untouched. Raising that margin
to 40 and then 60 ps let the repair resize and swap threshold voltages on those paths:

.. code-block:: text

   layout a: timing after repair at global route   func_slow setup worst slack 39.2
   layout c: timing after repair at global route   func_slow setup worst slack 94.3

The 60 ps margin was kept (commit 37bd752). It cost 15 um2 of cell area and raised the SLVT share
from 3.5% to 5.1%, against a limit of 35%. Global-route overflow stayed at one track on one M2
edge in layouts a to c, and the final layout has none in the global router's final congestion
report (its tightest area is filled to 76%). The detailed router ended with no violation in every
layout. The final layout, with the
fabric-reset register, placed differently again and ended at +80.1 ps. Hold at FF rose from +6.3 to
+8.2 ps.

First full pass and final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (signoff-2, 1cdd6d7)
     - final (signoff-3)
   * - synthesized cells
     - 18,225
     - 17,823
   * - registers
     - 6,545
     - 6,303
   * - placed logic cells, without taps and fill
     - 22,347
     - 21,566
   * - start utilization at the frozen outline
     - 51.98%
     - 51.02%
   * - utilization after routing (cells and SRAMs in the core)
     - 6,247 um2, 53%
     - 6,124 um2, 52%
   * - setup slack, SS and FF
     - +60.2 ps, not kept
     - +80.1 ps, +350.6 ps
   * - hold slack, SS and FF
     - not kept, +6.3 ps
     - +29.1 ps, +8.2 ps
   * - global-route overflow
     - 1 track on one M2 edge
     - none
   * - DRC (router, sign-off deck)
     - 0, pass
     - 0, pass
   * - power at TT on the workload
     - 73.5 mW
     - 73.5 mW
   * - static IR drop, VDD and VSS
     - 1.85%, 1.14%
     - 1.85%, 1.14%
   * - core skew at SS and FF (project's script)
     - 30.6 ps, 17.0 ps
     - 21.3 ps, 12.4 ps

Power is unchanged within 0.01 mW, because the SRAMs' estimate (63.9 mW) dominates and the
workload's activity is the same. The outline, the pins, the macro places and the power grid are
those of the first full pass. Not run here: the project's own scripts on layouts a to c, which
were not kept.

Run signoff-3
-------------

The whole sign-off (``signoff run signoff/henan_hist.toml --record``) ran on the final layout at
commit 37bd752 and failed one check of 28. Excerpts of its report are in
``runs/reports/signoff-3.txt``.

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 149 s
           fail other/rst_n: hresetn: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL henan_hist (not signed off): 27 passed; failed: crossings

The shift-mode ``[[crossing]]`` entry for the resets still named ``hresetn``, which since DR-26
reaches only fabric registers, so the entry covered no crossing. Commit e463e6e took ``hresetn``
out of the entry, and the crossing check alone then passed on the same layout (8 of 8 items). The
whole sign-off has not been run again since, and the sign-off figures of the final layout above
are those of this run.
