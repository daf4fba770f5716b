release-1: clean-checkout sign-off of release 1.0
=================================================

A clean clone of commit b4b0288, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the whole layout to GDS, the project's own scripts, the
hand-off folder and its checks, and the whole sign-off with ``--record``. It took 24 minutes and
ended with ``SIGNOFF PASS`` (28 checks passed; frozen, antenna, rebuilt, levels, faults and record
not applicable). ``signoff run signoff/henan_hist.toml --release`` then ran on the same build and
passed 29 checks, the record check among them (18 of 18 figures within their bounds of
``runs/signoff.csv``), in 13 minutes. ``signoff/pending`` is empty. Excerpts are in
``runs/reports/release-1.txt``.

.. code-block:: text

   figures: bench_increments_per_cycle=8 synth_cells=17823 die_area_um2=12260 power_mw=73.547
   setup_slack_ns=0.080123 hold_slack_ns=0.008153 increments_per_ns=7.2007
   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS henan_hist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout equals that of run signoff-3: the same placed cell count (21,566), the same flow
slacks, and every recorded figure equal, so ``runs/signoff.csv`` did not change. The project's own
scripts passed on it:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - rules
     - 471 of 1,414 M7 tracks reserved and unused, no trunk wire off M6 and M7, 7,222 padded
       instances
   * - skew
     - 21.3 ps at SS and 12.4 ps at FF against 80 ps; 508 port registers within 55.5 ps of the
       mean; no loaded net without parasitics
   * - scan shift
     - 8 chains of 785 and 786 flops, 6,284 scan flops
   * - four-state reset simulation
     - RTL and routed netlist pass
   * - floorplan and scan
     - frozen outline, 51.02% start utilization
   * - abstract and models
     - reserved tracks free in the abstract, arcs on every used port
   * - hand-off constraints
     - func clean, setup +74.7 ps at SS, hold +23.7 ps at SS on the hand-off netlist
   * - SLVT share
     - 5.0% of 21,566 placed cells

The gate-level runs of sign-off (24 of 24) include the pulses between ``hclk`` edges that run
test=reset_fabric gained in commit bb5aa83. The hand-off folder's manifest names commit b4b0288.
Not run here: the read-back of the views (run views-readback, on the same layout), and CI, which
passed separately on commits 859ff4d and e0dd061.
