Henan-HIST release notes
========================

Henan-HIST, the vector histogram and scatter-add unit of a vision DSP core, has eight releases
from 1.0 to 1.7 and six releases that mend their reset crossings, 1.1.1 and 1.3.1 to 1.7.1.
Release 1.0 is the design signed off at RTL freeze, and every later release is built from an
earlier one: release 1.1 as a functional ECO on release 1.0's routed database, release 1.2 as a
1 GHz speed grade of release 1.1, release 1.3 as that grade with spare cells, release 1.4 as a fix
in the metal and via layers of release 1.3's layout, release 1.5 as a compact derivative of the
1 GHz part, release 1.6 as release 1.5 with its SRAM clocks gated, and release 1.7 as release
1.6's design on 64-word register files. Releases 1.1.1 and 1.3.1 to 1.7.1 are releases 1.1 and
1.3 to 1.7 with one sampling flop on each reset that crosses between the clock domains, built in
the same way (last section). ``make signoff`` builds release 1.0 and those six in that order from
a clean checkout, and each of releases 1.1 to 1.7 stays tied to its own commit. The run records
named here are in ``runs/``, and their table is ``runs/runs.rst``.

Release 1.0
-----------

Release 1.0 is the full-size design (8 lanes, 1,024 bins, eight SRAMs), routed to GDS at the
outline frozen at RTL freeze, with the sign-off configuration ``signoff/henan_hist.toml``. It is
commit b4b0288. A clean clone of it, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record`` in 24 minutes: ``SIGNOFF PASS`` (28 checks passed, the others not
applicable), the project's own scripts all passing, and the hand-off folder written with its checks
passing. ``signoff run signoff/henan_hist.toml --release`` on the same build passed 29 checks, the
record check among them, with ``signoff/pending`` empty (run release-1). Later commits change only
documents and run records. The hand-off views are those of that build, and ``make handoff`` on a
checkout of the release commit writes them again.

RTL freeze holds from commit 1f65e4d with the outline of 90.45 x 135.54 um (die_area_um2
12,259.6) around a core of 88.29 x 133.38 um, now one of the limits. Two RTL changes came after
it, each for a review finding (DR-21 and DR-26), and neither moved the outline. Release 1.1
changes the RTL only through ``eco/rtl.patch``.

The figures below were measured by run release-1 on commit b4b0288. They equal those of run
signoff-3 on the same layout (commit 37bd752), which failed one check only: a shift-mode
``[[crossing]]`` entry still named ``hresetn``, which no longer reaches the core after DR-26. The
entry was corrected at commit e463e6e.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - clock ``clk``
     - setup slack +80.1 ps at SS, hold slack +8.2 ps at FF, both modes
   * - throughput
     - 8.0 per cycle, 7.20 per ns
   * - instances
     - 17,823 synthesized cells (6,303 registers); 21,566 placed logic cells
   * - SRAMs
     - eight ``fakeregfile_128x64``
   * - outline
     - die_area_um2 12,259.6; 51.98% at freeze, 51.02% at the same outline after DR-21
   * - core skew over flops and SRAM clock pins
     - 21.3 ps at SS, 12.4 ps at FF (project's script, full parasitics)
   * - port registers from the mean arrival
     - 508 registers, none outside (project's script); sign-off clocks check passes
   * - static IR drop
     - VDD 1.85%, VSS 1.14% at 3 mW per SRAM
   * - SLVT share
     - 4.3% synthesized, 5.0% placed
   * - reserved M7 tracks, trunk layers, padding
     - 471 of 1,414 M7 tracks reserved, none used, also in the abstract; no trunk wire off M6 and
       M7; 7,222 padded instances
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 27 of 30 and 18 of 20
   * - power on the workload (TT)
     - 73.5 mW, of which 63.9 mW is the SRAMs' estimate

The rules check of that time stopped at the clock gates and did not judge the trunk nets below
them; the corrected check passes this layout (run rules-gates).

Closed with release 1.0:

- the specification, plan, integration notes, testbench documentation and review table in
  ``doc/``, every review finding with a named test or run (DR-1 to DR-26, and E-1 to E-3 and K-1
  to K-5 for release 1.1);
- the RTL of every unit, with the replay queue sized to its derived bound (DR-21), a range check
  on ``LANES`` (DR-23) and the fabric reset taken by the core only through a register (DR-26);
- the testbench of twelve runs and its reference model, 100% line and branch coverage, mutants
  27 of 30 and 18 of 20 for releases 1.0 and 1.1, and 28 of 30 and 18 of 20 for release 1.2, whose
  bench runs at 1.000 ns;
- constraints for both modes, synthesis, floorplan at the frozen outline, power grid, scan,
  placement, clock trees, routing, the ECO stage, GDS, and the hand-off views with their checks,
  all rebuilt by ``make signoff``;
- the project's own scripts on every layout: rules, skew on full parasitics (DR-24), scan shift,
  four-state reset simulation, floorplan and scan check, abstract and model checks, SLVT share,
  and the equivalence check from reset (DR-25).

For every release, ``make signoff`` runs these project scripts (rules, skew, scan shift, reset
simulation on RTL and routed netlist, floorplan and scan check, abstract and model checks, SLVT
share) and the whole sign-off of the release's configuration.

``make handoff``, which ``make signoff`` calls, writes ``build/handoff/`` from the final routed
database, for use without this repository's build:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``henan_hist.gds``
     - layout with the kit's cells merged; each SRAM an empty cell of its outline
   * - ``henan_hist.v``
     - routed netlist with the scan chains
   * - ``henan_hist_SS.spef``, ``henan_hist_FF.spef``
     - parasitics; one set of extraction rules serves both corners, so the two files are equal
   * - ``henan_hist_func.sdc``, ``henan_hist_shift.sdc``
     - constraints of each mode, with the port budgets resolved; they read no other file
   * - ``henan_hist.lef``
     - abstract: size, pins with their layers, obstructions by layer, reserved M7 tracks free
   * - ``henan_hist_SS.lib``, ``henan_hist_FF.lib``
     - timing models of mode ``func``, each written in a session of its own corner
   * - ``rules.rpt``
     - the manufacturability rules report of the same layout
   * - ``MANIFEST``
     - the list of files with checksums, the commit and the results of the hand-off checks

The abstract check, the model check and a fresh read of each mode's constraints run as part of
every hand-off target. ``make readback`` reads the views back in the timer (run views-readback).
*Henan-HIST integration notes* tells the DSP core's team how to use them.

The specification's 48,000 instances were an estimate, and the lane count that sizes the design
is at 8, the largest that still takes a vector of distinct bins in one cycle. The planned size is
therefore corrected to the measured one: synthesis gives 17,823 cells, 6,303 of them registers
(run signoff-3), 18,560 for the 1 GHz grade (run grade-signoff) and 18,533 for release 1.4's copy,
which release 1.5 places in its smaller outline. Nothing is padded and no function is cut.

Release 1.1
-----------

Release 1.1 adds the kept readout (CTRL bit 2, KEEP) as a functional ECO on the routed database of
release 1.0. The release's RTL, bench and scripts stay as they are in ``rtl/``, ``tb/`` and
``flow/``, and ``eco/`` holds the RTL and bench patches, the ECO's scripts and its make include.
Release 1.1 is built by ``make signoff`` after release 1.0, as an ECO on its routed database, and
has its own sign-off configuration, ``signoff/henan_hist_eco1.toml``, with the release's limits and
goals of its own.

Release 1.1 is commit 6061c79. A clean clone of it, beside the lock and with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record`` in 44 minutes: release 1.0 and then the ECO on
its routed database, each with its project scripts, hand-off folder and sign-off. Both
configurations gave ``SIGNOFF PASS`` (28 checks for ``henan_hist``, 29 for ``henan_hist_eco1``)
with every project script passing, and ``signoff run --release`` of each then passed on the same
build (29 and 30 checks, the record check among them), with nothing pending (run release-1.1). The
ECO took 555 compare points (11 new registers and 544 write pins of the replica 0 SRAMs), added
500 cells, removed 220, resized 40 and moved none (run eco1-1). Later commits change only
documents and run records. The views of release 1.1 are in ``build/eco1/handoff/``, and those of
release 1.0, which the same build writes again, in ``build/handoff/``.

.. image:: eco1.png
   :width: 320
   :alt: placement of the ECO with its added cells in red

The drawing shows the placement of release 1.1: the SRAMs in blue, the cells of release 1.0 in
grey and the 500 cells that the ECO added in red, drawn larger than they are. It is drawn by
``make doc/eco1.png`` from run eco1-1's layout.

The figures below were measured by run release-1.1 on commit 6061c79, whose layouts are byte for
byte those of runs release-1 and eco1-1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - clock ``clk``
     - setup +80.5 ps at SS, hold +8.2 ps at FF, both modes
   * - ECO timing goals: setup at SS at least +70 ps, hold at FF at least +5 ps
     - met (+80.5 and +8.2 ps)
   * - ECO bounds, derived in *Henan-HIST plan* before the run: cells added 1,500, removed 250,
       moved 0, nets rerouted 3,000
     - 500 added, 220 removed, 40 resized, 0 moved, 1,421 nets rerouted
   * - throughput
     - 8.0 per cycle, 7.20 per ns
   * - instances
     - 18,034 synthesized (6,314 registers); 21,846 placed
   * - outline
     - the same outline, ports, pins and pin order (sign-off's frozen check)
   * - core skew over flops and SRAM clock pins
     - 22.5 ps at SS, 12.9 ps at FF
   * - port registers from the mean arrival
     - 508 registers, none outside; sign-off clocks check passes
   * - static IR drop
     - VDD 1.85% at 3 mW per SRAM
   * - SLVT share
     - 4.1% synthesized, 5.2% placed
   * - reserved M7 tracks, trunk layers, padding
     - clean, also in the abstract; 7,233 padded instances
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 27 of 30 and 18 of 20
   * - power on the workload (TT)
     - 73.7 mW, of which 63.9 mW is the SRAMs' estimate

The rules check of that time did not judge the trunk nets below the clock gates; the corrected
check passes this layout (run rules-gates).

Closed with release 1.1: the RTL and bench patches, the compare points selected by function, the
scripted ECO on the routed database (new cells placed with every start cell held, new flops
scanned, clocked and stitched, incremental routing and repair), its own sign-off configuration
with a ``[frozen]`` table and bounds, and its own hand-off folder.

Files of release 1.1:

- ``eco/``: ``rtl.patch`` and ``tb.patch``, ``design.json`` of the patched copy, the compare-point
  script ``cones.py``, the ECO stage ``eco1.tcl`` and the make include ``eco1.mk``;
- ``runs/eco1-1.rst``: the ECO of release 1.1, with its compare points, cells added and removed,
  and the figures before and after.

``make eco1-handoff``, which ``make signoff`` also calls, writes the same files as ``make handoff``
for release 1.1 into ``build/eco1/handoff/`` from the ECO's routed database.

Release 1.2
-----------

Release 1.2 is a 1 GHz speed grade of release 1.1 for the DSP cluster's faster part, a drop-in at
the same outline, pins and supply straps, implemented anew from synthesis to GDS by the same flow
with the settings, constraints and RTL patch in ``grade/``. It is built by ``make signoff`` after
release 1.1 with its own sign-off configuration, ``signoff/henan_hist_1ghz.toml``.

Release 1.2 is commit 0ba3bb7. A clean clone of it, beside the lock and with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record`` in 77 minutes: release 1.0, the ECO of release
1.1 on its routed database, and the 1 GHz grade from synthesis to GDS, each with its project
scripts, hand-off folder and sign-off. The three configurations gave ``SIGNOFF PASS`` (28 checks
for ``henan_hist``, 29 for ``henan_hist_eco1`` and 29 for ``henan_hist_1ghz``) with every project
script passing, and the layouts of releases 1.0 and 1.1 are byte for byte those of runs release-1
and eco1-1. ``signoff run --release`` of each configuration then passed on the same build (29, 30
and 30 checks, the record check among them), with nothing pending. Two of them had to be run again
alone after the three side by side ran the machine out of memory (run release-1.2). Later commits
change only documents and run records. The views of the grade are in ``build/1ghz/handoff/``, and
those of releases 1.0 and 1.1, which the same build writes again, in ``build/handoff/`` and
``build/eco1/handoff/``. Since release 1.3, ``make signoff`` builds the grade with spare cells in
its place, and release 1.2 stays tied to commit 0ba3bb7, which still builds it.

The grade keeps release 1.1's function, ports, pins, outline and M9 supply straps (sign-off's
frozen check, and the abstract comparison with release 1.1's), and closes at 1.000 ns with setup
+79.4 ps at SS and hold +2.9 ps at FF. Its RTL differs from release 1.1's only in the replica sums'
prefix adder, and its synthesized and routed netlists are proved equal to release 1.1's RTL. Its
grid adds M5 straps under the VDD straps over the SRAMs, for a drop of 1.40% at 3.333 mW per SRAM.
*Henan-HIST integration notes*, section Release 1.2, gives what changes for the DSP core.

.. image:: layout_1ghz.png
   :width: 480
   :alt: routed layout of the 1 GHz grade

The picture is the routed layout of the grade (run grade-signoff, commit 0ba3bb7), drawn by
``make grade-route_image`` and scaled down by ``make GRADE=grade/grade.mk doc/layout_1ghz.png``.

The figures below were measured by run grade-signoff on commit 0ba3bb7, whose grade layout run
release-1.2 rebuilt byte for byte from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - clock ``clk``
     - 1.000 ns (1 GHz): setup +79.4 ps at SS, hold +4.2 ps at FF in ``func`` and +2.9 ps in
       ``shift``
   * - throughput
     - 8.0 per cycle, 8.0 per ns (goal 7.99)
   * - instances
     - 18,560 synthesized (6,314 registers); 23,580 placed
   * - outline
     - release 1.1's outline, ports, pins, pin order and M9 straps (sign-off's frozen check,
       abstract comparison)
   * - core skew over flops and SRAM clock pins
     - 22.6 ps at SS, 14.1 ps at FF
   * - port registers from the mean arrival
     - 508 registers within 50 ps (5% of 1.000 ns); sign-off clocks check passes
   * - static IR drop
     - VDD 1.40%, VSS 1.27% at 3.333 mW per SRAM
   * - SLVT share
     - 3.1% synthesized, 2.3% placed
   * - reserved M7 tracks, trunk layers, padding
     - clean, also in the abstract; 6,947 padded instances
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 28 of 30 and 18 of 20
   * - power on the workload (TT)
     - 81.7 mW, of which 70.9 mW is the SRAMs' estimate; leakage 1.045 mW

The rules check of that time did not judge the trunk nets below the clock gates, and the
corrected check was not run on this layout.

Closed with release 1.2: the flow's values moved into settings with release 1.0's defaults (both
releases rebuilt byte for byte, run settings-rebuild), the baseline timing of release 1.1's layout
at 1.000 ns grouped by stage (run grade-baseline), the grade's RTL patch (a prefix adder for the
replica sums), proved equal to release 1.1's RTL on the synthesized and routed netlists, the grid
derived again for 3.333 mW per SRAM (M5 straps under the VDD straps over the SRAMs), release 1.1's
pins from a table, the abstract compared with release 1.1's, and the review findings S-1 to S-4 and
G-1 to G-11.

For the grade, ``make signoff`` also proves the synthesized and routed netlists equal to release
1.1's RTL and compares the abstract with release 1.1's. ``make grade-TARGET`` runs any target of
the flow on the grade (``grade-final``, ``grade-checks``, ``grade-handoff``), and ``make
grade-baseline`` times release 1.1's layout with the grade's constraints. ``make grade-handoff``
writes the views of release 1.2 into ``build/1ghz/handoff/``, with the constraints at 1 GHz.

Files of release 1.2:

- ``grade/``: ``rtl.patch`` (the prefix adder), ``design.json`` of the grade's copy, the
  constraints ``func.sdc``, the settings that differ from the release's, the table of release 1.1's
  pins ``pins.txt`` (generated by ``scripts/pin_table.py``), and the make includes ``grade.mk`` and
  ``rules.mk``;
- ``runs/grade-baseline.rst``, ``runs/grade-layout.rst`` and ``runs/grade-signoff.rst``: release
  1.1's layout at 1.000 ns by stage, each layout and what it decided, and the grade's sign-off with
  the table against release 1.1.

Release 1.3
-----------

Release 1.3 is the 1 GHz grade built again with 54 islands of spare cells in its floorplan, ready
for later fixes in the metal and via layers alone, with the same boundary. It is built by ``make
signoff`` in place of release 1.2's grade, with the same configuration,
``signoff/henan_hist_1ghz.toml``.

Release 1.3 is commit de87295. A clean clone of that commit ran ``make signoff
SIGNOFF_ARGS=--record`` in 78 minutes and gave ``SIGNOFF PASS`` for ``henan_hist``,
``henan_hist_eco1`` and ``henan_hist_1ghz``, with every project script passing (the spare check on
the routed grade among them). ``--record`` replaced the grade's rows in ``runs/signoff.csv`` with
release 1.3's. ``signoff run --release`` of each configuration, one after another on the same
build, then passed with the record check and ``signoff/pending`` empty (run release-1.3). The
grade's routed DEF is byte for byte that of run spare-signoff (layout of commit 9f89eb7, checks of
commit 68fb135), and those of releases 1.0 and 1.1 are those of runs release-1 and eco1-1.

The grade keeps release 1.2's boundary, netlist and function, and closes at 1.000 ns with setup
+104.3 ps at SS and hold +9.8 ps at FF in both modes. Every logic cell lies within 12.8 um of an
island. *Henan-HIST plan*, section Release 1.3, derives the islands, and *Henan-HIST integration
notes*, section Release 1.3, gives what the DSP core sees. The spare table is
``build/1ghz/handoff/spares.tsv``.

.. image:: spares.png
   :width: 400
   :alt: placement of the grade with its spare islands

The drawing shows the placement of the grade: the SRAMs in blue, the other cells in grey, the
spare logic and tie cells in red and the spare flops in yellow, drawn larger than they are. It is
drawn by ``make GRADE=grade/grade.mk doc/spares.png`` from the routed layout.

The figures below were measured by run spare-signoff on the layout of commit 9f89eb7 (checks of
commit 68fb135), which run release-1.3 rebuilt byte for byte from a clean checkout of commit
de87295 and signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - clock ``clk``
     - 1.000 ns: setup +104.3 ps at SS, hold +9.8 ps at FF, both modes
   * - throughput
     - 8.0 per cycle, 8.0 per ns
   * - instances
     - 18,560 synthesized (6,314 registers); 24,824 placed, 756 spares and 108 tie cells among them
   * - spare islands
     - 54 islands, every logic cell within 12.8 um (spare check)
   * - outline
     - release 1.1's outline, ports, pins, pin order and M9 straps (sign-off's frozen check,
       abstract comparison)
   * - core skew over flops and SRAM clock pins
     - 23.9 ps at SS, 14.5 ps at FF
   * - port registers from the mean arrival
     - 508 registers within 50 ps; sign-off clocks check passes
   * - static IR drop
     - VDD 1.43%, VSS 1.27% at 3.333 mW per SRAM
   * - SLVT share
     - 3.1% synthesized, 2.7% placed
   * - reserved M7 tracks, trunk layers, padding
     - clean, also in the abstract; 7,114 padded instances, spares among them
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 28 of 30 and 18 of 20, as release 1.2 (same RTL)
   * - power on the workload (TT)
     - 81.85 mW, of which 70.9 mW is the SRAMs' estimate; leakage 1.046 mW

The rules check of that time did not judge the trunk nets below the clock gates; the corrected
check passes this layout (run rules-gates).

Closed with release 1.3:

- spare islands as a flow setting, off by default (releases 1.0 and 1.1 rebuilt byte for byte, run
  spare-layout);
- 54 islands placed by region from the floorplan's own objects with the count derived from the
  planned reach (run spare-plan), 756 spares and 108 tie cells, and spare flops clocked, scanned
  and on ``hclk`` near the register slave;
- the spare check on the placed grade in CI and on the routed one in ``make signoff`` with seven
  cases, and the spare table in the hand-off folder;
- the grade's hold at FF raised from +2.9 to +9.8 ps at its cause, the overflow of release 1.2 read
  again, and the tools' verdict lines moved into ``tools/``;
- the review findings SP-1 to SP-11 and R-1 to R-4;
- after the release, ``make released-check``, which compares each rebuilt layout with its released
  checksum (SP-10), and a trial metal-only change made from two spares on the released grade with
  no cell added or moved, proved against the changed RTL (run metal-trial, SP-7; its target was
  retired with release 1.4).

Release 1.4
-----------

Release 1.4 adds STATUS bit 7, CORE_RESET, to the 1 GHz part (*Henan-HIST interface*, Registers
and Resets), as a fix in the metal and via layers of release 1.3's routed layout with every cell of
the base layers in its place. The gate table ``eco/eco2/gates.tsv`` connects five logic spares and
the ``hclk`` spare flop of island south2 to eight nets of the released layout, each found in the
released netlist by its function over named registers and ports (*Henan-HIST plan*, section
Release 1.4). Only the table's 14 nets are routed
again, and every cell, place and fill cell of release 1.3 stays, which sign-off's frozen check
confirms against release 1.3's routed DEF. The routed change is proved equal to the RTL of release
1.3's copy with ``eco/eco2/rtl.patch``, and the released netlist is found different from it.
Timing, skew, IR drop and power are release 1.3's: setup +104.3 ps at SS and hold +9.8 ps at FF
in both modes, and the new register has +29.2 ps of hold at FF and +836.5 ps of setup at SS in the
flow's timer (run eco2-layout). *Henan-HIST integration notes*, section Release 1.4, gives what
the DSP core and its driver see.

Release 1.4 is built by ``make signoff`` after release 1.3, on its routed database, with its own
configuration, ``signoff/henan_hist_1ghz_eco2.toml``. It is commit b6d9b55. A clean clone of it
ran ``make signoff SIGNOFF_ARGS=--record`` in 112 minutes and gave ``SIGNOFF PASS`` for
``henan_hist``, ``henan_hist_eco1``, ``henan_hist_1ghz`` and ``henan_hist_1ghz_eco2``, with every
project script passing, the change's frozen check and goals (0 cells changed, 14 nets rerouted)
among them. ``--record`` added release 1.4's rows to ``runs/signoff.csv``. ``signoff run
--release`` of each configuration, one after another on the same build, then passed with the
record check and ``signoff/pending`` empty (run release-1.4). The layouts of releases 1.0, 1.1 and
1.3 are byte for byte their released ones, and ``runs/released.sha256`` now holds release 1.4's as
well. Release 1.3 stays tied to commit de87295, whose layout release 1.4's build rebuilt byte for
byte.

Later commits change documents, run records and the tools' log excerpts, and make two script
changes (commits cbb96b5 and 51499bd). The fault script, which ``make signoff`` does not run,
calls the simulator through ``tools/``, and release 1.4's floorplan check gets a target of its
own. At b6d9b55 that check's shared target name made ``make signoff`` also place the copy's
synthesized netlist once, which the check does not read. With its own target the check passed on
the development build, reading the same files (run release-1.4). The views of release 1.4 are in
``build/1ghz_eco2/handoff/``.

.. image:: eco2.png
   :width: 400
   :alt: placement of release 1.4 with the used spares and the routed-again nets

The drawing shows the placement of release 1.4 like that of release 1.3, with the six spares in
use in green, framed, and the wires of the 14 nets routed again in magenta, south of the bottom
row of SRAMs. It is drawn by ``make GRADE=eco/eco2/eco2.mk doc/eco2.png`` from the layout of run
eco2-layout.

The figures below were measured by run eco2-signoff on the build of run release-1.4 (commit
b6d9b55), whose layout is that of the development build of run eco2-layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - clock ``clk``
     - 1.000 ns: setup +104.3 ps at SS, hold +9.8 ps at FF, both modes; new register +29.2 ps of
       hold at FF (flow)
   * - ECO bounds, derived in *Henan-HIST plan* before the run
     - 0 cells added, removed, resized and moved, 14 nets rerouted (bounds 0 and 14, from the gate
       table)
   * - throughput
     - 8.0 per cycle, 8.0 per ns
   * - instances
     - release 1.3's 24,824 placed cells; 18,533 synthesized (6,315 registers) for the proofs only
   * - spare islands
     - 54 islands; 5 logic spares and 1 flop of south2 in use, 750 spares free
   * - outline
     - release 1.3's outline, ports, pins, pin order, clock tree and base layers (sign-off's frozen
       check), abstract equal to release 1.3's
   * - core skew over flops and SRAM clock pins
     - 23.9 ps at SS, 14.5 ps at FF
   * - port registers from the mean arrival
     - 508 registers within 50 ps; sign-off clocks check passes
   * - static IR drop
     - VDD 1.43%, VSS 1.27% at 3.333 mW per SRAM
   * - SLVT share
     - 2.9% synthesized (the copy), 2.7% placed
   * - reserved M7 tracks, trunk layers, padding
     - clean, also in the abstract; 7,114 padded instances
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 28 of 30 and 18 of 20 (the copy's bench, with the new run)
   * - power on the workload (TT)
     - 81.85 mW, of which 70.9 mW is the SRAMs' estimate; leakage 1.046 mW

The rules check of that time did not judge the trunk nets below the clock gates; the corrected
check passes this layout (run rules-gates).

Closed with release 1.4:

- STATUS bit 7 in the interface (values after each reset, requests that meet, revisions), and the
  review findings M-1 to M-5, N-1 to N-9 and F-1 to F-3;
- the plan's gate table from nets traced by function in the released netlist, with its two
  next-state nets proved before any layout run (run eco2-plan);
- the RTL and bench patches with the directed cases of M-2, and 14 hand-made faults all caught
  (run eco2-faults);
- the scripted metal-only stage on the released database after its checksum check, 14 nets routed
  again, no cell changed, no timing repair needed (run eco2-layout);
- the change's configuration with its frozen table and goals;
- the spare check with the used spares and its two new bad cases, and the spare table with clock
  arrivals at SS and FF (SP-11, F-3);
- the proofs of the routed change against the copy's RTL and of the released netlist's difference;
- the trial target and the project's base-layer comparison retired (F-1), and the islands far from
  logic counted (F-2).

For release 1.4, ``make signoff`` proves the routed netlist equal to the copy's RTL and the
released netlist different from it, compares the abstract with release 1.3's and runs the spare
check with the gate table's spares in use. ``make eco2-TARGET`` runs a target of the flow for
release 1.4 in ``build/1ghz_eco2/`` (``eco2-trace``, ``eco2-estimate``, ``eco2-eco-layout``,
``eco2-checks``, ``eco2-handoff``). Its layout stage first checks the released grade's DEF against
its checksum. ``make eco2-handoff`` writes the views of release 1.4 into
``build/1ghz_eco2/handoff/``, with the spare table marking the used spares and giving every spare
flop's clock arrival at SS and FF. ``eco/eco2/run_faults.sh FOLDER`` runs the hand-made faults of
release 1.4 (run eco2-faults).

Files of release 1.4:

- ``eco/eco2/``: ``rtl.patch`` and ``tb.patch`` on the grade's copy, ``design.json`` of that copy,
  the gate table ``gates.tsv``, the trace script ``trace.py``, the timing estimate
  ``estimate.tcl``, the stage ``metal_eco.tcl``, the hand-made faults in ``faults/`` with
  ``run_faults.sh``, and the make includes ``eco2.mk`` and ``rules.mk``;
- ``runs/eco2-plan.rst``, ``runs/eco2-layout.rst`` and ``runs/eco2-faults.rst``: the gate table's
  nets and timing estimate, the layout run, and the faults.

Release 1.5
-----------

Release 1.5 is the compact derivative of the 1 GHz part for a smaller slot: release 1.4's function,
RTL and bench (the copy made by the same five patches), placed and routed anew from synthesis to
GDS in an outline of 454 rows by 1,502 sites, a die of 83.268 x 124.74 um (10,386.9 um2, 15% below
the 12,259.6 um2 of releases 1.0 to 1.4), with every other target of the 1 GHz part kept. Its start
utilization is its own, 61.5% (61.6% measured), because the specification's 52% belongs to the
earlier slot (C-1). The SRAMs keep the grade's arrangement and column steps, with 1 um halos on the
array's outer sides and 2 um where SRAMs face each other, and the columns and rows are placed from
the cell area of each unit on the grade's layout (*Henan-HIST plan*, section Release 1.5). Pins
keep the grade's edges and order at new positions, and the grid is the grade's with its first strap
at 7.376 um. It is a new footprint rather than a drop-in (*Henan-HIST integration notes*, section
Release 1.5) and does not replace releases 1.2 to 1.4. Its settings, pin table and make include
are in ``compact/``.

The first layout met every target (run compact-layout): no overflow at global route, 0 router
violations, setup +86.4 ps at SS and hold +10.1 ps at FF in both modes, core skew 29.0 and 15.5 ps,
drop 1.21% and 1.27%, and 47 spare islands with every logic cell within 12.8 um of one and every
island within 15 um of a logic cell. Its synthesized, placed and routed netlists are proved equal to
release 1.4's RTL, and its abstract passes the check of its own footprint. The four floorplans that
failed before it, on the west strip's width and on row cutting by side, are in run compact-plan.
Its views are in ``build/compact/handoff/``.

Release 1.5 is built by ``make signoff`` after release 1.4, from synthesis to GDS, with its own
configuration, ``signoff/henan_hist_compact.toml``. It is commit 0bce447. A clean clone of it ran
``make signoff SIGNOFF_ARGS=--record`` in 141 minutes and gave ``SIGNOFF PASS`` for
``henan_hist``, ``henan_hist_eco1``, ``henan_hist_1ghz``, ``henan_hist_1ghz_eco2`` and
``henan_hist_compact``, with every project script passing. ``--record`` added release 1.5's rows
to ``runs/signoff.csv``. ``signoff run --release`` of each configuration, one after another on the
same build, then passed with the record check and ``signoff/pending`` empty (run release-1.5). The
layouts of releases 1.0, 1.1, 1.3 and 1.4 are byte for byte their released ones, release 1.5's is
that of run compact-layout, and ``runs/released.sha256`` now holds it as well. Later commits change
only documents, run records and the tools' log excerpts.

.. image:: compact.png
   :width: 480
   :alt: routed layouts of the 1 GHz grade and of the compact derivative at one scale

The drawing shows the grade's routed layout (release 1.3, whose cells release 1.4 keeps; left) and
release 1.5's (right) at one scale, with the SRAMs in blue, the other cells in grey and the spare
islands in red and yellow. It is drawn by ``make GRADE=compact/compact.mk doc/compact.png`` from
the development build of run compact-layout, whose layout release 1.5 rebuilt unchanged.

The figures below were measured by run compact-signoff on the build of run release-1.5 (commit
0bce447), whose layout is that of the development build of run compact-layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - clock ``clk``
     - 1.000 ns: setup +86.4 ps at SS, hold +10.1 ps at FF, both modes
   * - throughput
     - 8.0 per cycle, 8.0 per ns
   * - instances
     - 18,533 synthesized (6,315 registers), release 1.4's copy; 24,714 placed, 658 spares and 94
       tie cells among them
   * - spare islands
     - 47 islands, every logic cell within 12.8 um and every island within 15 um of a logic cell
       (spare check both ways)
   * - outline
     - its own slot of 10,300 to 10,400 um2: 83.268 x 124.74 um, die_area_um2 10,386.9; 61.6% at
       the start against its own 61.5%, 64.1% placed (C-1)
   * - core skew over flops and SRAM clock pins
     - 29.0 ps at SS, 15.5 ps at FF
   * - port registers from the mean arrival
     - 508 registers within 50 ps; sign-off clocks check passes
   * - static IR drop
     - VDD 1.21%, VSS 1.27% at 3.333 mW per SRAM
   * - SLVT share
     - 2.9% synthesized, 2.9% placed
   * - reserved M7 tracks, trunk layers, padding
     - 433 of 1,301 M7 tracks reserved, none used, also in the abstract; 7,089 padded instances
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 28 of 30 and 18 of 20 (release 1.4's copy and bench)
   * - power on the workload (TT)
     - 81.75 mW, of which 70.9 mW is the SRAMs' estimate; leakage 1.047 mW

The rules check of that time did not judge the trunk nets below the clock gates. The corrected
check fails this layout on one trunk net below a readout clock gate (run rules-gates). Release
1.5.1 passes it.

Closed with release 1.5:

- the plan before any layout run (slot, start utilization of 61.5%, cell area by unit measured on
  the grade's layout, outline in whole rows and sites, regions, halos by side, pins, grid, spares,
  hold margin, CI; run compact-plan), the review findings C-1 to C-4 and H-1, the interface
  revision and the integration notes;
- the flow's new settings with the earlier releases' defaults (their floorplan, grid and scan-swap
  DEFs rebuilt byte for byte), and the derivative's make include, settings, design file and
  generated pin table, each checked by make;
- the layout, which met every target at its first attempt (run compact-layout), and the proofs of
  the synthesized, placed and routed netlists against release 1.4's RTL;
- the spare reach both ways, with no island beyond 15 um of a logic cell (F-2), and the abstract
  check of its own footprint with nine bad cases;
- the picture beside the grade's;
- the clean-checkout sign-off of the five configurations with ``--record`` and ``--release`` (run
  release-1.5), with release 1.5's rows in ``runs/signoff.csv`` and its layout in
  ``runs/released.sha256``.

For release 1.5, ``make signoff`` proves the synthesized, placed and routed netlists equal to
release 1.4's RTL, checks the abstract against its own footprint, and runs the spare check with the
islands' reach both ways. ``make compact-TARGET`` runs any target on release 1.5 in
``build/compact/`` (``compact-final``, ``compact-checks``, ``compact-handoff``,
``compact-unit-areas``, ``compact-ir-estimate``).

Files of release 1.5:

- ``compact/``: ``design.json`` of release 1.4's copy in ``build/compact`` (checked against release
  1.4's by ``make compact-design-file``), the settings that differ from the flow's, the pin table
  ``pins.txt`` (generated by ``scripts/compact_pins.py`` from the grade's and checked by ``make
  compact-pin-table``), and the make includes ``compact.mk`` and ``rules.mk``;
- ``runs/compact-plan.rst``, ``runs/compact-layout.rst`` and ``runs/compact-signoff.rst``: unit
  areas, outline and regions, the layout judged by stage, and its sign-off with the table against
  release 1.4.

Release 1.6
-----------

Release 1.6 is release 1.5 with the SRAMs' free-running clock power recovered: each SRAM clock pin
is gated by its own port's enable inside the SRAM wrapper (``lowpower/rtl.patch``, applied after
release 1.4's three patches), with ``scan_en`` as test enable. No register is added or removed. It
keeps release 1.4's function and release 1.5's footprint, pins, pin order, M9 straps and reserved
M7 tracks, so it is a drop-in for release 1.5's slot (*Henan-HIST integration notes*, section
Release 1.6). The tree stage places each of the 16 gates beside its pin as an ICGx4 and feeds it
so that the pin's arrival matches the registers' mean at SS (*Henan-HIST plan*, section Release
1.6). The measurement before any change (run power-plan) supported this lever alone; register
gating, a lower hold margin, the tree's buffer sizes and post-route recovery were left out, each
worth under 0.4 mW. Its settings and make include are in ``lowpower/``.

Two layouts were built (run lowpower-layout). The first failed the trunk rule at the ``clk`` root
buffer, which the router joined to its pin on M2 to M4; the second moves that buffer over its pin
and passed every check. The rules check of that time did not judge the trunk nets below the clock
gates, and the corrected check passes this layout too (run rules-gates). Idle power fell from
46.85 mW to 3.44 mW at TT, against a bound of 5 mW, and sign-off's workload figure from 81.75 mW
to 78.46 mW, with every other figure at release 1.5's bar (run lowpower-signoff). The copy's RTL is
proved equal to release 1.4's, the wrapper with the macro's and the gate's models and the rest
with the wrappers at their pins, and nine hand-made faults of the gates were run on the bench (run
lowpower-faults). Its views are in ``build/lowpower/handoff/``, with the idle power, the gates'
report and sign-off's workload power added.

Release 1.6 is built by ``make signoff`` after release 1.5, from synthesis to GDS, with its own
configuration, ``signoff/henan_hist_compact_lp.toml``, whose frozen table holds release 1.5's
ports, pins, pin order and outline. It is commit c8a3054. A clean clone of it ran ``make signoff
SIGNOFF_ARGS=--record`` in 131 minutes and gave ``SIGNOFF PASS`` for the six configurations, with
every project script passing, the idle measurement and the failing measurement of release 1.5
among them. ``--record`` added release 1.6's rows to ``runs/signoff.csv``. ``signoff run
--release`` of each configuration, one after another on the same build, then passed with the record
check and ``signoff/pending`` empty (run release-1.6). The layouts of releases 1.0 to 1.5 are byte
for byte their released ones, release 1.6's is that of run lowpower-layout, and
``runs/released.sha256`` now holds it as well.

.. image:: lowpower.png
   :width: 480
   :alt: routed layouts of the compact part and of the low-power part at one scale

The drawing shows release 1.5's routed layout with its eight SRAM clock buffers (left) and release
1.6's with its 16 SRAM clock gates (right), marked green and framed, at one scale. It is drawn by
``make GRADE=lowpower/lowpower.mk doc/lowpower.png`` from the development build of run
lowpower-layout.

The figures below were measured by run lowpower-signoff on the development build of commit
9da2793, whose layout run release-1.6 rebuilt unchanged with the same sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - idle power at TT (own measurement, at most 5 mW)
     - 3.44 mW (30.10 mW with 8 x 3.333 mW assumed for the SRAMs); release 1.5 46.85 mW
   * - power on the workload at TT (at most 81.75 mW)
     - 78.46 mW, of which 67.7 mW is the SRAMs' estimate; leakage 1.046 mW
   * - clock ``clk``
     - 1.000 ns: setup +86.4 ps at SS, hold +10.1 ps at FF, both modes
   * - throughput
     - 8.0 per cycle, 8.0 per ns
   * - instances
     - 18,573 synthesized (6,315 registers); 24,544 placed, 3,008 hold buffers
   * - outline, pins, pin order, ports
     - release 1.5's, frozen: 0 changes each; abstract check of the footprint passes
   * - core skew over flops and SRAM clock pins
     - 30.6 ps at SS, 19.4 ps at FF; SRAM pins +0.7 to +9.2 ps from the registers' mean at SS
   * - port registers from the mean arrival
     - 510 registers within 50 ps; sign-off clocks check passes
   * - static IR drop
     - VDD 0.99%, VSS 1.22% at 3.333 mW per SRAM
   * - SLVT share
     - 3.0% synthesized, 3.0% placed
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing pass; the router left 0 violations
   * - coverage, mutants
     - 100% and 100%; 28 of 30 and 18 of 20 (release 1.4's bench); 8 of 9 gate faults caught, the
       ninth changing power only

``make lowpower-TARGET`` runs any target on release 1.6 in ``build/lowpower/`` (``lowpower-final``,
``lowpower-checks``, ``lowpower-idle-power``, ``lowpower-sram-gates``, ``lowpower-rtl-proof``,
``lowpower-power-breakdown``, ``lowpower-handoff``). ``make compact-idle-power`` measures release
1.5 and fails, as it must.

Files of release 1.6:

- ``lowpower/``: the RTL patch, the copy's design file (checked against release 1.4's), the
  settings that differ from release 1.5's, the make includes (``lowpower.mk``, ``rules.mk``,
  ``proofs.mk``), and the hand-made faults with their script;
- ``scripts/idle_power.*``, ``scripts/idle_tb.sv`` and ``scripts/idle.mk``: the idle
  measurement; ``scripts/power_breakdown.py``: power by class, unit and port duty;
  ``scripts/sram_gates.tcl``: the gates' report;
- ``runs/power-plan.rst``, ``runs/lowpower-layout.rst``, ``runs/lowpower-faults.rst`` and
  ``runs/lowpower-signoff.rst``.

Known weaknesses and open items
-------------------------------

Four items stay open:

- release 1.0 keeps the reset-crossing fault of releases 1.0 to 1.7, because its RTL is frozen
  (last section); the 900 MHz part with the sampling flops is release 1.1.1;
- release 1.5 as released fails the trunk rule of the corrected rules check, so it misses the
  hand-over condition of a clean rules report; release 1.5.1 passes it;
- the weaknesses below and those of release 1.7 and of releases 1.1.1 and 1.3.1 to 1.7.1; none
  of them fails a check on the parts that ``make signoff`` builds, and the equivalence check's
  left-out parts (register pairing and the glitch and crossing rule, which gave no answer in CI's
  time) are the one item of the post-freeze review that is closed only in part (DR-25);
- of release 1.3's review, SP-7 in part: a change of release 1.1's size would not fit the spares;
  releases 1.4 and 1.4.1, changes of a few gates and one register, were made and checked in full.

The known weaknesses of releases 1.0 to 1.6 are:

- Five mutants of the draw survive (5, 12, 23, 99 and 108): a link-up level that changes only wait
  states shortly after a core reset, an SRAM read enable whose data is never used, a queue clock
  enable that adds idle writes, a readout setting that cannot change during a READOUT, and the
  second stage of a reset synchronizer. *Henan-HIST testbench* states for each why no port or
  register shows it. Sign-off proves three further mutants equivalent (6, 90 and 107) and leaves
  them out of the counts.
- The core's capture of the fabric reset shows at no port: with its register held at 1, the
  core's handshake ends fall about two core cycles later after a fabric reset, which the interface
  leaves open, and every run passes (run glitch-probe).
- The equivalence check runs from reset in both directions and from any state, but with
  registers unpaired (the lockup latch and six constant allocator registers have no partner),
  with glitches and crossings left to sign-off's crossing check, with ``scan_en`` held at 0, and
  with the SRAMs compared at their pins (run equiv-modes).
- Sign-off's ``clock_skew_ns`` figure (149 ps, 158 ps on the grade) matches the spread from the
  ``hclk`` registers to the latest ``clk`` register and is judged by no bar. The core skew target is measured by
  ``scripts/check_skew.tcl``.
- The abstract keeps every shape as drawn (34 MB), so that no merged shape closes a reserved M7
  track. It has not been routed over at a top level.
- The ECO's compare points are selected by random simulation of 4,096 patterns, and its cones
  end at routed nets whose simulated function matches. A difference that shows only under a rare
  condition could be missed there; sign-off's equiv and rtl checks prove the final netlist
  against the patched RTL, and passed on run eco1-1.
- The ECO adds about 20,000 um of wire (the 256 replica sums run from the readout to the four
  replica 0 SRAMs), and 146 of its new cells were legalized more than 12 rows from their targets
  because the release's rows are full near the SRAM pins; timing closed with +80.5 ps all the same.
- Of 13 hand-made faults of the kept readout, one (the replica 0 zero write left on under KEEP)
  shows at no port, because the fold overwrites the word two edges later; only an RTL assertion
  catches it (run eco1-mutants). Sign-off's draw put no mutant in the new logic.
- The bench of release 1.1 has no fabric reset during a kept readout (the review found that case
  to hold) and does not check wait states on a write of KEEP alone while the channel is held.
- Release 1.2's hold at FF stays thin in its own layout (+2.9 ps), and its records gave one track
  of global-route overflow that its released layout does not have (run spare-layout). Release 1.3
  raises hold to +9.8 ps by an ECO margin, which costs 529 buffers (0.3% of the cell area). The
  flow reads the constraints before the parasitics, so the register that the port budgets refer to
  differs from sign-off's, by up to 3.6 ps of hold.
- The spares of release 1.3 serve a fix of a few gates and up to two registers within 15 um, and
  a change of release 1.1's size would not fit (SP-7). ``make released-check``, which
  ``make signoff`` runs last (SP-10), came after the release commit de87295: it was run on that
  commit's release build, not within its clean-checkout ``make signoff``.
- Island north0 lies 17.7 um from the nearest logic cell and serves none (12 logic spares and two
  flops), and north1 to north3 have 84 to 231 logic cells within 15 um against 500 to 950 in the
  middle rows (F-2, run eco2-plan). They stay, because release 1.4 keeps the base layers.
  Release 1.5 has no island farther than 15 um from a logic cell; its sparsest island has 298
  logic cells within 15 um.
- Release 1.4's proofs find the spare flop's partner only when the proof's copy of the netlist
  names it after the RTL register: without that, both jobs ended without an answer. Its trace
  proves the two new next-state nets over their whole support before the layout run, and both
  jobs then prove the whole routed netlist.
- Release 1.4's copy leaves out the grade's second seed of reset_core to stay at sign-off's twelve
  runs; the fault script still runs it. Sign-off's mutant draw put no mutant in the new lines,
  which the 14 hand-made faults stand in for, in the four-state simulator only.
- CORE_RESET is set at the first or second ``hclk`` edge after ``rst_n`` falls, because the core
  reset reaches it asynchronously through the synchronizer's clear, and from release 1.4.1 reaches
  CORE_IN_RESET and ABORTED through one more flop on ``hclk`` (N-1). The bench drives ``rst_n`` at
  several phases but does not time it, and its model expects the bit from the first edge, which
  zero-delay runs give; a bench with the wider window was run but is not in release 1.4 (run
  eco2-faults). The bench's windows do not model a power-up with ``hresetn`` held past the core's
  clear of all bins, where the bit reads 1 (N-2).
- The flow gives an island's first spare flop to ``hclk`` on the global placement, and the spare
  check judges it on the routed one, taking either clock for an island within 1 um of the 15 um
  bound (strip2, 15.5 um). The ``dont_touch`` marks of logic spares are not in the DEF; the spare
  check sees only that every spare keeps its master, place and orientation.
- The grid of the grade was chosen with an estimate that loads only the SRAMs and the cells at the
  default activity (run grade-layout). Sign-off's drop is 1.40%, now worst at a clock buffer, and
  the kit's DRC deck checked the split vias on one window only before sign-off's drc, which
  samples 36 of 140 windows, passed.
- The grade's pins come from a table generated from release 1.1's routed DEF; ``make signoff``
  writes it again and compares. The grade's equivalence runs share the release's left-out parts,
  with release 1.1's RTL as the reference.
- The two hand-off SPEF files are equal, because the kit gives one set of extraction rules. No TT
  and no shift-mode timing model is written. The models carry plain arcs from ``rst_n``, whose
  exceptions the DSP core's top must apply itself, and the hand-off ``shift`` constraints time
  only the registers outside clock gates in plain OpenSTA (run views-readback).
- Release 1.5's region plan took the grade's placed demand per region. The unit areas give an
  unnamed cell the unit that its output cone reaches first, a rule checked only by comparing the
  mean positions of each unit's named and unnamed cells. The plan expected about 1.7% of drop from
  the area ratio; sign-off measured 1.21% on VDD, so the scaling overstated it, and the grid was not
  narrowed for it.
- Release 1.5 keeps the grade's hold margins of 10 ps and spends 3,047 hold buffers (235 um2, the
  grade 2,927), because its outline fits with them; the margin lever, down to 5 ps, was not tried.
  Its setup at SS is +86.4 ps, 18 ps under the grade's, after the ECO stage's 529 hold buffers took
  15 ps from the routed layout's +96.3 ps.
- Release 1.5's abstract check takes the pin order from the grade's table, from which the
  derivative's pin table is generated, so both follow one source. Its strap check reads the plan's
  origin from the derivative's settings. The islands' reach to logic is measured from each
  island's centre to cell centres (``far_islands.py``).
- CI runs release 1.5's flow only through global placement; its routed layout, proofs and sign-off
  run in ``make signoff``.
- Release 1.6's idle figure rests on the kit's typical-only SRAM view and on a two-state
  simulation from a random start, and it counts no glitches. The measurement checks that the
  power engine used the simulated activity on every pin, because it charges an ungated clock pin
  at the clock's rate whatever the activity file says.
- Release 1.6's top proof holds ``scan_en`` at 0: a copy that ties the wrappers' ``scan_en`` to 0
  passes both proofs, and only a scan test with the gates open would show it. The wrapper proof
  assumes the macro's simulation model, in which a disabled edge changes nothing. Gates held open
  change power only, and no bench run can see them; the idle measurement was not run on such a
  layout.
- Sign-off's mutant draw put no mutant in release 1.6's gates, and the nine hand-made faults ran
  in the four-state simulator only, not in Verilator or on netlists.
- The tree stage matches each SRAM gate's pin to the mean of all ``clk`` registers, not to the
  pipeline flops' mean alone; the pins land within 9.2 ps of it at every corner.
- Release 1.6's power breakdown gives cells without a hierarchy the unit of their output cone, as
  the unit areas do, and its column of gated clock-pin power applies gating again on a part whose
  pins are gated already. The hand-off's workload power report joins the MANIFEST after the
  sign-off run, which rewrites that file.
- CI runs release 1.6's flow only through global placement; its routed layout, proofs, idle
  measurement and sign-off run in ``make signoff``. Its bench runs with the others two at a time
  beside the other steps, after five side by side ran out of memory on a loaded machine.

Release 1.7
-----------

Release 1.7 is release 1.6's design on sixteen ``fakeregfile_64x64`` files, two for each SRAM,
for an SoC whose memory set offers the 1R1W register file at 64 words and no deeper. Each
wrapper splits its SRAM by word-address bit 6 (``rf64/rtl.patch``, applied after release 1.6's
four patches), with one select register loaded with ``ren`` and each of the four file clock pins
gated by its own file's enable. It keeps release 1.4's function and is a drop-in for release
1.4's slot in the 1 GHz part: outline, ports, pin shapes and order, M9 straps and reserved M7
tracks (*Henan-HIST integration notes*, section Release 1.7). The files stand in four full-height
columns of four with a central channel for intake, merge and allocator (*Henan-HIST plan*, section
Release 1.7). Its settings and make include are in ``rf64/``.

Six layouts were built (run rf64-layout). The first failed sign-off's IR check on VSS, the second
passed sign-off with 5 tracks of global-route overflow, three trials of the vias under the files'
M5 straps removed the overflow at 0.75 um with the drop at 1.68%, and the sixth stands the stacked
files 0.08 um apart, where the router had left 12 M4 spacing markers at their seams. Idle power is
4.67 mW against the bound of 5 mW, and sign-off's workload figure 107.63 mW against 108.41 mW (run
rf64-signoff). The copy's RTL is proved equal to release 1.4's, the two-file wrapper by induction
on the relation of review finding Q-3, and eight hand-made wrapper faults were run on the bench
and on a side-by-side simulation of both wrappers (run rf64-faults). Its views are in
``build/rf64/handoff/``, with the idle power, the gates' reports and sign-off's workload power
added.

Release 1.7 is built by ``make signoff`` after release 1.6, from synthesis to GDS, with its own
configuration, ``signoff/henan_hist_rf64.toml``, whose frozen table holds release 1.4's ports,
pins, pin order and outline. It is commit 76c95b8. A clean clone of it ran ``make signoff
SIGNOFF_ARGS=--record`` in 104 minutes and gave ``SIGNOFF PASS`` for the seven configurations,
with every project script passing, the idle measurement and the failing measurement of release
1.4 among them. ``signoff run --release`` of each configuration, one after another on the same
build, then passed with the record check and ``signoff/pending`` empty (run release-1.7). The
layouts of releases 1.0 to 1.6 are byte for byte their released ones, release 1.7's is that of run
6 of run rf64-layout, and ``runs/released.sha256`` now holds it as well. The rules check of that
time did not judge the trunk nets below the clock gates; the corrected check passes this layout
(run rules-gates).

.. image:: rf64.png
   :width: 480
   :alt: routed layouts of release 1.4 and of the part on 64-word files at one scale

The drawing shows release 1.4's routed layout (left) and release 1.7's with its 32 file clock
gates marked green and framed (right), at one scale. It is drawn by ``make GRADE=rf64/rf64.mk
doc/rf64.png`` from the development build of run 6.

The figures below were measured by run rf64-signoff on the development build of commit 76c95b8,
whose layout run release-1.7 rebuilt unchanged with the same sign-off figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
   * - setup at SS, hold at FF (``func``; ``shift``)
     - +92.6 ps, +10.4 ps; +1,554.3 ps, +9.2 ps
   * - workload power at TT (sign-off, at most 108.41 mW), instance power
     - 107.63 mW, 54.30 mW (16 x 3.333 mW assumed for the files)
   * - idle power at TT (project's measurement, at most 5 mW)
     - 4.67 mW, of which 2.06 mW file leakage (release 1.4: 46.91 mW, fails)
   * - SRAM port duty on the workload, low and high halves (read, write)
     - 44.8%, 47.5% and 45.1%, 47.8%
   * - IR drop at 3.333 mW per file, VDD and VSS
     - 1.68%, 1.28%
   * - cells synthesized, placed; cell area; wire length
     - 19,135, 26,272; 4,220.3 um2; 188,246 um
   * - global-route overflow, router violations, DRC, LVS
     - 0, 0, pass, pass
   * - core skew at SS and FF; port registers
     - 39.6 and 25.7 ps; 505 within 19.2 ps of their mean at SS (sign-off)
   * - SRAM clock gates
     - 32 ICGx4, one per file clock pin, pins within 12.6 ps of the registers' mean at SS
   * - density on rows at placement, highest region
     - 64.2% (both bank channels)

Known weaknesses:

- The drop on VDD is 1.68% against 2%, 0.4 points above release 1.4's. The files' M5 straps reach
  M9 through vias 0.75 um apart, not 0.5 um, because at 0.5 um their M6 landings left too few
  tracks for the nets that cross the columns and global routing overflowed by 5 tracks; at 2 um
  the drop was 4.0% (runs 2 to 5 of run rf64-layout). The IR analysis loads every file at a
  128-word SRAM's 3.333 mW, which the workload's even split between halves does not approach.
- The placer splits the logic of pipelines 1 and 5 between bank channel 1 and the central
  channel, so their address nets cross column B. Bank channel 1 stands at 70.2% on its rows after
  routing, against 64.2% at placement. The two-row trial's density by region was not measured.
  The readout's output registers are not confined to the bands, as the plan meant: the placer put
  82 of 257 in bank channel 2 and 68 in the central channel, up to 118.2 um from their pins;
  sign-off's port budgets pass.
- Core skew at SS is 39.6 ps, against release 1.6's 30.6 ps, within the 80 ps bound. The routed
  layout holds 3,694 hold buffers, 686 more than release 1.6, and hold at FF in ``shift`` is
  +9.2 ps against the flow's 10 ps margin.
- The files of a column first stood 0.032 um apart, and the router's 12 M4 spacing markers at
  their seams went unnoticed through three layouts, because sign-off's routing and DRC checks did
  not report them (run 6 of run rf64-layout). The flow's routing and ECO stages end with a
  warning, not an error, when the router leaves violations; releases 1.0 to 1.6 have none left.
- The wrapper proof holds ``scan_en`` free but opens the gates in its two relation jobs (a third
  job proves each gate's enable equal to its file's), and a test enable tied to 0 or a gate
  enabled by any read passes it; the trace of L-3 and the power figures see those.
- The bench cannot see a select register loaded in every cycle (fault 01 of run rf64-faults); the
  side-by-side run does.
- The port-register lists of releases 1.5, 1.6 and 1.7 differ only in the scan chains' first and
  last flops, which stitching picks by placement (L-1). The gates' report reads sign-off's own
  parasitics at each corner (L-2).
- Run rf64-signoff's release 1.4 column of workload power by class and unit comes from the power
  breakdown on a copy of sign-off's instance table with one cell's internal power of -1.8e-14 W
  set to 0, since the script refuses negative power.
- CI runs release 1.7's flow only through global placement; its routed layout, proofs of the
  routed netlist, idle measurement and sign-off run in ``make signoff``.

Releases 1.1.1 and 1.3.1 to 1.7.1: the reset sampling
------------------------------------------------------

Releases 1.1.1 and 1.3.1 to 1.7.1 are releases 1.1 and 1.3 to 1.7 with their reset crossings
mended. Each keeps the function, configuration, outline, ports and pins of its release, apart
from the edges at which a reset of one domain is seen by the other (*Henan-HIST interface*,
Resets, and *Henan-HIST integration notes*, Resets). They take the place of releases 1.1 and 1.3
to 1.7 in ``make signoff``. Release 1.0 is the frozen design, whose RTL and scripts stay as they
are so that make rebuilds its database, and it keeps the fault.

In releases 1.0 to 1.7 each domain read the other domain's reset assertion in several flops as
plain data. On ``hclk``, ``u_cdc.core_reset_seen_n``, the output of the reset synchronizer that
``rst_n`` clears asynchronously, fed the fabric's abort, outstanding, aborted, refused and link
logic. On ``clk``, ``u_cdc.fabric_reset_seen_n``, the output of the synchronizer that the ``hclk``
register of ``hresetn`` clears, fed the core's message take, message valid, field load enables
and status launch. Both fall at any time against the clock that reads them, so at one edge some of
those flops could take the new value and the others the old one. A READOUT cut off by a core reset
could then read BUSY 0, DONE 0 and ABORTED 0, a CTRL write that ended at a core reset could be
neither refused nor started, and a fabric reset could make the core run the previous CLEAR or
READOUT message again (run reset-crossing).

``eco/reset_crossing/rtl.patch`` adds one flop in each domain that samples the raw term,
``u_cdc.core_reset_sampled_n`` on ``hclk`` and ``u_cdc.fabric_reset_sampled_n`` on ``clk``, and
all link, handshake and status logic reads only that flop, so its readers change at one edge. Make
applies the patch to the copy of every part from release 1.1 on, after the kept-readout patches,
and to the grade's equivalence reference. In the parts with CORE_RESET (1.4.1 and later),
``eco/reset_crossing/core_reset.patch``, applied after release 1.4's patch, lets that bit, a single
flop, read the synchronizer straight, so CORE_RESET is still set at the first or second ``hclk``
edge after ``rst_n`` falls. CORE_IN_RESET and ABORTED now come one ``hclk`` edge later than in
releases 1.0 to 1.7, at the second or third edge, and the core sees a fabric reset one ``clk``
edge later.

Release 1.1.1 is a functional ECO on release 1.0's routed database, as release 1.1 is, from the
kept-readout patches and the sampling flops. The compare-point script (``eco/cones.py``) now takes
every point whose cone reads a register that the release lacks and never matches such a cone to a
routed net, because the 4,096 random patterns had matched one (``u_cdc.events[1]``) to a net that
read the raw term. A new register that samples a net the release already has takes that net's
loads on its output, through an inverter where the flop gives QN, so the cones behind the loads
stay; each sampling flop took three loads. The ECO took 557 compare points and met its goals (run
crossing-layout).

Release 1.3.1 is the 1 GHz grade with spare cells, placed and routed anew. Release 1.4.1 adds
STATUS.CORE_RESET in the metal and via layers of release 1.3.1's layout, with the gate table
``eco/eco2/gates.tsv`` made again for the sampled reset: four logic spares and the ``hclk`` spare
flop of island south2, 14 nets routed again, and no cell added, removed, resized or moved. Release
1.4's table on release 1.3's layout stays as ``eco/eco2/gates_release_1.4.tsv``, which runs at
commit 76c95b8; the build and CI do not read it. Releases 1.5.1, 1.6.1 and 1.7.1 are placed and
routed anew with the settings of their releases.

The rules check (``scripts/check_rules.py``) walks the clock trunks through every integrated clock
gate since commit 6c92c4f. It finds the gates by the Liberty's ``clock_gating_integrated_cell``,
because the kit's gates mark ``GCLK`` as ``USE SIGNAL`` in the LEF, and the check of releases 1.0
to 1.7 stopped at their 65 to 97 gates without judging the trunk nets below them. On copies of the
released layouts, checked against their released checksums, releases 1.0, 1.1, 1.3, 1.4, 1.6 and
1.7 pass the corrected check. Release 1.5 fails the trunk rule, because
``clknet_2_0__f__06831_`` below ``u_readout.entry[3].u_entry_gate.u_icg`` steps from M6 to M4 and
M5 around a VDD via stack, 0.404 um in 9 violations (run rules-gates). Release 1.5 as released
therefore misses the hand-over condition of a clean rules report.

The ECO stage of the layout flow (``flow/eco.tcl``) now finds the clock trunk nets whose wiring
leaves M6 and M7 away from their pins. It blocks each such piece on its own layer, and M3 to M5
around it when the net steps down again, routes the net again for up to eight rounds, and then
takes the blockages out and routes once more. Layouts without such steps are unchanged byte for
byte. The corrected check failed the first layouts of releases 1.5.1 and 1.7.1: 1.5.1 had two nets
that stepped down around a supply via's M6 landing, and 1.7.1 joined two buffer pins 2.1 um apart
on M2, which took the repair four rounds. The released layout of 1.5.1 was repaired on three nets
in two rounds, and that of 1.7.1 needed no repair (run crossing-layout).

``make signoff`` builds the parts in the order 1.0, 1.1.1, 1.3.1, 1.4.1, 1.5.1, 1.6.1 and 1.7.1,
each with its release's sign-off configuration. The releases are commit 947cc0d. A clean clone of
it ran ``make signoff SIGNOFF_ARGS=--record`` in 239 minutes, part of them beside other runs, and gave
``SIGNOFF PASS`` for the seven configurations with every project script passing. ``signoff run
--release`` of each configuration on the same build, each as soon as its ``--record`` run had
ended, then passed with the record check and ``signoff/pending`` empty (run release-crossing). Release 1.0's layout is byte for
byte as released. ``runs/released.sha256`` holds the layouts of releases 1.1.1 and 1.3.1 to 1.7.1
in place of those of releases 1.1 and 1.3 to 1.7, whose rows are in the file at commit 167c823,
and ``make released-check`` compares the rebuilt layouts with it. The views are in the folders of
their releases: ``build/eco1/handoff/``, ``build/1ghz/handoff/``, ``build/1ghz_eco2/handoff/``,
``build/compact/handoff/``, ``build/lowpower/handoff/`` and ``build/rf64/handoff/``.

``make reset-crossing`` runs the bench ``tb/reset_crossing_tb.sv`` on the copies of releases 1.1.1
and 1.4.1. The bench holds two copies of the block in lockstep, the second reading each raw reset
term 200 ps (``hclk`` side) or 300 ps (``clk`` side) late, and at the edge where the term falls it
lets one named flop of the first copy take the late copy's next state. Its 50 runs, over the
readers of both terms in five scenarios, are judged at the ports, and all of them pass on both
copies. ``make reset-crossing-case`` runs the bench on release 1.4's RTL without the sampling
flops, where 3 of 14 core-reset runs (ABORTED lost, a CTRL write neither refused nor started, and
one both refused and started) and 2 of 36 fabric-reset runs (a message that nobody wrote) fail, as
they must. CI runs both. The rules check's bad case ``tests/cases/rules/gated.def`` has 5.56 um of
trunk on M3 below a clock gate, which the old check passed and the corrected one fails, and a run
without the gate's Liberty stops the check (run rules-gates).

The figures below were measured by sign-off and the project's scripts on the development build of
commit 947cc0d, whose layouts are the rows of ``runs/released.sha256``. Run release-crossing
rebuilt the same layouts from a clean clone of that commit. The SLVT share of the placed cells is
that of ``scripts/vt_share`` on each routed DEF. Hold is the lower of the two modes.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1.1
     - 1.3.1
     - 1.4.1
     - 1.5.1
     - 1.6.1
     - 1.7.1
   * - setup at SS, hold at FF
     - +80.0, +8.2 ps
     - +74.3, +10.0 ps
     - +74.3, +10.0 ps
     - +87.2, +12.3 ps
     - +89.5, +9.9 ps
     - +96.1, +10.1 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 549, 220, 49, 0; 1,560 (bounds 1,500 added, 250 removed, 0 moved, 3,000 nets; setup and
       hold goals met)
     -
     - 0, 0, 0, 0; 14 (bounds 0 and 14)
     -
     -
     -
   * - sign-off's frozen check
     - release 1.0's ports, pins, pin order, outline and cell places
     - 1.1.1's ports, pins, pin order and outline
     - 1.3.1's, with its clock tree and base layers
     - none; its own slot, die_area_um2 10,386.9
     - 1.5.1's ports, pins, pin order and outline
     - 1.4.1's ports, pins, pin order and outline
   * - throughput per cycle, per ns
     - 8.0, 7.20
     - 8.0, 8.0
     - 8.0, 8.0
     - 8.0, 8.0
     - 8.0, 8.0
     - 8.0, 8.0
   * - cells synthesized (registers), placed
     - 18,059 (6,316), 21,895
     - 18,572 (6,316), 24,627
     - 18,580 (6,317) for the proofs only, 24,627
     - 18,580 (6,317), 24,330
     - 18,598 (6,317), 24,478
     - 19,168 (6,325), 26,387
   * - spare islands
     -
     - 54, every logic cell within 12.8 um
     - 54, 5 spares in use
     - 47, every logic cell within 12.7 um, no island beyond 15 um of logic
     - 47, every logic cell within 12.8 um, no island beyond 15 um of logic
     - 60, every logic cell within 12.3 um, no island beyond 15 um of logic
   * - core skew at SS, FF
     - 22.3, 12.9 ps
     - 21.9, 11.8 ps
     - 21.9, 11.8 ps
     - 25.4, 18.6 ps
     - 33.7, 22.5 ps
     - 66.0, 31.1 ps
   * - port registers from the mean arrival
     - 508, none beyond 55.5 ps
     - 505 within 50 ps
     - 505 within 50 ps
     - 508 within 50 ps
     - 508 within 50 ps
     - 506 within 50 ps
   * - static IR drop, VDD and VSS
     - 1.85%, 1.14%
     - 1.47%, 1.27%
     - 1.47%, 1.27%
     - 1.15%, 1.27%
     - 0.99%, 1.22%
     - 1.68%, 1.28% at 3.333 mW per file
   * - SLVT share synthesized, placed
     - 4.2%, 5.2%
     - 2.7%, 2.0%
     - 2.9%, 2.0%
     - 2.9%, 2.4%
     - 2.8%, 2.7%
     - 2.9%, 3.7%
   * - rules report: trunk nets, clock gates followed
     - pass: 80, 65
     - pass: 77, 65
     - pass: 77, 65
     - pass: 96, 65
     - pass: 75, 81
     - pass: 66, 97
   * - trunk repair in the ECO stage
     - none
     - none
     - none
     - 3 nets, two rounds
     - none
     - none
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
   * - line and branch coverage, mutants
     - 100%; 27 of 30, 18 of 20
     - 100%; 28 of 30, 18 of 20
     - 100%; 28 of 30, 18 of 20
     - 100%; 28 of 30, 18 of 20
     - 100%; 28 of 30, 18 of 20
     - 100%; 28 of 30, 18 of 20
   * - workload power at TT
     - 73.70 mW
     - 81.92 mW
     - 81.92 mW
     - 81.80 mW
     - 78.59 mW (at most 81.75 mW)
     - 107.61 mW (at most 108.41 mW)
   * - idle power at TT (project's measurement, at most 5 mW from 1.6.1)
     -
     -
     -
     - 46.90 mW, fails
     - 3.59 mW
     - 4.69 mW

Closed with releases 1.1.1 and 1.3.1 to 1.7.1:

- the sampling flops in every part from 1.1.1 on, with CORE_RESET read straight from the
  synchronizer in 1.4.1 and later, the reset timing in the interface and integration notes, and
  review item N-1 corrected;
- the split-edge bench, whose 50 runs pass on the copies of 1.1.1 and 1.4.1 and of which 5 fail on
  release 1.4 without the sampling flops, both in CI (run reset-crossing);
- the compare-point script's rule for cones that read a register the release lacks, after its own
  check on fresh patterns found the missed point, and its move of loads to a new sampling register
  (run crossing-layout);
- the rules check through the clock gates with its gated bad case, and its run on the seven
  released layouts (run rules-gates);
- the ECO stage's repair of clock trunk nets that leave M6 and M7, which release 1.5.1 needed;
- release 1.4.1's gate table at 14 nets on release 1.3.1's layout, with release 1.4's table kept;
- the clean-checkout sign-off of the seven configurations with ``--record`` and ``--release`` (run
  release-crossing), with the new layouts in ``runs/released.sha256``.

``make reset-crossing`` and ``make reset-crossing-case`` run the bench. The other make targets of
each part are those of its release above.

Files of releases 1.1.1 and 1.3.1 to 1.7.1:

- ``eco/reset_crossing/``: ``rtl.patch`` (the sampling flops), ``core_reset.patch`` (CORE_RESET
  on the synchronizer, after release 1.4's patch) and ``crossing.mk`` (the bench's copies and
  targets);
- ``tb/reset_crossing_tb.sv``: the split-edge bench;
- ``eco/cones.py``, the compare-point script with its new rule and move of loads;
  ``eco/eco2/gates.tsv`` and ``eco/eco2/gates_release_1.4.tsv``; ``scripts/check_rules.py`` with
  ``tests/cases/rules/gated.def``; and ``flow/eco.tcl`` with the trunk repair;
- ``runs/reset-crossing.rst``, ``runs/rules-gates.rst``, ``runs/crossing-layout.rst`` and
  ``runs/release-crossing.rst``.

Known weaknesses:

- Each sampling flop takes an asynchronous term and can itself go metastable. Its readers leave it
  one cycle of its own clock to resolve, and no MTBF figure has been computed.
- The reset-crossing bench delays one flop at a time and iterates only the listed readers of each
  raw term. Two late flops together, a message field split bit by bit, and the other readers named
  in run reset-crossing are not run, and the bench runs on the copies of 1.1.1 and 1.4.1 alone.
- The compare-point script's equality still rests on random patterns beside the structural rule: a
  cone that reads only registers the release has is matched to a routed net by its signature under
  4,096 patterns. Sign-off's equivalence check proves the final netlist against the patched RTL.
- The trunk repair blocks the lower layers only where the net's own wire was, so the router can
  move the wire a track over and need several rounds (four on the first layout of 1.7.1). The
  stage stops after eight rounds and reports the nets still off M6 and M7, which the rules check
  then fails.
- Release 1.3.1's setup at SS is +74.3 ps, 30 ps under release 1.3's layout, and no run record
  compares the two layouts.
- Release 1.7.1's core skew at SS is 66.0 ps, against release 1.7's 39.6 ps and within the 80 ps
  bound. The gates' report puts its file clock pins from -5.8 to +55.1 ps of the registers' mean at
  SS, the latest at ``u_pipe_7.u_sram.u_macro_hi``, where release 1.7's were within 12.6 ps, and no
  run record traces the change.
- Release 1.0 keeps the reset-crossing fault, because its RTL is frozen.
- Release 1.5 as released fails the corrected rules check; release 1.5.1 takes its place.
