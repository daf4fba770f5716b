Henan-HIST interface
====================

Henan-HIST counts bin indices into 1,024 histogram bins. Each core clock cycle it can take one
vector of ``LANES`` lanes (8 in this build), each lane a 10-bit bin index and a 16-bit weight. The
weight of every active lane is added to the count of its bin. Counts are read out as a 256-bit
AXI4-Stream, and either cleared as they are read or, from release 1.1, kept. Software controls the unit through an AHB-Lite register
slave on the fabric clock.

This document states what is seen at the ports and in the registers. It is the reference for the
testbench and its model. It describes release 1.1. Release 1.0 differs only in CTRL bit 2 (KEEP),
as Revisions at the end states.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``vec_valid``
     - in
     - 1
     - ``clk``
     - a vector is offered
   * - ``vec_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the offered vector
   * - ``vec_index``
     - in
     - LANES*10
     - ``clk``
     - bin index of lane j in bits [10j+9:10j]
   * - ``vec_weight``
     - in
     - LANES*16
     - ``clk``
     - unsigned weight of lane j in bits [16j+15:16j]
   * - ``vec_mask``
     - in
     - LANES
     - ``clk``
     - lane j is active when bit j is 1
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - eight 32-bit counts of one readout beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - the receiver takes the beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a readout
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - ``hclk``
     - AHB-Lite slave (``haddr`` 32, ``htrans`` 2, ``hsize`` 3, ``hburst`` 3, ``hprot`` 4,
       ``hwdata`` and ``hrdata`` 32, ``hwrite``, ``hmastlock``, ``hready``, ``hreadyout``,
       ``hresp``)
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - scan chain inputs and outputs

Every functional input is captured by a register and every functional output comes from a
register, except that ``vec_ready`` and ``m_axis_tvalid`` are forced low as soon as ``rst_n`` is
asserted, without waiting for a clock edge. ``hburst``, ``hprot`` and ``hmastlock`` are not used.
``hresp`` is always 0 (OKAY). In functional mode ``scan_en`` and ``test_mode`` must be 0, and
``scan_out`` is undefined.

Vector intake
-------------

A vector is taken on a rising edge of ``clk`` where ``vec_valid`` and ``vec_ready`` are both 1.
Lane j adds its weight to bin ``vec_index[10j+9:10j]`` when ``vec_mask[j]`` is 1. A lane whose mask
bit is 0 has no effect, whatever its index and weight. An active lane whose index is at or above
BIN_COUNT is dropped and sets STATUS.DROPPED. Lanes of one vector that name the same bin add the
sum of their weights, exactly as if they had been sent in separate vectors. A weight of 0 changes
no count.

``vec_ready`` is a register. It is low while the core is in reset, during the clear of all bins that
follows a core reset (about 130 cycles), while a command or a configuration change is carried out,
and for at most ceil(n/2) - 1 cycles per vector that sends n > 2 distinct bins to one bank (a
bank is ``index[1:0]``), alone or in a run of such vectors. It is otherwise high, so a stream of
vectors in which no bank receives more than two distinct bins is taken at one vector per cycle
without ``vec_ready`` falling. ``vec_ready`` may fall while ``vec_valid`` is low. The sender may
change or withdraw an offered vector at any time.

Every vector taken is counted exactly once. The order in which vectors are counted is not visible,
because addition is the only operation.

Counts
------

Each bin holds a 32-bit count. CONFIG.SATURATE selects the overflow rule for every addition:

.. list-table::
   :header-rows: 1

   * - SATURATE
     - count after adding w to c
   * - 1 (reset)
     - min(c + w, 2^32 - 1)
   * - 0
     - (c + w) mod 2^32

The unit keeps every count as two partial counts inside, and the rule applies to their total, so
the results above hold for any traffic. STATUS.SATURATED is set when a count overflows 32 bits
under either rule. The overflow is found either at an addition or when the bin is read out, so for
some traffic it is set only by the READOUT, no later than its DONE. An overflow that only a READOUT
would find is not reported if the bin is cleared first. SATURATED is never set while no count has
overflowed. Because of the partial counts, a change of SATURATE or of BIN_COUNT clears every bin
(see Configuration).

A kept READOUT (CTRL.KEEP) leaves each bin that it sends holding exactly the value sent, saturated
or wrapped by the rule in use, as one partial count with the other at 0. An overflow that the kept
READOUT reported is therefore not reported again by a later READOUT, and later additions count on
from the value sent.

Readout stream
--------------

A READOUT command sends BIN_COUNT/8 beats. Beat k carries bins 8k to 8k+7, bin 8k+j in
``m_axis_tdata[32j+31:32j]``, and the last beat has ``m_axis_tlast`` at 1. A plain READOUT clears
every bin that it sends to 0. A kept READOUT sends the same beats, sums, ``m_axis_tlast``,
SATURATED and DONE, and leaves every bin that it sends holding the value sent (see Counts). Bins at
or above BIN_COUNT are neither sent nor changed. Every configuration change clears all bins, so
they hold 0 anyway.

The stream follows AXI4-Stream. A beat is transferred on a rising edge of ``clk`` with
``m_axis_tvalid`` and ``m_axis_tready`` both 1. Once offered, a beat and its ``m_axis_tlast`` stay
unchanged until taken. With ``m_axis_tready`` held at 1 the beats follow at one per cycle, so a
1,024-bin readout takes 128 cycles plus a few cycles of latency. ``m_axis_tready`` may be low for any
length of time, and no beat is lost or repeated. ``m_axis_tvalid`` is 0 outside a READOUT.

The counts are those of every vector taken before the READOUT started. The intake is stopped
(``vec_ready`` low) from before the first beat is offered until after the last beat is taken, so a
vector taken before the first beat is in the readout, and a vector taken after the last beat is
counted for the next one.

Each increment's SRAM read is issued no more than 8 core cycles after its vector is taken, and its
write 2 cycles later, when no bank received more than two distinct bins in that vector or in a
vector still held ahead of it. At the ports this bounds the drain before a command to 10 core
cycles after the last vector taken, so a READOUT that stops such traffic offers its first beat at
most 10 core cycles later than it would with the pipeline empty.

Registers
---------

The slave decodes ``haddr[3:2]``. The upper address bits are left to the interconnect.

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CONFIG
     - [0] SATURATE
     - RW
     - 1
     - 1 saturate, 0 wrap
   * - 0x04
     - BIN_COUNT
     - [10:0]
     - RW
     - 1024
     - bins in use; a multiple of 8 from 8 to 1,024
   * - 0x08
     - CTRL
     - [0] CLEAR, [1] READOUT, [2] KEEP
     - W, reads 0
     - 0
     - write 1 to start a command; KEEP with READOUT keeps the counts
   * - 0x0C
     - STATUS
     - see below
     - RO and W1C
     - see below
     - state and sticky events

Unused bits read as 0 and ignore writes, except in BIN_COUNT (see Configuration).

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - access
     - meaning
   * - 0
     - BUSY
     - RO
     - a configuration or command message is on its way to the core, or a command is outstanding,
       or the core is applying a configuration or running a command; reads 0 while CORE_IN_RESET
       reads 1
   * - 1
     - CORE_IN_RESET
     - RO
     - the core is in reset or in the clear of all bins that follows its reset; follows the core
       alone, so a fabric reset does not change it
   * - 2
     - DONE
     - W1C
     - a command has completed
   * - 3
     - DROPPED
     - W1C
     - an active lane had an index at or above BIN_COUNT
   * - 4
     - SATURATED
     - W1C
     - an addition overflowed 32 bits
   * - 5
     - REFUSED
     - W1C
     - a command or a BIN_COUNT value was refused
   * - 6
     - ABORTED
     - W1C
     - a core reset ended an outstanding command
   * - 7
     - CORE_RESET
     - W1C
     - CORE_IN_RESET has read 1 since the bit was last cleared, so the counts may have been lost
       to a core reset; set in every ``hclk`` cycle in which CORE_IN_RESET reads 1. 1 GHz part from
       release 1.4 only, reads 0 on the other parts and releases

The sticky bits are cleared by ``hresetn``. A write of 1 clears a sticky bit, but an event that
arrives in the same cycle as that write leaves the bit set. For CORE_RESET the event is every cycle
in which CORE_IN_RESET reads 1, so a write of 1 clears it only once the core is out of reset and
its clear of all bins has ended.

AHB-Lite transfers
------------------

A transfer starts when ``hsel``, ``htrans[1]`` and ``hready`` are 1 on a rising edge of ``hclk``.
Reads have exactly one wait state: in the first cycle of the data phase ``hreadyout`` is 0, and in
the second it is 1 and ``hrdata`` holds the register. Writes take ``hwdata`` in the data phase and
have no wait state unless the message channel to the core is busy (see Configuration). ``hrdata``
is 0 outside a read's last data cycle. Writes of a byte or a halfword (``hsize`` 0 or 1) change
only the byte lanes that ``haddr[1:0]`` and ``hsize`` select, little-endian; ``hsize`` above 2 is
taken as a word. A read returns the register as it stands after every earlier write has taken
effect in the fabric domain.

Configuration
-------------

CONFIG and BIN_COUNT take their new value in the fabric domain at the end of the write. A
BIN_COUNT write is checked as the whole 32-bit word after byte-lane merging. A value that is 0,
above 1,024 or not a multiple of 8 is refused, so a write with any of bits [31:11] set is refused
too (0x00010400 included). The register then keeps its value, and REFUSED is set.

Every accepted write to CONFIG or BIN_COUNT, and every command, becomes a message on one ordered
channel to the core. A message holds the channel until the core has taken it and the channel's
four-phase handshake has returned to idle. A write to CONFIG, BIN_COUNT or CTRL that arrives while
the channel is held gets wait states until it is free. The core takes every message within a few
cycles of both clocks, whatever the readout stream and the intake are doing, so a write always
ends in bounded time.

The core holds a taken configuration as pending, a later one replacing an earlier one, and applies
it at the next point where no command is running: it stops the intake, waits until every vector
taken has been counted, and installs the new values. If SATURATE or BIN_COUNT differs from the
value in use, it then clears every bin (128 cycles) before it takes vectors or starts a command. A
configuration taken before a command is therefore always applied before that command runs, and
every vector and every readout sees one setting. A readout uses the values applied when it started,
and a configuration written during it is applied after it.

Commands
--------

A write to CTRL with exactly one of CLEAR and READOUT set starts that command. The command is
refused, with REFUSED set and nothing started, when:

- both bits are 1;
- STATUS.CORE_IN_RESET is 1;
- an earlier command is still outstanding, that is, it was written and its DONE (or ABORTED) has
  not yet been set, or the core is still running a command.

A command written behind a configuration message is not refused, and this includes the
configuration that the fabric sends by itself after a reset. The command waits in wait states for
the channel and then runs after that configuration.

While a command is outstanding BUSY reads 1. The core stops the intake, waits until every vector
taken has been counted, and runs the command:

- CLEAR sets all 1,024 bins to 0 (128 cycles).
- READOUT sends BIN_COUNT/8 beats as described under Readout stream, and clears the bins sent, or
  keeps them when KEEP was 1 in the same CTRL write.

KEEP is read only with READOUT. A CTRL write of CLEAR with KEEP runs a CLEAR, and a write of KEEP
alone starts nothing, as a write of 0 does. The refusal rules above read only CLEAR and READOUT,
so a write of all three bits is refused as CLEAR with READOUT is. A refused kept READOUT leaves no
KEEP behind for a later command.

When the command has ended (for READOUT, when its last beat has been taken), DONE is set, and any
SATURATED or DROPPED events of the command are set no later than DONE. BUSY falls only after DONE
and those bits are set, so a STATUS read with BUSY at 0 already shows the command's results.
Software starts the next command when BUSY reads 0.

Resets
------

The two domains have their own resets, and each may be asserted alone, at any time and for any
length (one cycle of either clock or less included). ``rst_n`` acts asynchronously. ``hresetn``
acts at each rising edge of ``hclk`` at which it is low, in both domains, so a pulse that holds no
such edge is ignored by the whole block.

A core reset (``rst_n`` low) forces ``vec_ready`` and ``m_axis_tvalid`` low at once and discards
every vector in flight and any readout in progress. After ``rst_n`` rises, the core clears all bins
(CORE_IN_RESET reads 1 during this) and then raises ``vec_ready``. The fabric's status and link
logic reads the core reset from one flop on ``hclk``, which takes its start at the first or the
second rising edge after ``rst_n`` falls, since the fall comes at any time against ``hclk``. From
the next edge, the second or the third after the fall, CORE_IN_RESET reads 1, and an outstanding
command ends with ABORTED set and BUSY cleared. As soon as the channel has restarted, early in the
clear of all bins, the fabric sends the current CONFIG and BIN_COUNT again. The core installs them
when the clear ends, so it always uses the register values, from its first vector on, unless a
fabric reset comes during the clear. The core then applies the reset configuration as after a
fabric reset alone. Commands are refused while CORE_IN_RESET reads 1.

A fabric reset (``hresetn`` low) returns the registers and sticky bits to their reset values. The
core goes on with its traffic and with any command in progress. BUSY reads 1 while it runs, and its
DONE is reported if it ends after the fabric has left reset. After the fabric leaves reset the
channel restarts, and the fabric then sends its reset configuration to the core, which applies it
as above (and clears the bins if it differs from the values in use). BUSY reads 1 until that
configuration has been taken. A transfer in the first ``hclk`` cycle after ``hresetn`` rises is
taken normally. A write to CTRL in that time gets wait states until the reset configuration has
been taken and then runs behind it. A write to CONFIG or BIN_COUNT changes the register, and the
configuration that is sent carries the new value.

CORE_RESET (1 GHz part, release 1.4) tells software that a core reset has cleared the counts since
it last looked, also one that began and ended between two reads of STATUS, which CORE_IN_RESET
alone can miss. Its value after each reset is:

.. list-table::
   :header-rows: 1

   * - reset
     - CORE_RESET
   * - power-up, or a core reset that overlaps a fabric reset, in either order of release
     - 0 from the first rising edge of ``hclk`` at which ``hresetn`` is low, then 1 from the first
       edge after ``hresetn`` rises: the core's channel start after its reset waits for the fabric, so
       CORE_IN_RESET reads 1 after ``hresetn`` rises until the channel is up, even where the core's
       clear of all bins ended while ``hresetn`` was low
   * - core reset alone, of any length
     - set at the first or second rising edge of ``hclk`` after ``rst_n`` falls, and 1 until a write
       of 1 after the clear of all bins has ended
   * - fabric reset alone
     - 0 from the first rising edge of ``hclk`` at which ``hresetn`` is low, and 0 through the channel
       restart that follows, because CORE_IN_RESET follows the core alone

CORE_RESET takes the core reset straight from the synchronizer on ``hclk``, not from the flop behind
it, so it is set no later than the edge from which CORE_IN_RESET reads 1. The synchronizer stays
cleared for at least two ``hclk`` edges, so no core reset is missed.

Status events that the core raised before ``hresetn`` fell, or within a few core cycles after it,
can meet the reset in the crossing. Each of them is either reported after the fabric leaves reset
or lost. Every later event is reported.

No message is lost, taken twice or created by a reset of either domain: a message that the core
had not taken when a reset began is dropped whole, and the configuration is sent again as stated.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the same bin in two or more lanes of a vector
     - one addition of the sum of their weights (saturation applies to the total)
   * - the same bin in back-to-back vectors
     - both additions are counted; the order is free
   * - masked lane with the same index as an active lane
     - no effect
   * - READOUT or CLEAR against traffic
     - vectors taken before the intake stops are included, later ones are not (Readout stream)
   * - configuration write against traffic
     - intake stops, counts so far are kept under the old setting and then cleared if the setting
       changed
   * - configuration write during a READOUT
     - applied after the READOUT; the READOUT is unchanged
   * - command while BUSY because of a command
     - refused, REFUSED set
   * - command right after a configuration write
     - wait states, then runs after the configuration
   * - command in the first cycles after ``hresetn`` rises
     - wait states, then runs after the reset configuration
   * - CTRL = 0x3 or 0x7
     - refused, REFUSED set
   * - CTRL = 0x0 or 0x4 (KEEP alone)
     - nothing
   * - CTRL = 0x5 (CLEAR with KEEP)
     - CLEAR
   * - CTRL = 0x6 (READOUT with KEEP)
     - kept READOUT
   * - kept READOUT under back-pressure
     - as a plain READOUT; every bin sent is kept, whatever ``m_axis_tready`` does
   * - kept READOUT right after a configuration write that changes the setting
     - the configuration's clear of all bins ends first, then the kept READOUT sends zeros and
       keeps them
   * - configuration write during a kept READOUT
     - applied after it; a changed setting then clears every bin, the kept counts included
   * - vectors after a kept READOUT
     - added to the kept counts; a plain READOUT then sends the totals and clears them
   * - BIN_COUNT of 0, above 1,024, or not a multiple of 8
     - refused, register unchanged, REFUSED set
   * - W1C write to a sticky bit as its event arrives
     - the bit stays 1
   * - W1C write to CORE_RESET while CORE_IN_RESET reads 1
     - the bit stays 1
   * - ``rst_n`` pulse shorter than an ``hclk`` cycle between two STATUS reads
     - CORE_RESET reads 1 at the second read, or at the third where the second read's data is loaded
       at the first or second ``hclk`` edge after ``rst_n`` falls (1 GHz part, release 1.4)
   * - STATUS read whose data is loaded at the first or second ``hclk`` edge after ``rst_n`` falls
     - CORE_IN_RESET and CORE_RESET can each still read 0, because CORE_RESET is set at the first or
       second edge and CORE_IN_RESET reads 1 from the second or third; every read loaded from the
       third edge on shows both at 1
   * - STATUS read as a command ends
     - BUSY at 0 implies that DONE and the command's SATURATED and DROPPED are visible
   * - core reset during a command, a kept READOUT included
     - ABORTED set, BUSY cleared, the stream stops at once, and the clear that follows the reset
       sets every bin to 0
   * - core reset as a command ends
     - ABORTED, DONE or both; DONE means that the command completed (for READOUT, that its last
       beat was taken)
   * - fabric reset during a command
     - the command completes in the core; BUSY reads 1 until it does

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - change
   * - 1.0
     - first release; CTRL bit 2 is ignored, so a write with it set acts as the same write without
       it (0x6 is a plain READOUT, 0x7 is refused, 0x4 does nothing)
   * - 1.1
     - CTRL bit 2 KEEP: a READOUT with KEEP keeps the counts it sends (Counts, Readout stream,
       Commands); no other register, port or timing changes
   * - 1.2, 1.3
     - the 1 GHz part of release 1.1, without and with spare cells; the interface is that of 1.1
       with ``clk`` at 1 GHz
   * - 1.4
     - 1 GHz part only: STATUS bit 7 CORE_RESET (Registers, Resets); no other register, port or
       timing changes. STATUS bit 7 reads 0 on releases 1.0 to 1.3, and on the 900 MHz part
   * - 1.5
     - the compact part, a new footprint for a smaller slot, with exactly the function, registers,
       ports and timing of 1.4 (``clk`` at 1 GHz); only the outline, pin positions and supply
       straps change (*Henan-HIST integration notes*, section Release 1.5)
   * - 1.6
     - the compact part with each SRAM clock gated by its own port's enable, with exactly the
       function, registers, ports, timing, footprint, pins and supply straps of 1.5; only power
       changes (*Henan-HIST integration notes*, section Release 1.6)
   * - 1.7
     - release 1.6's design on sixteen 64-word register files, two for each SRAM, in the slot of
       the 1 GHz part, with exactly the function, registers, ports and timing of 1.4 and its
       outline, pins and supply straps; only power and the layout inside change (*Henan-HIST
       integration notes*, section Release 1.7)
