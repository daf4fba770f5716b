release-1.4: clean-checkout sign-off of releases 1.0, 1.1, 1.3 and 1.4
=======================================================================

A clean clone of commit b6d9b55, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 112 minutes on 15 cores, while CI ran on another clone for the
first 16 minutes: release 1.0 from synthesis to GDS, the ECO of release 1.1 on its routed database,
the 1 GHz grade with its spare islands from synthesis to GDS, and last the metal-only change of
release 1.4 on the grade's routed database, each with its project scripts, hand-off folder and
whole sign-off. The four configurations gave ``SIGNOFF PASS``, and every project script passed:
for release 1.4 the rules, skew and port-register checks, scan shift, the reset simulation of the
copy's RTL and of the routed netlist, the floorplan and scan check, the spare check with the gate
table's spares in use, the abstract compared with release 1.3's, the model check and the SLVT
share, the proof of the copy's synthesized and routed netlists against its RTL, and the released
netlist found different. ``--record`` added release 1.4's rows to ``runs/signoff.csv`` and left
the others as they were. ``make released-check``, the last step, found the layouts of releases
1.0, 1.1 and 1.3 equal to their released checksums.

``signoff run --release`` of each configuration then ran on the same build, one after another and
each with a folder of its own (``--out``): release 1.4 in 17 minutes, the grade in 17, release 1.0
in 18 and release 1.1 in 17 minutes, the last two beside a CI run on another clone. All four
passed with the record check and nothing pending.

.. code-block:: text

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed DEFs of releases 1.0, 1.1 and 1.3 are byte for byte those of runs release-1, eco1-1 and
release-1.3, and release 1.4's (sha256 ``d51e47f707597...``) is that of the development build of
run eco2-layout, so the figures of runs eco2-layout and eco2-signoff hold for release 1.4. Its
sign-off met every goal of the change: 0 cells added, removed, resized and moved, and 14 nets
rerouted against a bound of 14, with the frozen check's six items (ports, pins, pin order, outline,
clock tree, base layers) passing. After the release, ``runs/released.sha256`` was written again
from this build with release 1.4's layout as a fourth row, and ``make released-check`` on this
build passes with it.

At commit b6d9b55 the floorplan and scan check of release 1.4 shared a target name with the flow's
own check, so make built a placement of the copy's synthesized netlist in
``build/1ghz_eco2/pnr/`` (stages 1 to 5) that the check does not read. The check itself read the
grade's floorplan and the changed layout, as the recipe says, and passed. Commit 51499bd gives
the check a target of its own.

Excerpts are in ``runs/reports/release-1.4.txt``, and the proofs' verdict lines in
``tools/logs/release-1.4-equiv.txt``.
