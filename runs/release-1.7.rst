release-1.7: clean-checkout sign-off of releases 1.0, 1.1, 1.3, 1.4, 1.5, 1.6 and 1.7
=====================================================================================

A clean clone of commit 76c95b8, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` with only PATH, an empty HOME, FLOW_HOME, PYTHON_EXE, TMPDIR and
QT_QPA_PLATFORM set, in 104 minutes on 15 cores: release 1.0 from synthesis to GDS, the ECO of release 1.1 on its routed
database, the 1 GHz grade with its spare islands from synthesis to GDS, the metal-only change of
release 1.4 on the grade's routed database, the compact derivative of release 1.5, its low-power
part of release 1.6, and last the low-power part on 64-word files of release 1.7, each with its
project scripts, hand-off folder and whole sign-off. The seven configurations gave ``SIGNOFF
PASS``, and every project script passed. For release 1.7 these were the design-file check, the
RTL proofs of the copy and of the two-file wrapper with their seven bad copies told apart, rules,
skew over 6,349 registers and the 32 file clock pins, port registers and their lists against
releases 1.5 and 1.6, scan shift, the reset simulation of the copy's RTL and of the routed
netlist, the floorplan and scan check with the 16 files at their places, the spare check with the
islands' reach both ways, the abstract checks of its own footprint and against release 1.4's
abstract, the model check, the SLVT share, the proofs of the synthesized, placed and routed
netlists, the SRAM gates' report at SS, TT and FF on sign-off's parasitics and its count case,
the cell area by unit and density by region with its thinned-row case, the side-by-side run of
both wrappers, the test-enable trace, and the idle measurement, which passed at 4.672 mW while
release 1.4's failed at 46.909 mW. ``--record`` wrote release 1.7's rows of ``runs/signoff.csv``,
equal to those committed from the development build, and left the others as they were. ``make
released-check``, the last step, found the layouts of releases 1.0, 1.1, 1.3, 1.4, 1.5 and 1.6
equal to their released checksums, and release 1.7's DEF is byte for byte that of the
development build of run 6 of run rf64-layout (sha256 9bca74756a0b87c4...).

``signoff run --release`` of each configuration then ran on the same build, one after another and
each with a folder of its own (``--out``), in the order and times below. All seven passed with the
record check and nothing pending.

.. list-table::
   :header-rows: 1

   * - configuration
     - release
     - minutes
     - verdict
   * - ``henan_hist_rf64``
     - 1.7
     - 6.4
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18
   * - ``henan_hist_compact_lp``
     - 1.6
     - 6.9
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18
   * - ``henan_hist_compact``
     - 1.5
     - 6.6
     - ``SIGNOFF PASS``, 29 passed, record 18 of 18
   * - ``henan_hist_1ghz_eco2``
     - 1.4
     - 6.7
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18
   * - ``henan_hist_1ghz``
     - 1.3
     - 6.9
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18
   * - ``henan_hist``
     - 1.0
     - 5.6
     - ``SIGNOFF PASS``, 29 passed, record 18 of 18
   * - ``henan_hist_eco1``
     - 1.1
     - 6.9
     - ``SIGNOFF PASS``, 30 passed, record 18 of 18

``scripts/check_released.py --write`` then wrote ``runs/released.sha256`` again from this build,
with release 1.7's DEF beside the six earlier ones, and the check passed on it. Excerpts of the
reports are in ``runs/reports/release-1.7.txt``, and the equivalence verdicts in
``tools/logs/release-1.7-equiv.txt``. The figures of runs rf64-layout (run 6) and
rf64-signoff hold for release 1.7, whose layout this build rebuilt unchanged; sign-off's figures of
this run (107.63 mW, +92.6 ps at SS, +9.2 ps at FF) equal the development build's.
