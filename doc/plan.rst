Henan-HIST plan
===============

Henan-HIST is the vector histogram unit of one DSP core. In each cycle of the core clock ``clk``
(900 MHz) it can take one vector of ``LANES`` lanes, each a 10-bit bin index and a 16-bit weight,
and add the weight of every active lane to one of 1,024 bins. Lanes of one vector that name the
same bin are merged first. The surviving increments go to eight bank update pipelines, each beside
its own 128x64 1R1W SRAM, and each bin is kept as two partial 32-bit counts in the two replicas of
its bank. A readout engine sums the partial counts, streams them out on a 256-bit AXI4-Stream port
and clears them. Software controls the unit through an AHB-Lite register slave on the fabric clock
``hclk`` (400 MHz).

The block is one flat level, ``henan_hist``, on ASAP7. Synthesis gives 17,823 cells (run
signoff-3), far below the 48,000 that the plan was first sized for, and the planned size is
corrected to the measured one (see Sizes). These cells and the eight small macros fit one placement
and one sign-off run, so a hardened partition would add abstracts and budgets without any need for
capacity. With a single level, flat timing across a hierarchy has nothing to judge. What is seen at
the ports and registers is specified in *Henan-HIST interface*, and the signals between units in
*Henan-HIST units*. The figures below that rest on the kit are taken from the ASAP7 LEF and
slow-corner Liberty of the flow platform.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - lanes (``LANES``)
     - 8; 6 and 7 are allowed, 9 and 10 are not
   * - bins
     - 1,024 in 4 banks of 256; bank = ``index[1:0]``
   * - SRAMs
     - 8 x ``fakeregfile_128x64``, slot s = 2 x bank + replica
   * - SRAM word
     - two 32-bit counts; word = ``index[9:3]``, half = ``index[2]``
   * - merged increment
     - 16 + clog2(``LANES``) = 19 bits
   * - count
     - 32 bits in each replica, saturate or wrap
   * - replay buffer
     - 5 entries of 241 bits, head included (head and 4 queue entries)
   * - readout FIFO
     - 6 entries of 257 bits, ahead of a one-beat register slice

The specification accepts 6 to 10 lanes. The allocator has 8 slots (4 banks of 2 replicas), and a
vector is taken in one cycle only if its distinct bins fit them. A vector of 9 or 10 distinct bins
would always take two cycles, so throughput would not scale with the lane count, and ``LANES`` is
limited to 6, 7 or 8. At ``LANES`` = 8 the first synthesis gives 18,252 cells, 6,545 of them
registers (run synthesis-1). Fewer lanes would move further from the planned 48,000, so ``LANES``
stays 8 and the throughput goals stay at 8 increments per cycle. The register count is near the
planned 7,100, and the shortfall lies in the estimate of the combinational logic. No logic is added
to reach a size. The 48,000 was an estimate, so the planned size is corrected to the measured one,
about 18,300 cells at 8 lanes, and the limits allow twice that. The sized replay queue (DR-21)
later brought synthesis to 17,823 cells, 6,303 of them registers (run signoff-3).

A merged increment is at most 8 x 65,535 = 524,280, just below 2^19 = 524,288, so 19 bits hold it
for every allowed lane count.

Pipeline
--------

The table gives the edge of ``clk`` at which each register is loaded, counted from the edge at
which a vector is taken.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
     - work ahead of the edge
   * - 0
     - stage 0
     - ``hist_intake``
     - port register, loaded when ``vec_valid`` and ``vec_ready`` are 1
   * - 1
     - stage 1
     - ``hist_merge``
     - 28 index compares between active lanes, range check against BIN_COUNT, leader flags
   * - 2
     - stage 2
     - ``hist_merge``
     - carry-save reduction of the weights of each leader's group
   * - 3
     - stage 3
     - ``hist_merge``
     - carry-propagate add, one merged increment per leader
   * - 4
     - replay head
     - ``hist_alloc``
     - per bank, the two lowest lanes are chosen for replica 0 and 1, taken from the lanes still
       in the head, else the oldest held vector, else stage 3; the selects are registered one-hot
   * - 5
     - slot
     - ``hist_alloc``
     - AND-OR crossbar from the head to the 8 slot registers
   * - 6
     - transit
     - ``hist_alloc``
     - slot buses carried to the bank regions
   * - 7
     - issue
     - ``hist_bank_pipe``
     - update or sweep selected, read address to the SRAM
   * - 8
     - SRAM read
     - macro
     - read captured
   * - 9
     - write data
     - ``hist_bank_pipe``
     - half select, forward, saturating add
   * - 10
     - SRAM write
     - macro
     - masked write of one half

A read is captured at edge 8 when no vector ahead of it is held in the replay buffer, which meets
the specification's bound of 8 cycles with nothing to spare. A register added anywhere ahead of the
SRAM breaks that bound. Stages 1 to 3 never stall.

Stage budget
~~~~~~~~~~~~

Every stage must close at the slow corner (SS, 0.63 V, 100 C) with 5% derates. The figures for
the flip-flop are those of ``SDFHx1`` in LVT, since every flop is a scan flop after the swap.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,111
   * - setup uncertainty
     - 33
   * - skew between distant registers (target)
     - 80
   * - derate on unshared clock branches (5% of two 300 ps branches)
     - 30
   * - clock to QN, ``SDFHx1`` LVT
     - 60
   * - setup, ``SDFHx1`` LVT
     - 20
   * - left for logic and wire
     - 888
   * - 5% late derate on that path
     - 42
   * - 20% reserve for wire and placement
     - 169
   * - cell delay available per stage
     - 677

At SS a two-input LVT gate at a fanout of two takes 25 to 40 ps and a full adder about 80 ps, so
a stage holds about 17 gate levels. RVT is about 35% slower and SLVT about 20% faster than LVT.
The estimates below count gate levels at 35 ps and full adders at 80 ps.

.. list-table::
   :header-rows: 1

   * - path
     - logic
     - estimate (ps)
   * - stage 0 to 1
     - 10-bit compares, leader flags, range check, index fanout
     - 350
   * - stage 1 to 2
     - weight select and an 8:2 carry-save tree (4 full adders deep)
     - 380
   * - stage 2 to 3
     - 19-bit parallel-prefix adder
     - 280
   * - stage 3 to head
     - source select, bank compares, two lowest lanes per bank
     - 450
   * - head to slot
     - one-hot AND-OR crossbar of 28 bits, select fanout
     - 220
   * - head to ``vec_ready``
     - ``credit_return`` register, 3-bit count, 30 um of wire
     - 200
   * - slot to transit
     - up to 80 um of buffered wire, mostly on M7
     - 150
   * - SRAM to write data
     - 218 ps access plus 10% for the typical-only view, half select, forward, add, saturate
     - 680
   * - write data to write data
     - the forwarding loop (one-hot 3:1 select, add, saturate)
     - 470
   * - SRAM to replica sum
     - access plus 10%, 33-bit add, saturate or wrap
     - 630
   * - replica sum to readout FIFO
     - up to 35 um to the east edge, entry write
     - 100

The two SRAM paths are the tightest. Their registers sit beside the macro and the SRAM clock pins
hang on the register tree, so the local skew is about 20 ps instead of 80, and about 300 ps of the
period remains on each. They are the first candidates for SLVT. The replica sum is registered
before the FIFO, which keeps the wire to the east edge out of the SRAM path. The forwarding loop
repeats in all eight pipelines and leaves about 500 ps.

The SRAM inputs need 50 ps of hold at every corner. At FF an LVT scan flop gives 28 ps from clock
to output, so each input needs about 40 to 55 ps more. The pipelines drive about 50 distinct nets
into each SRAM (read and write addresses of 7 bits, two enables, 32 data bits written to both
halves and one mask net per half). At about 14 ps for each buffer at FF, repair at the drivers adds
about 1,200 to 1,600 buffers. The count is measured after the clock tree.

Intake credits and replay buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vec_ready`` is a register driven from a credit count. A credit is taken at the edge that takes a
vector and given back when that vector leaves the replay head. ``credit_return`` is a register of
the allocator, set when the head is loaded with the last round of a vector, so it is high in the
cycle ahead of edge 5. The count is raised and the ready register loaded from it at edge 5, and a
vector can use the credit at edge 6. The loop is 6 edges long, and 6 credits keep ``vec_ready``
high for conflict-free traffic. With 5 credits the intake runs at 5 vectors in 6 cycles. The path
to the ready register holds only the 3-bit count and about 30 um of wire.

The credits bound the vectors in stages 0 to 4, the replay buffer included, to six. The buffer
is a head and a queue behind it, and its depth follows from three facts:

- a vector loaded into the head at edge 4 after its accept (edge 0) stays there for one round
  per cycle, at most ROUNDS = ceil(``LANES`` / 2) cycles: 4 at 8 lanes, all distinct bins in one
  bank, two lanes a round;
- its credit comes back at the edge it leaves the head, and the ready register lets the next
  vector in one edge later;
- a vector goes into the queue only while the head is held or the queue is not empty.

Let the queue hold ``CREDITS`` - 1 = 5 vectors beside the head at some edge t. Then all six credits
are in the head and the queue, and the youngest vector, taken at edge a, entered the queue by t, so
t >= a + 4. No credit came back between a and t, since all six vectors taken by a are still there.
If the head vector was loaded at or before a, it has stayed at least t - a + 1 >= 5 cycles, more
than ROUNDS. If it was loaded after a, the head was empty before it (a vector leaving would have
given back a credit), so the queue was empty then too, and only the vectors taken between that load
minus 3 and a can have entered the queue since: at most 3. Both cases are impossible, so the queue
never holds more than ``CREDITS`` - 2 = 4 vectors, while ROUNDS is no more than the 4 edges from
accept to the head. No vector arrives at a full queue either, even at an edge where the head takes
one from it. Such a vector would be the youngest of six, taken at edge a with the head vector
loaded exactly at a (it leaves 4 cycles later). The vector that left the head at a then held its
credit up to a, so six credits were out after edge a - 1, and the ready register, loaded from that
count, refused the vector at a. The bound is reached: with every vector's active lanes in one bank
and ``vec_valid`` held high, one credit comes back every 4 cycles, the vector it lets in spends
those 4 cycles in stages 0 to 3, and the head, that vector and 4 queued vectors hold the six
credits.

The allocator computes the depth from ``CREDITS`` and ``LANES`` this way (``QUEUE`` = 4 entries
behind the head, ``DEPTH`` = 5 with the head) and keeps the assertion that no vector is written
into a full queue. The first full pass had 5 queue entries, of which the fifth was never written.
It was removed after that pass (*Henan-HIST design review*, DR-21). An entry holds a valid bit and,
per lane, a valid bit, the index and the increment (1 + 8 x 30 = 241 bits). The worst vector, 8
distinct bins in one bank, holds the head for 4 cycles. Any register added to the credit loop adds
one edge, and the count and the buffer must then be derived again.

Bank update pipeline
~~~~~~~~~~~~~~~~~~~~

Each pipeline owns one SRAM, so the replicas need no coherence. The read-data stage selects the
32-bit half, forwards and adds, and the write-data register drives the masked write. Three sources
are forwarded, newest first: the write-data register, the previous write (which the SRAM performs
on the edge that reads the same word, when the model returns the old word), then the SRAM. The
selects are computed one stage early from registered compares and are one-hot, so the loop holds
only a 3:1 select, a 32-bit adder and the saturation select.

Control and readout
-------------------

``hist_ctrl`` clears all 128 words of all eight SRAMs after the core reset (128 cycles, with
``vec_ready`` low). A configuration message is taken by the core at once into pending registers
and applied at the next drained point, with the intake stopped and every update written. If
SATURATE or BIN_COUNT differs from the value in use, all bins are then cleared, because partial
counts kept under one setting cannot be summed under another. CLEAR and READOUT stop the intake,
wait for the drain and run. The register map and every rule that software sees are given in
*Henan-HIST interface*.

Readout FIFO
~~~~~~~~~~~~

READOUT reads word k of all eight SRAMs at once, sums the replicas of each bank, sends bins 8k to
8k+7 as one beat and writes zeros to word k. A read is issued only with a credit for a FIFO entry,
so backpressure never loses a beat.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - c
     - sweep register loaded, read of word k issued, credit taken
   * - c+1
     - pipeline issue register
   * - c+2
     - SRAM read
   * - c+3
     - replica sum register
   * - c+4
     - FIFO entry written
   * - c+5
     - beat moves into the register slice, credit count raised
   * - c+6
     - next read issued with that credit

The loop is 6 edges, so 6 entries let the stream run at one beat per cycle while
``m_axis_tready`` is high, and fewer would lose throughput in proportion (4 entries give two thirds
of a beat per cycle). Each register added on the loop adds one edge and one entry. A 1,024-bin
readout takes 128 cycles plus 5 of latency after the drain.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - uncertainty (hold, setup)
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - 8 ps, 33 ps
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 10 ns
     - 8 ps, 75 ps

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and mode ``shift`` holds both at 1. Timing
is signed off at SS and FF with 5% derates, and at TT for power and IR drop.

``rst_n`` is asserted asynchronously and released through a ``reset_sync`` wrapper on ``clk``.
``vec_ready`` and ``m_axis_tvalid`` are ANDed with the synchronized reset, so neither port offers
or takes a transfer from the moment ``rst_n`` falls. ``hresetn`` is released synchronously to
``hclk`` by the system, is timed as an AHB input and goes straight to the slave's synchronous
resets. ASAP7's scan flops have no reset pin, so every other flop uses a synchronous reset, and
only control state is reset.

Every crossing is in ``hist_cdc``, and each crossing path is bounded to one core period. CONFIG,
BIN_COUNT and CTRL writes become messages on one ordered channel from ``hclk`` to ``clk``, a
four-phase handshake of synchronized levels whose payload stays stable while the request is up.
The core takes each message within a few cycles of both clocks, whatever the stream and the intake
are doing, so a write waits at most one handshake. Completions and sticky events come back on
handshakes of their own, and the command's SATURATED and DROPPED events are set in the fabric no
later than its DONE. The fabric keeps a command-outstanding bit from the CTRL write until DONE or
ABORTED is set, and BUSY is that bit ORed with the pending message and the core's synchronized
busy level, so BUSY falls only after the command's results are visible.

Each reset is captured asynchronously in the other domain and held until that domain has seen it,
so a reset shorter than a cycle of either clock is not missed. After a reset, each handshake end
stays cleared until the other side confirms, so a stale request level is never taken as a new
message. After the core leaves reset and its init sweep, the fabric sends its current configuration
again, and after the fabric leaves reset it sends its reset values.

The constraints time ``rst_n`` as an input on ``clk`` (on the shift clock in ``shift``), bound its
delay to every register to one period, and leave out its hold checks, because it is asserted
asynchronously and released through the synchronizer. These hold false paths lie inside one clock,
so the testbench covers them: runs test=reset_core apply ``rst_n`` pulses of 0.4 and 1.0 ns swept
over a command handshake, the bench checks the ports 1 ps after ``rst_n`` falls and at every
``clk`` edge, and every run scores the counts against the model. Sign-off's recovery check times
the release at the synchronizer. Between ``clk`` and ``hclk`` only the delay is
bounded (one core period) and hold is not checked, because the clocks are asynchronous.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - input delay, max
     - output delay, max
   * - vector intake
     - west
     - 218
     - 444 ps (40% of ``clk``)
     - 444 ps
   * - readout
     - east
     - 259
     - 500 ps (45% of ``clk``)
     - 500 ps
   * - AHB-Lite and ``hresetn``
     - south
     - 115
     - 1,375 ps (55% of ``hclk``)
     - 1,375 ps
   * - ``clk``, ``hclk``, ``rst_n``
     - south
     - 3
     - 444 ps on ``rst_n``
     -
   * - test
     - south
     - 18
     - 40% of ``clk``, 4 ns in ``shift``
     - 40% of ``clk``, 4 ns in ``shift``

Every delay counts from the mean clock arrival at the block's registers. Minimum delays are 0, the
driver is ``BUFx2_ASAP7_75t_R`` and the load is 10 fF. Each functional port has its register next
to its pin, and the table gives what is left inside for the buffer and the wire.

.. list-table::
   :header-rows: 1

   * - path
     - period
     - outside
     - uncertainty
     - register
     - register off the mean
     - left inside
   * - ``vec_*`` inputs
     - 1,111
     - 444
     - 33
     - 20 (setup)
     - 55.6
     - 558
   * - ``vec_ready``
     - 1,111
     - 444
     - 33
     - 60 (clock to QN)
     - 55.6
     - 518
   * - ``m_axis_tready``
     - 1,111
     - 500
     - 33
     - 20
     - 55.6
     - 502
   * - ``m_axis_t*`` outputs
     - 1,111
     - 500
     - 33
     - 60
     - 55.6
     - 462
   * - AHB inputs
     - 2,500
     - 1,375
     - 75
     - 20
     - 125
     - 905
   * - AHB outputs
     - 2,500
     - 1,375
     - 75
     - 60
     - 125
     - 865

Setup at the ports therefore has a wide margin. Hold binds instead, because of the zero minimum
delays (see Clock tree).

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long side north to south, so that the 218 intake pins and
the 259 readout pins lie along the long west and east edges and the data crosses the short width.
The core is sized from the scan-mapped netlist at 52% utilization, counting standard cells with
their placement padding, taps and the eight SRAMs, and a margin of four rows (1.08 um) surrounds
it. Utilization is not lowered to fit the macros.

RTL freeze holds from commit 1f65e4d, and the outline below, from that RTL, is fixed with it. The
layouts from run port-buffers on use it. Run layout-1, on the RTL before the freeze, had a die of
90.50 x 135.81 um.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - placement site
     - 0.054 x 0.27 um
   * - ``SDFHx1`` and ``DFFHQNx1``
     - 25 and 20 sites
   * - padding of a pin-dense cell
     - 2 sites, 0.029 um2
   * - SRAM
     - 8.36 x 33.6 um, 281 um2
   * - scan-mapped cells (6,526 scan flops)
     - 3,567 um2
   * - padding
     - 216 um2
   * - eight SRAMs
     - 2,247 um2
   * - taps
     - 3,116
   * - core
     - 88.29 x 133.38 um
   * - die
     - 90.45 x 135.54 um
   * - start utilization
     - 51.98%

The plan assumed 48,000 cells and a core of about 107.2 x 160.8 um, tall enough for four bank
stripes. That figure was an estimate, and the lane count that sizes the design is at 8, the
largest allowed, so the planned size is corrected to the measured one: about 18,300 synthesized
cells at 8 lanes, with a ceiling of 37,000 in the limits. The outline above is derived from that
netlist. It gives a core only 133.38 um tall, so the macros stand in two rows (see below).
Sign-off reports a die area of 12,259.6 um2 for the frozen outline (run signoff-1), which is now
one of the limits. Its utilization figure leaves the padding out, so it reads one to two points
below the planned 52%.

After freeze the floorplan stage still derives an outline from the netlist and prints it, but
builds the frozen one (``frozen_die`` in the flow's settings). The replay queue sized after the
first full pass (see "Intake credits and replay buffer") removed 243 registers and the
fabric-reset register of DR-26 added one, and the same
outline then starts at 51.02% utilization (6,284 scan flops, 3,551 um2 of cells and 210 um2 of
padding). The floorplan check holds the outline to the frozen one and the
utilization between 50% and 52.5%.

Macros
~~~~~~

Four bank stripes, each of 33.6 um of SRAM and 6 um between stripes, need a core 158.4 um tall.
In the 133.38 um core a stripe would be 33.3 um, less than an SRAM with that gap, so the floorplan
stage places two rows of two banks. Banks 0 and 1 form the south row and banks 2 and 3 the north
row, and each row is centred in its half of the core height. The flow also holds the four-stripe
arrangement and takes it whenever the stripes fit.

The SRAM columns stand at whole column steps of 12.288 um, at steps 0, 2, 3 and 5 from the first
column. The span from the west side of the first column to the east side of the last is 69.8 um,
and the first column stands 0.4 x (core width - span) east of the core's west edge. In each bank
the replica 0 SRAM is mirrored (MY) with its pins east, at the bank's first column, and the replica
1 SRAM is unmirrored (R0) with its pins west, two steps further east. Both update pipelines of the
bank sit in the 16.2 um channel between the two SRAMs, which faces both sets of pins. Macros keep
a 2 um halo.

.. list-table::
   :header-rows: 1

   * - bank
     - SRAMs, replica 0 and 1
     - x of the west sides (um)
     - y of the south sides (um)
   * - 0
     - ``u_pipe_0``, ``u_pipe_1``
     - 8.496, 33.072
     - 17.616
   * - 1
     - ``u_pipe_2``, ``u_pipe_3``
     - 45.360, 69.936
     - 17.616
   * - 2
     - ``u_pipe_4``, ``u_pipe_5``
     - 8.496, 33.072
     - 84.336
   * - 3
     - ``u_pipe_6``, ``u_pipe_7``
     - 45.360, 69.936
     - 84.336

Positions count from the die origin, and the SRAM of pipeline s is ``u_pipe_s.u_sram.u_macro``.
The rest of the logic has no region of its own and is placed around the macros, in the margins
west and east of the columns, in the 33.1 um band between the rows and in the bands along the north
and south edges. The SRAMs block M1 to M4, so signals cross them on M5 to M7.

Pins
~~~~

Pins are at least 0.192 um apart, on M4 on the west and east edges and on M5 on the south edge.
The intake pins (``vec_*``) may lie anywhere on the west edge. Beat k carries bin 8k+j in
``m_axis_tdata[32j+31:32j]``, and bin 8k+j lies in bank j mod 4, so the pins of bank b
(``m_axis_tdata[32b+31:32b]`` and ``m_axis_tdata[32b+159:32b+128]``) are placed in quarter b of
the core height, quarter 0 at the south. ``m_axis_tvalid``, ``m_axis_tready`` and
``m_axis_tlast`` may lie anywhere on the east edge. ``clk`` and ``rst_n`` are within 2 um of the
middle of the south edge, the AHB-Lite ports with ``hclk`` and ``hresetn`` west of them, and
``scan_*`` and ``test_mode`` east of them.

Padding
~~~~~~~

Full adders, AOI and OAI cells of four or more inputs and scan flops get one site of padding on
each side. The list is derived from the kit's LEF by a script.

Routing layers and reserved M7 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7, and M8 and M9 carry supplies. M7 is vertical, with a pitch of
0.064 um and tracks at x = 0.016 + 0.064k from the die origin. Tracks with k = 3m + 2 (x = 0.144 +
0.192m) are reserved for the DSP core, and the block's M7 grid is built from the two patterns of
pitch 0.192 um at offsets 0.016 and 0.080 um.

.. list-table::
   :header-rows: 1

   * - M7 at the die width (90.45 um)
     - tracks
   * - all
     - 1,414
   * - reserved for the DSP core
     - 471
   * - left to the block
     - 943
   * - supply stack landings, one for each M9 strap
     - 29

The global router's capacity is reduced by half on M2 and M3 and by 30% on M4 to M7. On the final
layout (run signoff-3) the global router's final congestion report shows one track of overflow on
one M2 edge, the detailed route ends with 0 violations, and sign-off's drc, lvs and routing checks
pass. The layout of run port-buffers routed without overflow.

Power grid
----------

VDD and VSS run as M1 and M2 followpins on every row, as horizontal straps on M8 and as vertical
straps on M9. The M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - placement
   * - M1, M2
     - 0.018 um
     - every row
     - followpins
   * - M8
     - 0.12 um
     - 10.8 um (20 rails)
     - midway between two rails, clear of the via stacks
   * - M9
     - 0.544 um
     - 6.144 um for each net
     - VDD and VSS alternate every 3.072 um, each strap centred on an M7 track that the block keeps

Via stacks join the rails to the M9 straps at every crossing. Each stack is one via column wide so
that its M7 landing stays on one kept track, and the straps start at the first offset at which
every landing does (VSS straps at x = 2.768 + 6.144k um, VDD straps half a pitch east). The M8 to
M9 vias have a cut pitch of 0.114 um. The M4 supply pins of each SRAM are joined to the M9 straps
over it by stacks of one via column. The SRAM columns stand whole column steps apart, each two
strap pitches, so straps of both nets cross every SRAM at the same offsets.

The one-column stacks, which keep every landing on a kept track, replace the 2 x 2 cut arrays
first planned for the SRAM pins, and the straps of 0.544 um at 6.144 um replace the first sizing
of 1.6 um at 18 um. The drop of the built grid is taken from sign-off.

The specification limits static drop to 2% per rail, which is 14 mV at TT (0.70 V), and states 3 mW
for each SRAM. Sign-off measures the drop at TT with that SRAM power. The figures below are those
of the final layout (run signoff-3), and the first full pass (run signoff-2) gave the same.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - limit
   * - VDD
     - 1.85% (12.9 mV, worst at the SRAM of pipeline 4)
     - 2%
   * - VSS
     - 1.14%
     - 2%

Sign-off power on the workload at TT is 73.5 mW, of which 63.9 mW is the SRAMs' estimate (run
signoff-3).

Clock tree
----------

The tree builder builds and balances the whole ``clk`` tree, clock gates included, because a
hand-built trunk does not balance gated against free branches. It uses LVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12f``, with ``BUFx16f`` at the root) and is bounded to 40 ps of
skew, half the 80 ps target. The SRAM clock pins are taken off the net before the tree is built
and hung on the register tree after it, because the builder would otherwise give them a macro tree
of their own, clocked apart from the pipeline flops that talk to them. Tree nets that reach no
register or SRAM pin, which form the trunk, are routed on M6 and M7 only. ``hclk`` gets a small
tree of its own. The budgets above take an insertion delay of 300 ps.

.. list-table::
   :header-rows: 1

   * - bar
     - value
   * - core skew, over flops and SRAM clock pins (the specification's target)
     - 80 ps
   * - registers on ``clk`` port paths, from the mean arrival (5% of the period)
     - 55.6 ps
   * - registers on ``hclk`` port paths
     - 125 ps
   * - registers on port paths in ``shift``
     - 500 ps

On the final layout (run signoff-3) the project's skew script measures a core skew of 21.3 ps at
SS and 12.4 ps at FF over 6,208 registers and 16 SRAM clock pins, and finds all 508 port registers
within 55.5 ps of the mean. Sign-off's clocks check passes, with a port skew on ``clk`` of 10.2 ps
at SS against 55.55 ps. The first layout (run layout-1) gave 51.9 ps at SS and 28.4 ps at FF.

A port register away from the mean uses part of its port budget, and the zero minimum delays set
a preferred side. An input register late by d needs d + 11 ps of path delay at FF (8 ps of hold
uncertainty and 3 ps of hold), and an output register early by d needs hold buffers once d passes
about 18 ps (26 ps from clock to output at FF less 8 ps). Input registers are best at or before
the mean and output registers at or after it.

Clock gates are ``clock_gate`` wrappers around ``ICGx1`` cells, one per pipeline stage group, with
the test enable on ``scan_en``. Gate enables come straight from flops. Valid bits, SRAM enables and
SRAM clocks are never behind a gate that their own stage's valid controls, so that no valid bit can
freeze.

Threshold voltages
------------------

The specification allows at most 35% of cells in SLVT and LVT without limit. On a flop-to-flop
chain of seven mixed gates at SS, the kit's Liberty gives 506 ps in RVT, 371 ps in LVT and 297 ps
in SLVT. An inverter leaks about 0.05 nW in RVT, 0.5 nW in LVT and 5 nW in SLVT at TT.

Clock buffers are LVT. Synthesis maps most cells in RVT, 15,705 of the 17,823, with 1,354 in LVT
and 764 (4.3%) in SLVT (run signoff-3), and the scan flops of the routed netlist are RVT. The
placed cells of the final layout are 5.0% SLVT. The share is counted by the project's own script
on the synthesized netlist and on the final layout.

Scan
----

The design has full scan on eight chains. Plain flops are swapped for ``SDFH`` cells after the
floorplan, and the chains are balanced by length and stitched by location after the first global
placement. ``SDFH`` has only a QN output, so the data inverts at each stage, which the shift
simulation allows for. Chains stay within one clock or cross through a ``DLLx1`` lockup latch.
Reset synchronizer flops and the first stage of each synchronizer are left out of the chains. In
``shift`` the synchronized resets are bypassed by ``test_mode`` and the clock gates are opened by
``scan_en``.

.. list-table::
   :header-rows: 1

   * - unit
     - register bits (plan)
   * - ``hist_intake``
     - 222
   * - ``hist_merge``
     - 883
   * - ``hist_alloc``
     - 2,003
   * - ``hist_bank_pipe`` (8 x 211)
     - 1,688
   * - ``hist_readout``
     - 2,122
   * - ``hist_cdc``
     - 79
   * - ``hist_ctrl``, ``hist_regs``, ``reset_sync``
     - about 110
   * - total
     - about 7,100

The planned bits were counted on the RTL where a unit existed and estimated for the rest.
Synthesis gives 6,303 registers (run signoff-3). Of these, 6,284 are scan flops in eight chains
of 785 or 786 with one lockup latch, and 19 are left out of the chains as above. One load takes
786 cycles, 7.86 us at 100 MHz. The project's scan shift simulation passes through every chain on
the routed netlist. The first full pass had 6,545 registers and chains of 815 or 816 (runs
synthesis-1 and sram-clock).

Figures to be measured
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - planning value
     - measured
     - run
   * - cell count
     - 48,000, corrected to about 18,300 at 8 lanes
     - 18,252, of them 6,545 registers; 17,823, of them 6,303 registers, with the sized replay
       queue
     - synthesis-1, signoff-3
   * - cell area with padding, scan-mapped
     - 6,720 um2
     - 3,783 um2 (3,567 of cells, 216 of padding); 3,761 um2 (3,551 and 210) after DR-21
     - layout-1, floorplan-frozen
   * - outline
     - core 107.2 x 160.8 um
     - die 90.45 x 135.54 um, core 88.29 x 133.38 um, fixed at RTL freeze (commit 1f65e4d)
     - layout-1
   * - start utilization
     - 52%
     - 51.98% with 3,116 taps; 51.02% after DR-21
     - layout-1, floorplan-frozen
   * - setup slack at SS
     - as estimated above
     - +42.3 ps, then +50.2 ps; +80.1 ps on the final layout
     - layout-1, port-buffers, signoff-3
   * - hold slack at FF
     - 0 or more
     - +5.7 ps, then +5.2 ps; +8.2 ps on the final layout
     - layout-1, port-buffers, signoff-3
   * - SRAM hold buffers
     - 1,200 to 1,600
     - not recorded
     - hold repair after the clock tree
   * - insertion delay
     - 300 ps
     - ``clk`` 199.3 ps at SS, 120.7 ps at FF
     - signoff-3
   * - core skew
     - 80 ps
     - 51.9 ps at SS, 28.4 ps at FF; 21.3 ps and 12.4 ps on the final layout
     - layout-1, signoff-3
   * - power at TT on the workload
     - 30 mW logic, 24 mW SRAMs
     - 73.6 mW, of which 63.9 mW is the SRAMs' estimate; 73.5 mW on the final layout
     - layout-1, signoff-3
   * - static IR drop
     - 0.6%
     - 1.85% on VDD, 1.14% on VSS, on the first and on the final layout
     - layout-1, signoff-3
   * - SLVT share
     - about 7%
     - 4.1% of the synthesized cells; 5.0% of the placed cells on the final layout
     - synthesis-1, signoff-3
   * - reserved-track, trunk-layer and padding rules
     - clean
     - clean, 471 of 1,414 M7 tracks reserved
     - the rules script on the layout of signoff-3

Release 1.1: kept readout
-------------------------

Release 1.1 adds one function, the kept readout (CTRL.KEEP in *Henan-HIST interface*), as a
functional ECO on the routed database of release 1.0. Release 1.0 stays as it is: ``rtl/``,
``tb/`` and ``design.json`` are those of release 1.0, and ``make`` rebuilds its database exactly.
The change lives in ``eco/``.

Hardware
~~~~~~~~

The fabric sends KEEP with the command on the ordered message channel, as one more held field of
the message. The core's control captures it with the command and raises a KEEP level on the edge
at which it moves from draining into the READOUT, not when it takes the command, because a
command can be taken while a configuration clear is still sweeping (E-1). The level is 0 in every
control sweep (configuration clear, CLEAR and the init sweep after reset) and falls at the
readout's DONE.

A kept READOUT reads, sums and streams exactly as a plain one. Replica 1 pipelines run it as a
plain one too (read, write zero). Replica 0 pipelines read at the sweep but skip the zero write
while the level is up, and take the registered replica sum of the word two edges after its read,
through their write port, which the drained pipeline leaves idle (K-2). The fold writes both bins
of the word at once (bins b and b + 4 of bank b), so each of the 64 write data pins of a replica 0
SRAM gets its own select between the count and the sum (K-1). The word of each fold is counted in
the readout, since sums leave in the order of their reads. The fold's valid is the replica sum
register's valid ANDed with the level, so a core reset cancels any fold at once. The read side,
the readout FIFO, the stream and the CLEAR sweep are unchanged. *Henan-HIST units* lists the new
ports.

The patch adds 11 registers: the held field in the fabric domain, its copy in the core, the
command's KEEP, the KEEP level and a 7-bit fold word counter. Synthesis of the patched copy gives
18,042 cells, 6,314 of them registers (release 1.0: 17,831 and 6,303).

ECO method
~~~~~~~~~~

``make eco1-synth`` copies ``rtl/`` and ``tb/`` to ``build/eco1/src``, applies ``eco/rtl.patch``
and ``eco/tb.patch``, and synthesizes the copy with the release's synthesis script.
``eco/cones.py`` then compares the two synthesized netlists at every compare point: each register
input, clock-gate enable, SRAM input pin and output port. Synthesis is deterministic but not
local (one changed line of the readout moved 2,159 of 6,517 register and macro inputs to other
gates), so the points are compared by function, not by structure: both netlists are simulated
with the same 4,096 random values on the register outputs, SRAM outputs and input ports, and a
point whose values differ, or that exists only in the new netlist, is taken (E-3). The cone of
each point taken is copied from the new netlist into the routed netlist. It ends at register and
SRAM outputs, ports, and routed nets that carry the same function, so logic that is already there
is used again. Each point's pin moves to its new cone, and cells left without a load are removed
until none is. The script then simulates the patched routed netlist against the new netlist at
every compare point with fresh patterns and stops on any difference. Equality rests on that
simulation, and sign-off's equivalence checks prove the final netlist against the patched RTL.

The ECO stage (``eco/eco1.tcl``) reads the routed and filled database of release 1.0, takes out
the fill, applies the netlist patch, swaps each new flop for its scan twin (K-4), places each new
cell at the mean place of the placed cells that it joins, and joins each new flop's clock pin to
the leaf net of the nearest register on the same clock source (K-5). New flops are stitched into
the chain of the nearest flop of their own clock, after it, smaller clock domain first, with no
chain above an even share, rounded up. The release's padding is declared before the new
cells are legalized with every start cell held (K-3). The wires of every net whose pins changed
are removed, and global and detailed routing run incrementally. The release's repair stage then
repairs setup, hold, slew and load on extracted parasitics, rerouting incrementally with every
cell that stood before it held, and the finishing stage fills, writes the database, netlist and
parasitics. GDS, hand-off views and the project's checks follow as for release 1.0, into
``build/eco1``. The stage's log lists the compare points taken and the cells removed, and
``eco/changes.tcl`` lists every cell added, removed, resized and moved against the start database
in ``build/eco1/pnr/changes.txt``. Run eco1-1 gives the measured figures against the bounds
below.

The netlist patch of ``eco/rtl.patch`` takes 555 of 7,901 compare points: the
11 new registers and 544 input pins of the four replica 0 SRAMs (write enable, address, data and
mask). It adds 389 cells (378 cone cells and 11 registers), removes 220, and touches 942 nets; its
cones end at 418 routed nets. The bounds of the ECO's sign-off follow from it before the layout
run:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells added
     - 1,500
     - 389 of the patch, up to two hold buffers on each of the 544 new SRAM pin nets (1,088),
       and a few for setup, slew and load
   * - cells removed
     - 250
     - 220 of the patch, and up to 30 buffers that repair may take out
   * - cells moved
     - 0
     - every start cell is held while new cells are legalized
   * - nets rerouted
     - 3,000
     - 942 touched by the patch, about 40 clock and scan nets, up to 1,100 nets of repair, and
       about one neighbour for each touched net that the router moves
   * - setup slack at SS
     - +70 ps
     - release 1.0 gave +80.1 ps
   * - hold slack at FF
     - +5 ps
     - release 1.0 gave +8.2 ps

Release 1.2: 1 GHz speed grade
------------------------------

Release 1.2 is release 1.1 closed at a ``clk`` period of 1.000 ns for the DSP cluster's faster
part, with the same function, the same uncertainties and derates, and the outline, pins, pin order
and M9 supply straps of the routed 1.1 layout, so that the DSP core takes it unchanged. Releases
1.0 and 1.1 stay as they are and are still built and signed off by ``make signoff``. The grade is
a full implementation, from synthesis to GDS, by the release's flow scripts and rules. Its own
files are in ``grade/``: the RTL patch, the design file, the constraints (the release's at a
core period of 1,000 ps), the settings that differ from the release's, and the make include that
builds it in ``build/1ghz``. Its sign-off configuration is ``signoff/henan_hist_1ghz.toml``.

Settings
~~~~~~~~

Every value that the grade may change is a setting in ``flow/settings.tcl`` (grid, placement
density, repair margins, cells that repair may not use, global routing's layer adjustments) or in
the constraints (the core period, from which the port budgets follow), with release 1.0's values
as defaults. ``FLOW_SETTINGS`` names an override file, and ``grade/settings.tcl`` is the grade's:

.. list-table::
   :header-rows: 1

   * - setting
     - release
     - grade
     - reason
   * - core period
     - 1,111 ps
     - 1,000 ps
     - the part's clock; the intake budget becomes 400 ps and the readout's 450 ps
   * - M9 strap origin
     - searched from the first SRAM column (VSS at 8.912 um modulo 6.144 um)
     - 8.912 um, fixed
     - the M9 straps are the block's supply pins (S-2)
   * - M5 straps over the SRAMs
     - none
     - 0.312 um, under each VDD strap that crosses an SRAM
     - the SRAMs' current at 1 GHz (grid, below)
   * - global routing's adjustment on M6
     - 0.3
     - 0.1
     - M6 is the only horizontal signal layer over the SRAMs, where the supply stacks take tracks

Rebuilding releases 1.0 and 1.1 after the move to settings gave their DEFs byte for byte (run
settings-rebuild).

Stage budget at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The routed scan flops are ``SDFHx1`` in RVT, with about 81 ps from clock to QN and 31 ps of setup
at SS (S-4).

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1,000
   * - setup uncertainty
     - 33
   * - skew between distant registers (target)
     - 80
   * - derate on unshared clock branches
     - 30
   * - clock to QN, ``SDFHx1`` RVT
     - 81
   * - setup, ``SDFHx1`` RVT
     - 31
   * - left for logic and wire
     - 745
   * - 5% late derate on that path
     - 36
   * - available between distant registers
     - 709

Registers that share a local tree, which includes the SRAM paths with their clock pins on the
register tree, see about 20 ps of skew and have about 770 ps. No register is added ahead of the
SRAM read, because the specification's bound of 8 core cycles from a vector's acceptance to its
SRAM read is met with nothing to spare, and none between the SRAM read and the replica sum, which
would lengthen the readout's credit loop from 6 edges to 7 (S-1).

Changes by path group
~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed layout, timed with the grade's constraints, misses setup at SS in three
groups and nowhere else (run grade-baseline): merge stage 3 (2 endpoints, -10.0 ps), SRAM to
write data (75, -30.6 ps) and SRAM to replica sum (102, -30.3 ps). Each worst path runs through an
adder that synthesis built as a ripple chain at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - group
     - change
     - run
   * - SRAM to replica sum
     - the eight 32-bit replica sums take a Sklansky parallel-prefix adder (``prefix_adder`` in the
       grade's patch); the saturation select follows its carry as before
     - grade-2
   * - SRAM to write data, merge stage 3
     - none in the RTL; synthesis at 1,000 ps builds these adders for speed
     - grade-1
   * - every group
     - the layout is built anew at the grade's period, with the release's repair margins
     - grade-1 to grade-4

The forwarding loop keeps its one-cycle form, its one-hot select and newest-write-wins order, and
the readout its cycle timing. The patch adds no register and renames none, so the grade's netlists
are proved equal to release 1.1's RTL from reset (synthesized and routed netlists). Synthesis of the
grade gives 18,568 cells (6,314 registers) against 18,034 for release 1.1, and a start utilization
of 51.38% at the frozen outline.

Power grid at 1 GHz
~~~~~~~~~~~~~~~~~~~

The specification's 3 mW for each SRAM at 900 MHz scales with the read and write rate to 3.333 mW
at 1 GHz, and sign-off adds the SRAM's own Liberty power at the workload, so each SRAM draws about
8.0 mW in release 1.1's analysis and about 8.9 mW in the grade's. On release 1.1's layout with the
grade's figures sign-off measures 2.05% on VDD, worst at the SRAM of pipeline 4, against the limit
of 2%. Exactly one VDD strap on M9 crosses each SRAM, and the current of an SRAM reaches it through
the stacks from its M4 supply pins. ``flow/ir_estimate.tcl`` estimates the drop of a grid with the
SRAM power set and the grid fed at its M9 pins, as sign-off does. It reads 1.98% on release 1.1's
layout at 8.0 mW for each SRAM, where sign-off gave 1.85%, so it errs high.

.. list-table::
   :header-rows: 1

   * - grid at the grade's floorplan, 8.87 mW for each SRAM
     - VDD estimate
   * - release 1.1's grid
     - 2.20%
   * - two via columns in each stack at the SRAM supply pins
     - 1.53%, but the wider M7 landings come within spacing of the reserved tracks (1,056
       shapes in the abstract check of run grade-layout)
   * - M8 straps across each SRAM at 2.16 um, joined to its M4 pins
     - not built: the grid tool drops vias between the SRAM pins and M8, and the grid stage
       stops because the grid is not the one asked for
   * - M8 straps of 0.24 um every 10 rails
     - not built: the grid tool leaves channels between the M2 rails unrepaired, and the grid
       stage stops
   * - M5 straps of 0.312 um under each M9 strap over an SRAM
     - 0.75% (VSS 0.35%), but 16 tracks of overflow at global route beside the SRAM edges
   * - M5 straps of 0.504 um under each M9 strap
     - 0.69%
   * - M5 straps of 0.312 um under the VDD straps only
     - 0.75% (VSS 1.08%), but the continuous via array to M9 breaks the M6 width and V6
       spacing rules (sign-off drc, run grade-layout)
   * - the same, with the vias to M9 split along the strap at 0.5, 0.3, 0.25 and 0.2 um
     - 1.40%, 0.99%, 0.91% and 0.80%

The stacks are the bottleneck. An SRAM's 44 VDD pins on M4 each meet the one VDD strap above it
in a stack of one via per level, about 46 ohm from V4 to V8, so the 44 stacks in parallel give
about 1 ohm, or 13 mV at the 12.7 mA of one SRAM. An M5 strap under an M9 strap joins every M4 pin
that it crosses and meets the M9 strap along the SRAM's whole height, so the upper vias stand in
a column of about 67 stacks at 0.5 um instead of 44.

Two VSS straps cross each SRAM, near both of its edges, and one VDD strap, so VDD binds. M5 straps
under the VSS straps blocked the vertical channels beside the SRAMs, so the grade puts 0.312 um
straps under the VDD straps only, one over each SRAM, which takes about 5% of the M5 tracks over
it. Their vias to M9 keep one column on the kept M7 track, as the release's stacks do, and stand
0.5 um apart along the strap. As one array along the whole strap they merged into M6 landings
taller than the layer's 0.64 um limit, with V6 cuts closer than the rule's 45 nm, which sign-off's
drc check failed. Split, each landing stands alone, and the kit's DRC deck on a window around one
SRAM finds no M6 width or via spacing fault. Each landing also takes the M6 tracks at its height
where horizontal wires cross the VDD strap over an SRAM: at 0.3 um global routing overflowed by
92 tracks along the straps, at 0.5 um by one (run grade-layout). The M8 and M9 straps are
unchanged, and the estimate of 1.40% leaves 0.6 points for the repair cells added after the grid
stage (G-5).

Threshold voltages and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade uses the release's threshold-voltage rules and tree settings, with the SRAM clock pins
hung on the register tree as in the release. No cell is barred from repair beyond the delay cells,
and no flop was swapped to LVT by hand, because no path called for it. On the routed grade (run
grade-signoff) SLVT is 3.1% of the synthesized cells and 2.3% of the placed ones, against 35%
allowed (release 1.1: 4.1% and 5.2%), and leakage at TT is 1.045 mW against 1.049 mW for release
1.1. The project's skew script gives a core skew of 22.6 ps at SS and 14.1 ps at FF over 6,218
registers and 16 SRAM clock pins, and all 508 port registers within 50 ps of the mean arrival.
Hold at FF, repaired to 10 ps before routing, ends at +4.2 ps in ``func`` and +2.9 ps in
``shift``. *Henan-HIST integration notes*, section Release 1.2, gives the insertion delays.

Release 1.3: spare cells in the 1 GHz grade
-------------------------------------------

Release 1.3 is the 1 GHz grade built again with islands of spare cells in its floorplan, so that a
later functional fix can be made in the metal and via layers alone. Function, RTL, bench, ports,
pins, pin order, outline and M9 straps are those of release 1.2, and the synthesized netlist is the
same, because the spares are added in the layout. Releases 1.0 and 1.1 have no spares: the setting
is off by default and their DEFs rebuild byte for byte.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - default
     - grade
     - use
   * - ``spare_islands``
     - 0 (no spares)
     - 54
     - islands placed by the scan swap stage, which stops if the plan gives another count
   * - ``spare_mix``
     - below
     - the same
     - types and counts of every island, besides its two tie cells
   * - ``spare_reach``
     - 15 um
     - 15 um
     - bound on the Manhattan distance from any logic cell to an island
   * - ``spare_plan_reach``
     - 13 um
     - 13 um
     - reach over the free core area that the island points are spread for
   * - ``eco_hold_margin``
     - 0 ps
     - 10 ps
     - hold margin of the routed ECO stage, which also repairs a design whose worst hold is under it

Island points
~~~~~~~~~~~~~

The free core area of the floorplan falls into three bands across the core, between the SRAM rows
and the core edges, and into strips beside each SRAM row. The scan swap stage finds them from the
core box, the SRAM instances with their halos and the rows, so the points follow the floorplan.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - islands at 13 um
   * - south band
     - 88.3 x 14.5
     - one row of 8
   * - middle band
     - 88.3 x 29.1
     - two rows of 8
   * - north band
     - 88.3 x 14.5
     - one row of 8
   * - west strip, each SRAM row
     - 5.4 x 37.6
     - 2
   * - bank channel, two in each SRAM row
     - 12.2 x 37.6
     - 3
   * - east strip, each SRAM row
     - 9.1 x 37.6
     - 3

A band of height h and width W with m rows of c islands reaches h/2m + W/2c, and the stage takes the
m that needs the fewest islands. A strip of width w and height H takes its islands down its middle,
at least two, H/2(r - w/2) rounded up for a planned reach r. Replicas 1 and 2 of each SRAM row
abut, so there is no strip between them. Each island is centred on its point, in two rows, on the
site grid and in each row's orientation, clear of taps and halos.

The planned reach was chosen on release 1.2's routed layout (run spare-plan), whose 23,580 logic
cells were measured against the islands that each planned reach gives on the same floorplan:

.. list-table::
   :header-rows: 1

   * - planned reach (um)
     - islands
     - spares
     - spare flops
     - worst distance on release 1.2 (um)
   * - 15
     - 44
     - 616
     - 88
     - 14.55
   * - 14
     - 48
     - 672
     - 96
     - 13.58
   * - 13
     - 54
     - 756
     - 108
     - 12.66
   * - 12
     - 68
     - 952
     - 136
     - 11.66

At 13 um the worst cell is 2.3 um inside the bound, which leaves room for the placement to shift
around the islands. At 15 um it would be 0.45 um inside, and 12 um adds 14 islands for 1 um.

Mix
~~~

Every island holds the same cells, all RVT, with their inputs on the island's own tie-low cell and
their outputs open:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``INVx1``
     - 2
     - inversions, and the polarity of a spare flop's QN
   * - ``BUFx2``
     - 1
     - a stronger driver or a delay
   * - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - general logic
   * - ``XOR2xp5``
     - 1
     - parity and compare
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``
     - 1 each
     - gating and selects
   * - ``AO32x1``
     - 1
     - a data select of the kind that release 1.1's ECO used
   * - ``SDFHx1``
     - 2
     - registers, as release 1.1's ECO added
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the island's constants

That is 14 spares and two tie cells an island, 756 spares (108 flops) and 108 tie cells in all,
3.2% of the placed cells of release 1.2. An island takes 6.3 um of row, 1.7 um2, with a free site
on each side of ``SDFHx1`` and ``AOI22xp5``, which the rules pad. The start utilization rises from
51.38% to 52.20%, inside the floorplan check's band of 50% to 52.5%. An island serves a fix of a
few gates and up to two registers within 15 um, and a register that must hold its value takes the
select and an inverter as well, because ``SDFHx1`` has no enable and gives QN only. A change of
release 1.1's size, 64 data selects for each replica 0 SRAM, is larger than the spares in reach
and stays a change of all layers (SP-7).

Spare flops and clocks
~~~~~~~~~~~~~~~~~~~~~~

Spare flops have D tied low and are clocked from a leaf of their island's tree, ungated, and the
scan stage stitches them into the chains with the functional flops, so the chains stay balanced
(800 or 801 flops each). After global placement, islands within 15 um of an ``hclk`` register
move their first spare flop to ``hclk``, and their second stays on ``clk`` for the core side of
the crossings (SP-3, SP-6). On the grade that is islands south0 to south3, so 4 spare flops are on
``hclk``, stitched into the ``hclk`` part of chain 0 ahead of its lockup latch, and 104 on
``clk``. The 108 spare flops add 1.7% to the 6,314 registers on the trees.

Logic spares and tie cells are ``dont_touch``, so that repair neither sizes them nor moves their
tie nets. Spare flops are fixed but not ``dont_touch``, because the scan stage and the tree
builder connect them (SP-2). The spare check confirms on the routed layout that each is still an
RVT ``SDFHx1`` at its point.

Hold at FF
~~~~~~~~~~

Release 1.2 ended at +2.9 ps of hold at FF in ``shift``, from port ``scan_in[4]`` to the head of
its chain, although repair had held 10 ps at global route. Global routing had put the 14 fF net
from the port's buffer to the chain's head mostly on M2, M4 and M5, and the detailed router moved
it to M6 and M7, which took 11.1 ps of wire delay from the path and 4.1 ps more through the faster
slew at the scan input. Extraction and constraints agree between the flow and sign-off within
about 3.6 ps, which is the choice of the register that the port budgets refer to. The ECO stage,
which times the routed layout, repaired hold only below 0 ps. The grade's ECO stage now keeps the
10 ps margin of global route, which adds 529 ``BUFx2`` at scan and functional endpoints that
routing left under 10 ps at FF (run spare-layout).

Release 1.4: STATUS.CORE_RESET in the metal layers
--------------------------------------------------

Release 1.4 adds STATUS bit 7, CORE_RESET (*Henan-HIST interface*, Registers and Resets), to the
1 GHz part as a change in the metal and via layers of release 1.3's routed layout. Every cell of the
released layout, fill included, keeps its master, place and orientation. The RTL change is one
``hclk`` register in the register slave and one more term in the read data of STATUS:

- ``core_reset`` takes ``hresetn && (core_in_reset || (core_reset && !clear_7))`` at each ``hclk``
  edge, where ``clear_7`` is a STATUS write with byte lane 0 and ``hwdata[7]`` at 1;
- ``hrdata[7]`` takes ``core_reset`` in a read of STATUS, besides ``bin_count[7]`` in a read of
  BIN_COUNT as before.

Nets read
~~~~~~~~~

Each net that the change reads is found in the released routed netlist by a trace script
(``eco/eco2/trace.py``) from its function over named registers and ports. The script searches
forward from the registers' outputs and the ports through the combinational cells, evaluates each
net it reaches over every input combination of the function's support with the cells' Liberty
functions, and takes the net that carries exactly the function. A port is never taken, only what
its input buffer drives (M-5). Register names are the RTL's; the netlist's registers give QN only,
which the evaluation accounts for. The run on release 1.3's netlist (run eco2-plan) found one net
for each function:

.. list-table::
   :header-rows: 1

   * - term
     - function (RTL registers and ports)
     - net
     - driver
   * - status_lane0_write
     - ``data_phase & hreadyout & data_write & data_register[1] & data_register[0] & data_lanes[0]``
     - ``_18852_``
     - ``AND3x1``
   * - hwdata7
     - ``hwdata[7]``
     - ``net1573``
     - input buffer ``BUFx4``
   * - core_in_reset
     - ``!(u_core_reset_seen.stage_two | (test_mode & rst_n)) | core_link_down |
       !u_core_link_up_sync.stage_two | !u_core_ready_sync.stage_two``
     - ``_08210_``
     - ``OR2x2``
   * - hresetn_n
     - ``!hresetn``
     - ``net342``
     - ``INVx2``
   * - read_select
     - ``hresetn & data_phase & !hreadyout & !data_write``
     - ``_08221_``
     - ``AND3x1``
   * - status_select
     - ``data_register[1] & data_register[0]``
     - ``_08213_``
     - ``AND2x2``
   * - hrdata7_d
     - the net on ``hrdata[7]``'s D, checked to be ``read_select & !data_register[1] &
       data_register[0] & bin_count[7]``
     - ``_08237_``
     - ``AND3x1``
   * - core_reset_n
     - the spare flop's QN, which also feeds the next scan input
     - ``spare_south2_SDFHx1_0_qn``
     - the spare flop

The core-in-reset term carries the synchronized core reset after its ``test_mode`` bypass, as the
RTL has it, so ``test_mode`` and ``rst_n`` are in its support (M-1). The three terms that the plan of
the change expected to rebuild from QN registers where synthesis had left no net (the STATUS write
decode, the read select and the four-term OR) are all nets of the released layout, so the change
needs 5 logic spares and one flop, not 15 to 20.

Gate table
~~~~~~~~~~

The committed table, ``eco/eco2/gates.tsv``, is what the layout stage reads. All spares come from
island south2, whose cells lie 3 to 6 um above the register slave's. Distances are Manhattan between
cell origins on the released layout: for an input, to the net's driver and to its nearest pin; for
an output, to the farthest load.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
     - output
     - distances (um)
   * - ``spare_south2_NAND2xp5_0``
     - ``!(A & B)``
     - A status_lane0_write, B hwdata7
     - core_reset_keep (no clear of bit 7)
     - A 8.9/8.0, B 7.1/7.1, Y 0.4
   * - ``spare_south2_INVx1_0``
     - ``!A``
     - A core_reset_n
     - core_reset_q (the bit)
     - A 0.9/0.9, Y 3.0
   * - ``spare_south2_AOI21xp5_0``
     - ``!((A1 & A2) | B)``
     - A1 core_reset_q, A2 core_reset_keep, B core_in_reset
     - core_reset_next_n
     - A1 2.8/0.3, A2 0.4/0.4, B 8.0/8.0, Y 0.2
   * - ``spare_south2_NOR2xp33_0``
     - ``!(A | B)``
     - A core_reset_next_n, B hresetn_n
     - core_reset_d
     - A 0.2/0.2, B 12.9/8.3, Y 1.6
   * - ``spare_south2_SDFHx1_0``
     - register ``core_reset``
     - D core_reset_d; CLK, SI and SE as released (``hclk`` leaf, chain 0 position 96)
     - core_reset_n
     - D 1.6/1.6
   * - ``spare_south2_AO32x1_0``
     - ``(A1 & A2 & A3) | (B1 & B2)``
     - A1 read_select, A2 status_select, A3 core_reset_q, B1 and B2 hrdata7_d
     - hrdata7_next, which ``hrdata[7]``'s D takes from hrdata7_d
     - A1 8.2/8.2, A2 9.4/9.4, A3 3.0/0.3, B1 14.4/14.4, Y 8.4

The trace script applies the table to a copy of the netlist and proves the flop's D net equal to
the RTL's next state over its 15 inputs (the new register's state among them), and ``hrdata[7]``'s
new D net equal to its next state over 8 inputs.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

Island south2 gives 5 of its 12 logic spares and its ``hclk`` flop, and keeps ``INVx1_1``,
``BUFx2``, ``NAND2xp5_1``, ``NOR2xp33_1``, ``XOR2xp5``, ``OAI21xp5``, ``AOI22xp5`` and its ``clk``
flop. Islands south1 and south3 stay whole, each with 12 logic spares, an ``hclk`` and a ``clk``
flop. Measured from each island's centre, the nearest of the register slave's 81 registers is
4.9 um from south2, 5.2 um from south1, 6.4 um from south3 and 15.3 um from south0, and half of
them lie within 11.1, 18.8 and 15.6 um of south2, south1 and south3.

Nets and bounds
~~~~~~~~~~~~~~~

The change touches 14 nets: the five new nets, the eight nets it reads (``hrdata7_d`` also loses
``hrdata[7]``'s D), and south2's tie-low net, which loses the inputs and the flop D that come off
it. Only these lose their wires and are routed again. The sign-off goals of the change are therefore
0 cells added, removed, resized and moved, and at most 14 nets rerouted (M-3, M-4).

Timing estimate
~~~~~~~~~~~~~~~

The estimate takes the latest arrival at SS and the earliest at FF of each net read, timed by
``eco/eco2/estimate.tcl`` on the released database and parasitics, with one mode and one corner to
a session, and adds the new gates at 60 ps each at SS and 8 ps each at FF (the released ``AND3x1``
of the read select takes 63 to 93 ps at SS, and the ``AO331x1`` of DONE 17 ps at FF). The clock
reaches the spare flop and ``hrdata[7]`` at 57 to 71 ps at SS and 34 to 41 ps at FF; ``hclk`` has a
period of 2.5 ns with 75 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS, func
     - hold at FF, func
     - hold at FF, shift
   * - ``hwdata[7]`` through NAND2, AOI21, NOR2 to the flop
     - about +770 ps (1,488 ps at the buffer)
     - about +22 ps (51 ps at the buffer)
     - about +100 ps (131 ps at the buffer)
   * - core_in_reset through AOI21, NOR2 to the flop
     - about +2,010 ps
     - about +50 ps
     - about +50 ps
   * - the flop's QN through INV, AOI21, NOR2 to itself
     - about +2,100 ps
     - about +44 ps
     - about +44 ps
   * - hresetn_n through NOR2 to the flop
     - about +820 ps
     - about +31 ps
     - about +110 ps
   * - read_select and the flop's QN through AO32 to ``hrdata[7]``
     - about +730 ps (released +790.8 ps, one AO32 more)
     - about +36 ps (released +54.2 ps)
     - about +36 ps (the flop's QN, as in func)

Shift mode times the D pins as well, with ``scan_en`` at 1 and inputs at 0 to 4 ns, and its setup
slack is over 5 ns on every path. The worst new path is therefore hold at FF from ``hwdata[7]``, about
12 ps above the released layout's worst hold (+9.8 ps), and no path needs a spare buffer for timing.

Islands far from logic
~~~~~~~~~~~~~~~~~~~~~~

On release 1.3's routed layout, ``scripts/far_islands.py`` measures from each island's centre to the
nearest logic cell. One island lies farther than 15 um from any: north0, at (6.56, 127.44) um, 17.7 um
from the nearest logic cell, a repeater that north1 (6.6 um) shares, with 12 logic spares and 2
flops. The other 53 islands have a logic cell within 5 um. Counted within 15 um of each centre,
north0 has no logic cell, north1 84, north3 151 and north2 231, where the islands of the middle
rows have 500 to 950. The north row above the west SRAM pair is therefore thinly served, and north0
serves nothing. It stays in release 1.4, whose base layers are frozen, and the next full
implementation places islands only where there are cells.

Test patterns change at two flops: the spare flop now captures CORE_RESET's next state instead of
0, and ``hrdata[7]`` captures its new term. Scan shift is unchanged, because the spare flop's QN
already fed the next scan input, and the scan shift simulation runs on the changed netlist.

Release 1.5: the compact derivative of the 1 GHz part
-----------------------------------------------------

Release 1.5 is release 1.4's function placed and routed anew for a smaller slot in the next camera
SoC, with the core clock at 1 GHz. Its RTL and testbench are release 1.4's copy, made from the
release files by the same five patches, and it has no RTL change of its own. Clocks, modes, port
budgets, corners, rules, layers, scan, SLVT share, skew, port registers, IR drop and throughput are
the grade's. Only the outline, the floorplan inside it, the pin positions and the M9 straps change,
so release 1.5 is a new footprint, not a drop-in for releases 1.2 to 1.4. The flow's stages are
the grade's, and every value that the derivative changes is a setting whose default keeps the
earlier releases (``compact/settings.tcl``).

Slot and start utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot allows 10,300 to 10,400 um2. With the four-row margin, the largest 3:2 outline on whole
rows and sites below the bound is 454 rows by 1,502 sites: a core of 81.108 x 122.58 um (9,942.2
um2) and a die of 83.268 x 124.74 um (10,386.9 um2). The next row up gives 10,409 um2, so the
outline is rounded down. The unit areas below fit this outline, so nothing argues for a smaller one.

The specification's start utilization of 52% belongs to the slot of releases 1.0 to 1.4. The
derivative states its own: the scan-mapped netlist with padding, taps, spares and SRAMs fills
61.6% of the core at the floorplan (run compact-plan), so the setting is 61.5% and the floorplan
check holds the start between 59.5% and 62.0% at the frozen outline, as for the earlier releases.
Every other target of the 1 GHz part stands.

Cell area by unit
~~~~~~~~~~~~~~~~~

Measured on release 1.4's routed layout (the grade's placement) by ``scripts/unit_areas.py``, which
gives an unnamed cell the unit whose registers, SRAMs or ports its output cone reaches first. Padding
is one free site on each side of a pin-dense cell.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - padding (um2)
   * - intake
     - 259
     - 84.0
     - 6.5
   * - merge
     - 3,260
     - 562.0
     - 39.0
   * - allocator
     - 4,518
     - 919.3
     - 50.9
   * - update pipelines, eight (91.8 to 102.7 um2 each)
     - 5,383
     - 767.7
     - 36.1
   * - readout
     - 5,898
     - 1,126.5
     - 63.4
   * - register slave and crossings
     - 810
     - 123.6
     - 6.8
   * - port buffers
     - 573
     - 57.6
     - 
   * - clock trees
     - 332
     - 105.6
     - 
   * - hold buffers
     - 2,927
     - 229.2
     - 
   * - spares
     - 864
     - 91.3
     - 4.7
   * - taps and end caps
     - 3,116
     - 90.9
     - 
   * - total
     - 27,940
     - 4,157.7
     - 207.4

Before the tree and the hold repair (the grade's detailed placement) the total is 3,835.4 um2 with
205.8 um2 of padding. The tree, the hold buffers and the repairs after placement add about 320 um2.

Floorplan
~~~~~~~~~

The SRAMs keep the grade's arrangement: two rows of two banks, replica 0 mirrored with its pins east
and replica 1 unmirrored with its pins west, both facing their bank's channel. The columns keep the
grade's steps of 0, 24.576, 36.864 and 61.44 um (4, 6 and 10 strap pitches), which leave each bank
channel 12.216 um wide between keep-outs, as in the grade, and the gap between the banks at 3.928 um.
The span of 69.8 um leaves 11.3 um for the west and east strips together.

Halos are 1 um on the sides of the array that face no other SRAM (west of the first column, east of
the last, north and south of every SRAM) and 2 um on the facing sides. The gap between the banks stays
closed: 1 um halos there would open a 1.9 um slot that no spare island fits. Rows are cut at each
SRAM's own keep-out, and a row piece under 3.5 um is dropped, so the gap gets no rows. A spare
island is 3.62 um long with its padding, and with two end caps and a tap it needs 3.94 um of row.

The regions are sized from the placed demand of the grade's regions, leaving about five points of
density for the tree and hold buffers:

- the first column stands 4.968 um from the core's west edge. The west strip is then 3.968 um,
  the least on the 0.048 um placement grid that holds an island with its end caps and a tap. Under
  the grade's rule (0.4 of the spare width) it would be 3.52 um, and its islands would leave it.
  The east strip takes the rest, 5.34 um;
- the three bands share 51.38 um of height. At equal density the grade's placed demand (583.7,
  1,607.3 and 364.3 um2 south, middle and north) gives 11.7, 32.3 and 7.3 um. The north band is
  raised to 8.5 um, so that one row of islands and the readout pins of bank 3 have room, which
  gives row offsets of 12.5 and 79.5 um from the core's south edge and bands of 11.50, 31.41 and
  8.47 um.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - placeable (um2)
     - grade's placed demand (um2)
     - planned density
   * - south band
     - 81.108 x 11.504
     - 933
     - 584
     - 63%
   * - middle band
     - 81.108 x 31.408
     - 2,547
     - 1,607
     - 63%
   * - north band
     - 81.108 x 8.468
     - 687
     - 364
     - 53%
   * - west strips, two
     - 3.968 x 35.6
     - 141 each
     - 78 and 88
     - 55% and 62%
   * - bank channels, four
     - 12.216 x 35.6
     - 435 each
     - 243 to 263
     - 56% to 60%
   * - east strips, two
     - 5.340 x 35.6
     - 190 each
     - 193 and 125
     - 101% and 66%
   * - all
     - 
     - 6,570
     - 4,041
     - 62%

The lower east strip holds only 133 um2 at 70%, so about 60 um2 of readout cells is planned in the
east ends of the bands, which rise by under two points. The grade's regions held the same demand at
25% to 55%, with its north band the emptiest.

Pins
~~~~

The sides and order of the pins are the grade's: intake west, readout east, AHB-Lite, clocks, reset,
test and scan south. ``scripts/compact_pins.py`` writes the pin table (``compact/pins.txt``) from the
grade's table. Each pin keeps its layer and shape. West and east positions scale with the core's
height about its south edge, and each quarter of the height is spread on its own, so that each
bank's ``m_axis_tdata`` bits stay in its quarter (30.645 um). South positions scale with the die's
width. Positions stay on the grade's track phase, at least 0.192 um apart, so the 218 west pins
span 10.7 to 99.4 um, the 259 east pins 4.8 to 117.7 um and the 136 south pins 0.7 to 82.5 um. A
make target writes the table again and compares it with the committed one.

Power grid
~~~~~~~~~~

The grid is the grade's: M9 straps 0.544 um wide at a 6.144 um pitch with VDD half a pitch from VSS,
M8 straps between the rails, one via stack a strap on the kept M7 tracks, and M5 straps 0.312 um wide
under the VDD straps over each SRAM. The SRAM columns stand whole strap pitches apart. The grid stage
searched the strap position and found the first VSS strap at 7.376 um, with every M7 landing on a kept
track; the setting now fixes it. With the grid unchanged, the cells' current density rises by about
18%, which scales the grade's sign-off drop of 1.43% to about 1.7%, and the SRAM stacks' drop does
not change. The grid estimate, which loads the SRAMs at 8.87 mW and the cells at default activity,
reads 1.34% (VDD) and 1.07% (VSS) on the derivative's grid against 1.40% and 1.08% on the grade's.

Clock trees, spares and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in the grade, with trunks on M6 and M7 and the SRAM clock buffers 1 um
outside the 2 um keep-out on the pin side.

The spare stage places islands by the grade's rules in the bands and the strips that have rows: 47
islands (6 south, 16 middle, 5 north, 20 in the strips) against the grade's 54, with the grade's mix.
The gap between the banks has no rows and no island. The spare check holds every logic cell within
15 um of an island, and ``far_islands.py --none`` holds every island within 15 um of a logic cell,
on the placed layout in CI and on the routed one at sign-off.

The flow and sign-off differ by up to 3.6 ps in the register that the port budgets refer to, so a
hold margin under 3.6 ps can pass the flow and fail sign-off. The grade keeps 10 ps in the tree,
global-route and ECO stages and spends 529 buffers (38.6 um2) on the last of them. The derivative
keeps the grade's 10 ps, since the outline fits with them (no overflow at global route, run
compact-layout). A margin down to 5 ps stays as a lever for a layout that does not fit.

Checks and CI
~~~~~~~~~~~~~

Sign-off has its own configuration (``signoff/henan_hist_compact.toml``, level ``henan_hist_compact``)
with the locked limits of the derivative, the copy's design file and netlist, and no frozen table. The
project's scripts run on the derivative as on the grade. The abstract check compares no earlier
release: it holds the abstract's size to its DEF, each pin to its edge and to the grade's order, each
bank's readout bits to its quarter, the reserved M7 tracks free and the M9 straps on the grid above.
The equivalence proof covers the synthesized, placed and routed netlists against release 1.4's RTL.
CI adds the derivative's flow to global placement, its floorplan check, the proof of its placed
netlist, its early sign-off, and the checks of its design file and pin table, about three minutes.
The copy's bench, coverage and mutants run once, for release 1.4.

Release 1.6: power recovery of the compact part
-----------------------------------------------

Release 1.6 is release 1.5 with the SRAMs' free-running clock power recovered. It keeps release
1.4's function and release 1.5's footprint (outline, ports, pin shapes and order, M9 straps and
reserved M7 tracks), so it is a drop-in for release 1.5's slot. Every target of release 1.5 stands,
and two are added: idle power at most 5 mW, and sign-off's workload power no more than release
1.5's 81.75 mW, with the same window. The RTL gets a fourth patch on the copy
(``lowpower/rtl.patch``) and the flow's stages are release 1.5's, with the values that change in
``lowpower/settings.tcl`` read after ``compact/settings.tcl``.

Idle power is measured by the project's own script (``make lowpower-idle-power``): the routed
netlist runs with both clocks at speed, both resets released and the start-up clear finished, and
no vector, bus transfer or readout, for 2 us. Its activity is read with the extracted parasitics at
TT, and the figure is the Liberty power of the cells and SRAMs. The 3.333 mW per SRAM that the IR
analysis assumes is printed beside it and left out of it.

Measured power of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance power on the workload, sorted by ``scripts/power_breakdown.py`` (run
power-plan), adds to 55.09 mW. Its 81.75 mW is that sum and 8 x 3.333 mW assumed for the SRAMs.

.. list-table::
   :header-rows: 1

   * - class
     - workload (mW)
     - idle (mW)
   * - SRAM clock pins (1.345 pJ an edge, 16 pins)
     - 43.04
     - 43.04
   * - SRAM leakage and outputs
     - 1.18
     - 1.03
   * - clock tree, SRAM clock buffers and clock gates
     - 2.45
     - 1.51
   * - flops and the lockup latch
     - 5.84
     - 1.26
   * - logic, hold, port and spare buffers
     - 2.59
     - 0.01
   * - total
     - 55.09
     - 46.85

Every SRAM is read in 89.9% of the workload's cycles and written in 95.3%. The ports are idle in
the reset, the bus phases and the readout, and the read ports also in the 128 cycles of the
start-up clear, which only writes. 5,755 of the 6,409 flops are behind the 65 clock gates of the
released design, and of the 654 free-running ones, 94 are spares, 105 are on ``hclk`` and most of
the rest are control state with a reset value.

Levers
~~~~~~

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving
     - taken
   * - a clock gate on each SRAM clock pin, enabled by the port's own enable
     - 43.0 mW at idle, less the gates' own; 3.0 mW at work (8 SRAMs x 2.69 mW x 10.1% read-idle
       and 4.7% write-idle cycles, less 16 gates at about 9 uW)
     - yes
   * - register gating of datapath registers that valid bits qualify
     - under 0.09 mW (``u_alloc.head_select`` and the pipelines' ``sweep_address``, 120 flops,
       less nine gates)
     - no
   * - hold margin from 10 ps down to the 3.6 ps difference of reference register
     - at most 0.35 mW (all 3,047 hold buffers), 0.015 mW for the ECO stage's 529
     - no
   * - the tree's buffer sizes for power
     - under 0.17 mW (buffer internal power barely follows size; the tree's switching power is
       wire and sink pins)
     - no
   * - post-route recovery on paths with slack
     - under 0.01 mW of leakage; the downsizing share of 2.2 mW of logic power is not sized
     - no
   
The SRAM gates alone are supported by the figures. The other four levers together stay under about
0.6 mW at work and at idle, so they are left out: each would cost a layout change or setup slack for
a saving within the measurement's noise. With the gates, the expected workload figure is about
78.7 mW and the expected idle figure about 4 mW (the tree, the free-running flops and the leakage).

SRAM clock gates
~~~~~~~~~~~~~~~~

``hist_sram`` gates ``rclk`` with ``ren`` and ``wclk`` with ``wen``, each through a ``clock_gate``
with ``scan_en`` as its test enable. The enables are the nets that drive the macro's ``ren_in`` and
``wen_in``, so an edge is removed only where the macro ignores it. The write enable merges the
pipeline's write with the start-up clear's zero write and the kept readout's fold write; no register
is added for it, and its setup is timed at the gate. This revises the clock rule that SRAM clocks
are never gated: each is gated by its own port's enable, never by a stage's valid, so no valid bit
can freeze.

The synthesized ICGx1 into a 25 fF clock pin gives about 357 ps of transition at SS, over the
library's 320 ps and the SRAM's characterised 227 ps. The tree stage therefore takes the SRAM clock
pins' gates off the tree, as it takes the pins today, and after the tree places each gate just
outside the halo facing its pin as an ICGx4 (``sram_gate_cell``). Each gate is fed from the tree net
within 30 um, a leaf or one level above, whose arrival at the pin through the gate comes nearest
the registers' mean at SS. The buffer that release 1.5 put beside each SRAM is no longer needed.
On the routed layout of run lowpower-layout the gates gave 75 to 77 ps of slew at SS, and the pins' offsets from the
registers' mean were +0.7 to +9.2 ps at SS, -3.8 to +2.6 ps at TT and -6.5 to -0.7 ps at FF. The
gate adds about 84 ps (SS) of unshared clock path ahead of the SRAM read paths, whose 5% OCV is
about 4 ps; the worst read path from an SRAM keeps 88 ps of setup at SS.

Hold margin and checks
~~~~~~~~~~~~~~~~~~~~~~

The margin stays at release 1.5's 10 ps in the tree, global-route and ECO stages, above the 3.6 ps
difference of reference register between the flow and sign-off. Lowering it is the hold lever above,
which the figures do not support.

Sign-off has its own configuration (``signoff/henan_hist_compact_lp.toml``, level
``henan_hist_compact_lp``) with the locked limits, the copy's design file and netlist, and a frozen
table that keeps release 1.5's routed ports, pins, pin order and outline. The project's scripts run
on the part as on release 1.5, with the idle measurement and the SRAM gates' report added. The
copy's RTL is proved equal to release 1.4's in two parts: the SRAM wrapper with the macro's and the
gate's simulation models (the gates proved as enables) and the rest with each wrapper compared at
its pins. CI adds the copy's bench, coverage and mutants, its flow to global placement, its
floorplan check, the proof of its placed netlist and its early sign-off, about five minutes beside
release 1.5's steps.

Release 1.7: the low-power part on 64-word register files
----------------------------------------------------------

Release 1.7 is release 1.6's design, release 1.4's function with each SRAM clock pin gated by its
own port's enable, for an SoC whose memory set offers the 1R1W register file at 64 words and no
deeper. Each 128-word SRAM is built from two ``fakeregfile_64x64`` files (8.36 x 28.0 um, pins on
the west edge on M4, a 6-bit address, and otherwise the 128-word file's timing, 1.345 pJ per
clock-pin edge and 128.9 uW of leakage). The part is a drop-in for release 1.4's slot: its
outline (90.45 x 135.54 um), ports, pin shapes and order, M9 straps at 8.912 um and reserved M7
tracks stay. Every target of release 1.6 holds, with idle power at most 5 mW by the project's
measurement and sign-off's workload power at most 108.41 mW, which is release 1.6's bar of
55.09 mW of instance power with 16 x 3.333 mW of SRAM power assumed. The RTL gets a fifth patch on
the copy (``rf64/rtl.patch``), and the flow's stages are the grade's with ``lowpower/settings.tcl``
and ``rf64/settings.tcl`` read after ``grade/settings.tcl``.

Two-file wrapper
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - low half (``u_macro_lo``, words 0 to 63)
     - high half (``u_macro_hi``, words 64 to 127)
   * - read enable
     - ``ren & !raddr[6]``
     - ``ren & raddr[6]``
   * - write enable
     - ``wen & !waddr[6]``
     - ``wen & waddr[6]``
   * - addresses
     - ``raddr[5:0]``, ``waddr[5:0]``
     - ``raddr[5:0]``, ``waddr[5:0]``
   * - write data and mask
     - both halves
     - both halves
   * - read clock gate, write clock gate
     - ``u_read_clock_gate_lo``, ``u_write_clock_gate_lo``
     - ``u_read_clock_gate_hi``, ``u_write_clock_gate_hi``

One select register loads ``raddr[6]`` in a cycle with ``ren`` only, and the read data is the
selected half's output. Both halves hold their outputs between reads and the select holds with
them, so the read data at the wrapper's pins is the 128-word file's in every cycle, with or
without a read. A read and a write of one word on one edge still return the old word, and no
access interacts across halves, so the pipelines' forwarding is unchanged. Each of the four clock
pins has its own gate, enabled by exactly the net on its own file's enable pin, with ``scan_en``
as test enable, so an edge is removed only where the file ignores it. The select register (eight
in all) is the only register added. It needs no reset, because ``ren`` is 0 after reset and the
read data is not used before the first read.

Floorplan
~~~~~~~~~

The grade's pins fix the data flow: intake on the west edge, the readout's data on the east with
bank b's bits in quarter b of the core height, clocks, bus and test at the south. The files stand
in four full-height columns of four, the two halves of each replica stacked with bank 0's or 1's
below bank 2's or 3's. Replica 0's files are mirrored with pins east and replica 1's unmirrored
with pins west, so each bank's two columns face a bank channel where its pipelines sit. The files
of a column stand 28.08 um apart, 0.08 um between files, since their M4 obstructions reach both
edges and wide M4 needs 0.072 um of spacing, and the pitch keeps every pin on the M4 tracks. The
columns have 1 um keep-outs at their ends and outer sides and 2 um on the pin side. The column pairs stand at the west
and east edges, whole strap pitches apart (die x 1.104, 25.680, 56.400 and 80.976 um), which
leaves a central channel for intake, merge and allocator.

.. list-table::
   :header-rows: 1

   * - region
     - size between keep-outs
     - contents
   * - bank channels (two)
     - 12.216 um x full height
     - the bank pipelines and the readout's replica sums
   * - central channel
     - 20.36 um x full height
     - intake, merge, allocator
   * - south band
     - 36 rows below the columns
     - clocks, register slave, control, readout output registers
   * - north band
     - 35 rows above the columns
     - readout output registers

The start utilization is 64.89% (run rf64-layout). The two-row arrangement with half-height
stacks at the grade's columns was tried at placement and rejected (run rf64-plan): it cannot keep
release 1.4's M9 straps without a cut, and it placed with 5.9% more wire. At placement the
regions' density on their rows is 64.2% in both bank channels, 64.0% in the central channel,
55.0% in the south band and 51.6% in the north band, all under the 70% bound. The readout's 257
output registers stand 33.1 um from their east pins on average (run rf64-plan).
The two-row trial's density was not measured, since the region script reads only column
floorplans.

Power and IR drop
~~~~~~~~~~~~~~~~~

The files' clock pins toggle only in their own half's accesses, so the clock-pin edges at work are
release 1.6's, shared between the halves. File leakage doubles to 16 x 0.129 mW, and 16 more gates
run. The expected instance power on the workload is about 53.5 mW against release 1.6's 51.8 mW,
and idle about 4.7 mW against release 1.6's 3.44 mW. If idle exceeds 5 mW, the levers that the
measured breakdown supports come first (the free-running datapath registers of run power-plan,
the tree's idle power), before any layout change.

The IR analysis loads every file at 3.333 mW, a 128-word SRAM's figure at 1 GHz. An even split
between the halves would not hold: with a bin count of 512 or less every index has bit 9 clear,
and each replica's whole access rate falls on its low half (review finding Q-1). The expected
drop is near 1.85% against 2%. On the first layout VSS gave 2.25%, because the files' supply pins
reached the grid only through the grade's M5 VDD straps, so each file column gets M5 straps of
both nets under the M9 straps (``sram_m5_nets``), which gave 1.26% on VDD and 1.07% on VSS.
The straps' vias to M9 stand 0.75 um apart, not 0.5 um as in the grade, because their M6 landings
left too few tracks for the nets that cross the columns. The drop is then 1.68% on VDD and 1.28%
on VSS (run rf64-layout).

Timing, clocks and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The read multiplexer and the longer read wires lie on the SRAM read paths, which had +104.3 ps at
SS in the grade. About 30 ps for the multiplexer and wires, up to 9.2 ps of the gate's offset at SS
and about 4 ps of OCV on the unshared clock path leave about +61 ps. The tree stage places the 32
gates beside their pins as ICGx4, each fed from the tree net whose arrival through the gate comes
nearest the registers' mean at SS, as in release 1.6. Hold keeps release 1.6's 10 ps margin. Spare
islands are planned by region for a 15 um reach (60 islands). The project's checks run on the part
as on release 1.6, with a side-by-side random run of both wrappers, hand-made wrapper faults and a
trace of each gate's test enable to ``scan_en`` added.
