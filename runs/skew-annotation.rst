skew-annotation: drivers without parasitics in the skew script
==============================================================

The skew script's log on the layout of run sram-clock read "Found 81 unannotated drivers". On the
layout of commit 53fabd4 it read 73. Listing them (``report_parasitic_annotation
-report_unannotated`` on the script's own extraction) and counting the loads of each driver's net
gave:

.. list-table::
   :header-rows: 1

   * - drivers
     - what they are
     - loads
   * - 37
     - input ports that no logic reads (``haddr[31:4]``, ``hburst``, ``hprot``, ``hmastlock``,
       ``htrans[0]``)
     - 0
   * - 34
     - ``CON`` outputs of full adders whose carry is not used
     - 0
   * - 2
     - repair buffers left without loads (``rebuffer353``, ``rebuffer554``)
     - 0

None is a clock net or an SRAM clock pin net, so every loaded net, the clock trees included, was
timed with extracted parasitics. The script now does this count itself: it lists the unannotated
and partly annotated drivers, fails when one of them has a load, and fails when a line of the
report is not read. Its report line is now::

   parasitics: 73 drivers unannotated and 0 partially, 0 of them with loads

With the parasitics of one leaf clock net (``clknet_leaf_0_clk``) cut from the SPEF, the script
failed as intended:

.. code-block:: text

   parasitics: 74 drivers unannotated and 0 partially, 1 of them with loads
   unannotated drivers with loads, timed without wire: clkbuf_leaf_0_clk/Y (8 loads)
   core skew: 43.0 ps against 80 ps: pass
   SKEW FAIL

The two buffers without loads are dead cells of the repair; they cost area and leakage only.

On the final layout (run signoff-3) the 73 unannotated drivers are the 37 unread input ports and
36 unused full-adder carry outputs; no buffer without loads is left.
