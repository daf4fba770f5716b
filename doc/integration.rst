Henan-HIST integration notes
============================

Henan-HIST is placed once in each DSP core as a hard block, ``henan_hist``, with eight SRAMs
inside. Its outline is a 3:2 rectangle, long side north to south. The layout has a die of
90.45 x 135.54 um around a core of 88.29 x 133.38 um, fixed at RTL freeze. The block is placed
unmirrored (R0), because the pin edges, the reserved M7 tracks and the supply straps below are
given for that orientation, as positions from the block's origin. Port behaviour is specified in
*Henan-HIST interface*, and the sizes and budgets behind these notes are derived in *Henan-HIST
plan*.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``vec_valid``, ``vec_ready``, ``vec_index``, ``vec_weight``, ``vec_mask``
     - 218
     - M4
   * - east
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 259
     - M4
   * - south
     - AHB-Lite (``hsel`` to ``hresp``), ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 136
     - M5

Pins are at least 0.192 um apart. The intake pins may lie anywhere on the west edge. The readout
data pins are grouped by the bank that produces them, so the east edge does not follow bit order.
Quarter b of the core height (quarter 0 at the south) holds ``m_axis_tdata[32b+31:32b]`` and
``m_axis_tdata[32b+159:32b+128]``, and the stream's control pins may lie anywhere on the east
edge. ``clk`` and ``rst_n`` are within 2 um of the middle of the south edge, the AHB-Lite ports
with ``hclk`` and ``hresetn`` lie west of them, and the test ports east of them. Every functional
port is registered beside its pin, except that ``vec_ready`` and ``m_axis_tvalid`` pass through
the reset gate.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - what the DSP core provides
   * - ``clk``
     - core clock, 900 MHz
     - the core's clock, balanced with the insertion delay below
   * - ``hclk``
     - fabric clock, 400 MHz
     - the fabric's clock, with no phase or frequency relation to ``clk``
   * - ``rst_n``
     - core reset, active low
     - asserted at any time for at least 0.4 ns, released at any time (see Resets)
   * - ``hresetn``
     - fabric reset, active low
     - taken at each rising edge of ``hclk`` at which it is low, and released synchronously to
       ``hclk``, as for any AHB slave
   * - ``scan_en``, ``test_mode``
     - scan shift enable, reset bypass
     - 0 in functional use, 1 in shift (see Scan)

``clk`` and ``hclk`` are asynchronous. All paths between them are inside the block and are bounded
to one core period there, so the top needs no exception for them beyond declaring the clocks
asynchronous.

The insertion delay of each tree is the mean arrival of the clock at the block's registers,
measured from the clock pin by sign-off on the current layout (run signoff-3). To balance the block
into its tree, the DSP core brings ``clk`` to the block's pin earlier than to its own registers by
this delay. The arcs of the Liberty views count from the clock pins and already contain the
tree, and each clock pin also carries its shortest and longest tree path, so timing at the top
needs no extra latency.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 199.3 ps
     - 149.0 ps
     - 120.7 ps
   * - ``hclk``
     - 64.4 ps
     - 47.0 ps
     - 37.4 ps

Sign-off measures these with the pin driven by a ``BUFx2_ASAP7_75t_R`` and with the 5% late
derate, as the block's constraints state. The Liberty views give the tree from the pin itself, so
their clock-tree paths at zero input slew read shorter (``clk`` 167 to 209 ps and ``hclk`` 41 to
53 ps at SS, run views-readback).

Resets
------

Each clock domain has its own reset, and either may be asserted alone. The block never needs both
together, and at power-up they can be released in either order. ``rst_n`` is asserted
asynchronously and released through a synchronizer on each clock. ``hresetn`` goes straight to the
register slave's synchronous resets and to a register on ``hclk``, whose output the core captures
asynchronously on ``clk``, so that the core sees exactly the fabric resets that the slave takes.
Apart from STATUS.CORE_RESET, each domain's logic reads the other domain's reset only through one
flop behind the synchronizer, which takes the synchronizer's clear at the first or second edge of
its own clock after it (the ``hclk`` edges of STATUS are in *Henan-HIST interface*, Resets).

A core reset forces ``vec_ready`` and ``m_axis_tvalid`` low as soon as ``rst_n`` falls, without a
clock edge. In silicon this takes the delay through the synchronizer's asynchronous clear and the
gate, which the timing views do not carry, so the DSP core must not count on a handshake being
refused at a ``clk`` edge that comes within that delay of the fall. After ``rst_n`` rises, the core
leaves reset, clears all 1,024 bins and then takes vectors. The AHB-Lite slave is not reset by
``rst_n`` and takes transfers throughout.

.. list-table::
   :header-rows: 1

   * - after ``rst_n`` rises
     - when
   * - core leaves reset
     - after the second rising edge of ``clk``, or the third if the release falls on an edge
   * - clear of all bins
     - 128 words, written at ``clk`` edges 3 to 130
   * - ``vec_ready`` high, first vector taken
     - at ``clk`` edge 133 (148 ns at 900 MHz)
   * - STATUS.CORE_IN_RESET reads 0
     - about 150 ns after the release (``hclk`` edge 60 or 61 at 400 MHz)
   * - ``m_axis_tvalid``
     - low until a READOUT runs. The earliest READOUT is written once CORE_IN_RESET reads 0, and
       its first beat is offered 14 ``clk`` edges after its write ends
   * - AHB-Lite
     - transfers taken throughout, with the usual wait states. Writes to CONFIG and BIN_COUNT take
       effect and are sent to the core after the reset. A command written while CORE_IN_RESET
       reads 1 is refused and sets REFUSED

A fabric reset returns the registers to their reset values and leaves the core running. After
``hresetn`` rises, the fabric sends its reset configuration to the core, which applies it at a
drained point of the intake.

.. list-table::
   :header-rows: 1

   * - after ``hresetn`` rises
     - when
   * - ``hreadyout``
     - 1 during the reset and after it
   * - first AHB-Lite transfer
     - address phase at the first rising edge of ``hclk``. A write there has no wait state and
       takes effect
   * - write to CTRL in the first cycles
     - wait states until the core has taken the reset configuration (15 at the first edge), then
       the command runs behind it
   * - STATUS.BUSY
     - 1 until the core has taken the reset configuration, and 0 from 57.5 ns after the release
       in the probe
   * - STATUS.CORE_IN_RESET
     - stays 0
   * - ``vec_ready``
     - low for 13 ``clk`` edges from edge 28 while the core applies the reset configuration, or
       for 141 edges if it differs from the one in use, because every bin is then cleared
   * - ``m_axis_*``
     - a readout in progress goes on, and BUSY reads 1 until it ends

The figures in these two tables were measured in a simulation of the RTL at 900 and 400 MHz, with a
probe testbench that is kept outside the repository, and were the same before and after the change
of DR-26. The project's testbench checks the bounds around them. In every run ``vec_ready`` must
rise 125 to 170 ``clk`` cycles after ``rst_n`` (later when the core also applies another
configuration), and the runs test=reset_core and test=reset_fabric check that no handshake
completes while ``rst_n`` is low, that an AHB-Lite write in the first or second ``hclk`` cycle
after ``hresetn`` takes effect, and that a command in the first cycles after ``hresetn`` runs once,
behind the reset configuration.

Shortest reset pulses
~~~~~~~~~~~~~~~~~~~~~

The falling edge of ``rst_n`` clears both reset synchronizers and gates ``vec_ready`` and
``m_axis_tvalid`` at once, and the synchronized reset then stays low for at least two ``clk`` edges
after ``rst_n`` rises, so in the RTL a pulse of any width resets the core. The testbench applies
pulses of 0.4 and 1.0 ns at 16 points of a command handshake (run test=reset_core). The probe
applied pulses of 3.3 ns down to 1 ps at several clock phases, and each was followed by a full
clear of the bins, with CORE_IN_RESET set. In silicon the pulse must also meet the minimum low
pulse of the synchronizer cells' asynchronous reset (``DFFASRHQNx1``, 35 to 50 ps at SS for input
slews of 5 to 40 ps in the kit's Liberty). The block's timing views carry no such check on
``rst_n``, so the top cannot time it. The DSP core must therefore hold ``rst_n`` low for at least
0.4 ns, the shortest pulse that the testbench checks.

``hresetn`` is a synchronous reset of the register slave. A fabric reset takes effect at each
rising edge of ``hclk`` at which ``hresetn`` is low, within the AHB-Lite input budget, and it
must be released synchronously. A pulse that falls and rises between two edges is ignored by
both domains, because the core sees the fabric reset only through a register that samples
``hresetn`` on ``hclk``. The testbench applies fabric resets of one and two cycles, and pulses
that fall between two edges and rise just after the next one, at every phase of a message
handshake (run test=reset_fabric). The same run applies 61 pulses that hold no ``hclk`` edge, at
idle, after register writes, during commands and against vectors taken back to back, and checks
that none of them changes a register, STATUS or the traffic (run glitch-probe).

Port budgets
------------

The budgets count from the mean arrival of the clock at the block's own registers, which the
timing views include. The DSP core owns the outside share, and the minimum delays are 0 on every
port. In ``shift`` one clock of 10 ns drives both clock pins (see Scan).

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - inputs must arrive within
     - outputs are valid after
   * - ``func``
     - ``vec_*``
     - ``clk``
     - 444 ps (40%)
     - 667 ps, leaving 444 ps outside
   * - ``func``
     - ``m_axis_*``
     - ``clk``
     - 500 ps (45%)
     - 611 ps, leaving 500 ps outside
   * - ``func``
     - AHB-Lite and ``hresetn``
     - ``hclk``
     - 1,375 ps (55%)
     - 1,125 ps, leaving 1,375 ps outside
   * - ``func``
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 444 ps (40%)
     - 667 ps, leaving 444 ps outside
   * - ``shift``
     - every port but the clocks
     - ``clk`` and ``hclk``, 10 ns
     - 4,000 ps (40%)
     - 6,000 ps, leaving 4,000 ps outside

The block's inputs are assumed driven by a ``BUFx2_ASAP7_75t_R`` and its outputs loaded with
10 fF. The registers on port paths are held within 55.6 ps of the mean arrival on ``clk``, 125 ps
on ``hclk`` and 500 ps in ``shift``. In the hand-off constraints each budget is written against
the clock pin of a register near the mean arrival.

The block's constraints bound the delay from ``rst_n`` to its registers to one core period and
declare its hold false, because it is asserted asynchronously and released through the
synchronizer. The timing models leave these exceptions out and carry ordinary setup and hold arcs
from ``rst_n`` (a hold arc of 190.6 ps at SS), so the DSP core's top must apply the same two
exceptions to the path into ``rst_n`` (run views-readback).

Routing over the block
----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1 to M6
     - the block's own, blocked to the DSP core
   * - M7
     - every third track reserved for the DSP core, the rest the block's own
   * - M8
     - the block's horizontal supply straps, blocked
   * - M9
     - the block's vertical supply straps, which are its VDD and VSS pins

The reserved M7 tracks are vertical, 0.032 um wide, at x = 0.144 + 0.192m um from the block's
origin, one third of all M7 tracks (471 of 1,414 at the current width). The block has no wire or
via on them, which the rules report shows, and the abstract leaves them free, which the project's
abstract check confirms (run views-readback). The DSP core must place the block with its origin on
the core's 0.192 um M7 pattern so that these tracks are the core's reserved ones.

Supplies
--------

VDD and VSS enter only through the M9 straps. They alternate every 3.072 um across the core, so
each net has a strap every 6.144 um, and each strap is centred on an M7 track that the block keeps.

.. list-table::
   :header-rows: 1

   * - pin
     - strap centres, x from the block's origin
     - straps
     - width
     - extent in y
   * - VSS
     - 2.768 + 6.144k um, k = 0 to 14
     - 15
     - 0.544 um
     - 1.040 to 134.500 um
   * - VDD
     - 5.840 + 6.144k um, k = 0 to 13
     - 14
     - 0.544 um
     - 1.071 to 134.469 um

Below the pins the block has horizontal M8 straps, 0.12 um wide with one of each net every 10.8 um,
and M1 and M2 followpins on every row. M8 over the block is the block's own, so the DSP core's M9
straps over the block must lie on the block's straps, at the same positions and nets and at least
as wide, and join them along their length.

The specification limits static drop to 2% per rail. The drop of the core's grid up to the M9 pins
adds to the block's own drop, so on each rail the core's grid may take only what the block leaves
of the 2%. The block's drop is measured from its M9 pins at TT with 3 mW for each of the eight
SRAMs, the figure that the specification sets, and the power on the workload at TT includes the
SRAMs' share from the kit's typical-only SRAM view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop on VDD, from the M9 pins
     - 1.85% (limit 2%)
     - signoff-3
   * - static drop on VSS, from the M9 pins
     - 1.14% (limit 2%)
     - signoff-3
   * - power on the workload at TT
     - 73.5 mW, of which 63.9 mW in the SRAMs (estimate)
     - signoff-3

Scan
----

The block has full scan on eight chains, one between each ``scan_in`` pin and the ``scan_out`` pin
of the same index. The chains are balanced by length and stitched by location, and the counts
below were taken from the routed netlist of run signoff-3 by the project's scan shift check.

.. list-table::
   :header-rows: 1

   * - chain
     - pins
     - scan flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 785, and the lockup latch
   * - 2, 4, 6
     - ``scan_in[k]``, ``scan_out[k]``
     - 785 each
   * - 1, 3, 5, 7
     - ``scan_in[k]``, ``scan_out[k]``
     - 786 each
   * - all
     -
     - 6,284

The project's scan shift simulation passed through all eight chains on this netlist. Chains 0, 2,
4 and 6 invert, because ``SDFHx1`` has only an inverted output.

One load takes 786 shift cycles, 7.86 us at 100 MHz. The reset synchronizer flops and the first
stage of each synchronizer are not on the chains.

In ``shift`` both ``scan_en`` and ``test_mode`` are 1, and ``rst_n`` and ``hresetn`` are held at 1.
``scan_en`` selects the scan input of every flop and opens the clock gates. ``test_mode`` takes the
synchronized resets straight from ``rst_n`` and ``hresetn``, bypassing the synchronizer stages. The
shift constraints define one clock of 10 ns (100 MHz) on both ``clk`` and ``hclk``, so the tester's
clock must reach both pins from one source. Chain 0 is the only one that passes between the two
trees. It goes from the ``hclk`` tree to the ``clk`` tree through the lockup latch
``scan_lockup_0_0``, a ``DLLx1`` clocked by ``hclk`` and open while ``hclk`` is low.

Hand-off views
--------------

``make handoff``, which ``make signoff`` calls, writes the views into ``build/handoff/`` from the
routed database. The views of release 1.0 were written by run release-1 from a clean checkout of
the release commit, on the layout of run signoff-3, which that run rebuilt unchanged, and were
read back in run views-readback.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
   * - ``henan_hist.gds``
     - the routed block with the cells merged. The kit ships no SRAM layout, so each SRAM is an
       empty cell that the chip's SRAM layout must replace
     -
   * - ``henan_hist.v``
     - netlist of the routed block, scan chains included
     -
   * - ``henan_hist.lef``
     - abstract with the outline, the pins and the obstructions on M1 to M9 as drawn, every
       reserved M7 track left free, which the project's abstract check confirms
     -
   * - ``henan_hist_SS.lib``
     - timing model, written in a session of its own corner and without a driving cell on the
       ports, so that the arcs do not count that cell's delay a second time at the top
     - SS, ``func``
   * - ``henan_hist_FF.lib``
     - timing model, written as above
     - FF, ``func``
   * - ``henan_hist_SS.spef``
     - parasitics of the routed block
     - SS
   * - ``henan_hist_FF.spef``
     - parasitics of the routed block, equal to those of SS because the flow extracts with one
       set of rules
     - FF
   * - ``henan_hist_func.sdc``
     - constraints that stand alone, with the port budgets resolved and no file read
     - ``func``
   * - ``henan_hist_shift.sdc``
     - constraints that stand alone, as above
     - ``shift``
   * - ``rules.rpt``
     - report of the manufacturability rules on the routed database
     -
   * - ``MANIFEST``
     - list of the views with their commit, the results of the hand-off checks and a checksum of
       each file
     -

The repository's Makefile builds every view from its own checkout. The SRAM has only a typical
timing view, so timing through the SRAMs is an estimate at SS and FF. No TT timing model is
written, and no model of mode ``shift``. With the ``shift`` constraints, OpenSTA holds ``scan_en``
at 1 and then disables the clock arc of every clock gate, so the registers behind the gates are not
timed in that mode at the top (10,443 endpoints without an arrival, run views-readback).

Software
--------

Register fields and outcomes are given in *Henan-HIST interface*. Software must keep to the
following.

Initialization:

#. Release ``hresetn`` and ``rst_n``, in either order.
#. Read STATUS until CORE_IN_RESET is 0. The core clears every bin after its reset (about 150 ns
   at 900 MHz), and commands written before then are refused.
#. Write CONFIG and BIN_COUNT if other values than the reset values (saturate, 1,024 bins) are
   wanted, and write 1 to the sticky STATUS bits to clear them.
#. Start the vector traffic.

Readout:

#. Write CTRL with only READOUT set. The intake stops, the in-flight vectors are counted, and
   BIN_COUNT/8 beats follow, the last with ``m_axis_tlast``. Every bin sent is cleared.
#. Read STATUS until BUSY is 0. DONE is then 1, and SATURATED and DROPPED show the command's
   events. Write 1 to clear them before the next command.
#. Start the next command only when BUSY reads 0, since a command written while another is
   outstanding is refused and sets REFUSED.

Configuration changes:

- A write to CONFIG or BIN_COUNT that changes SATURATE or BIN_COUNT from the value in use clears
  every bin when it is applied (128 cycles, intake stopped). Counts that are still wanted must be
  read out first. Writing the value in use clears nothing, but the intake still stops while the
  core drains and applies it (13 cycles of ``vec_ready`` low in the probe, with the intake busy).
- The change is applied after any command that is running, so a readout in progress keeps its
  settings. A command written just after a configuration write is not refused. It waits and runs
  with the new setting.
- A BIN_COUNT of 0, above 1,024 or not a multiple of 8 is refused, and REFUSED is set.

Resets and traffic:

- A core reset ends an outstanding command with ABORTED, loses the counts and clears BUSY. The
  block sends the register settings to the core again on its own.
- A fabric reset returns the registers to their reset values and sends them to the core. If the
  core was using other values, every bin is cleared, so software must write its settings again and
  treat the counts as lost.
- ``vec_ready`` stays low from the start of a command or configuration change until it has run,
  and during a READOUT for as long as ``m_axis_tready`` holds the stream. The receiver of the
  stream must therefore never wait on the sender of the vectors, or the two deadlock.

Release 1.1
-----------

Release 1.1 adds the kept readout: CTRL bit 2, KEEP, written together with READOUT, streams the
counts as a plain READOUT does and leaves them in the bins instead of clearing them
(*Henan-HIST interface*, Commands). Software that never sets bit 2 sees no change, and software
written for release 1.1 must not rely on KEEP with a block of release 1.0, which ignores the bit.

Readout with the counts kept:

#. Write CTRL = 0x6 (READOUT and KEEP). The beats, ``m_axis_tlast``, DONE and SATURATED are those
   of a plain READOUT.
#. Read STATUS until BUSY is 0, as for a plain READOUT. Each bin sent now holds the value sent,
   and vectors taken afterwards add to it. An overflow reported by this READOUT is not reported
   again by the next one.

The block was changed by an ECO on the routed database of release 1.0, and the ports, their pins,
the pin order and the outline are unchanged (sign-off's frozen check, run eco1-1). The abstract
has the same size and pins; only its obstructions follow the new wiring, and every reserved M7
track is still free. The port budgets and constraints are those of release 1.0. The clock
insertion delays moved by less than 1 ps:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 199.9 ps
     - 149.5 ps
     - 121.2 ps
   * - ``hclk``
     - 64.5 ps
     - 47.1 ps
     - 37.5 ps

The scan chains hold 786 or 787 flops each (6,295 in all), so a load takes 787 shift cycles. The
static IR drop (1.85% on VDD) and the power on the workload (73.7 mW, of which 63.9 mW is the
SRAMs' estimate) are as before, within 0.2 mW.

``make signoff`` writes the views of release 1.1 into ``build/eco1/handoff/`` with the same files,
checks and manifest as those of release 1.0 in ``build/handoff/``, which it still writes. The DSP
core's top should take all views of one release together.

Release 1.2
-----------

Release 1.2 is release 1.1 for a core clock of 1 GHz. It has the function, ports, registers and
software interface of release 1.1, and the DSP core takes it in place of release 1.1 without a
change to its floorplan: the outline (90.45 x 135.54 um), the ports, their pin shapes and order
and the M9 supply straps are those of release 1.1. Sign-off's frozen check compares the ports,
pins, pin order and outline with release 1.1's layout, and the project's abstract check compares
the grade's abstract with release 1.1's (size, every pin's shapes, the M9 straps of VDD and VSS).
Only the obstructions of the abstract differ, because cells and wires are placed and routed anew.
Every reserved M7 track is still free.

The block is closed at 1.000 ns at SS with the uncertainties and derates of release 1.0. The port
budgets keep their shares of the period, so the DSP core's side of each port grows:

.. list-table::
   :header-rows: 1

   * - ports
     - inputs must arrive within
     - outputs are valid after
   * - ``vec_*``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 400 ps (40% of 1,000 ps)
     - 600 ps, leaving 400 ps outside
   * - ``m_axis_*``
     - 450 ps (45%)
     - 550 ps, leaving 450 ps outside
   * - AHB-Lite and ``hresetn``, on ``hclk``
     - 1,375 ps (55% of 2,500 ps), unchanged
     - 1,125 ps, unchanged

At 900 MHz every path and port of the grade has more room than at 1 GHz, but the grade is signed
off at 1 GHz only.
The registers on ``clk`` port paths lie within 50 ps (5% of the period) of the mean arrival.
The grade's clock trees are built anew, so the insertion delays differ from release 1.1's by up to
6 ps, and the DSP core must balance its tree to the grade's figures (sign-off, run grade-signoff):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 206.2 ps
     - 154.8 ps
     - 126.3 ps
   * - ``hclk``
     - 63.9 ps
     - 46.7 ps
     - 37.2 ps

The grade has views of its own, which ``make signoff`` writes into ``build/1ghz/handoff/`` with
the same files and checks as release 1.0's: GDS, routed netlist with scan, SPEF, stand-alone
constraints of each mode at 1 GHz, abstract and Liberty at SS and FF. The DSP core's top should
take all views of one release together.

The grade draws more current through the same straps. Power on the workload at TT is 81.7 mW, of
which 70.9 mW is the SRAMs' estimate, against 73.7 mW for release 1.1, and leakage at TT is
1.045 mW. The block's own static drop from its M9 pins, with 3.333 mW for each SRAM, is 1.40% on
VDD and 1.27% on VSS, so the core's grid may take 0.60 and 0.73 points of the 2% on the two rails.
Below the pins the grade has M5 straps of 0.312 um under the VDD straps over each SRAM; the M8 and
M9 straps are those of release 1.1.

The scan chains are stitched anew by location, so the test patterns of release 1.1 do not apply
to the grade and must be generated again from its netlist. The grade has 8 chains of 786 or 787
flops (6,295 in all) with one lockup latch, as release 1.1, so a load still takes 787 shift cycles.

Release 1.3
-----------

Release 1.3 is the 1 GHz grade of release 1.2 with spare cells in its floorplan, for later fixes
in the metal and via layers alone. Nothing changes at the boundary: function, registers, ports,
pin shapes and order, outline and M9 supply straps are those of release 1.2 and so of release 1.1
(sign-off's frozen check and the abstract comparison with release 1.1's), and the DSP core takes
it in place of release 1.2. The port budgets, modes and reset sequence are those of release 1.2.

The block holds 54 islands of spare cells, each with two inverters, a buffer, two NAND2, two
NOR2, an XOR2, AOI21, OAI21, AOI22 and AO32 cells, two scan flops and a tie-low and a tie-high
cell, all RVT. Every logic cell lies within 15 um of an island (12.8 um at most). Logic spares
have their inputs on the island's tie-low cell and their outputs open. Spare flops have D tied
low and are clocked and in the scan chains: four of them, in the islands along the south edge near
the register slave, on ``hclk``, the other 104 on ``clk``. The hand-off folder of the grade holds
the spare table ``spares.tsv``, written from the routed layout, with each spare's name, type,
island, place and orientation, and for spare flops the clock, the clock pin's net and the place
in its chain. A later fix names its spares from that table.

The spare flops load the trees, which are built anew, so the mean insertion delays change by up
to 6 ps against release 1.2, and the DSP core must balance its tree to these figures (sign-off,
run spare-signoff):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 199.9 ps
     - 149.4 ps
     - 121.3 ps
   * - ``hclk``
     - 63.4 ps
     - 46.7 ps
     - 37.4 ps

Power on the workload at TT is 81.85 mW (release 1.2: 81.67 mW), of which the clock tree takes
2.515 mW, and leakage at TT is 1.046 mW. The block's own static drop from its M9 pins, with
3.333 mW for each SRAM, is 1.43% on VDD and 1.27% on VSS, so the core's grid may take 0.57 and
0.73 points of the 2% on the two rails.

The chains are stitched anew and hold the spare flops: 8 chains of 800 or 801 flops (6,403 in
all) with one lockup latch, so a load takes 801 shift cycles, and the test patterns of release
1.2 must be generated again from the grade's netlist. The grade's views are in
``build/1ghz/handoff/``, with the same files and checks as release 1.2's and the spare table.

Release 1.4
-----------

Release 1.4 is the 1 GHz part of release 1.3 with STATUS bit 7, CORE_RESET (*Henan-HIST
interface*, Registers and Resets), made in the metal and via layers of release 1.3's routed layout.
Every cell, place and fill cell of release 1.3 stays, and nothing changes at the boundary: ports,
pin shapes and order, outline, M9 supply straps, port budgets, modes, clock trees and insertion
delays are those of release 1.3 (sign-off's frozen check against release 1.3's routed DEF, and the
abstract compared with release 1.3's in size, pins and M9 shapes). The DSP core takes it in place
of release 1.3.

A driver clears CORE_RESET at start-up, once CORE_IN_RESET reads 0, by writing 0x80 to STATUS
(a word write, or a byte write at offset 0x0C). From then on the bit at 1 means that a core reset
has cleared the counts since the last clear, even one that ended between two reads. After every
power-up it reads 1. The 900 MHz part (releases 1.0 and 1.1)
and releases 1.2 and 1.3 read 0 in that bit, so a driver that serves both parts can take 0 as no
news and must not count on the bit there.

The change uses five logic spares and the ``hclk`` spare flop of island south2. The spare table
in ``build/1ghz_eco2/handoff/spares.tsv`` marks them ``used`` and gives, for every spare flop, the
latest and earliest rising clock arrival at its clock pin at SS and FF, for the team that makes the
next change. The hand-off folder holds the same files and checks as release 1.3's, written from the
changed layout. Scan shift is unchanged, but the capture responses of two flops change (the spare
flop and ``hrdata[7]``), so test patterns must be generated again from release 1.4's netlist.

Release 1.5
-----------

Release 1.5 is the compact derivative of the 1 GHz part for the smaller slot of the next camera
SoC. Its function, registers, ports, port budgets, modes, reset sequence and software interface
are exactly those of release 1.4, STATUS.CORE_RESET included, with ``clk`` at 1 GHz. It is placed
and routed anew in a smaller outline, so its footprint, pin positions and supply straps are its
own. It is not a drop-in: the DSP core's top takes its new abstract, and release 1.5 does not
replace releases 1.2 to 1.4 in their slot.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.5
     - releases 1.2 to 1.4
   * - outline
     - 83.268 x 124.74 um (10,386.9 um2)
     - 90.45 x 135.54 um (12,259.6 um2)
   * - core, inside a 1.08 um margin
     - 81.108 x 122.58 um
     - 88.29 x 133.38 um
   * - pins
     - 613 signal pins, positions in ``compact/pins.txt``
     - 613 signal pins, positions in ``grade/pins.txt``
   * - M9 VSS straps, centres
     - x = 1.232 + 6.144k um, 14 straps
     - x = 2.768 + 6.144k um, 15 straps
   * - M9 VDD straps, centres
     - x = 4.304 + 6.144k um, 13 straps
     - x = 5.840 + 6.144k um, 14 straps

Every pin keeps its edge, layer, shape and order along its edge: the 218 ``vec_*`` pins on M4 on
the west edge from y = 10.7 to 99.4 um, the 259 ``m_axis_*`` pins on M4 on the east edge from
y = 4.8 to 117.7 um, and the 136 others on M5 on the south edge from x = 0.7 to 82.5 um, with
``clk`` at x = 40.476 um, ``rst_n`` at 40.284 um and ``hclk`` at 31.260 um. Each bank's
``m_axis_tdata`` bits lie in its quarter of the core's height, bank 0 lowest, the quarters starting
at y = 1.08 + 30.645b um. Pins stand at least 0.192 um apart on the grade's track phase. The
straps are 0.544 um wide and span the core's height, with VDD and VSS alternating every 3.072 um.

The reserved M7 tracks keep their phase from the block's origin, x = 0.144 + 0.192m um (433 of
1,301 tracks at this width), and the DSP core must again place the block with its origin on the
core's 0.192 um M7 pattern. The derivative's own abstract check holds the abstract's size to the
layout, each pin to its edge and order, the readout bits to their quarters, the reserved tracks
free and the straps on the grid above (run compact-signoff).

The trees are built anew, and the DSP core must balance its tree to the derivative's mean insertion
delays (sign-off, run compact-signoff):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 203.4 ps
     - 151.6 ps
     - 122.5 ps
   * - ``hclk``
     - 70.1 ps
     - 50.7 ps
     - 40.0 ps

Power on the workload at TT is 81.75 mW, of which 70.9 mW is the SRAMs' estimate and 2.45 mW
the clock trees, and leakage at TT is 1.047 mW. The block's own static drop from its M9 pins, with
3.333 mW for each SRAM, is 1.21% on VDD and 1.27% on VSS, so the core's grid may take 0.79 and 0.73
points of the 2% on the two rails.

The hand-off folder ``build/compact/handoff/`` holds the same files and checks as release 1.4's:
GDS, routed netlist with scan, SS and FF parasitics, stand-alone constraints of both modes at
1 GHz, abstract, Liberty views at SS and FF written one corner to a session, the rules report and
the spare table with every spare flop's clock arrivals. The block holds 47 islands of spare cells
with the grade's mix (every logic cell within 12.8 um of an island, and every island within 15 um
of a logic cell); none is in use. The scan chains are stitched anew, 8 chains of 798 or 799 flops
(6,390 in all) with one lockup latch, so test patterns must be generated from release 1.5's netlist.

Release 1.6
-----------

Release 1.6 is release 1.5 with each SRAM clock gated by its own port's enable. It is a drop-in for
release 1.5's slot: its function, registers, ports, port budgets, modes, reset sequence and
software interface are those of releases 1.4 and 1.5, and its outline (83.268 x 124.74 um), pin
shapes, pin order (``compact/pins.txt``), M9 straps and reserved M7 tracks are release 1.5's. Sign-off
holds the ports, pins, pin order and outline to release 1.5's routed layout, and the part's
abstract check holds its pins and straps to the same plan. Cells and wires are placed and routed
anew.

The block draws less power with no traffic. At idle (both clocks running, resets released, the
start-up clear ended, no vector, bus transfer or readout) it draws 3.44 mW at TT from the cells'
and SRAMs' Liberty power, of which 1.03 mW is SRAM leakage, against 46.85 mW for release 1.5. At
work, sign-off's workload figure is 78.46 mW against 81.75 mW. Both figures of sign-off include
the 3.333 mW per SRAM that the IR analysis assumes (26.66 mW). The idle figure leaves it out, and
with it reads 30.10 mW. The 3.333 mW per SRAM is the IR analysis's assumption for the arrays, not
activity of the SRAM view, and the core's power budget should say which of the two figures it takes.
Leakage at TT is 1.046 mW.

The block's own static drop from its M9 pins, with 3.333 mW for each SRAM, is 0.99% on VDD and
1.22% on VSS, so the core's grid may take 1.01 and 0.78 points of the 2% on the two rails.

The trees are built anew. The SRAM clock gates sit beside the SRAMs, so the DSP core sees the same
two clock ports and must balance its tree to the new mean insertion delays (sign-off, run
lowpower-signoff):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 192.6 ps
     - 143.7 ps
     - 116.8 ps
   * - ``hclk``
     - 72.1 ps
     - 52.1 ps
     - 41.0 ps

The hand-off folder ``build/lowpower/handoff/`` holds release 1.5's files and checks (GDS, routed
netlist with scan, SS and FF parasitics, both modes' constraints, abstract, Liberty views at SS
and FF written one corner to a session, rules report, spare table with clock arrivals) and adds
the idle power report, the SRAM gates' report at SS and FF, and sign-off's workload power by class,
unit and SRAM port duty, each listed in its MANIFEST with its checksum. The block holds 47 islands
of spare cells with the grade's mix (every logic cell within 12.7 um of an island); none is in use.
The scan chains are stitched anew, 8 chains of 798 or 799 flops with one lockup latch, and with
``scan_en`` high every SRAM clock gate is open, so test patterns must be generated from release
1.6's netlist.

Release 1.7
-----------

Release 1.7 is release 1.6's design on sixteen 64-word register files, two for each SRAM, built as
a drop-in for release 1.4's slot in the 1 GHz part: its function, registers, ports, port budgets,
modes, reset sequence and software interface are release 1.4's, and its outline (90.45 x
135.54 um), pin shapes, pin order (``grade/pins.txt``), M9 straps at 8.912 um and reserved M7
tracks are release 1.4's. Sign-off holds the ports, pins, pin order and outline to release 1.4's
routed layout. Cells, files and wires are placed and routed anew.

At work, sign-off's workload figure is 107.63 mW at TT (development build of commit 76c95b8),
against its bar of 108.41 mW. It includes the 3.333 mW that the IR analysis assumes for each of
the sixteen files (53.33 mW), so the cells' and files' own power is 54.30 mW, against release
1.6's 51.8 mW and its bar of 55.09 mW. The core's power budget should say which of the two
figures it takes, since the assumed file power is not activity of the files' views and is twice
what two halves sharing one access stream can draw. At idle, with both clocks running, no
request and every file's clock gated off, the block draws 4.67 mW by the project's measurement
(``idle_power.txt`` of the hand-off), of which 2.06 mW is the files' leakage; with 16 x 3.333 mW
assumed for the files the figure would be 58.00 mW.

The block's own static drop from its M9 pins, with 3.333 mW for each file, is 1.68% on VDD and
1.28% on VSS, so the core's grid may take 0.32 and 0.72 points of the 2% on the two rails.

The trees are built anew. The DSP core sees the same two clock ports and must balance its tree to
the new mean arrivals at the port registers (sign-off's clock check, development build):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 203.7 ps
     - 152.5 ps
     - 124.5 ps
   * - ``hclk``
     - 65.3 ps
     - 47.7 ps
     - 37.9 ps

The 505 port registers of ``clk`` lie within 19.2 ps of their mean at SS. The block holds 60
islands of spare cells; none is in use. The scan chains are stitched anew, 8 chains of 803 flops
with one lockup latch, and with ``scan_en`` high all 32 file clock gates are open, so test
patterns must be generated from release 1.7's netlist. The hand-off folder
``build/rf64/handoff/`` holds the GDS, routed netlist, SS and FF parasitics, both modes'
constraints, the abstract, the SS and FF timing models, the rules report, the spare table with
each spare flop's clock arrival, the idle and workload power reports and the SRAM gates' reports
at SS, TT and FF, listed with their checksums in its MANIFEST.
