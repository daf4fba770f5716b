Henan-HIST units
================

The block is one level, ``henan_hist``, built from the units below. ``LANES`` is 8 and the merged
increment is ``INC_W = 16 + $clog2(LANES)`` bits wide (19). A slot, bank update pipeline and SRAM
number s = 2 * bank + replica, bank = ``index[1:0]``. The SRAM word is ``index[9:3]`` and the half
of the word is ``index[2]`` (half 0 in bits [31:0]).

Instances of the top
--------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - work
   * - ``u_core_reset``
     - ``reset_sync``
     - ``clk``
     - ``rst_n`` into the core domain: asserted at once, released on ``clk``
   * - ``u_intake``
     - ``hist_intake``
     - ``clk``
     - stage 0, credits, ``vec_ready``
   * - ``u_merge``
     - ``hist_merge``
     - ``clk``
     - stages 1 to 3
   * - ``u_alloc``
     - ``hist_alloc``
     - ``clk``
     - stages 4 to 6
   * - ``u_pipe_0`` ... ``u_pipe_7``
     - ``hist_bank_pipe``
     - ``clk``
     - stage 7 onwards, one per SRAM; ``u_pipe_N.u_sram.u_macro`` is the SRAM
   * - ``u_readout``
     - ``hist_readout``
     - ``clk``
     - replica sums, output FIFO, register slice
   * - ``u_ctrl``
     - ``hist_ctrl``
     - ``clk``
     - init sweep, drain, configuration apply, CLEAR, READOUT start
   * - ``u_cdc``
     - ``hist_cdc``
     - both
     - every crossing, and the reset of each domain seen in the other
   * - ``u_regs``
     - ``hist_regs``
     - ``hclk``
     - AHB-Lite slave and registers

Signals between units
---------------------

Control state is reset by ``core_rst_n``, the output of ``u_core_reset``, through synchronous
resets. ``vec_ready`` and ``m_axis_tvalid`` at the ports are the units' registers ANDed with
``core_rst_n``. Every unit with clock gates takes ``scan_en`` for their test enable.

.. list-table:: ``hist_intake``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``enable``
     - in
     - from ``hist_ctrl``; while 0 the ready register goes low
   * - ``credit_return``
     - in
     - from ``hist_alloc``; one vector left stage 4
   * - ``ready``
     - out
     - the ready register (before the reset gate)
   * - ``s0_valid``, ``s0_index``, ``s0_weight``, ``s0_mask``
     - out
     - stage-0 register
   * - ``credits_full``
     - out
     - every credit is home, so stages 0 to 4 hold no vector

.. list-table:: ``hist_merge``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``bin_count[10:0]``
     - in
     - BIN_COUNT in use
   * - ``s0_*``
     - in
     - from ``hist_intake``
   * - ``s3_valid``
     - out
     - a vector is in the stage-3 register (even with no lane left)
   * - ``s3_lane_valid[LANES-1:0]``, ``s3_index``, ``s3_inc``
     - out
     - per lane: a group leader in range, its index and its merged increment
   * - ``dropped``
     - out
     - one-cycle event: an active lane was out of range

.. list-table:: ``hist_alloc``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``s3_*``
     - in
     - from ``hist_merge``
   * - ``credit_return``
     - out
     - one-cycle event: a vector left stage 4
   * - ``slot_valid[7:0]``, ``slot_word[8*7-1:0]``, ``slot_half[7:0]``, ``slot_inc[8*INC_W-1:0]``
     - out
     - stage-6 transit registers, slot s in field s
   * - ``idle``
     - out
     - replay buffer, head and slot stages hold nothing

.. list-table:: ``hist_bank_pipe``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``saturate``
     - in
     - overflow rule in use
   * - ``upd_valid``, ``upd_word[6:0]``, ``upd_half``, ``upd_inc[INC_W-1:0]``
     - in
     - one update from the slot's transit register
   * - ``sweep_valid``, ``sweep_word[6:0]``, ``sweep_read``
     - in
     - a sweep operation: the word is cleared (full mask) and, with ``sweep_read``, read on the same
       SRAM edge; only issued while the pipeline is idle
   * - ``sweep_rdata[63:0]``
     - out
     - SRAM read data; holds the word of a sweep read presented two edges earlier until the next read
   * - ``idle``
     - out
     - no update in the issue, read or write stages
   * - ``saturated``
     - out
     - one-cycle event: an update overflowed 32 bits

.. list-table:: ``hist_readout``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``start``, ``beats[7:0]``, ``saturate``
     - in
     - from ``hist_ctrl``: start a readout of ``beats`` beats (1 to 128)
   * - ``sweep_valid``, ``sweep_word[6:0]``, ``sweep_read``
     - out
     - sweep reads to all eight pipelines, ORed with the sweep of ``hist_ctrl``
   * - ``sweep_rdata[8*64-1:0]``
     - in
     - pipeline s in field s
   * - ``m_axis_tready``
     - in
     - port register input
   * - ``tdata``, ``tvalid``, ``tlast``
     - out
     - register slice (``tvalid`` before the reset gate)
   * - ``done``, ``saturated``
     - out
     - one-cycle events: the last beat was taken; a replica sum overflowed

.. list-table:: ``hist_ctrl`` to the datapath
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``intake_enable``
     - out
     - to ``hist_intake.enable``
   * - ``credits_full``, ``alloc_idle``, ``pipes_idle``
     - in
     - drained when all are 1 and the ready register is 0
   * - ``saturate``, ``bin_count[10:0]``
     - out
     - values in use
   * - ``sweep_valid``, ``sweep_word[6:0]``
     - out
     - init and CLEAR sweeps (clear only)
   * - ``readout_start``, ``readout_beats[7:0]``, ``readout_done``
     - out, out, in
     - READOUT handoff
   * - ``dropped``, ``saturated``
     - in
     - events from the datapath, ORed

.. list-table:: ``hist_ctrl`` to the crossings
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``message_valid``
     - in
     - one-cycle event: a message was taken from the channel
   * - ``message_command``, ``message_readout``, ``message_saturate``, ``message_bin_count[10:0]``
     - in
     - the message taken: a command (READOUT when ``message_readout`` is 1, else CLEAR) or a
       configuration
   * - ``core_ready``
     - out
     - the init sweep has ended
   * - ``busy``
     - out
     - a configuration is pending or a command is pending or running, or a sweep is under way
   * - ``command_busy``
     - out
     - a command has been taken and has not ended
   * - ``event_done``, ``event_dropped``, ``event_saturated``
     - out
     - one-cycle events: a command ended; a lane was dropped; a count overflowed

.. list-table:: ``hist_cdc`` to ``hist_regs``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``send``, ``send_command``, ``send_readout``, ``send_saturate``, ``send_bin_count[10:0]``
     - in
     - one-cycle event: put this message into the channel; the fields are captured with it
   * - ``channel_busy``
     - out
     - the channel's request or its synchronized acknowledge is high
   * - ``link_online``
     - out
     - both ends of the channel have restarted since the last reset of either domain
   * - ``core_resetting``
     - out
     - the core is in reset or its end of the channel has not restarted since
   * - ``core_ready_seen``, ``core_busy_seen``, ``command_busy_seen``
     - out
     - ``core_ready``, and the core's busy and command busy levels, synchronized to ``hclk``;
       both busy levels stay high until the fabric holds the command's DONE and every event
       raised before it
   * - ``fabric_done``, ``fabric_dropped``, ``fabric_saturated``
     - out
     - one-cycle events in the fabric domain

.. list-table:: ``reset_sync``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock of the domain that receives the reset
   * - ``async_rst_n``
     - in
     - reset, active low
   * - ``test_mode``
     - in
     - 1 passes ``async_rst_n`` straight through, for scan shift
   * - ``sync_rst_n``
     - out
     - low at once when ``async_rst_n`` falls, high on the second ``clk`` edge after it rises

.. list-table:: ``synchronizer``
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - clock of the receiving domain
   * - ``d``
     - in
     - level from the other domain
   * - ``q``
     - out
     - ``d`` after two flops; no reset

Release 1.1: kept readout
-------------------------

Release 1.1 adds the kept readout (CTRL.KEEP) as an ECO. The RTL of release 1.0 stays in ``rtl/``,
and the patch in ``eco/rtl.patch`` changes the five units below. Replica 1 pipelines and the read
side of every pipeline are unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - dir
     - meaning
   * - ``hist_regs``
     - ``send_keep``
     - out
     - CTRL bit 2 of the write that launches a command
   * - ``hist_cdc``
     - ``send_keep``, ``message_keep``
     - in, out
     - one more held field of the message channel, loaded and taken as the others
   * - ``hist_ctrl``
     - ``message_keep``
     - in
     - captured with a command message as ``command_keep``
   * - ``hist_ctrl``
     - ``keep``
     - out
     - the KEEP level: loaded from ``command_keep`` on the edge that moves from draining into a
       READOUT, cleared at the readout's DONE and by the core reset, so it is 0 in every control
       sweep
   * - ``hist_readout``
     - ``keep``
     - in
     - the KEEP level
   * - ``hist_readout``
     - ``fold_valid``, ``fold_word[6:0]``, ``fold_data[255:0]``
     - out
     - the fold of one word: the replica sum register's valid ANDed with ``keep``, a count of the
       sums registered since ``start`` (sums leave in the order of their reads), and the replica
       sum register itself
   * - ``hist_bank_pipe``
     - ``keep``, ``fold_valid``, ``fold_word[6:0]``, ``fold_data[63:0]``
     - in
     - in the replica 0 pipelines only (0 in replica 1): while ``keep`` is 1 the sweep's zero
       write is skipped, and a fold writes ``fold_data`` (bins b + 4 and b of bank b) into
       ``fold_word`` with both masks set

A sweep read of word k is at SRAM edge c+2 (Readout FIFO in *Henan-HIST plan*), its replica sum is
registered at c+3, and replica 0 takes the fold at c+4 through its write port, which a READOUT
leaves idle because the intake is drained and the zero write is skipped. The last fold therefore
lands two edges before the last beat can be taken and the level falls. An assertion in
``hist_bank_pipe`` holds that a fold never meets a zero write or an update.

Release 1.2: 1 GHz speed grade
------------------------------

The grade's patch, ``grade/rtl.patch``, applies to the RTL of release 1.1 and changes one unit. In
``hist_readout`` each of the eight replica sums adds the two 32-bit counts of a bin in a
``prefix_adder`` (``u_readout.replica_sum[N].u_total``), a Sklansky parallel-prefix adder of
``WIDTH`` bits with a carry out, in place of the ``+`` operator. The sum's saturation or wrap
follows the carry as before. No port, register or cycle changes: the sum is registered at the same
edge and the readout's credit loop stays at six edges.

.. list-table::
   :header-rows: 1

   * - module
     - port
     - dir
     - meaning
   * - ``prefix_adder``
     - ``a[WIDTH-1:0]``, ``b[WIDTH-1:0]``
     - in
     - the addends
   * - ``prefix_adder``
     - ``sum[WIDTH-1:0]``, ``carry``
     - out
     - the sum and the carry out of its top bit

Release 1.6: SRAM clock gates
-----------------------------

In release 1.6 each SRAM wrapper, ``hist_sram``, drives the macro's two clock pins through clock
gates of its own. Every register and every other net of the units is that of release 1.4.

.. list-table::
   :header-rows: 1

   * - instance in ``u_pipe_N.u_sram``
     - drives
     - enable
     - test enable
   * - ``u_read_clock_gate``
     - ``u_macro/rclk``
     - ``ren`` (``issue_valid || sweep_issue_read``)
     - ``scan_en``
   * - ``u_write_clock_gate``
     - ``u_macro/wclk``
     - ``wen`` (``write_valid || zero_write || fold_valid``)
     - ``scan_en``

The enables are the nets on the macro's ``ren_in`` and ``wen_in``, so a gate removes only the edges
that the macro ignores: the memory changes only on a write edge with ``wen_in`` high, and the read
data only on a read edge with ``ren_in`` high, holding otherwise. A read and a write of one word on
one edge still return the old word, so the forwarding of the update pipeline is unchanged. The
write enable is a function of three flops' terms, the pipeline's write, the start-up clear or CLEAR
zero write and the kept readout's fold write, and has no register of its own. ``hist_sram`` has a
``scan_en`` input for the test enables, wired from ``hist_bank_pipe``. The layout places each gate
as an ICGx4 beside its pin (*Henan-HIST plan*, section Release 1.6).

Release 1.7: two-file SRAM wrapper
----------------------------------

In release 1.7 each ``hist_sram`` holds two 64-word files, selected by bit 6 of the word address,
with the same pins as release 1.6's wrapper. Every register and every other net of the units is
that of release 1.6.

.. list-table::
   :header-rows: 1

   * - instance or register in ``u_pipe_N.u_sram``
     - function
   * - ``u_macro_lo``, ``u_macro_hi``
     - ``fakeregfile_64x64`` holding words 0 to 63 and 64 to 127, addressed by ``raddr[5:0]`` and
       ``waddr[5:0]``, each given the write data and mask
   * - ``read_select``
     - loads ``raddr[6]`` in a cycle with ``ren``, and holds otherwise; selects the half whose
       output drives ``rdata``
   * - ``u_read_clock_gate_lo``, ``u_read_clock_gate_hi``
     - gate ``rclk`` of their file, enabled by ``ren && !raddr[6]`` and ``ren && raddr[6]``
   * - ``u_write_clock_gate_lo``, ``u_write_clock_gate_hi``
     - gate ``wclk`` of their file, enabled by ``wen && !waddr[6]`` and ``wen && waddr[6]``

Each gate's enable is the net on its own file's enable pin, and every gate takes ``scan_en`` as
its test enable. Both files hold their outputs between reads and ``read_select`` holds with them,
so ``rdata`` equals the 128-word file's output in every cycle. ``read_select`` has no reset: it is
loaded by the first read, and ``rdata`` is not used before it.
