release-1.1: clean-checkout sign-off of release 1.1
===================================================

A clean clone of commit 6061c79, beside the lock and with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 44 minutes: release 1.0 from synthesis to GDS, its project
scripts, hand-off folder and sign-off, then the ECO of release 1.1 on that routed database, its
project scripts, hand-off folder and sign-off. Both configurations gave ``SIGNOFF PASS``, every
project script passed, and ``runs/signoff.csv`` did not change. ``signoff run --release`` of each
configuration then ran on the same build, side by side, in 20 minutes each, and both passed with
the record check and nothing pending. Excerpts are in ``runs/reports/release-1.1.txt``.

.. code-block:: text

   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS henan_hist_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 252 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release database that the ECO started from has the DEF of run release-1 byte for byte, and
the ECO's DEF is byte for byte that of run eco1-1, so every figure of those records holds for this
build.

.. list-table::
   :header-rows: 1

   * - script
     - release 1.0
     - release 1.1
   * - rules
     - pass, 7,222 padded instances
     - pass, 7,233 padded instances
   * - skew, SS / FF
     - 21.3 / 12.4 ps, 508 port registers within 55.5 ps
     - 22.5 / 12.9 ps, 508 port registers within 55.5 ps
   * - scan shift
     - 8 chains of 785 and 786, 6,284 scan flops
     - 8 chains of 786 and 787, 6,295 scan flops
   * - four-state reset simulation, RTL and routed netlist
     - pass
     - pass (patched RTL, ECO netlist)
   * - floorplan and scan
     - pass
     - pass
   * - abstract and models, hand-off constraints
     - pass
     - pass
   * - SLVT share, placed
     - 5.0% of 21,566
     - 5.2% of 21,846
   * - compare points and patch check
     -
     - 555 of 7,901 taken; patched netlist equal at every point

Not run here: CI, which passed all 8 steps on clean clones of commits 1fb3c4a and fdaa867 (11
minutes and 57 seconds, the lock checks included), and the read-back of the views in a small top
level (``make readback``).
