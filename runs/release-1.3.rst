release-1.3: clean-checkout sign-off of releases 1.0, 1.1 and 1.3
==================================================================

A clean clone of commit de87295, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 78 minutes on 15 cores: release 1.0 from synthesis to GDS, the
ECO of release 1.1 on its routed database, and the 1 GHz grade with its 54 spare islands from
synthesis to GDS, each with its project scripts, hand-off folder and whole sign-off. The three
configurations gave ``SIGNOFF PASS``, every project script passed (the spare check on the routed
grade among them), and ``--record`` replaced the grade's rows in ``runs/signoff.csv`` by those of
release 1.3 and left the rows of releases 1.0 and 1.1 as they were. ``signoff run --release`` of
each configuration then ran on the same build, one after another and each with a folder of its own
(``--out``): the grade in 15 minutes, release 1.0 in 16 and release 1.1 in 15 minutes. All
three passed with the record check and nothing pending. Excerpts are in
``runs/reports/release-1.3.txt``.

.. code-block:: text

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed DEF of release 1.0 is byte for byte that of run release-1 (sha256 ``48cd8d681077e9b8...``),
the ECO's that of run eco1-1 (``cecf3be089487787...``), and the grade's that of the development
build of run spare-layout (``2482ff55104ae425...``), so every figure of run spare-signoff holds for
this build. The grade's GDS has the sha256 ``e7ca68ecc86398a0...``; the development build's was
``87c38250bb79af2d...``. A GDS holds the dates of its library and structure records, and the
development build's GDS is no longer on the machine, so the two were not compared record by
record. The grade's hand-off manifest names commit de87295 and lists the spare table
(``spares.tsv``, sha256 ``56f3fea438c06468...``).

Figures of the grade in the record (``runs/signoff.csv``), release 1.2 against release 1.3:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run release-1.2)
     - release 1.3 (this run)
   * - cell area
     - 3,948.53 um2
     - 4,066.83 um2
   * - setup slack at SS
     - +79.4 ps
     - +104.3 ps
   * - hold slack at FF
     - +2.9 ps
     - +9.8 ps
   * - wire length
     - 152,069 um
     - 154,338 um
   * - power on the workload at TT
     - 81.67 mW
     - 81.85 mW
   * - timed endpoints
     - 28,096
     - 28,312
   * - synthesized cells, bench cycles, increments per cycle
     - 18,560, 2,167, 8
     - 18,560, 2,167, 8

The project scripts on the grade:

.. list-table::
   :header-rows: 1

   * - script
     - release 1.3
   * - spare check, routed layout
     - pass: 54 islands (south 8, middle 16, north 8, strip 22), 864 spare and tie cells, 1,620
       tied inputs, 702 open outputs, 108 spare flops (104 on ``clk``, 4 on ``hclk``), every logic
       cell within 12.83 um of an island against 15 um
   * - rules
     - pass, 7,114 padded instances
   * - skew, SS / FF
     - 23.9 / 14.5 ps, 508 port registers within 50.0 ps
   * - scan shift
     - 8 chains of 800 and 801, 6,403 scan flops (108 of them spares)
   * - four-state reset simulation, RTL and routed netlist
     - pass
   * - floorplan and scan
     - pass; start utilization 52.20%
   * - abstract and models, hand-off constraints
     - pass; abstract equal to release 1.1's in size, 615 pins and 642 shapes
   * - SLVT share, synthesized and placed
     - 3.1% of 18,560, 2.7% of 24,824
   * - equivalence with release 1.1's RTL, synthesized and routed netlists
     - both jobs (from reset, and with no reset) pass on each; the tool's verdict lines are kept
       with the tools (``tools/logs/release-1.3-equiv.txt``)
   * - pin table against release 1.1's layout
     - equal

Releases 1.0 and 1.1 passed the same scripts as in run release-1.2, with the same figures.

Not run here: the read-back of the views in a small top level (``make readback``), and any
metal-only change made with the spares (SP-7). CI (``.ci/run``) passed 15 of 15 steps on a clean
clone of commit de87295 in 14 minutes and 17 seconds.
