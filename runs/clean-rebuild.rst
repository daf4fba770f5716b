clean-rebuild: make signoff from a clean checkout
=================================================

``make signoff`` ran in a fresh clone of commit 0aec9c0, with an empty home and only ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE`` set, in 22 minutes (140 CPU minutes). It rebuilt synthesis, the
whole layout to GDS, the hand-off views and the project's scripts, and then ran the whole
sign-off.

.. code-block:: text

   core skew: 30.6 ps against 80 ps: pass        (SS)
   core skew: 17.0 ps against 80 ps: pass        (FF)
   RULES PASS, SHIFT PASS, XCHECK PASS (RTL and routed netlist), FLOORPLAN PASS
   PASS  record       18 of 18 items passed
   figures: synth_cells=18225 die_area_um2=12260 setup_slack_ns=0.060211 hold_slack_ns=0.00625
   power_mw=73.54 increments_per_ns=7.2007
   SIGNOFF PASS henan_hist: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults

Every figure equals run signoff-2, so the committed files rebuild the signed-off layout exactly
with the thread counts that the scripts set. The lock check had nothing to compare in that folder,
which has no locked copy beside it; it passed in run signoff-2.
