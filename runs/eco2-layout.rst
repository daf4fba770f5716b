eco2-layout: the metal-only change on the released 1 GHz layout
================================================================

``make eco2-eco-layout`` ran the change's layout stage once on the routed database of release 1.3,
rebuilt from the committed files (its DEF equal to the released one, sha256 2482ff55..., which the
stage checks first), with the gate table and stage of commits 7e3a318 and ff9cb78. The first run
(eco2-1) is the one that stands: nothing in it needed a second try, and every later build of the
same inputs gives the same DEF.

The stage connected the table's six spares as the trace had resolved the nets, 19 pin edits in
all, each with the instance's and the net's ``dont_touch`` lifted around it, and moved
``hrdata[7]``'s D to the new net. Only the 14 nets of the table lost their wires. Incremental
global routing took 3.5 s, and detailed routing finished its first pass with no violation::

    eco: spare_south2_NOR2xp33_0/B on net342, was spare_south2_low
    eco: spare_south2_SDFHx1_0/D on core_reset_d, was spare_south2_low
    eco: u_regs.hrdata[7]$_SDFF_PP0_/D on hrdata7_next, was _08237_
    eco: 14 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    antenna violations: 0
    eco: 165445 cells, none added, removed, moved or resized

.. list-table::
   :header-rows: 1

   * - figure (the stage's own timer, extracted)
     - release 1.3
     - change
   * - setup, func, SS
     - +99.3 ps
     - +99.3 ps
   * - hold, func, FF
     - +10.2 ps
     - +10.2 ps
   * - hold at the spare flop, func, FF (from ``hwdata[7]``)
     - -
     - +29.2 ps
   * - setup at the spare flop, func, SS (from ``hresetn``)
     - -
     - +836.5 ps
   * - setup at ``hrdata[7]``, func, SS (from ``hresetn``)
     - +790.8 ps
     - +710.4 ps
   * - hold at ``hrdata[7]``, func, FF
     - +54.2 ps
     - +60.4 ps
   * - wire length
     - 154,338 um
     - 154,409 um (+71 um)
   * - router violations, antenna
     - 0, 0
     - 0, 0

No timing repair was needed, so no spare buffer was used. The worst new path is hold at FF from
``hwdata[7]`` to the spare flop, +29.2 ps against the plan's estimate of about +22 ps. Setup at
``hrdata[7]`` lost 80 ps to the AO32 and its wire, against the estimate's 60 ps.

Sign-off's frozen check on this layout passed all six items (ports, pins, pin order, outline,
clock tree, base layers) with 0 cells added, removed, resized or moved and 14 nets rerouted, the
table's count, so the router took up no other net's wires.

The first proofs of the changed netlist against the copy's RTL, with the copy's synthesis hints,
ended in both jobs without an answer after the budget of 240 s (no relation found between the
registers), and the released netlist was found different in both. The search pairs a new register
by its synthesized name, and the spare flop keeps its own. With the spare named after the RTL
register in the proof's copy of the netlist alone, from the gate table's flop row, both jobs proved
the change equal to the copy's RTL in about ten seconds (``tools/README.rst`` has the lines).

Not run in this record: the bench of the copy, which runs in CI and in ``make signoff``, and the
gate-level simulation of sign-off, which runs in ``make signoff``.
