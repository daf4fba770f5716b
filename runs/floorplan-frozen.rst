floorplan-frozen: the outline held at RTL freeze
================================================

After the replay queue was sized (commit 53fabd4), the floorplan stage derives an outline from the
netlist, prints it, and builds the frozen one, 90.45 x 135.54 um (commit 4aa27c1). At the frozen
outline the start utilization is 51.02% against 51.98% at freeze, because 243 registers left the
netlist. The floorplan check holds the outline to the frozen one and the
utilization between 50% and 52.5% (two points below the target at most):

.. code-block:: text

   pass frozen outline: 90.450 x 135.540 um
   pass start utilization: 51.02% of 11776 um2 (cells 3551, padding 210, macros 2247 um2), at the
        frozen outline; target 52% at freeze

With the frozen height set to 140.40 um in a copy of the settings, the check failed as intended::

   FAIL frozen outline: 90.450 x 135.540 um
          90.450 x 135.540 um, frozen 90.450 x 140.400 um
   FLOORPLAN FAIL

The check's own bad placement (``tests/cases/floorplan/bad_placement.def``, now run by
``make checks-cases``) has an outline far larger than its cells need. With only an upper bound on
utilization at the frozen outline it passed that item, so the lower bound of 50% was added:

.. code-block:: text

   FAIL start utilization: 19.14% of 11776 um2 (cells 7, padding 1, macros 2247 um2), at the
        frozen outline; target 52% at freeze
          19.14%, outside 50% to 52.5% at the frozen outline

It fails its other items (an unmirrored SRAM, a missing keep-out, a pin on the wrong edge, two
scan flops in no chain) as before.
