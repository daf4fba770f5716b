release-crossing: clean-checkout sign-off of releases 1.0, 1.1.1 and 1.3.1 to 1.7.1
=====================================================================================

A clean clone of commit 947cc0d, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` with FLOW_HOME, PYTHON_EXE, TMPDIR and QT_QPA_PLATFORM set, in
239 minutes on 15 cores, part of it beside the development build's sign-off runs and two CI
runs: release 1.0 from synthesis to GDS, the ECO of release 1.1.1 on its routed database, the
1 GHz grade of release 1.3.1 from synthesis to GDS, the metal-only change of release 1.4.1 on the
grade's routed database, and the parts of releases 1.5.1, 1.6.1 and 1.7.1, each with its project
scripts, hand-off folder and whole sign-off. The rules check was the corrected one of run
rules-gates. The seven configurations gave ``SIGNOFF PASS`` and every project script passed.
The metal-only change started only once ``scripts/check_released.py`` had found the grade's
layout equal to row 1.3.1 of ``runs/released.sha256``, which the development build had written,
and ``make released-check``, the last step, found all seven layouts equal to their rows.

The last lines of the configurations' runs and of ``make released-check``::

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_rf64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass 1.0: build/pnr/final.def equals the released layout, sha256 48cd8d681077e9b8...
   pass 1.1.1: build/eco1/pnr/final.def equals the released layout, sha256 facabf54ed529ac0...
   pass 1.3.1: build/1ghz/pnr/final.def equals the released layout, sha256 33589f830266e200...
   pass 1.4.1: build/1ghz_eco2/pnr/final.def equals the released layout, sha256 9766b86279055315...
   pass 1.5.1: build/compact/pnr/final.def equals the released layout, sha256 6cf62f4f8d09f16a...
   pass 1.6.1: build/lowpower/pnr/final.def equals the released layout, sha256 e1beaa85efc1481b...
   pass 1.7.1: build/rf64/pnr/final.def equals the released layout, sha256 21969f81388b2b2d...
   RELEASED PASS

The rules reports' trunk lines, all three rules passing in each part:

.. list-table::
   :header-rows: 1

   * - release
     - clock nets, trunk nets, gates followed
     - trunk wire off M6 and M7 away from pins
   * - 1.0, 1.1.1
     - 360, 80, 65
     - 0.000 um
   * - 1.3.1, 1.4.1
     - 337, 77, 65
     - 0.000 um
   * - 1.5.1
     - 369, 96, 65
     - 0.000 um
   * - 1.6.1
     - 372, 75, 81
     - 0.000 um
   * - 1.7.1
     - 358, 66, 97
     - 0.000 um

``signoff run --release`` of each configuration ran on the same build with a folder of its own,
each as soon as its ``--record`` run had ended, so the first ones ran beside the rest of ``make
signoff``. All seven passed with the record check and nothing pending.

.. list-table::
   :header-rows: 1

   * - configuration
     - release
     - ``--record`` run
     - ``--release`` run
   * - ``henan_hist``
     - 1.0
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``henan_hist_eco1``
     - 1.1.1
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``henan_hist_1ghz``
     - 1.3.1
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``henan_hist_1ghz_eco2``
     - 1.4.1
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``henan_hist_compact``
     - 1.5.1
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 29 passed
   * - ``henan_hist_compact_lp``
     - 1.6.1
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``henan_hist_rf64``
     - 1.7.1
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF PASS``, 30 passed

Figures
-------

The main figures of the ``--record`` runs (``runs/signoff.csv`` holds them all). They equal those
of the development build's sign-off of the same layouts.

.. list-table::
   :header-rows: 1

   * - release
     - setup at SS, hold at FF (ps)
     - power (mW)
     - IR drop
     - cells synthesized, placed
     - ECO counts (added, removed, resized, moved, nets)
   * - 1.0
     - +80.1, +8.2
     - 73.55
     - 1.85%
     - 17,823, 21,566
     -
   * - 1.1.1
     - +80.0, +8.2
     - 73.70
     - 1.85%
     - 18,059, 21,895
     - 549, 220, 49, 0, 1,560
   * - 1.3.1
     - +74.3, +10.0
     - 81.92
     - 1.47%
     - 18,572, 24,627
     -
   * - 1.4.1
     - +74.3, +10.0
     - 81.92
     - 1.47%
     - 18,580, 24,627
     - 0, 0, 0, 0, 14
   * - 1.5.1
     - +87.2, +12.3
     - 81.80
     - 1.27%
     - 18,580, 24,330
     -
   * - 1.6.1
     - +89.5, +9.9
     - 78.59
     - 1.22%
     - 18,598, 24,478
     -
   * - 1.7.1
     - +96.1, +10.1
     - 107.61
     - 1.68%
     - 19,168, 26,387
     -

Release 1.3.1's setup slack is 30 ps below release 1.3's +104.3 ps. Its worst path runs from
``u_pipe_7.u_sram.u_macro``'s read data to ``u_readout.sum_data[118]``, the readout's replica sum,
which the sampling flops do not touch; the new synthesis and placement moved it. No run compares
the two layouts path by path.

CI
--

A clean clone of commit 57decf5 passed 40 of 42 CI steps in 39 minutes and 49 seconds beside this
run, the development build's last sign-off and two ``--release`` runs: the benches of the grade and
of release 1.6.1 stopped when their compilers were killed for memory. A clean clone of b63d204 then
passed all 42 in 23 minutes and 36 seconds beside this run alone.

Not run
-------

Release 1.2's layout was not built or checked again, since release 1.3.1 serves its slot. The
releases 1.1 and 1.3 to 1.7 as released were not signed off again; run rules-gates judged their
layouts with the corrected rules check alone.
