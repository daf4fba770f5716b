queue-probe: the replay queue one entry short of its bound
==========================================================

On the RTL of commit 53fabd4 with the testbench that added run test=queue_worst, in a scratch copy
of the repository. The queue was made one entry smaller than the derived bound, and
nothing else changed:

.. code-block:: diff

   -  localparam QUEUE = ROUNDS <= ENTRY_EDGES ? CREDITS - 2 : CREDITS - 1;
   +  localparam QUEUE = ROUNDS <= ENTRY_EDGES ? CREDITS - 3 : CREDITS - 1;

In the four-state simulator, run test=queue_worst exited 1. The allocator's assertion that no
vector is written into a full queue (``henan_hist_tb.dut.u_alloc``) failed first, at 258.54 ns,
and then the bench's own port checks:

.. code-block:: text

   BENCH FAIL at 269.660 ns: vec_ready 1, the credit loop gives 0 (0 credits, 4 queued)
   BENCH FAIL at 274.108 ns: vector from stage 3 meets a full replay queue
   BENCH FAIL at 274.108 ns: replay queue holds 5 vectors, over the bound of 4

Sign-off's bench (``--only bench`` on the scratch copy) failed 5 of 16 items on the same
assertion: test=merge, test=readout, both test=reset_fabric runs and test=queue_worst.

Two more bad inputs were tried on the bench itself, each in a scratch copy: vectors of only four
lanes (the queue then peaks at 3, and the run fails with "never at the bound"), and the bench's
bound lowered to 3 (its full-queue and bound checks both fire). In a further scratch run with a
hierarchical probe, the occupancy that the bench infers from the ports equalled
``u_alloc.queue_count`` in all 2,386 cycles of the run, with a peak of 4. The committed bench
reaches no signal inside the design.
