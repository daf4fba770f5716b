eco2-plan: gate table, nets and timing estimate of STATUS.CORE_RESET
=====================================================================

The plan of release 1.4 (*Henan-HIST plan*, section Release 1.4) was derived from three runs on the
routed layout of release 1.3, rebuilt from commit f416cca's files with the grade's settings (its
DEF equals the released one, sha256 2482ff55...), before any layout run of the change:

- ``make eco2-trace`` found each net that the change reads by its function (``eco/eco2/trace.py``
  on the released netlist, with the Liberty functions of the SS corner), applied the gate table to a
  copy of the netlist and proved the two new next-state nets;
- ``make eco2-estimate`` timed those nets on the released database and parasitics, one corner and
  mode to a session (``eco/eco2/estimate.tcl``);
- ``make grade-far-islands`` measured each island's distance to its nearest logic cell (F-2).

Every term of the table matched exactly one net of the 165,445 cells, each with the function over
its whole support (up to 7 inputs), so no term is rebuilt from register outputs. The table uses
five logic spares and the ``hclk`` spare flop of island south2 and touches 14 nets, which sets the
sign-off goals to 0 cells added, removed, resized and moved and at most 14 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - terms traced
     - 8, one net each (a ninth, the flop's QN, by its pin)
   * - proofs of the new nets
     - flop D over 15 inputs, ``hrdata[7]`` D over 8 inputs, both equal
   * - spares used
     - 5 logic (NAND2, INV, AOI21, NOR2, AO32) and 1 flop, all of south2
   * - farthest spare pin to its net
     - 14.4 um (AO32 B1 and B2 to the driver of ``hrdata[7]``'s D)
   * - nets touched
     - 14 (5 new, 8 read, south2's tie-low net)
   * - worst estimated new path
     - hold at FF, func, ``hwdata[7]`` to the flop, about +22 ps
   * - islands over 15 um from any logic cell
     - 1 (north0, 17.7 um; 12 logic spares, 2 flops)

The estimate adds 60 ps per new gate at SS and 8 ps at FF to the released arrivals, a guess taken
from the released ``AND3x1`` and ``AO331x1`` delays rather than from the gates' loads. The latest
arrivals that ``eco/eco2/estimate.tcl`` prints for the shift mode come from its 4 ns input delays
and are not used. Report excerpts are in ``runs/reports/eco2-plan.txt``.

Not checked here: the new paths' real delays, which the layout run of the change gives, and any
net that the router moves besides the 14.
