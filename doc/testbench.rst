Henan-HIST testbench
====================

The testbench ``henan_hist_tb`` drives every port of one ``henan_hist`` and checks what
*Henan-HIST interface* states, against a reference model of the bin counts and of the fabric's
register file (``tb/hist_model.sv``). It was written from that document and from *Henan-HIST
plan*, not from the RTL, and it reaches no signal inside the design. The core clock runs at the
period that ``+period_ns`` gives (1.111 ns in every sign-off run), and ``hclk`` runs at 2.49 to
2.51 ns with a start phase that depends on the run, so the two clocks drift against each other.

A run is chosen with ``+test=NAME``. ``+seed=N`` changes the random traffic and moves ``hclk``
by 0.61 ns per step against ``clk``. A run ends with the line ``BENCH PASS``, or with one
``BENCH FAIL`` line for each error and a count. A watchdog in every run turns a hang into a
failure, and the tenth error ends the run.

Sign-off builds the bench in Verilator and runs the twelve entries of the bench's plusargs in
``design.json`` (``make bench``, which also runs the coverage and mutant checks). The same runs
pass in the four-state simulator named in ``tools/README.rst``, with the RTL, the cell and SRAM
models in ``sim/`` and the same plusargs.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - check
   * - readout stream
     - every beat against the model, bin by bin; ``m_axis_tlast`` on the last beat only; beats
       back to back while ``m_axis_tready`` stays high; a beat and its ``m_axis_tlast`` held
       until taken; no ``m_axis_tvalid`` outside a READOUT and no vector taken during one
   * - vector intake
     - ``vec_ready`` and ``m_axis_tvalid`` never unknown, low at every ``clk`` edge while
       ``rst_n`` is low and 1 ps after it falls; ``vec_ready`` rises 125 to 170 cycles after the
       core reset (longer when the reset configuration differs)
   * - AHB-Lite
     - ``hresp`` OKAY; exactly one wait state on a read; ``hrdata`` 0 outside a read's last
       cycle; no wait state on a write while the channel is idle, at most 40 otherwise; every
       register read back against the register model
   * - STATUS
     - CORE_IN_RESET against the core's reset and init sweep; BUSY against pending messages and
       commands; DONE and ABORTED only where a command or a core reset allows them; DROPPED
       within 150 ns of a dropped lane; DROPPED and SATURATED never without an event; BUSY at 0
       after a command only with DONE or ABORTED, and with SATURATED where the readout
       overflowed; REFUSED exactly where a command or a BIN_COUNT value must be refused
   * - the RTL's assertions
     - one-hot forward selects, no vector written into a full replay queue, no credit returned
       with every credit home, no readout FIFO overrun, no sweep meeting traffic in a pipeline

The timing bounds of the STATUS checks (150 ns to an event, 800 ns for a configuration to
settle, 1.2 us after a reset) are the bench's reading of "within a few cycles of both clocks" in
*Henan-HIST interface*.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - stimulus
     - what it shows
   * - ``test=workload``
     - 2,000 vectors back to back, two distinct bins in every bank, then a READOUT
     - ``vec_ready`` never falls after the init sweep; 8.0 increments per cycle (the figures
       ``increments_per_cycle`` and ``cycles``); the activity for power
   * - ``test=merge``
     - repeated bins within a vector, every lane on one bin at 0xFFFF, masked lanes on the index
       of an active lane, the same bin in consecutive vectors on each replica with 0 to 4 idle
       cycles, eight bins of one bank, every pair of lanes on one bin at full rate, random
       traffic with gaps and withdrawn offers
     - merging, forwarding (DR-8, DR-12), ``vec_ready`` held high with at most two bins per bank,
       stalls of at most 64 cycles with more
   * - ``test=counts``
     - with SATURATE at 1 and then at 0: one replica past 2^32, exactly 2^32 - 1 and 2^32 in one
       replica and in the sum of both, each replica past the top, the sum past the top
     - both overflow rules on partial counts; STATUS polled back to back until BUSY falls shows
       DONE and SATURATED (DR-19)
   * - ``test=bincount``
     - BIN_COUNT of 8 and 1,024, an index at BIN_COUNT on each lane, refused values, byte writes,
       CONFIG, BIN_COUNT and READOUT back to back over 12 rounds, BIN_COUNT written during a
       stalled READOUT
     - DROPPED, the range check, refusal, ordering on the channel (DR-1), a readout unchanged by
       a configuration written during it
   * - ``test=readout``
     - full readouts with ``m_axis_tready`` high and with stalls of 5 to 60 cycles, one vector and
       two readouts, READOUT against full-rate traffic with and without held vectors, BIN_COUNT
       and READOUT in consecutive transfers
     - one beat per cycle (DR-5), the second readout all zeros (DR-9), the first beat at most 10
       cycles after the last vector taken (DR-7)
   * - ``test=commands``
     - CLEAR against counts, CTRL of 0x3 and 0x0, commands while another runs or stalls,
       configuration writes against sustained traffic, SATURATE changed with counts present,
       W1C writes of DONE while polling
     - refusal, wait states behind a configuration (DR-16), clearing on a new setting (DR-18)
   * - ``test=ahb``
     - reset values, byte and halfword writes, unselected and IDLE transfers, sticky bits set and
       cleared one at a time, 300 random transfers
     - the register map and byte lanes against the register model
   * - ``test=reset_core`` (seeds 1 and 2)
     - a core reset in mid-traffic, commands during a core reset, a core reset during a stalled
       READOUT, 16 pulses of 0.4 and 1.0 ns over a command handshake, a release with
       ``test_mode`` at 1
     - ports closed in reset, ABORTED, configuration sent again (DR-2, DR-3, DR-17); with
       ``test_mode`` at 1, ``vec_ready`` rises fewer cycles after ``rst_n`` than without it
   * - ``test=reset_fabric`` (seeds 1 and 3)
     - a fabric reset in mid-traffic, accesses in the first and second ``hclk`` cycle after
       ``hresetn``, a READOUT in the first four cycles, 24 resets over the message handshakes, a
       fabric reset during a stalled READOUT, then 61 pulses of ``hresetn`` that fall and rise
       between two ``hclk`` edges
     - reset configuration restored, no message lost or repeated (DR-2, DR-3, DR-16, DR-17), and
       a pulse between two edges changes nothing at the ports
   * - ``test=queue_worst``
     - 320 vectors back to back with every lane on a distinct bin of one bank, 300 vectors over
       one to three banks with repeated bins, masked lanes, gaps and withdrawn offers, and 200
       more with BIN_COUNT at 512
     - ``vec_ready`` follows the credit loop at every edge; the replay queue reaches its bound of
       4 and never exceeds it (DR-6); counts against the model after each part

Replay queue run
----------------

The replay queue behind the allocator's head holds at most ``CREDITS`` - 2 = 4 vectors, as
derived in *Henan-HIST plan*, section "Intake credits and replay buffer", and vectors that put
every lane in one bank, taken back to back, fill it. Run ``test=queue_worst`` drives that case
with ``vec_valid`` held high and checks the bound from the intake port.

While the intake is enabled, the bench steps its own copy of the credit loop and the replay
buffer at every ``clk`` edge. A vector taken at edge 0 reaches stage 3 at edge 3 and enters the
head, or the queue when the head is held or the queue is not empty. It stays in the head for one
cycle for every two lanes of its fullest bank, counting only active lanes of distinct bins below
BIN_COUNT, and its credit comes back with its last round. ``vec_ready`` is then high whenever a
credit is left. The bench compares ``vec_ready`` with this loop at every edge, so the queue
occupancy that it keeps is the one that the port shows. The run fails when ``vec_ready``
differs, when the queue holds more than 4 vectors, when a vector reaches a full queue, when the
queue never reaches 4 in the first part, or when a count differs at the readout.

.. list-table::
   :header-rows: 1

   * - part
     - vectors
     - cycles
     - queue peak
     - cycles with 4 queued
   * - one bank per vector
     - 320
     - 1,306
     - 4
     - 945
   * - one to three banks
     - 300
     - about 660
     - 4
     - about 45
   * - BIN_COUNT 512
     - 200
     - about 400
     - 4
     - 3 to 6

The first part is the same in Verilator and in the four-state simulator. The other two depend on
the simulator's random numbers.

The checks were seen to fail on bad inputs, each in a scratch copy of the repository:

- With the queue one entry short (``QUEUE = CREDITS - 3`` in ``hist_alloc``), the RTL's
  assertion that no vector is written into a full queue fires about 259 ns into this run, in
  Verilator and in the four-state simulator. In the four-state simulator the bench then reports
  ``vec_ready`` against the credit loop at 269.66 ns and a queue of 5 at 274.11 ns. Runs
  ``test=merge``, ``test=readout`` and ``test=reset_fabric`` trip the same assertion.
- With four active lanes per vector in the first part, the queue peaks at 3 and the run fails
  because the bound is never reached.
- With the bench's bound lowered to 3, the checks on a full queue and on the bound fail at
  258.54 ns in the four-state simulator.

A further scratch run compared the bench's queue with the allocator's own count
(``u_alloc.queue_count``) at every cycle of this run. The two agreed in all 2,386 cycles, and the
allocator's count peaked at 4. That comparison reaches inside the design, so it is not part of the
bench.

Pulses between hclk edges
-------------------------

``hresetn`` acts only at a rising edge of ``hclk`` at which it is low (*Henan-HIST interface*,
section "Resets"), so a pulse that holds no such edge must leave the whole block as it was. Run
``test=reset_fabric`` ends with such pulses. Each falls 0.1 to 1.84 ns after an ``hclk`` edge, is
0.2 to 0.9 ns wide and ends at least 0.15 ns before the next edge. The bench fails if an edge
falls inside a pulse. Its register model, sticky-bit bookkeeping and bin model are not reset by a
pulse, so the checks listed under "Checks in every run" hold through it as well.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - pulses
     - count
     - checks beyond those of every run
   * - idle, with SATURATE 0, BIN_COUNT 256, and DONE, DROPPED and REFUSED set
     - 7
     - STATUS reads the same word before and after, and CONFIG and BIN_COUNT read 0 and 256.
   * - in each of the eight ``hclk`` cycles that follow a write to CONFIG, BIN_COUNT,
       CTRL.READOUT and CTRL.CLEAR
     - 32
     - Straight after the pulse, ABORTED and CORE_IN_RESET read 0, REFUSED still reads 1, and
       BUSY or DONE is set for a command. Once BUSY falls, REFUSED still reads 1, DONE is set
       exactly for a command, the READOUT has run once, and CONFIG and BIN_COUNT hold the
       written values.
   * - at beats 0, 25, 60 and 110 of a READOUT, 0, 2, 4 and 6 core cycles after its last beat,
       during a READOUT stalled by ``m_axis_tready`` (three pulses), and 0, 15 and 30 ``hclk``
       cycles into a CLEAR
     - 14
     - The same as for a handshake. During the stall STATUS reads exactly BUSY and REFUSED. The
       READOUT sends every beat against the model and ends with DONE and without ABORTED.
   * - against 300 vectors taken back to back
     - 8
     - ``vec_ready`` never falls, as it would for a configuration sent again, and STATUS reads
       the same word before and after.

After the idle and the traffic group, and after each of the 44 points of the handshake and command
groups, a READOUT must send BIN_COUNT/8 beats and end within 8 us with DONE set, BUSY at 0 and
ABORTED clear. Every beat is compared with the model, and ``m_axis_tlast`` must come on beat
BIN_COUNT/8 - 1, so a BIN_COUNT taken back to its reset value also fails here.

The checks were seen to fail on bad inputs, each in a scratch copy of the repository:

- With ``hist_cdc`` as it was before commit 9c1d02a, the core's copy of the fabric reset is
  asserted by ``hresetn`` itself, so a pulse takes the link down in the core alone. Both seeds
  fail at the first READOUT after the idle pulses, in Verilator (sign-off's bench check) and in
  the four-state simulator. Verilator reports ``READOUT after pulses between hclk edges: 0 of 32
  beats, STATUS 0000002d`` at 25,823.9 ns, with BUSY held at 1. Copies that skip the earlier
  groups fail in each later group: ``BUSY 1 with nothing pending`` after the first CONFIG write,
  BUSY held at 1 after the first READOUT (``STATUS 00000021``), and 0 of 128 beats after the
  pulses against traffic.
- With every fabric register of ``hist_regs`` and ``hist_cdc`` reset asynchronously by
  ``hresetn``, each group fails on its own: STATUS reads ``00000001`` against ``0000002c``
  before the pulses, CONFIG and BIN_COUNT read their reset values, REFUSED is lost in the
  handshake and command groups, and ``vec_ready`` falls in the traffic group.
- With pulses one ``hclk`` period wider, the bench reports that an edge fell inside a pulse.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. On the RTL of commit
53fabd4, the bench catches 27 of 30 (one more proved equivalent) and 18 of 20 (two more proved
equivalent), against bars of 26 and 14. Seven mutants survived the earlier draw on the RTL before
that commit. Of these, 30 is now caught because the queue has four entries, and 106 by a check
added to ``test=reset_core``. The five that survive change nothing that *Henan-HIST interface*
fixes at the ports or in the registers, as the table explains.

Commit 9c1d02a adds the register ``u_cdc.fabric_reset_taken_n`` and leaves the draw unchanged.
On that RTL, with the pulses between ``hclk`` edges in the bench, the counts are the same, every
mutant is caught by the same run, and the same five survive.

.. list-table::
   :header-rows: 1
   :widths: 7 28 65

   * - number
     - change
     - outcome
   * - 5
     - ``u_cdc``: the link-up level in ``core_resetting`` taken as always 1
     - Survives, and changes only wait states that the interface leaves free. After a core reset,
       the fabric's view of the core (``core_resetting``) then ends when the reset release is seen,
       instead of when the core's link is up again. In that interval the core's ready level from
       ``hist_ctrl`` is still low, because the init sweep lasts 128 core cycles and the link restart
       about 20 ns, so CORE_IN_RESET reads 1 and BUSY 0 either way, and commands are refused either
       way. The only change at the ports is that the fabric launches its configuration message a few
       cycles early. The core still takes it only once its link is up, with the same content and
       order, and a write in that interval may see wait states for it. *Henan-HIST interface* allows
       wait states whenever the channel holds a message and does not fix when the channel restarts.
       In seven bench runs with a scratch probe inside the design, the interval lasted at most 22.6
       ns and the ready level was low in every cycle of it.
   * - 12
     - ``u_pipe_7.u_sram``: read enable stuck at 1
     - Survives. No port or register can differ. The SRAM then reads every cycle. Its read data is used only in the
       cycle after a read that the pipeline or the readout issued (by the forward selects and by
       the readout's replica sum), and those reads take place in both designs at the same edges
       and addresses, so no count, beat or STATUS bit can differ.
   * - 23
     - ``u_alloc.queue_may_write``: the test for a non-empty queue taken as always true
     - Survives. No port or register can differ. The queue entry under the write pointer is then clocked whenever the
       queue is not full, not only when a vector may arrive. That entry is free whenever the queue
       is not full, so the extra write only changes an entry that no read takes before a real
       write replaces it. The only effect is clock power.
   * - 30
     - ``u_alloc.queue_may_write`` stuck at 1 for entry 0
     - Caught by ``test=merge``. With four entries, entry 0 is clocked while the queue is full and
       overwrites the front vector.
   * - 99
     - ``u_readout``: the condition that loads ``rule_saturate`` at a READOUT's start inverted
     - Survives. No port or register can differ. ``rule_saturate`` then follows the core's SATURATE in every cycle
       but the start cycle. The core installs a new SATURATE only between commands, at least one
       edge before a READOUT starts, and never during one, so both copies hold the same value
       whenever the readout sums replicas. The same scratch runs found the two equal in every
       readout cycle.
   * - 106
     - ``u_core_reset``: the ``test_mode`` bypass of the reset synchronizer removed
     - Caught by ``test=reset_core``. With ``test_mode`` at 1, the bench releases ``rst_n`` and
       expects ``vec_ready`` to rise earlier than after a functional release (130 cycles against
       132). The mutant gives the same count both times.
   * - 108
     - ``u_cdc.u_fabric_reset_seen``: the second stage of the synchronizer loses its
       asynchronous reset
     - Survives, and changes only timing that the interface leaves free. The core then sees the
       fabric reset (``fabric_reset_taken_n``, which falls at the ``hclk`` edge that takes
       ``hresetn``) at its next ``clk`` edge instead of at once, so for at most one core cycle
       it may still take a message or raise a status handshake. Its consumers are all registers on
       ``clk``, and the same outcome arises in the original when the message's request crosses one
       core cycle earlier, which the synchronizers' own uncertainty allows. *Henan-HIST interface*
       lets a message written just before ``hresetn`` falls run or be dropped, and a status event
       raised then be reported or lost, so no port or register shows the difference. The release
       edge is unchanged.

Gate-level runs
---------------

Sign-off's gate-level check ran all twelve runs on the synthesized and the final netlist then in
the build folder, each from three random starts and from all ones, and all 24 items passed. That
was before the pulses between ``hclk`` edges were added to ``test=reset_fabric``, and the
gate-level runs have not been repeated since.

Not checked
-----------

The bench does not check the exact number of wait states after a core reset or the exact cycle at
which a message is taken near a fabric reset, because *Henan-HIST interface* leaves both open.
This is where mutants 5 and 108 survive. For the same reason, a scratch copy with
``fabric_reset_taken_n`` held at 1 passed all twelve runs in the four-state simulator. The core's
ends of the handshakes then fall about two core edges after a fabric reset, when the fabric's
link-up level is seen low, instead of at once.

Pulses between ``hclk`` edges are driven only at the offsets and widths given above. The replay
queue is checked through the intake port only, and the comparison with the allocator's own count
was made in a scratch run, not in sign-off.

Kept readouts (release 1.1)
---------------------------

The bench of release 1.1 is the release bench with ``eco/tb.patch`` applied, which ``make
eco1-copy`` does in ``build/eco1/src``. It was written from *Henan-HIST interface* and the plan of
the change, without the RTL patch. It keeps the twelve runs and every check of release 1.0, and
adds the kept readouts to six of them, so the run count and the time stay within sign-off's
bounds (4.4 s for all twelve in Verilator, against 4.3 s before).

The register model decodes CTRL = 0x6 as a kept READOUT, 0x5 as CLEAR, 0x4 as nothing and 0x7 as
refused. A kept READOUT leaves each bin sent at the value that it sent, saturated or wrapped, with
no overflow pending. The model holds each bin's total, not the two replicas, because the interface
fixes every streamed value and every SATURATED event by the total.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - kept readouts added
     - what they show
   * - ``test=counts``
     - E-2 in saturate and then in wrap mode: bin 0 loaded to 0xF000_0000 in one replica (8,192
       vectors of eight merged lanes) and 0x2000_0000 in the other (2,048 vectors that put lane 0
       on bin 512), three kept readouts with SATURATED cleared after the first, one more
       addition that overflows before the third, then two plain readouts
     - the first kept readout sends 0xFFFF_FFFF or 0x1000_0000 with SATURATED; the second sends
       the same value without SATURATED, also 150 ns after BUSY falls; the addition sets it once
       more; the last readout is zero
   * - ``test=bincount``
     - E-1: four rounds of counts in all bins, then BIN_COUNT = 256 and CTRL = 0x6 back to back
       (the command write ends about 123 core cycles before the first beat, inside the clear),
       then a plain readout; kept readouts at 256 bins between vectors; CONFIG and BIN_COUNT
       written during a stalled kept readout, first the same setting and then a new one
     - the kept readout sends zeros, so the clear ran in full; counts are kept plus new; the
       same setting keeps the counts and a new one clears them after DONE
   * - ``test=readout``
     - a kept readout of 1,024 bins with ``m_axis_tready`` at 30% and six stalls, 200 vectors, a
       kept readout at 50%, 100 vectors and two plain readouts
     - beats held until taken under back-pressure; kept plus new counts; the last readout zero
   * - ``test=commands``
     - CTRL = 0x4 and 0x7 with counts present, a kept readout, 0x4 as a byte write, a plain
       readout; 0x5 after a kept readout; 0x5 and 0x6 written during a stalled kept readout
     - 0x4 starts nothing, 0x7 is refused, 0x5 clears, commands during a kept readout are
       refused, CTRL reads 0, and a plain readout repeats the kept counts
   * - ``test=reset_core`` (seeds 1 and 2)
     - a kept readout of 1,024 bins cut by a 0.8 ns ``rst_n`` pulse after a few beats, then a
       plain readout
     - ABORTED without DONE, and all bins zero after the init sweep
   * - ``test=reset_fabric`` (seeds 1 and 3)
     - E-1 after a fabric reset: counts under a setting other than the reset one, CTRL = 0x6 in
       the first (seed 1) or second (seed 3) ``hclk`` cycle after ``hresetn`` rises, a plain
       readout, then 30 vectors, a kept readout and a plain readout
     - the command waits 16 or 17 wait states behind the reset configuration, sends 128 beats of
       zeros and runs once; the last plain readout repeats the kept counts

Each kept readout is followed by a plain readout that must repeat its counts, so a fold that
writes the wrong half of a word (K-1) or misses the last word (K-2) fails there. On the RTL of
release 1.0 the runs counts, bincount, readout, commands and both reset_fabric runs fail at the
first bin that a kept readout should have kept (for example ``bin 1 read 0, expected a180`` in
bincount at 14,360.9 ns). The sequences whose outcome is the same on release 1.0 were seen to
fail on bad models, each in a scratch copy against the patched RTL: a model that skips the
configuration clear before a kept readout (every word at 256 bins in bincount, and 128 or 64
words in reset_fabric), a model that keeps its counts through a core reset, a model that takes
0x5 as nothing, and a model that leaves SATURATED set after the first kept readout. The
four-state simulator gives the same verdicts as Verilator on both RTL versions.

Sign-off's mutant draw on the patched copy puts no mutant in the new lines and leaves the same five
survivors as on release 1.0 (5, 12, 22, 99 and 109 in that draw, the mutants 5, 12, 23, 99 and 108
above). Thirteen hand-made faults of the new logic were all caught (run eco1-mutants). One of
them, the replica 0 zero write left on under KEEP, is caught only by the RTL assertion that a fold
never meets a zero write: each extra zero write comes two edges before the fold of the same word,
which overwrites it before any read, so no port shows it.

The bench does not check wait states on a write of KEEP alone while the channel is held, and has
no fabric reset during a kept readout; the review found that case to hold.

The 1 GHz grade (release 1.2)
-----------------------------

The grade runs the bench of release 1.1 unchanged. Its design file adds ``+period_ns=1.0`` to every
run, so the core clock of the RTL and gate-level runs and of the power workload is 1.000 ns, with
``hclk`` as before. The twelve runs pass on the grade's RTL with 100% line and branch coverage, and
the throughput run gives 8 increments per cycle, 8.0 per ns (sign-off's bench and goals on
``signoff/henan_hist_1ghz.toml``).

Sign-off's mutant draw on the grade's copy catches 28 of 30 and 18 of 20, two of the control draw
being proved equivalent. Two mutants fell in the new adder, a stuck propagate term of a prefix node
(mutant 5) and an inverted addend bit (mutant 21), and both fail the queue_worst run, whose readout
sums differ from the model's. The survivors are the four of release 1.1's draw that no port shows
(6, 24, 99 and 109 in this draw, mutants 5, 23, 99 and 108 above), so no mutant survives in the
grade's new logic. Equivalence of the grade's netlists with release 1.1's RTL covers the adder as
a whole.

STATUS.CORE_RESET (release 1.4)
-------------------------------

The copy of release 1.4 runs the grade's bench with bit 7 in the model and in every STATUS check:
the model sets CORE_RESET in each ``hclk`` cycle in which its CORE_IN_RESET is 1, clears it on a
lane 0 write with bit 7 set unless the event comes in the same cycle, and clears it on
``hresetn``, and the check of unused bits starts at bit 8. A new run, ``core_reset_flag``, drives
the cases of review finding M-2, each judged at a port:

- the bit after power-up, shown in STATUS alone, and 0 after a W1C by word and by byte;
- writes that miss lane 0 bit 7 (0x80 at offset 0x0D, bytes 2 and 3, a W1C of every other bit),
  which leave the bit set;
- CONFIG, BIN_COUNT at 128 and CTRL read with the bit at 1, none of which shows it;
- a core reset, a read after it ends, and a W1C late in the clear of all bins while CORE_IN_RESET
  still reads 1, which leaves the bit at 1;
- W1C and read back to back at every third ``hclk`` edge through a core reset from three starting
  edges, so that one W1C lands on the last edge that sees CORE_IN_RESET;
- a fabric reset alone with the bit at 1, with reads through the channel restart (0 throughout),
  and a fabric reset during a core reset (1 on the first read after ``hresetn``);
- ``rst_n`` pulses shorter than an ``hclk`` cycle between two reads, and reads back to back while
  ``rst_n`` falls at two phases of ``hclk``.

Sign-off allows twelve runs, so the copy's design file leaves out the grade's second seed of
reset_core for the new run. The twelve runs pass with 100% line and branch coverage, the
throughput run gives 8 increments per cycle, and the mutant draw catches 28 of 30 and 18 of 20
with the grade's survivors, none of them in the new lines. Fourteen hand-made faults of the new
logic, among them the three wrong versions of M-2, each fail the bench, four of them only in the
new run (run eco2-faults).

SRAM clock gates (release 1.6)
------------------------------

Release 1.6's copy runs release 1.4's bench unchanged, since its function is release 1.4's. The
twelve runs pass on the copy's RTL and on its netlists with 100% line and branch coverage, and the
throughput run gives 8 increments per cycle (run lowpower-signoff). The mutant draw catches 28 of
30 and 18 of 20 with release 1.4's survivors, and no mutant falls in the gates, so nine faults of
the gates were made by hand and run through the twelve runs (run lowpower-faults,
``lowpower/run_faults.sh``). Every fault that changes function fails at least one run: a read gate
on the wrong enable or a cycle late, a write gate without the zero write or the fold write (review
finding P-4), an inverted enable and swapped clocks. Dropping only the fold write is caught by the
six runs with a kept readout. Gates held open by their test enable change only power and pass every
run, as they must. The idle power measurement is the test that shows them.

The copy's RTL is also proved equal to release 1.4's (``make lowpower-rtl-proof``), the wrapper
with the macro's and the gate's models, which proves the gates as enables, and the rest with each
wrapper compared at its pins. Three bad copies are told apart by the same proofs
(``make lowpower-rtl-proof-cases``).

Reset sampling (releases 1.1.1 and 1.3.1 to 1.7.1)
--------------------------------------------------

The copies with the reset sampling run their releases' benches unchanged, and every run passes on
the RTL and on both netlists (run release-crossing). ``core_reset_flag`` is the run that holds
CORE_RESET to the edge where the core reset's assertion first arrives, which is why that bit reads
the synchronizer straight. The mutant draws catch the same counts and leave the same survivors as
before, renumbered by the new lines (20 or 21, 23 or 25, 99, and 108 or 109 for the stages above).
Mutant 108 now delays the fall that the sampling flop takes by one more core edge, which changes
only timing that the interface leaves free, as before.

A zero-delay run cannot show a split between the readers of a reset indication, so
``tb/reset_crossing_tb.sv`` models it. Two copies of the block run in step on the same inputs, and
the second reads the raw indication 200 ps (core reset) or 300 ps (fabric reset) late. At the edge
where the indication changes, one named flop of the first copy takes the second's next state, so
that this flop alone sees the reset after the edge. Fifty runs cover the readers of both
indications in five cases (a READOUT cut by a core reset, a CTRL write ending at that edge, a
message taken after a CLEAR or a READOUT as ``hresetn`` is low, and a status event launched then),
each judged at the ports. ``make reset-crossing`` runs them on releases 1.1 and 1.4 with the
sampling, where all pass, and ``make reset-crossing-case`` on release 1.4 without it, where a lost
ABORTED, a CTRL write neither refused nor started and a message made from the previous one must
appear (run reset-crossing). Only one flop is late at a time, and only the listed readers are
iterated.
