Henan-HIST design review
========================

Each finding below is a case that the plan failed when concrete cases were worked through it and
its budgets recomputed against the specification, before design work. Findings DR-15 to DR-20
come from the second review, of the rules for configuration, commands, resets and status in
*Henan-HIST interface*, and changed the plan again. Findings DR-21 to DR-25 come from the review
after the first full pass, and DR-26 from a simulation probe of the reset timing written for the
integration notes. *Henan-HIST plan* carries every fix. The kept readout of release 1.1 had a
review of its own, in the last section.

Severity is high for a wrong result, a hang or a target that cannot be met, medium for lost
throughput or margin or a rule left open, and low for a corner case with a local fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Software writes CONFIG (wrap), BIN_COUNT = 256 and CTRL.READOUT back to back. With
       configuration and commands on separate crossings, the READOUT can reach the core first and
       send 128 beats instead of 32, and a BIN_COUNT write that lands while its request is up can
       be captured half old and half new.
     - high
     - One ordered message channel carries CONFIG, BIN_COUNT and CTRL, with the payload held while
       its request is up. The core applies configuration only at a drained point between commands.
     - bench runs test=bincount (CONFIG, BIN_COUNT and CTRL back to back over 12 rounds at
       drifting clock phases; BIN_COUNT written during a stalled READOUT) and test=commands
       (configuration writes against full-rate traffic)
   * - DR-2
     - A reset of one domain alone leaves the crossings or BUSY wrong. A configuration written
       while ``rst_n`` is low never reaches the core, a core reset during a READOUT leaves BUSY at 1
       for good, and a fabric reset during a stalled readout shows a false idle.
     - high
     - Each reset is seen in the other domain and clears the handshakes at both ends. BUSY includes
       the core's synchronized busy level. A core reset clears BUSY and sets ABORTED, and the
       configuration is sent again after the core leaves reset (refined by DR-17).
     - bench runs test=reset_core and test=reset_fabric, each also with a second seed (mid-traffic,
       during a stalled readout, and short pulses), each followed by a command that completes
       and a check of the core's settings
   * - DR-3
     - Ports take transfers in reset. A synchronizer on ``hresetn`` loses an AHB write in the
       first ``hclk`` cycle after release, and ``vec_ready`` and ``m_axis_tvalid`` stay high for a
       cycle after ``rst_n`` falls.
     - high
     - ``hresetn`` is released synchronously by the system and used directly. ``vec_ready`` and
       ``m_axis_tvalid`` are ANDed with the asynchronously asserted core reset.
     - bench run test=reset_fabric (write and read-back in the first and second ``hclk``
       cycle after ``hresetn``), test=reset_core (a vector offered in the first cycle after
       the init sweep), a port check at every ``clk`` edge and 1 ps after ``rst_n`` falls;
       the four-state reset simulation
   * - DR-4
     - The lane count is chosen by cell count alone. At 6 or 7 lanes the locked goal of 8
       increments per cycle can never pass, and at 9 or 10 lanes nine weights of 0xFFFF (589,815)
       overflow a 19-bit increment.
     - high
     - The increment is 16 + clog2(``LANES``) bits, and the goals are locked again at ``LANES``
       per cycle if the lane count changes. DR-20 later excludes 9 and 10.
     - bench runs test=merge and test=counts (every lane on one
       bin at weight 0xFFFF); bench run test=workload against the goals at 8 lanes
   * - DR-5
     - The readout's two-entry register slice frees a read's entry only 4 cycles after issue, so
       the stream runs at half a beat per cycle and a 1,024-bin readout takes 256 cycles.
     - high
     - A FIFO as deep as the read loop (6 entries) stands ahead of the register slice, and a read
       is issued only with a credit for an entry.
     - bench run test=readout (1,024 bins with tready high, beats back to back; random
       stalls of 5 to 60 cycles, scored beat by beat against the model)
   * - DR-6
     - The replay buffer depth and the credit rule are not derived. With 4 or 5 credits,
       conflict-free traffic runs at 0.67 to 0.83 vectors per cycle, and a ready that falls one
       short of full overflows on a vector with 8 bins in one bank.
     - medium
     - The credit loop is stated (taken at the accept, returned when the vector leaves the head,
       used again after the ready register), and the buffer depth is derived from it: a head and
       4 queue entries (see DR-21).
     - bench run test=workload (``vec_ready`` never falls after the init sweep in conflict-free
       traffic); bench runs test=merge (bursts of vectors with 8 bins in one bank,
       scored against the model, which shows an overflow as lost counts) and test=queue_worst
   * - DR-7
     - After one held vector, every later vector reaches its SRAM read 9 or more cycles after it
       was taken.
     - medium
     - The 8-cycle bound applies when no vector ahead is held, and the buffer head is the
       stage-4 register.
     - bench run test=readout: a READOUT that stops full-rate traffic offers its first beat
       at most 10 cycles later than with the pipeline empty (seen to fail with the bound
       lowered by one)
   * - DR-8
     - The forward priority is not stated. The same bin in three consecutive vectors makes both
       forward compares true, and an AND-OR select returns 4 instead of 3.
     - medium
     - The newest write wins (write-data register, previous write, SRAM), and the selects are
       registered and one-hot.
     - bench run test=merge: X,X,X,X and X,Y,X and X, 1 to 4 idle cycles, X on each replica,
       with the RTL's assertion that the selects are one-hot checked in every cycle of every run
       (seen to fail on a bad input, run assert-probe)
   * - DR-9
     - A stage's valid bit behind a clock gate that the previous stage's valid enables never
       falls. One vector followed by idle adds its increment every cycle and rewrites a count after
       a READOUT has cleared it.
     - medium
     - Valid bits, SRAM enables and SRAM clocks are never behind a gate that their own stage's
       valid controls.
     - bench run test=readout: one vector, idle, then two READOUTs, the second all zeros
   * - DR-10
     - A hand-built trunk does not balance gated against free branches (84 ps on a similar ASAP7
       block), and ungated port registers sit 60 to 90 ps early, past the 55.6 ps port-register
       bar.
     - high
     - The tree builder balances the whole tree, the trunk layers are set by a layer range on the
       non-leaf nets, and the 55.6 ps bar stands beside the 80 ps target.
     - run signoff-3 (core skew 21.3 ps at SS and 12.4 ps at FF by the project's skew script, all
       508 port registers within 55.5 ps of the mean, sign-off clocks check passed), runs
       sram-clock and signoff-2 before it (30.6 ps and 17.0 ps), and the rules report on trunk
       layers. Run signoff-1 showed that SRAM clock pins hung on copies of leaf buffers can miss
       the target (124.7 ps)
   * - DR-11
     - The outline is sized before the scan swap, so 52% becomes 55%. The four stripes need about
       158 um of height, which a 52% outline loses below about 46,000 instances.
     - high
     - The outline is sized from the scan-mapped netlist with padding, and utilization is not
       lowered. The 52% core came to 133.38 um, too short for four stripes, so the floorplan stage
       places two rows of two banks, each bank's two SRAMs facing its pipelines across a 16.2 um
       channel (run layout-1).
     - run layout-1 and the CI floorplan check (utilization of the placed scan design, macros
       inside the core, halos)
   * - DR-12
     - A masked-off lane can become a group leader and drop an active lane's weight (mask 0b10,
       both lanes on index 7).
     - low
     - Indices are compared only between active lanes, and DROPPED is set only by the range
       check.
     - bench run test=merge: mask 0b10 with both lanes on index 7
   * - DR-13
     - Outcomes where requests meet are missing: CTRL = 0x3, a STATUS bit cleared as its event
       arrives, BIN_COUNT of 0, above 1,024 or not a multiple of 8, byte writes, BUSY against the
       tlast beat, stale counts above a lowered BIN_COUNT, and SRAM read data between reads.
     - low
     - Each outcome is given in *Henan-HIST interface*, and the SRAM model holds its read data
       until the next read.
     - bench runs test=commands (CTRL = 0x3 and 0x0, a STATUS bit cleared while polling,
       BUSY against the tlast beat), test=bincount (BIN_COUNT of 0, 12, 1,025 and with upper
       bits set, byte writes, a lowered BIN_COUNT) and test=ahb (byte and halfword lanes,
       ignored transfers)
   * - DR-14
     - The locked ceiling of 96,000 cells lets a synthesized design of up to 144,000 cells pass the
       size check against a planned 48,000, and no goal holds the 80 ps skew target.
     - medium
     - No change. The specification's 48,000 is an estimate of the final count, and synthesis
       settings alone move the count by half, so the ceiling is twice it. The count is reported
       against 48,000 at every synthesis. Skew is measured by the project's own script, because
       the sign-off figure leaves out macro clock pins, which the target covers.
     - run synthesis-1 (18,252 cells) and the cell count in the run table at each later
       synthesis (18,225 at RTL freeze, 17,823 in run signoff-3); the skew script in
       ``make signoff`` after the clock tree (21.3 ps at SS in run signoff-3)
   * - DR-15
     - A READOUT is stalled by ``m_axis_tready`` low. The core applies configuration only between
       commands, so it does not take the first configuration message, and a second configuration
       write waits for the channel. The AHB bus then stays in wait states for as long as the stream
       is stalled.
     - high
     - The core takes every message at once, configuration into pending registers where a later
       one replaces an earlier one, and applies it at the next drained point. A write waits for at
       most one handshake.
     - bench run test=bincount: BIN_COUNT, CONFIG and BIN_COUNT written during a READOUT
       with tready held low, each within 40 wait states; test=commands: commands refused
       while the READOUT stalls
   * - DR-16
     - A CTRL write just after a configuration write must wait for the channel, yet BUSY already
       includes the pending message, so the rules both delay the command and refuse it.
     - medium
     - A command is refused only while another command is outstanding or running, while the core
       is in reset or init, or for CTRL = 0x3. Behind a configuration message, including the one
       sent after a reset, it gets wait states and then runs after that configuration.
     - bench runs test=readout (BIN_COUNT then READOUT in the next transfer), test=bincount
       and test=reset_fabric (a READOUT in the first four ``hclk`` cycles after ``hresetn``
       runs once and is not refused)
   * - DR-17
     - A reset of one domain shorter than the other domain's synchronizer delay ends before the
       other side has cleared its end of a handshake. The stale request level is then taken as a
       new message, so a command runs twice, or the reset is not seen at all.
     - high
     - Each reset is captured asynchronously in the other domain and held until that domain has
       seen it. Each handshake end stays cleared until the other side confirms, so a reset never
       repeats or creates a message. A message that the core had not taken when the reset began is
       dropped whole, and the configuration is sent again.
     - bench runs test=reset_core (16 ``rst_n`` pulses of 0.4 and 1.0 ns over a command
       handshake) and test=reset_fabric (24 fabric resets of less than one, one or two
       ``hclk`` cycles over the CONFIG, BIN_COUNT and CTRL handshakes)
   * - DR-18
     - SATURATE is changed while counts are present. A bin saturated in one replica and not in the
       other reads back differently from the same traffic split the other way, so the result
       depends on the replica split.
     - medium
     - A change of SATURATE or BIN_COUNT from the value in use clears every bin when it is
       applied. Writing the value in use changes nothing.
     - bench run test=commands: SATURATE changed with counts present reads back all zeros,
       and the same value written again keeps the counts
   * - DR-19
     - BUSY follows the core's synchronized busy level while DONE and SATURATED return on
       handshakes of their own, so a STATUS read can show BUSY at 0 before DONE and SATURATED are
       set.
     - medium
     - BUSY falls only after the command's DONE, SATURATED and DROPPED are visible in STATUS.
     - bench run test=counts, saturating and then wrapping (STATUS polled back to back
       until BUSY falls shows DONE and SATURATED); every STATUS read in the bench checks
       that BUSY at 0 after a command comes with DONE or ABORTED
   * - DR-20
     - With 9 or 10 lanes, a vector of 9 or more distinct bins does not fit the 8 slots (4 banks
       of 2 replicas), so it always takes two cycles and throughput does not scale with the lane
       count.
     - medium
     - ``LANES`` is limited to 6, 7 or 8, and elaboration stops outside that range (DR-23).
     - bench run test=workload at the 8 lanes built; run lanes-check (``LANES`` = 9 stops both
       the simulator and synthesis)
   * - DR-21
     - The replay queue has 5 entries behind the head, but the fifth is never written at 8 lanes,
       so about 240 flops with their clock gate and read multiplexer serve no function.
     - medium
     - The plan derives the largest queue occupancy from the credit count, the credit return
       timing and the ready register: ``CREDITS`` - 2 = 4 while a vector stays in the head no
       longer than the 4 edges from accept to the head. The allocator computes ``QUEUE`` and
       ``DEPTH`` from ``CREDITS`` and ``LANES`` and keeps the overflow assertion. A queue one entry
       smaller fires that assertion in run queue-probe.
     - bench run test=queue_worst (vectors with all 8 lanes in one bank, back to back, with
       ``vec_valid`` high; occupancy inferred from the ports reaches 4 and never exceeds it);
       runs queue-probe and relayout
   * - DR-22
     - Seven mutants of the draw survive (5, 12, 23, 30, 99, 106 and 108), and no test shows them.
     - low
     - Mutant 30 falls to the queue run and mutant 106 to a core-reset release with
       ``test_mode`` high. For the rest, *Henan-HIST testbench* states why no port or register
       shows them. The design and the draw are unchanged for them.
     - bench runs test=queue_worst and test=reset_core; sign-off's mutant check
   * - DR-23
     - No check stops elaboration with ``LANES`` outside 6 to 8 (DR-20).
     - low
     - A generate check in ``henan_hist`` stops elaboration with an error outside 6 to 8.
     - run lanes-check (``LANES`` = 9 and 5 stop the simulator and synthesis with the message)
   * - DR-24
     - The skew script reports 81 drivers without parasitics on the layout of run sram-clock, so
       its figures may rest on ideal wires.
     - medium
     - The drivers are unread input ports, unused full-adder outputs and buffers without loads.
       The script now lists them and fails when one has a load, so every clock net and SRAM clock
       pin net is timed with its extracted parasitics.
     - run skew-annotation (a SPEF without one leaf clock net makes the script fail and name its
       driver); the skew check in ``make signoff``
   * - DR-25
     - CI's equivalence check runs with registers unpaired, the reference free to start in any
       state, and the control rule off.
     - medium
     - The strongest mode that completes within CI's time runs, as *Tools*, section Equivalence,
       states with what it leaves out.
     - run equiv-modes; ``make equiv`` in CI
   * - DR-26
     - An ``hresetn`` pulse that falls and rises between two ``hclk`` edges is ignored by the
       fabric's synchronous reset but resets the core's asynchronous capture of it. The core then
       waits for a link restart that never comes: BUSY stays 1 and no command runs until the next
       reset.
     - high
     - The core's fabric-reset synchronizer takes its reset from a register that samples
       ``hresetn`` on ``hclk``, so both domains see exactly the pulses that hold an ``hclk`` edge.
       *Henan-HIST interface* (Resets) states it.
     - bench run test=reset_fabric (pulses between two edges at several phases of a handshake and
       a command; the run fails on the RTL before the fix, run glitch-probe)

Functional ECO 1 (release 1.1)
------------------------------

The kept readout and the method of its ECO were reviewed against the requirements, the plan of
the change and the released interface before the RTL patch was written. Findings E-1 to E-3 were
answered in the plan of the change, and K-1 to K-5 came from a second reading of it by a reviewer
who had no part in it. The same severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E-1
     - BIN_COUNT = 256 is written, then CTRL = READOUT | KEEP at once. The core takes the command
       while the configuration clear is still sweeping, and a KEEP level raised then stops the
       clear's writes, so about 100 words keep counts made under the old setting, which the kept
       readout streams and keeps. The same follows a fabric reset whose reset configuration
       differs, with READOUT | KEEP written in its first ``hclk`` cycle.
     - high
     - The KEEP level rises on the move from draining into the readout and is 0 in every control
       sweep (configuration clear, CLEAR and the init sweep).
     - bench runs test=bincount (four rounds, then a plain readout of the 256 bins in use) and
       test=reset_fabric on both seeds (then a plain readout of all 1,024 bins)
   * - E-2
     - Wrap mode, bin 0 at 0xF000_0000 in replica 0 and 0x2000_0000 in replica 1. A readout that
       only skips the clear streams 0x1000_0000 and sets SATURATED. Software clears SATURATED and
       reads again with KEEP, and SATURATED is set again with no new addition.
     - high
     - A kept readout folds each bin: the streamed value goes back into replica 0 and replica 1 is
       cleared, so no carry stays between the replicas.
     - bench run test=counts (the sequence in wrap and saturate mode, SATURATED read after each
       readout)
   * - E-3
     - The ECO copies the fan-in cones of changed registers only. The change ends at SRAM write
       pins, so the new KEEP level drives nothing, is swept as dead, and the patched layout
       behaves as release 1.0.
     - high
     - Cones are selected by compare point: every register input, clock-gate enable, SRAM input
       pin and output port whose function differs between the two synthesized netlists.
     - run eco1-1 (the compare points taken); sign-off's equiv and rtl checks on the ECO layout;
       the bench on the ECO netlist (gatesim)
   * - K-1
     - The fold must write two different 32-bit sums into one replica 0 word (bins b and b + 4 of
       the bank), but the released write path drives both halves from the same 32 count nets. One
       write then gives {5, 5} or {8, 8} where {8, 5} is due.
     - high
     - The fold is one 64-bit write of both sums with both masks set, so each of the 64 write
       data pins of a replica 0 SRAM gets its own select. Those pins are expected compare points,
       and their hold repair is counted in the ECO's bounds.
     - bench runs test=bincount, test=readout and test=commands (kept readouts of random counts,
       so both bins of a word differ, each followed by a plain readout that must repeat them);
       run eco1-1 (the 256 data pins taken, hold buffers added)
   * - K-2
     - "Some cycles later" is not bounded. A fold gated by the KEEP level three or more edges after
       the zero write's slot loses the last word, because the level falls at DONE; a fold with a
       valid of its own that a core reset does not clear lands after the init sweep's zero write.
     - medium
     - The fold comes two edges after the word's read, from the registered replica sum, while the
       level is up (the last beat is taken two edges later at the earliest). Its valid is the sum
       register's valid, which the core reset clears, ANDed with the level. An RTL assertion
       holds that a fold never meets a zero write or an update in the pipeline.
     - every kept readout followed by a plain readout, which shows a lost fold of the last word
       (test=bincount at 256 and 64 bins, test=readout, test=commands, test=reset_fabric);
       test=reset_core on both seeds (a core reset in a stalled kept readout, then a plain readout
       of zeros); the RTL assertion in every run
   * - K-3
     - New cells legalized beside held cells take the padding sites of the pin-dense ones, so
       "every listed instance padded" fails.
     - medium
     - The ECO stage declares the release's padding before it places anything, and the rules
       script runs on the ECO layout.
     - rules check of ``make signoff`` on the ECO layout
   * - K-4
     - The copy's synthesis gives plain flops, and the scan swap of the release runs before
       placement, so the new flops would stay out of the chains.
     - medium
     - The ECO stage swaps each new flop for its scan twin before placing it and stitches it into
       the nearest chain of its own clock.
     - scan shift check and the floorplan and scan check on the ECO netlist and layout
   * - K-5
     - New flops left on the clock port's net see the clock about 199 ps early at SS.
     - medium
     - Each new flop's clock pin joins the leaf net of the nearest register on the same clock
       source (port or clock gate) before timing repair.
     - skew check and sign-off's clock checks on the ECO layout

1 GHz speed grade (release 1.2)
-------------------------------

The plan of the speed grade was read against the requirements and the rest of the plan before the
grade's patch was written. Findings S-1 to S-4 were answered in the plan of the change, and G-1 to
G-11 came from a second reading of it by a reviewer who had no part in it, given only the
requirements and the plan. The same severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S-1
     - A register between the SRAM read and the replica sum lengthens the loop from a read's issue
       to the reuse of its FIFO entry from 6 edges to 7, so the stream gives 6 beats in 7 cycles
       and the first ``m_axis_tvalid`` comes a cycle later than in release 1.1.
     - medium
     - No register is added. The eight replica sums take a Sklansky parallel-prefix adder, and the
       readout keeps its cycle timing.
     - the bench's readout and workload runs at 1.000 ns on the grade's RTL and netlists; the
       equivalence of the grade's synthesized and routed netlists with release 1.1's RTL
   * - S-2
     - The grid stage places the M9 straps by a search from the first SRAM column, so a column
       moved by 0.192 um moves every supply pin, and a bank moved by 2.4 um stops the stage.
     - medium
     - The grade's grid takes release 1.1's strap origin (VSS at 8.912 um modulo 6.144 um) as a
       fixed setting, and an SRAM may move in x only by whole strap pitches. No SRAM moved.
     - the abstract comparison with release 1.1's (size, pins, M9 supply shapes); sign-off's
       frozen check
   * - S-3
     - With the grid unchanged the VDD drop is about 2.06%, and the grid's values sit in the
       release's scripts.
     - low
     - One change moved those values into settings, with release 1.0's values as defaults and an
       override file named by a variable. The grade's override adds M5 straps under the VDD
       straps over the SRAMs.
     - run settings-rebuild (DEFs equal byte for byte); sign-off's ir check on the grade at
       3.333 mW for each SRAM
   * - S-4
     - The stage budget used LVT flop figures, but the routed scan flops are RVT.
     - low
     - The budget at 1.000 ns is restated with ``SDFHx1`` RVT figures.
     - run grade-baseline, which groups the failing endpoints by stage
   * - G-1
     - The bench was written for a 1.111 ns core clock. Run at that period, its throughput over a
       1.000 ns period reads 7.20 increments per ns, and the gate-level runs and the power
       workload run 10% slow.
     - medium
     - The bench takes the core period from ``+period_ns``. The grade's design file gives
       ``+period_ns=1.0`` to every run, so the RTL and gate-level runs and the power workload run
       at 1.000 ns with ``hclk`` unchanged. Sign-off divides the increments per cycle by the
       design file's period.
     - sign-off's bench, gatesim and goals on the grade (increments per ns at least 7.99)
   * - G-2
     - Port budgets held in picoseconds would keep 444 and 500 ps at 1.000 ns, and the DSP core is
       not told that its side grows.
     - medium
     - The limits give port budgets as shares of the period. The constraints derive 400 and
       450 ps from the period setting, and the integration notes give the core's side (600 and
       550 ps).
     - sign-off's sdc check on the grade; the read-back of the grade's stand-alone constraints
   * - G-3
     - A rebuilt clock tree moves the insertion delay and the port arcs, so a core balanced for
       release 1.1 loses budget or hold margin.
     - medium
     - The integration notes give the grade's insertion delay at each corner beside release
       1.1's, and the grade ships its own Liberty and constraints. Pins, M9 shapes and size are
       compared with release 1.1's abstract. Obstructions change with the placement and are not
       compared.
     - the abstract comparison in ``make signoff``; the model and read-back checks on the grade's
       views
   * - G-4
     - The grade draws more current through the same straps, and the core is given no figure.
     - medium
     - The integration notes give the grade's power and leakage on the workload at TT beside
       release 1.1's.
     - sign-off's power check on the grade
   * - G-5
     - Repair after the grid stage adds cells and current, so a grid sized to just meet 2% on an
       estimate can fail at sign-off.
     - low
     - The grid was chosen on an estimate with margin (1.40% against 2%), and the drop is measured
       on the routed grade.
     - sign-off's ir check on the grade
   * - G-6
     - The reset gating of ``vec_ready`` and ``m_axis_tvalid`` is an input-to-output path with
       167 and 117 ps at 1.000 ns.
     - low
     - The constraints time both as port paths, and synthesis reports ``rst_n`` to
       ``m_axis_tvalid`` as its latest path. They are closed in layout like any other path.
     - sign-off's slack check on the grade
   * - G-7
     - The grade adds logic inside the fixed outline, so the start utilization can leave the
       floorplan check's band.
     - medium
     - The grade's start utilization is measured at its floorplan and held to the release's band
       (50% to 52.5%).
     - the floorplan and scan check on the grade in CI and ``make signoff``
   * - G-8
     - Only the synthesized netlist is proved against release 1.1's RTL, so nothing ties the
       routed netlist to release 1.1's function.
     - low
     - The routed netlist is also proved against release 1.1's RTL, with ``scan_en`` held at 0.
     - the routed equivalence run of ``make signoff``
   * - G-9
     - The released flow scripts are edited, and a byte comparison against old runs can fail for
       reasons outside the edit.
     - low
     - The edit is the one the plan asks for. The comparison was made on one machine with the
       tool versions and thread counts of the reference runs.
     - run settings-rebuild
   * - G-10
     - The SRAM timing view is typical only, so the SRAM path figures at SS and FF are estimates.
     - low
     - None beyond the release's. The constraints derate the SRAM's cell delays by 10% either way,
       and sign-off marks the SRAM paths as estimates.
     - sign-off's slack check, with its note on the SRAM view
   * - G-11
     - The scan chains are stitched again, so the core's test patterns for release 1.1 do not
       apply.
     - low
     - The integration notes state the grade's chains and that patterns must be generated again
       from its netlist.
     - the scan shift check through every chain of the grade's netlist

Spare cells in the 1 GHz grade (release 1.3)
--------------------------------------------

The plan of the spare cells was read against the requirements and the rest of the plan before any
spare script was written. Findings SP-1 to SP-4 were answered in the plan of the change, and SP-5
to SP-11 came from a second reading of it by a reviewer who had no part in it, given only the
requirements and the plan of the change. The same severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - SP-1
     - A 15 um square grid from the core corner puts 20 of its 54 points in SRAM halos. The 34
       left leave a cell in bank 1's channel at (61.8, 34.4) um 26.0 um from an island, one on the
       west edge 26.7 um and one below the north SRAM row 21.1 um, where the forwarding loops sit.
     - high
     - Islands are placed by region: rows in the three bands, and two or three in each strip
       beside each SRAM row, with the count set by the planned reach (54 islands at 13 um).
     - run spare-plan; the spare check's reach item on the placed grade in CI and on the routed
       grade in ``make signoff``
   * - SP-2
     - Spare flops made ``dont_touch`` stop the tree builder, which must connect every register
       clock pin, and the scan stage, which rewires every scan input. The grade would stop after
       CI's last stage.
     - medium
     - Logic spares and tie cells are ``dont_touch``. Spare flops are fixed only, and the spare
       check confirms their type, point, clock and chain afterwards.
     - the grade's full flow; the spare check's points, flops and chains items
   * - SP-3
     - With every spare flop on the core clock, a fix like release 1.1's ``hclk`` register moves
       a spare to an ``hclk`` leaf inside a core part of a chain with no lockup latch, which
       misses hold by about 60 ps at FF in ``shift``.
     - medium
     - Islands within 15 um of an ``hclk`` register give a spare flop to ``hclk``, which the
       scan stage stitches into the ``hclk`` part of chain 0 ahead of its lockup latch.
     - the spare check's flops and chains items; the scan shift check; hold at FF in ``shift``
   * - SP-4
     - ``spare_<island>_<type>`` gives both flops of an island the same name, so the database
       returns one of them only and a frozen table cannot name either alone.
     - low
     - Names are ``spare_<island>_<type>_<index>``.
     - the spare check's mix item (unique names, count by type)
   * - SP-5
     - The start utilization with spares is not given. From a start of 52% the islands would take
       the grade to 52.8% to 53.3%, over the floorplan check's 52.5%.
     - high
     - The plan states release 1.2's start (51.38%) and the island area (1.7 um2). The grade with
       spares starts at 52.20%.
     - the floorplan check on the placed grade in CI
   * - SP-6
     - Islands near the crossings with both flops on ``hclk`` leave the core side of a crossing,
       on ``clk``, without a spare of its clock within reach. Moving an ``hclk`` spare to ``clk``
       puts a ``clk`` flop into the ``hclk`` part of a chain, as in SP-3.
     - medium
     - Those islands give their first flop to ``hclk`` and keep the second on ``clk``. The spare
       check also measures every ``hclk`` register against the islands with an ``hclk`` flop.
     - the spare check's flops item (bad case with a flop on the wrong clock)
   * - SP-7
     - The mix takes release 1.1's cell types but not its counts. Made in metal, release 1.1's
       ECO would need 64 data selects for each replica 0 SRAM, against a few in reach.
     - medium
     - The plan states the size of fix that the spares serve, a few gates and up to two
       registers within 15 um, and that a change of release 1.1's size stays a change of all
       layers. After the release, a trial change (the last flag qualified by the valid flag)
       was made from two spares of one island on the released routed database, with no cell
       added or moved, and proved against the changed RTL; its GDS, drc, lvs and simulation were
       not run, and a change of release 1.1's size still does not fit.
     - run metal-trial (``make grade-metal-trial``), with the metal-only comparison's bad cases in
       ``make checks-cases``; the size limit stays open
   * - SP-8
     - A spare check by driver function, clock name or a connected scan input passes ties split
       by repair, a spare flop behind a clock gate, and a flop whose scan input is tied low.
     - medium
     - The check works by instance and net. Each input must sit on its own island's named tie-low
       net, each spare flop's clock must trace to a port through buffers and inverters only, and
       each chain is traced from ``scan_in`` to ``scan_out``. Spares are inserted after synthesis,
       and repair leaves the ``dont_touch`` tie nets alone.
     - the spare check's cases: an untied input, a flop out of a chain, a flop behind a clock
       gate, a flop on the wrong clock, a missing island, a cell beyond reach
   * - SP-9
     - Spares fixed by script get neither the legalizer's padding nor its orientation. Abutting
       padded cells fail the rules, and cells placed unrotated in alternate rows swap their
       supply rails.
     - medium
     - Islands are placed on the site grid in each row's orientation, clear of taps and halos,
       with a free site on each side of every padded cell (two where two meet). The first layout
       had one site between two padded cells, which the detailed placer's check rejected.
     - the detailed placer's placement check; sign-off's rules and LVS
   * - SP-10
     - A later metal-only fix is checked against a rebuild of release 1.3. If the rebuild differs
       from the released layout, the fix's base-layer comparison passes against the wrong start.
     - medium
     - The run record gives the checksum of the released DEF and of the development build of the
       same commit. After the release, ``make signoff`` ends with ``make released-check``, which
       compares each rebuilt routed DEF with the released one's checksum in
       ``runs/released.sha256`` (written by the same script from the build of run release-1.3)
       and fails on a difference or a missing layout.
     - run release-1.3; the check's script on that build (pass) and the check's cases in
       ``make checks-cases`` (a changed and a missing layout, each failing for its own reason)
   * - SP-11
     - A spare table of name, type, clock, island and place lacks what the team that makes a fix
       needs, such as the chain, the clock net and the output polarity.
     - low
     - The table also gives orientation, the clock pin's net, chain and position, and says that
       ``SDFHx1`` gives QN only. It gives no clock arrival times.
     - the spare check's table in the grade's hand-off folder

Findings from reading release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R-1
     - The report excerpts of run release-1.2 held the equivalence tool's own verdict lines outside
       the tools folder.
     - low
     - The lines moved to the tools folder, and the excerpts speak of the equivalence check.
     - none needed
   * - R-2
     - Hold at FF on the grade was +2.9 ps in ``shift`` and +4.2 ps in ``func``, from port
       ``scan_in[4]`` to the head of its chain, although repair had held 10 ps at global route.
     - medium
     - The route took 15.6 ps from a 14 fF port net that global routing had placed on lower
       layers, and the ECO stage repaired only below 0 ps. The grade's ECO stage keeps a 10 ps
       margin on the routed layout.
     - hold at FF in both modes in sign-off's slack check (run spare-signoff)
   * - R-3
     - One track of global-route overflow was recorded below pipeline 7's SRAM.
     - low
     - Read again: the build of run release-1.2 wrote no congestion report, and its final
       congestion report shows no overflow on any layer. The track was seen in an earlier build.
       The grade with spares routes with none either.
     - the global route stage's congestion report (run spare-layout)
   * - R-4
     - Three ``signoff run --release`` runs side by side ran the machine out of memory.
     - low
     - The release runs are made one after another.
     - run release-1.3

STATUS.CORE_RESET in the metal layers (release 1.4)
---------------------------------------------------

The plan of the change was read against the requirements, the plan and the register slave before
the gate table was written. Findings M-1 to M-5 were answered in the plan of the change, and N-1 to
N-9 came from a second reading of its gate table, nets and estimate by a reviewer who had no part
in it, given only the requirements, the plan of the change and the interface change. The same
severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - M-1
     - The core-reset term taken from the synchronizer's last register alone differs from the RTL
       when ``test_mode`` and ``rst_n`` are 1 and the register is 0, so equivalence fails on the new
       register.
     - medium
     - The term is the net that carries the RTL's whole function, the bypass included, found by its
       function over ``test_mode``, ``rst_n`` and the four registers (``_08210_``).
     - run eco2-plan (the trace's proof over 15 inputs); the equivalence proof in both jobs
       (*Tools*, section Equivalence) and sign-off's equiv and rtl on the changed layout (run
       eco2-signoff)
   * - M-2
     - A bench that checks only "1 after a reset, 0 after a clear" passes a clear that wins over the
       event, a set from ``core_resetting`` alone and a next state without ``hresetn``.
     - medium
     - Directed cases of the bit in a new bench run (``+test=core_reset_flag``), the STATUS masks
       taking in bit 7, and hand-made faults of the new logic.
     - test: the new run; the faults' run (run eco2-faults)
   * - M-3
     - A net ceiling derived from "about eight gates" fails its own goal when the terms must be
       rebuilt from QN-only registers.
     - medium
     - The gate table with each literal's polarity came first. Every term was found as a net of
       the released layout, so the table has 5 logic spares and one flop and touches 14 nets, which
       is the goal of sign-off's nets_rerouted.
     - run eco2-plan; sign-off's goals (run eco2-signoff)
   * - M-4
     - The router moves wires of untouched nets, which the frozen clock tree item does not see.
     - low
     - Only the table's 14 nets lose their wires; every other net is held as routed, and
       nets_rerouted must be at most 14. The rules and skew scripts run on the changed layout.
     - sign-off's frozen and goals; the project's rules and skew checks (run eco2-signoff)
   * - M-5
     - A port read on its pin side adds an unbuffered load and wire at the pin and changes the
       hand-off model's input capacitance.
     - low
     - Ports are read at their input buffer's output: ``hwdata[7]`` at ``input1573/Y`` and
       ``hresetn`` inverted at ``rebuffer342/Y``.
     - run eco2-plan; the model check on the changed part's hand-off views
   * - N-1
     - ``rst_n`` falls just before an ``hclk`` edge. The core-in-reset term rises through the
       synchronizer's clear at any time, so the new flop can miss that edge or resolve late, and
       "set at the first edge" is not guaranteed.
     - medium
     - The interface gives the first or second edge. The term stays 1 for at least two more edges,
       so the bit is set at the latest by the second. The bit is the one flop that reads the
       synchronizer's output straight. CORE_IN_RESET, ABORTED and the link state read the core
       reset from one sampling flop on ``hclk`` behind it, so they change together at the edge
       after that flop, the second or third. Sign-off's reset crossings (scheme reset, from
       ``rst_n`` and from the fabric's register of ``hresetn``) cover only the synchronizer chains
       that they name, not the sampling flop or the logic behind it.
     - the new bench run's ``rst_n`` pulses; ``make reset-crossing`` for a split between the
       readers of the sampling flop
   * - N-2
     - At power-up with ``rst_n`` released long before ``hresetn``, the core may have ended its
       clear when the fabric leaves reset, so the bit would stay 0, against "1 after power-up".
     - medium
     - None needed in the design: the core's channel start after its reset waits for the fabric's
       answer, which ``hresetn`` holds at 0, so CORE_IN_RESET reads 1 after ``hresetn`` rises until
       the channel is up, and the bit is set after every power-up. A first answer in the interface
       gave 0 for that order; a scratch run of the bench with ``hresetn`` low for 200 ``hclk`` cycles
       and ``rst_n`` released at 23 ns read STATUS 0x82 8 ns after ``hresetn`` rose, and the
       interface now gives 1 for either order.
     - that scratch run (run eco2-faults); the new bench run covers power-up with the resets
       released together and a fabric reset alone
   * - N-3
     - The spare flop has no reset pin, so "0 while ``hresetn`` is low" holds only from the first
       ``hclk`` edge of the reset.
     - low
     - The interface says "from the first rising edge of ``hclk`` at which ``hresetn`` is low", as
       for every register of the fabric, whose reset is synchronous.
     - the reset simulation of the copy and of the routed netlist
   * - N-4
     - A STATUS read loaded at the first edge of a core reset shows CORE_IN_RESET 1 with
       CORE_RESET 0.
     - low
     - A row under Requests that meet states it. The read data takes the register, as for the
       other sticky bits.
     - the new bench run (the model compares every STATUS read)
   * - N-5
     - A spare flop on a gated ``hclk`` leaf would load only while the gate is open, and a core
       reset during bus idle would be lost.
     - low
     - None needed: the spare check traces every spare flop's clock pin to ``hclk`` through buffers
       and inverters alone and fails on a gate (its bad case ``gated_clock``), and
       ``spare_south2_SDFHx1_0`` passes it on leaf ``clknet_leaf_3_hclk``.
     - the spare check on the changed layout
   * - N-6
     - The plan's shift column gave the released +60 ps for the path into ``hrdata[7]``, but the new
       path from the flop's QN is flop to flop and about +36 ps in either mode.
     - low
     - The estimate's shift column was corrected.
     - hold at FF in shift in sign-off's slack check (run eco2-signoff)
   * - N-7
     - Routing the read nets again changes every other endpoint of those nets, and the scan path
       from the spare flop's QN, which the estimate does not time.
     - low
     - Sign-off times every endpoint at SS and FF in both modes, with slew and capacitance, on the
       changed layout, and the run record compares the worst paths with release 1.3.
     - sign-off's slack and electrical checks; the before-and-after table (run eco2-signoff)
   * - N-8
     - No register of the changed netlist is named like the RTL's ``core_reset``, so a comparison by
       names leaves it unpaired.
     - low
     - None needed in the plan: both comparisons pair registers by their behaviour. The spare flop
       keeps its name, because a renamed instance would change the base layers' cell list.
     - the equivalence proof of the changed netlist in both jobs (*Tools*, section Equivalence);
       sign-off's equiv and rtl (run eco2-signoff)
   * - N-9
     - Scan capture responses change at the spare flop and at ``hrdata[7]``, so test patterns made
       on release 1.3 fail on release 1.4.
     - low
     - The plan and the integration notes say so. The project has no test pattern set; scan shift
       is unchanged and simulated on the changed netlist.
     - the scan shift simulation on the changed netlist

Findings from reading release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - F-1
     - ``scripts/compare_metal.py`` compares the base layers of a metal-only change, which sign-off's
       frozen ``base_layers`` item already does.
     - low
     - The script, its cases and the trial target are retired; the trial's run record stays.
     - sign-off's frozen check on the change (run eco2-signoff)
   * - F-2
     - The spare picture shows islands with no logic cell near them in the north row above the west
       SRAM pair.
     - low
     - Measured on the released grade: one island, north0, lies over 15 um (17.7 um) from any logic
       cell, with 12 logic spares and 2 flops; north1, north3 and north2 have 84, 151 and 231 logic
       cells within 15 um, against 500 to 950 in the middle rows. They stay in release 1.4, and the
       next full implementation places islands only where there are cells. Release 1.5, the next
       one, has every island within 15 um of a logic cell, which ``far_islands.py --none`` now
       holds on its placed and routed layouts.
     - ``make grade-far-islands`` (run eco2-plan); ``make compact-check-spares`` and
       ``compact-check-spares-routed`` (runs compact-layout and compact-signoff)
   * - F-3
     - The spare table gives no clock arrival times (SP-11).
     - low
     - The change's spare table gives each spare flop's latest and earliest rising clock arrival at
       SS and at FF, timed one corner to a session, and marks the spares in use.
     - the spare check's table in the change's hand-off folder

Compact derivative of the 1 GHz part (release 1.5)
--------------------------------------------------

The plan of the derivative, release 1.4's function in an outline of 454 rows by 1,502 sites for a
smaller slot, was read against the requirements, the plan and the grade's released floorplan and
records by a reviewer who had no part in it, before design work on the derivative began. Findings
C-1 to C-4 were answered in the plan of the derivative. The same severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - C-1
     - The specification's start utilization of 52% needs a core of 11,821 um2, a die near
       12,300 um2, for the grade's 6,147 um2 of cells with padding, taps and spares and of SRAMs.
       At about 62% in 10,400 um2 the derivative would change that target without stating it, and
       a limit that only caps the die lets any smaller outline pass, so the outline of the first
       floorplan never joins the limits.
     - high
     - The plan of the derivative states its own start utilization (about 62%) and outline for the
       smaller slot before any layout, and keeps every other target. The locked limits hold the die
       area between 10,300 and 10,400 um2, and the floorplan check holds the exact outline.
     - sign-off's die_area goal; the floorplan check on the derivative's outline and utilization
       band (runs compact-plan and compact-signoff)
   * - C-2
     - Halos are narrowed to 1 um on every side without pins. On whole strap pitches of 6.144 um
       the gap between bank 0's replica 1 and bank 1's replica 0 stays 3.928 um, so 1 um halos
       leave a slot 1.928 um wide and 33.6 um tall that no spare island (3.15 um or wider) fits.
       Cells within about 2 um of its mid-height are then more than 15 um from every island, and
       the spare stage stops or the reach check fails.
     - medium
     - Halos narrow to 1 um only on the outer sides (west of the first column, east of the last,
       north and south of each row), and facing sides keep 2 um. A strip beside an SRAM that is
       narrower than an island with its taps is blocked for placement.
     - the spare check's reach figures both ways (every logic cell to an island, every island to
       a logic cell) on the placed and routed derivative (runs compact-layout and compact-signoff)
   * - C-3
     - The grade's abstract check compares the abstract with release 1.1's (size, 615 pins, 642
       shapes, M9 straps). At 83.268 x 124.74 um every pin and strap moves, so that check must
       fail and the derivative's own scripts can never all pass.
     - low
     - The derivative has an abstract check of its own. The abstract's size must equal its DEF,
       every pin must lie on its edge and in order with each bank's readout bits in its quarter,
       the reserved M7 tracks must be free, and the M9 straps must lie on the plan's grid. The
       integration notes give the new footprint.
     - the derivative's abstract check (``make compact-abstract-own``), seen to fail on a bad case
       in ``make checks-cases``; run compact-signoff
   * - C-4
     - The plan's outline of 83.3 x 124.9 um is 10,404 um2, over the bound, and its 122.7 um of
       core height is 454.4 rows. Rounded up to 455 rows by 1,502 sites it is 10,409 um2, which
       fails the die-area limit as well.
     - low
     - The outline is stated in whole rows and sites, rounded down: 454 rows by 1,502 sites, a core
       of 81.108 x 122.58 um (9,942 um2) and a die of 83.268 x 124.74 um (10,386.9 um2).
     - sign-off's die_area figure; the floorplan check (run compact-signoff)

The reading found the rest of the plan to hold: the start and placed utilization (about 62% and
64%), the widths of a row of two banks with the grade's 69.8 um column span (9.3 um for the west
and east strips together with 1 um outer halos, bank channels of 12.2 um on the strap pitch), pins
at 0.192 um spacing on every edge, the reserved M7 phase with strap pitches of 6.144 and 3.072 um,
and the hold lever (529 buffers, 38.6 um2, a margin of at least 3.6 ps). It also corrected the
plan's IR estimate, because with the grid unchanged the drop scales from 1.43% to about 1.7%
rather than staying near the grade's figure.

Findings from reading release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - H-1
     - The covering runs of M-1 and N-8 named the equivalence tool by its product name, outside
       ``tools/``, against the specification's rule that only that folder names the installed
       tools.
     - low
     - The two rows speak of the equivalence proof and point to *Tools*, section Equivalence.
     - ``grep -rni`` over the checkout, leaving out ``tools/`` and ``build/``, finds none of the
       four tools named in *Tools*

Power recovery of the compact part (release 1.6)
------------------------------------------------

The plan of release 1.6, release 1.5 with the SRAMs' free-running clock power recovered, was read
against the requirements, the whole plan, the kit's Liberty for the SRAM and the clock gates, and
sign-off's description of its power figure, by a reviewer who had no part in it. The reading covered
ordinary operation, resets, scan and mode changes, and the power, skew and timing budgets. P-1 to
P-4 were answered in the plan before any change. The same severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - P-1
     - A goal of 78.0 mW on the workload needs 3.75 mW of saving. Each distinct bin costs one read
       and one write, 5.38 pJ per SRAM per cycle, so the goal needs at least 8.7% of port-cycles
       idle. The workload keeps both ports of every SRAM enabled in nearly every cycle of its
       stream, the start-up clear leaves only the read ports idle for 128 cycles, and the other
       levers are worth tenths of a milliwatt while every stage is busy. The goal was set before
       the plan's own measurement.
     - high
     - The headline target is idle power, at most 5 mW, by the project's own measurement. At work,
       sign-off's workload power with release 1.5's window stays at or below 81.75 mW, and the
       plan states the expected workload figure from the measured duty.
     - the idle measurement on releases 1.5 (fails) and 1.6; sign-off's power_mw; the
       before-and-after table (runs power-plan and lowpower-signoff)
   * - P-2
     - An ICGx1 into a 25 fF SRAM clock pin gives 179 ps of delay and 357 ps of transition at SS,
       above the library's 320 ps and the SRAM's characterised clock slew of 227 ps. Fed from the
       old tap the pins arrive 77 to 179 ps late, which breaks the 80 ps skew, adds about 77 ps of
       hold on 1,152 SRAM input pins at FF and takes 179 ps of setup from every SRAM read path.
       Balanced at one corner, the gate's different scaling leaves about 20 ps at the other, and
       5% OCV on the longer unshared path costs about 18 ps of setup.
     - high
     - The tree stage places each SRAM gate beside its pin as an ICGx4 and chooses its feed so
       that the pin's arrival with the gate's delay matches the registers' mean at SS. The offset
       left at FF and TT and the OCV on the unshared path are stated within the skew and setup
       budgets.
     - sign-off's slew, setup and hold at SS and FF; the skew check over flops and SRAM clock pins;
       ``make lowpower-sram-gates`` at SS, TT and FF (run lowpower-layout)
   * - P-3
     - Gating the readout slice or the register slave, as the plan's examples said, puts control
       state with a reset value (``tvalid``, CONFIG, BIN_COUNT, the sticky STATUS bits,
       ``hrdata``) behind a gate whose enable flop is itself reset to 0. From a random start
       ``tvalid`` at 1 is never cleared and the block offers a beat after reset (about 58% over
       three random starts), the four-state reset check leaves it unknown, a fabric reset leaves
       CONFIG at its written value, and a gated address phase loses the first transfer after idle.
     - medium
     - Only datapath registers that valid bits qualify may be gated, as in the released design.
       Control state with a reset value is never gated. The measurement then left register gating
       out (two datapath registers, under 0.09 mW), so no register gate was added.
     - the four-state reset check on the copy's RTL and routed netlist; sign-off's bench with its
       reset and first-cycle cases and its gate-level runs (run lowpower-signoff)
   * - P-4
     - "The gate's enable comes straight from a flop" and "the same net that drives ``wen_in``"
       cannot both hold. In release 1.4 the write enable merges the pipeline's write with the
       start-up clear's zero write and the kept readout's fold write, combinationally. A gate
       enabled from the pipeline's write flop alone drops the fold write, so a kept bin of 60 + 40
       reads 60 at the next readout.
     - medium
     - An SRAM gate's enable is the port's own enable net (``ren`` or ``wen`` of the wrapper),
       which may be a function of several flops. No register is added for it, and its setup is
       timed at the gate.
     - the wrapper proof with the macro's model (``make lowpower-rtl-proof``) and its bad copies;
       sign-off's bench with the kept-readout cases on the copy (run lowpower-signoff)

The reading found the rest of the plan to hold: 43.04 mW of SRAM clock energy for eight SRAMs at
1 GHz, 26.66 mW of assumed SRAM power and about 1.03 mW of SRAM leakage; release 1.5's idle power
failing the 5 mW bound; gating on the port's own enable keeping the function (read data holds
between reads, and a read and a write of one address on one edge still return the old data, so
forwarding is unchanged; the start-up clear, CLEAR and the readout's zero writes pass); a core
reset in mid-traffic and the first cycle after reset; scan shift with ``scan_en`` opening every
gate; hold at FF on the gate enable; sign-off's equiv and rtl comparing gated against gated; IR
drop, the SRAM's minimum period, the port-register window and throughput.

Findings from reading release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - I-1
     - The README had grown to about 49,000 characters, with a section for each release and a
       long list of weaknesses, where the specification asks for a short README that opens with
       the design, one small picture and a table of targets.
     - low
     - The release sections and the known weaknesses moved into *Henan-HIST release notes*. The
       README keeps the design, the picture, the targets by release, closed and open items, build
       and test, the required tools and the documents.
     - the README's size (12,943 characters at commit 5e4d15a)

Low-power part on 64-word register files (release 1.7)
-------------------------------------------------------

The plan of release 1.7, release 1.6's design with each SRAM built from two ``fakeregfile_64x64``
files in release 1.4's outline, was read against the requirements, the rest of the plan, the
released plan and runs of releases 1.5 and 1.6, and the kit's LEF and Liberty of both files. Q-1
to Q-3 were answered in the plan before any layout. The same severity scale applies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - Q-1
     - Loading each 64-word file at 1.667 mW for the IR analysis assumes that the two halves of a
       replica share its accesses. With a bin count of 512 or less (a 256-bin histogram of 8-bit
       pixels) every index has bit 9 clear, every access of a replica falls on its low half, and
       that half draws a 128-word SRAM's 3.333 mW while the analysis loads it at half of that.
     - high
     - Every file is loaded at 3.333 mW. The workload bar is stated like for like, release 1.6's
       55.09 mW of instance power with 16 x 3.333 mW assumed (108.41 mW). The grid below M9 is
       strengthened over the files where the first layout needs it.
     - sign-off's IR drop per rail and ``power_mw``; the instance power in the before-and-after
       table (run rf64-signoff; the first layout gave 2.25% on VSS, M5 straps of both nets over
       the files brought it to 1.07%, and with their vias 0.75 um apart it is 1.28% on VSS and
       1.68% on VDD)
   * - Q-2
     - With 1 um halos north and south of every file a column of four is 120 um, the strips
       outside the pairs get no rows and placeable area is about 5,790 um2: 71% at the start and
       about 76% placed. The central channel holds 1,680 um2 of rows for the 1,662 um2 of intake,
       merge and allocator that the grade placed, and the readout's output registers have no
       region near the east pins. The two-row fallback's middle band is 13.4 um, not 17 um.
     - high
     - The files of a column stand 0.08 um apart (first 0.032 um, which left wide-M4 spacing
       markers at the seams, run rf64-layout), with halos only at the column ends (1 um) and on
       the pin side (2 um) and no strips outside the pairs. Region widths come from the measured unit areas,
       every region near 65% and none above 70% at placement, the output registers in the bands.
     - the floorplan trials at placement with density by region, the two-row arrangement
       recorded as rejected (run rf64-plan: every region at or under 64.2%); the floorplan check.
       The placer put 107 of the 257 output registers in the bands, 82 in bank channel 2 and 68
       in the central channel, 33.1 um from their pins on average; sign-off's port budgets pass
   * - Q-3
     - A wrapper proof whose relation maps only the words fails from equal arrays with the
       128-word file's read data at 0, the select at 0 and the low half's read data at 1: the
       wrappers differ with ``ren`` low until the next read. Neither wrapper has a reset, so a
       proof from reset shows nothing. The pipelines and the readout use read data only in the
       cycle after a read, so loading the select register in every cycle passes the bench.
     - medium
     - The wrapper proof is by induction on a relation that also equates the 128-word read data
       with the selected half's. Faults of the select register's qualification are judged on a
       side-by-side random simulation of both wrappers as well as on the bench.
     - the wrapper proof and its bad copies; the hand-made faults on the bench and on the
       side-by-side simulation (run rf64-faults)

Findings from reading release 1.6:

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - L-1
     - The skew check counts 510 port registers on release 1.6 against 508 on release 1.5, with
       the same ports and no record of which two were added or why.
     - low
     - The records name the registers that differ and the ports that reach them, and say whether
       the count follows the layout or the design. Release 1.7's list is recorded the same way.
     - the skew check's port-register lists, 1.5 against 1.6 and 1.6 against 1.7 (run
       rf64-signoff: every register that differs is a scan chain's first or last flop, reached
       from one ``scan_in`` or ``scan_out`` port, so the count follows the stitching)
   * - L-2
     - The SRAM gates' report gave 75.5 to 77.1 ps of slew at SS on the skew check's parasitics,
       while sign-off's worst path shows 102.6 ps at the gated pin of ``u_pipe_5``.
     - low
     - The gates' report reads the parasitics and corner of sign-off's timing.
     - the gates' report beside sign-off's slew at each gated pin (run rf64-signoff: both give
       78.5 ps at the pin of sign-off's worst path from a file; the 102 ps was the line of the
       gate's output on that path, not of the pin)
   * - L-3
     - Nothing checks the SRAM gates' test enable: a copy that ties the wrappers' ``scan_en`` to 0
       passes both proofs and the bench.
     - low
     - A trace of each SRAM gate's test-enable pin to the ``scan_en`` port in the routed netlist,
       seen to fail on a netlist with one tied low.
     - the trace on release 1.7 and on the bad netlist (``make rf64-test-enable``,
       ``make rf64-test-enable-case``)
