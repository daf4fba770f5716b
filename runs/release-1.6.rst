release-1.6: clean-checkout sign-off of releases 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6
================================================================================

A clean clone of commit c8a3054, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 131 minutes on 15 cores, while CI ran on another clone from its
11th to its 34th minute: release 1.0 from synthesis to GDS, the ECO of release 1.1 on its routed database,
the 1 GHz grade with its spare islands from synthesis to GDS, the metal-only change of release 1.4
on the grade's routed database, the compact derivative of release 1.5 and last the low-power part
of release 1.6, both from synthesis to GDS, each with its project scripts, hand-off folder and whole
sign-off. The six configurations gave ``SIGNOFF PASS``, and every project script passed. For release
1.6 these were the design-file and pin-table checks, the proofs of the copy's RTL against release
1.4's and the three bad copies told apart, rules, skew and port registers, scan shift, the reset
simulation of the copy's RTL and of the routed netlist, the floorplan and scan check, the spare
check with the islands' reach both ways, the abstract checks of its own footprint and against
release 1.5's abstract, the model check, the SLVT share, the proofs of the synthesized, placed and
routed netlists, the SRAM gates' report at SS, TT and FF, and the idle measurement, which passed at
3.44 mW while release 1.5's failed at 46.85 mW. ``--record`` added release 1.6's rows to
``runs/signoff.csv`` and left the others as they were. ``make released-check``, the last step,
found the layouts of releases 1.0, 1.1, 1.3, 1.4 and 1.5 equal to their released checksums, and
release 1.6's DEF is byte for byte that of the development build of run lowpower-layout (sha256
947a46ed09f12579...).

``signoff run --release`` of each configuration then ran on the same build, one after another and
each with a folder of its own (``--out``): release 1.6 in 10 minutes, release 1.5 in 10, release 1.4
in 12, the grade in 15, release 1.0 in 10 and release 1.1 in 15 minutes. All six passed with
the record check and nothing pending.

.. code-block:: text

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   RELEASED PASS
   SIGNOFF PASS henan_hist_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   RELEASED PASS
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``scripts/check_released.py --write`` then wrote ``runs/released.sha256`` again from this build,
with release 1.6's DEF beside the five earlier ones, and the check passed on it. Excerpts of the
reports are in ``runs/reports/release-1.6.txt``, and the equivalence verdicts in
``tools/logs/release-1.6-equiv.txt``. The figures of runs lowpower-layout and lowpower-signoff hold
for release 1.6, whose layout this build rebuilt unchanged; sign-off's figures of this run
(78.464 mW, +86.4 ps at SS, +10.1 ps at FF) equal the development build's.
