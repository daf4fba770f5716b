port-buffers: port buffers and the scan_en tree
===============================================

Commit be5247b changed the detailed placement stage only. The layout was built from a working
tree that also held the first version of the register slave's fix for commands after a fabric
reset (18,225 synthesized cells), which was committed later. Every port now gets a ``BUFx4`` (271
inputs, 300 outputs), and ``scan_en`` and ``test_mode``, which the port buffering skips while the
constraints hold them constant, get one each. Their trees are then built by electrical repair with
the case analysis released, and kept from the later repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-1
     - port-buffers
   * - slew misses (func, SS)
     - 12, worst 0.685 ns
     - 0
   * - ports without a buffer
     - 48
     - 0
   * - setup slack, sign-off (ns)
     - 0.04228
     - 0.050191
   * - hold slack, sign-off (ns)
     - 0.005709
     - 0.005218

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed

Only ``--only electrical,slack`` was run on this layout (and placement, routing and clocks on an
earlier one without the kept trees, which had 4 slew misses left on a tree that the clock tree
stage had rebuilt). The full run follows with the bench and RTL changes.

The global router's final congestion report shows no overflow on any layer, with its tightest
area at 82% of what detailed routing can fill. The overflow lines before it belong to its
intermediate passes.

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - overflow
   * - M3
     - 232,527
     - 71,802
     - 30.88%
     - 0
   * - M4
     - 232,421
     - 56,723
     - 24.41%
     - 0
   * - all layers
     - 1,232,499
     - 258,698
     - 20.99%
     - 0
