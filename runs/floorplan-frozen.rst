floorplan-frozen: the outline held at RTL freeze
================================================

After the replay queue was sized (commit 53fabd4), the floorplan stage derives an outline from the
netlist, prints it, and builds the frozen one, 90.45 x 135.54 um (commit 4aa27c1). At the frozen
outline the start utilization is 51.02% against 51.98% at freeze, because 243 registers left the
netlist. The floorplan check holds the outline to the frozen one and the utilization at or below
52%:

.. code-block:: text

   pass frozen outline: 90.450 x 135.540 um
   pass start utilization: 51.02% of 11776 um2 (cells 3551, padding 210, macros 2247 um2), at the
        frozen outline; target 52% at freeze

With the frozen height set to 140.40 um in a copy of the settings, the check failed as intended::

   FAIL frozen outline: 90.450 x 135.540 um
          90.450 x 135.540 um, frozen 90.450 x 140.400 um
   FLOORPLAN FAIL
