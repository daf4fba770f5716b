release-1.2: clean-checkout sign-off of releases 1.0, 1.1 and 1.2
==================================================================

A clean clone of commit 0ba3bb7, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 77 minutes: release 1.0 from synthesis to GDS, the ECO of
release 1.1 on its routed database, and the 1 GHz grade from synthesis to GDS, each with its
project scripts, hand-off folder and whole sign-off. The three configurations gave ``SIGNOFF
PASS``, every project script passed, and ``--record`` added the grade's rows to
``runs/signoff.csv`` and left the others as they were. ``signoff run --release`` of each
configuration then ran on the same build. Run side by side, the three took the machine out of
memory: the kernel killed the router of release 1.0's routing check and the compiler of release
1.1's coverage check, so those two runs ended with errors while the grade's passed (26 minutes).
Each of the two was then run again alone, in about 15 minutes, and passed. All three passed with
the record check and nothing pending. Excerpts are in
``runs/reports/release-1.2.txt``.

.. code-block:: text

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 160 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 270 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two runs that the memory stopped ended with::

   ERROR routing      5 of 6 items passed, 337 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 55 STEP 2428 ; ...
   ERROR coverage     1 of 2 items passed, 562 s
           error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus; ...

The DEF of release 1.0 is byte for byte that of run release-1, the ECO's that of run eco1-1, and
the grade's that of run grade-signoff, so every figure of those records holds for this build. The
hand-off views of releases 1.0 and 1.1 equal those of run release-1.1 byte for byte, except the
GDS files, which differ only in the dates of their library and structure records.

.. list-table::
   :header-rows: 1

   * - script
     - release 1.0
     - release 1.1
     - release 1.2
   * - rules
     - pass, 7,222 padded instances
     - pass, 7,233 padded instances
     - pass, 6,947 padded instances
   * - skew, SS / FF
     - 21.3 / 12.4 ps, 508 port registers within 55.5 ps
     - 22.5 / 12.9 ps, 508 port registers within 55.5 ps
     - 22.6 / 14.1 ps, 508 port registers within 50.0 ps
   * - scan shift
     - 8 chains, 6,284 scan flops
     - 8 chains, 6,295 scan flops
     - 8 chains of 786 and 787, 6,295 scan flops
   * - four-state reset simulation, RTL and routed netlist
     - pass
     - pass (patched RTL, ECO netlist)
     - pass (grade's RTL, routed netlist)
   * - floorplan and scan
     - pass
     - pass
     - pass
   * - abstract and models, hand-off constraints
     - pass
     - pass
     - pass; abstract equal to release 1.1's in size, 615 pins and 642 shapes
   * - SLVT share, synthesized and placed
     - 4.3% of 17,823, 5.0% of 21,566
     - 4.1% of 18,034, 5.2% of 21,846
     - 3.1% of 18,560, 2.3% of 23,580
   * - equivalence with release 1.1's RTL, synthesized and routed netlists
     -
     -
     - both jobs (from reset, and with no reset) pass on each
   * - pin table against release 1.1's layout
     -
     -
     - equal

Not run here: the read-back of the views in a small top level (``make readback``). CI passed all
14 steps on clean clones of commits 0ba3bb7 and a0d92ae (12 minutes and 32 seconds).
