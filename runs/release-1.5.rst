release-1.5: clean-checkout sign-off of releases 1.0, 1.1, 1.3, 1.4 and 1.5
============================================================================

A clean clone of commit 0bce447, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 141 minutes on 15 cores, while CI ran on another clone for the
first 22 minutes: release 1.0 from synthesis to GDS, the ECO of release 1.1 on its routed database,
the 1 GHz grade with its spare islands from synthesis to GDS, the metal-only change of release 1.4
on the grade's routed database, and last the compact derivative of release 1.5 from synthesis to
GDS, each with its project scripts, hand-off folder and whole sign-off. The five configurations
gave ``SIGNOFF PASS``, and every project script passed: for release 1.5 the design-file and
pin-table checks, rules, skew and port registers, scan shift, the reset simulation of the copy's RTL
and of the routed netlist, the floorplan and scan check at its own outline and utilization band,
the spare check and the islands' reach to logic, the abstract check of its own footprint, the
model check, the SLVT share, and the proofs of the synthesized, placed and routed netlists against
release 1.4's RTL. ``--record`` added release 1.5's rows to ``runs/signoff.csv`` and left the
others as they were. ``make released-check``, the last step, found the layouts of releases 1.0,
1.1, 1.3 and 1.4 equal to their released checksums, and release 1.5's DEF is byte for byte that of
the development build of run compact-layout.

``signoff run --release`` of each configuration then ran on the same build, one after another and
each with a folder of its own (``--out``): release 1.5 in 14 minutes, release 1.4 in 18, the grade in 17, release 1.0 in 14 and
release 1.1 in 16 minutes. All five passed with the record check and
nothing pending.

.. code-block:: text

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   RELEASED PASS
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS henan_hist_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``scripts/check_released.py --write`` then wrote ``runs/released.sha256`` again from this build,
with release 1.5's DEF (sha256 136fba19ab7bf0cf...) beside the four earlier ones, and the check
passed on it. Excerpts of the reports are in ``runs/reports/release-1.5.txt``, and the equivalence
verdicts in ``tools/logs/release-1.5-equiv.txt``. The figures of runs compact-layout and
compact-signoff hold for release 1.5, whose layout this build rebuilt unchanged.
