reset-crossing: reset indications split at one edge
====================================================

Each domain learns of the other's reset from a reset synchronizer of its own clock whose flops are
cleared asynchronously: ``u_cdc.core_reset_seen_n`` on ``hclk``, cleared by ``rst_n``, and
``u_cdc.fabric_reset_seen_n`` on ``clk``, cleared by the ``hclk`` register that samples
``hresetn``. Both fall at any time against the clock that reads them, and ``hist_cdc`` and
``hist_regs`` read them as plain data in several flops. In silicon each of those flops has its own
path delay, so at one edge some of them can take the new value and the others the old one. Two such
splits break the interface (*Henan-HIST interface*, Resets and Commands):

- a core reset just before an ``hclk`` edge clears ``outstanding`` while ``aborted`` still sees
  ``abort`` low, so a READOUT cut off by the reset ends with BUSY, DONE and ABORTED all at 0;
- a fabric reset just before the ``clk`` edge at which the core takes a message can set
  ``message_valid`` while the field registers keep the previous message, so the core runs an old
  CLEAR or READOUT that nobody wrote.

The repair (``eco/reset_crossing/rtl.patch``) gives each domain one flop,
``u_cdc.core_reset_sampled_n`` on ``hclk`` and ``u_cdc.fabric_reset_sampled_n`` on ``clk``, that
samples the raw term. All link, handshake and status logic reads only that flop.

Method
------

The testbench ``tb/reset_crossing_tb.sv`` holds two copies of ``henan_hist`` on the same inputs.
The shadow's raw term is forced to the checked copy's, delayed by 200 ps (``hclk`` side) or 300 ps
(``clk`` side) while a run is armed. ``rst_n`` falls 50 ps before an ``hclk`` edge. On the ``clk``
side the bench chooses the ``hclk`` edge at which ``hresetn`` is low so that the ``clk`` edge of the
message take or status launch comes 30 to 270 ps later (``hclk`` runs at 2.51 ns so that the phase
sweeps). At that one edge the shadow computes every next state with the old value. 10 ps after the
edge one named flop of the checked copy takes the shadow's value, so that flop sees the raw term late
and all others early. Only the checked copy's ports are then judged. The bench reports an error,
never a pass, if the two copies differ at their ports or in the listed flops before the edge, if
the raw term is not split across the edge, or if the shadow did not take the message or launch
the event on it.

Each run starts from power-up. The five scenarios are:

.. list-table::
   :header-rows: 1

   * - case, scenario
     - event at the split edge
     - checked after the reset
   * - A, readout cut
     - ``rst_n`` falls while a READOUT streams (8 beats taken)
     - ABORTED 1, BUSY 0
   * - A, command at reset
     - a CTRL write of READOUT ends on the edge
     - REFUSED alone, or ABORTED or DONE without REFUSED
   * - B, message after CLEAR
     - the core takes a CONFIG write equal to the reset configuration; the channel's last message
       was a CLEAR
     - DONE 0, then a READOUT returns the vectors sent before, no stream nobody wrote
   * - B, message after READOUT
     - as above, the last message a READOUT
     - as above
   * - B, event at reset
     - a DROPPED event is launched to the fabric; the launched bits hold a CLEAR's DONE
     - DONE 0, BUSY falls, a later DROPPED is reported

Case A runs each of ``none``, ``outstanding``, ``aborted``, ``refused``, ``resend_pending``,
``message_request`` and ``core_link_down`` late in both of its scenarios, and case B each of
``none``, ``message_valid``, ``message_ack``, the five message fields, ``events``,
``status_request``, ``status_bits`` and ``fabric_link_down`` in its three, 50 runs in all.

Results
-------

The runs used the RTL, patches and repair of commit 8c2c7b0. ``make reset-crossing-case`` runs
the bench on release 1.4's RTL without the repair. A hand run on release 1.1's RTL without the
repair (``build/reset_crossing/release_1.1_before``) gave the same verdicts. ``make reset-crossing`` runs it on release 1.1 and release 1.4 with the repair,
where every run reports ``no split`` and passes, so the "after" column is the same in every row.
STATUS is shown as read on release 1.4 (bit 7 is CORE_RESET).

.. list-table:: Case A, late flop
   :header-rows: 1

   * - late flop
     - readout cut, before
     - command at reset, before
     - both, after
   * - none
     - pass (c0)
     - pass, refused (a0)
     - pass (c0)
   * - ``outstanding``
     - split, pass (c0)
     - split, FAIL: refused and started (e0)
     - no split, pass (c0)
   * - ``aborted``
     - split, FAIL: ABORTED 0 (80)
     - no split, pass (a0)
     - no split, pass (c0)
   * - ``refused``
     - no split, pass (c0)
     - split, FAIL: neither refused nor started (80)
     - no split, pass (c0)
   * - ``resend_pending``
     - split, pass (c0)
     - split, pass (a0)
     - no split, pass (c0)
   * - ``message_request``
     - no split, pass (c0)
     - split, pass (a0)
     - no split, pass (c0)
   * - ``core_link_down``
     - split, pass (c0)
     - split, pass (a0)
     - no split, pass (c0)

.. list-table:: Case B, late flop
   :header-rows: 1

   * - late flop
     - message after CLEAR, before
     - message after READOUT, before
     - event at reset, before
     - all three, after
   * - none
     - pass
     - pass
     - pass
     - pass
   * - ``message_valid``
     - split, FAIL: DONE without a command, 233 bins wrong
     - split, FAIL: DONE without a command, 219 bins wrong, 128 beats nobody wrote
     - no split, pass
     - no split, pass
   * - ``message_ack``
     - split, pass
     - split, pass
     - no split, pass
     - no split, pass
   * - ``message_command``
     - split, pass
     - split, pass
     - no split, pass
     - no split, pass
   * - ``message_readout``
     - no split, pass
     - split, pass
     - no split, pass
     - no split, pass
   * - ``message_keep``, ``message_saturate``, ``message_bin_count``
     - no split, pass
     - no split, pass
     - no split, pass
     - no split, pass
   * - ``events``, ``status_request``, ``status_bits``
     - no split, pass
     - no split, pass
     - split, pass
     - no split, pass
   * - ``fabric_link_down``
     - split, pass
     - split, pass
     - split, pass
     - no split, pass

The failing lines of the run without the repair, and its summary:

.. code-block:: text

   case A readout cut            late aborted            split    STATUS 80  FAIL: ABORTED 0 for a READOUT that a core reset cut off
   case A command at reset       late outstanding        split    STATUS e0  FAIL: the CTRL write was both refused and started
   case A command at reset       late refused            split    STATUS 80  FAIL: the CTRL write was neither refused nor started
   case B message after CLEAR    late message_valid      split    STATUS 04  FAIL: DONE without a command written; the READOUT differs from the vectors sent in 233 bins
   case B message after READOUT  late message_valid      split    STATUS 04  FAIL: DONE without a command written; the READOUT differs from the vectors sent in 219 bins; 128 beats of a READOUT nobody wrote
   50 runs in 35.7 us
   CASE A FAIL: 3 of 14 runs
   CASE B FAIL: 2 of 36 runs
   CROSSING FAIL

Both repaired copies end with ``CASE A PASS: 14 runs``, ``CASE B PASS: 36 runs`` and
``CROSSING PASS``, release 1.1 after 37.4 us of simulated time and release 1.4 after 35.4 us. Each
simulation took under a second. From an empty build folder, ``make reset-crossing`` took 5.5 s
with both copies made, and ``make reset-crossing-case`` 4.3 s.

The status flops split harmlessly. The fabric's end of the link is down after the fabric reset, so
the split launch is never taken, and an event raised at a fabric reset may be lost. With the repair a CTRL write that ends
on the edge of a core reset is taken and then aborted (STATUS c0) instead of refused (a0). The
interface allows both.

Two variants of the bench were run once to see its own checks fail: without the force, every run
reported that the raw term was not split (and case B that the shadow took no message or launched
no event). With the shadow given an inverted lane mask, the 31 runs whose vectors are counted
reported that the shadow had left step. The other runs send no vector whose mask changes a port.

Not checked
-----------

- One late flop at a time. Two late flops together, and a message field split bit by bit, are not
  run.
- Other readers of the raw terms are not iterated: the ``request_*`` load enables through
  ``send``, the wait states, the STATUS read data, ``status_ack`` and ``fabric_done``,
  ``fabric_dropped`` and ``fabric_saturated`` through ``link_online``, and CORE_RESET on release 1.4.
  With the repair they read the sampled flop as well.
- On the repaired RTL every copy is empty by construction, because the sampling flop is the raw
  term's only reader. The run shows that the ports stay right with the reset seen one edge later.
  It says nothing about the sampling flop's own metastability, which is a matter of timing.
- The CONFIG written in case B equals the reset configuration, so that the counts are known
  whether the message is taken or dropped. The counts therefore cannot tell the two apart.
- The bench names internal registers and will not compile if they are renamed.
- Not run: the main testbench, the netlists, sign-off and CI.
