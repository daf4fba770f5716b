signoff-1: first whole sign-off run with the full testbench
===========================================================

``signoff run signoff/henan_hist.toml --record`` at commit 3906e42, on the layout of run
port-buffers, took 11 minutes (116 CPU minutes).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        45 of 45 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_increments_per_cycle=8 synth_cells=18225 die_area_um2=12260
   setup_slack_ns=0.050191 hold_slack_ns=0.005218 power_mw=73.583
   SIGNOFF PASS henan_hist: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Coverage reached 100% of lines (601) and branches (241). Mutants: 26 of 30 caught (bar 26) and
17 of 20 in control logic (bar 14). The 7 survivors are the subject of review finding DR-22. Two
of them were later caught by new tests, and *Henan-HIST testbench* states why no port shows each
of the other five.

The project's skew script failed on this layout (124.7 ps against 80 ps), which run sram-clock
mends. Sign-off's own clocks check passed: it judges the port registers (12 ps from the mean at
SS, bar 55.55 ps) and clock slew, not the core skew target.
