power-plan: release 1.5's power by class, by unit and SRAM port duty
====================================================================

This run is the measurement that *Henan-HIST plan*, section Release 1.6, asks for before any
change, taken on release 1.5 (commit 5c803ca's checkout, with the development build of run
release-1.5). It has two parts. The power breakdown (``make compact-power-breakdown``, which runs
``scripts/power_breakdown.py``) reads sign-off's per-instance power at TT on the workload, the
workload's activity as sign-off applies it, and the routed DEF and netlist. The DEF's sha256 begins
136fba19ab7bf0cf, as in run compact-signoff. The idle measurement (``make compact-idle-power``)
simulates the routed netlist at idle and reads its activity with the extracted parasitics at TT.

It passed every check: the report and the DEF name the same 115,417 instances with the same cells,
the name rules for clock cells find exactly the clock network traced from ``clk`` and ``hclk``,
every instance has a class and a unit, and the classes add to sign-off's figure. The bad-input case
in ``tests/cases/power_breakdown`` fails as it must:

.. code-block:: text

   power_breakdown: FAIL: no unit rule matches 1 instance with power, such as debug_probe (BUFx2_ASAP7_75t_R, 0.001 mW)

Power by class
--------------

The instance rows add to 55.090 mW. Sign-off's 81.75 mW is that sum plus 8 x 3.333 mW, so the
assumed SRAM power is added on top of the report and is not inside the macro rows. Each macro row
holds 5.380 mW of internal power, which is the Liberty's 1.345 pJ on each of the four clock-pin
edges per cycle at the measured toggle rate, with 0.129 mW of leakage and about 0.02 mW of
switching on its output nets.

.. list-table:: Power by class at TT on the workload (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock: tree buffers
     - 297
     - 0.687
     - 0.950
     - 0.001
     - 1.639
   * - clock: SRAM clock buffers
     - 8
     - 0.047
     - 0.198
     - 0.000
     - 0.245
   * - clock: clock gates
     - 65
     - 0.178
     - 0.385
     - 0.002
     - 0.565
   * - **clock**
     - 370
     - 0.912
     - 1.533
     - 0.004
     - 2.449
   * - **sequential** (6,409 flops, 1 lockup latch)
     - 6,410
     - 4.985
     - 0.849
     - 0.002
     - 5.836
   * - **combinational** (logic, ties, hold, port and spare buffers)
     - 17,934
     - 1.062
     - 1.515
     - 0.010
     - 2.587
   * - **macro** (eight SRAMs)
     - 8
     - 43.040
     - 0.147
     - 1.031
     - 44.217
   * - fill, tap and decap
     - 90,695
     - 0
     - 0
     - 0
     - 0
   * - **instances**
     - 115,417
     - 49.999
     - 4.043
     - 1.047
     - 55.090
   * - assumed SRAM power, 8 x 3.333 mW
     -
     -
     -
     -
     - 26.664
   * - **sign-off's power_mw**
     -
     -
     -
     -
     - 81.754

Power by unit
-------------

Synthesis kept hierarchy only in the names of registers, clock gates and macros. The 13,571 cells
without it (synthesis' ``_N_`` cells and the repair's ``rebuffer``, ``remap``, ``fanout`` and
``load_slew`` cells) draw 2.097 mW. Each goes to the unit owning most of the named cells and
output ports that its output cone reaches first (13,538 cells), else to the majority unit of its
drivers (33 cells). Hold and port buffers pass a cone on and the clock tree ends it. No cell was
left as top-level glue.

.. list-table:: Unit rules, first match wins
   :header-rows: 1

   * - name pattern
     - unit
     - instances
     - power (mW)
   * - ``^u_pipe_(\d)\.u_sram\.u_macro$``
     - update pipeline N, SRAM
     - 8
     - 44.217
   * - ``^u_pipe_(\d)\.``
     - update pipeline N
     - 1,176
     - 2.141
   * - ``^u_merge\.``, ``^u_alloc\.``, ``^u_intake\.``
     - merge, allocator, intake
     - 938, 1,765, 222
     - 1.449, 1.879, 0.435
   * - ``^u_readout\.``, ``^u_ctrl\.``, ``^u_regs\.``
     - readout, control, register slave
     - 2,129, 61, 82
     - 0.206, 0.074, 0.030
   * - ``^u_cdc\.``, ``^u_core_reset\.``
     - crossings
     - 89, 3
     - 0.073, 0.002
   * - ``^clkbuf_``, ``_clock_buffer$``
     - clock tree
     - 297, 8
     - 1.639, 0.245
   * - ``^hold\d+$``
     - hold buffers
     - 3,047
     - 0.350
   * - ``^spare_``
     - spares
     - 752
     - 0.112
   * - ``^(input|output)\d+$|_port_buffer\d*$``
     - port buffers
     - 573
     - 0.140
   * - ``^scan_lockup_``, ``^(FILLER|TAP|PHY_EDGE|DECAP)``
     - other
     - 1, 90,695
     - 0.000, 0.000
   * - ``^(_\d+_|(rebuffer|remap|fanout|load_slew)\d+)$``
     - by output cone, by drivers, glue
     - 13,538, 33, 0
     - 2.097, 0.000, 0.000

.. list-table:: Power by unit at TT on the workload (mW)
   :header-rows: 1

   * - unit
     - cells
     - logic
     - of which attributed
     - SRAM
     - total
   * - intake
     - 254
     - 0.436
     - 0.000
     -
     - 0.436
   * - merge
     - 3,258
     - 1.784
     - 0.335
     -
     - 1.784
   * - allocator
     - 4,530
     - 2.349
     - 0.469
     -
     - 2.349
   * - update pipelines 0 to 7, each
     - 626 to 741
     - 0.398 to 0.407
     - 0.130 to 0.138
     - 5.525 to 5.531
     - 5.924 to 5.937
   * - **update pipelines, sum**
     - 5,325
     - 3.212
     - 1.071
     - 44.217
     - 47.429
   * - readout
     - 5,853
     - 0.425
     - 0.218
     -
     - 0.425
   * - control
     - 294
     - 0.075
     - 0.001
     -
     - 0.075
   * - register slave
     - 235
     - 0.031
     - 0.001
     -
     - 0.031
   * - crossings
     - 287
     - 0.076
     - 0.000
     -
     - 0.076
   * - port buffers
     - 573
     - 0.140
     -
     -
     - 0.140
   * - clock tree
     - 305
     - 1.883
     -
     -
     - 1.883
   * - hold buffers
     - 3,047
     - 0.350
     -
     -
     - 0.350
   * - spares
     - 752
     - 0.112
     -
     -
     - 0.112
   * - other (lockup latch, fill, taps)
     - 90,704
     - 0.002
     - 0.002
     -
     - 0.002
   * - **total**
     - 115,417
     - 10.872
     - 2.097
     - 44.217
     - 55.090

The clock gates count in their own unit by name (four in each pipeline), and in the clock class
above.

SRAM port duty
--------------

Every ``rclk`` and ``wclk`` toggles 1.99996 G times per second, so each SRAM's clock pins take
5.380 mW whatever its ports do. The duty of each enable is read at the driver of the net on
``ren_in`` and ``wen_in`` and checked against the macro pin. It is the same on all eight SRAMs,
because the workload spreads evenly over the banks. The window is about 2,367 cycles of ``clk``
(the slowest net, a reset, taken as one toggle). The read ports are idle in 239 of them and the
write ports in 111, and the difference of 128 cycles is the start-up clear, which writes without
reading.

.. list-table:: SRAM port duty on the workload, clock-pin power (mW)
   :header-rows: 1

   * - SRAM
     - ``ren_in`` net
     - read enabled
     - ``wen_in`` net
     - write enabled
     - clock pins now
     - gated by own enable
     - saving
   * - u_pipe_0
     - ``_06907_``
     - 89.92%
     - ``_06906_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_1
     - ``_07119_``
     - 89.92%
     - ``_07118_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_2
     - ``_07225_``
     - 89.92%
     - ``_07224_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_3
     - ``_07428_``
     - 89.92%
     - ``_07427_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_4
     - ``_07534_``
     - 89.92%
     - ``_07533_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_5
     - ``_07737_``
     - 89.92%
     - ``_07736_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_6
     - ``_07844_``
     - 89.92%
     - ``_07843_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - u_pipe_7
     - ``_08047_``
     - 89.92%
     - ``_08046_``
     - 95.33%
     - 5.380
     - 4.983
     - 0.397
   * - **total**
     -
     -
     -
     -
     - 43.039
     - 39.865
     - 3.174

Registers behind the clock gates
--------------------------------

Tracing each flop's clock pin up through the tree's buffers shows 5,755 flops behind one of the 65
clock gates (5.076 mW) and 654 free-running (0.760 mW). Of the free-running flops, 94 are spare
flops, 105 are on ``hclk`` in the register slave and the crossings, and 455 are on ``clk`` (0.596
mW). An idle flop (the spare ``SDFHx1``, whose D is tied low) draws 1.22 uW on ``clk``, so the 455
draw nearly the same power whether they load or not. Most of them are control state with a reset
value (valid bits, forward selects, credits, pointers, the control sequencer and the configuration
copies), which the plan keeps ungated (design review, P-3). Two registers are datapath without a reset, qualified by a valid bit:

.. list-table:: Free-running datapath registers (mW)
   :header-rows: 1

   * - register
     - flops
     - power
     - busiest bit changes in
     - idle-cycle clock power
   * - ``u_alloc.head_select``
     - 64
     - 0.097
     - 33.2% of cycles
     - 0.052
   * - ``u_pipe_*.sweep_address`` (eight pipelines)
     - 56
     - 0.070
     - 10.8% of cycles
     - 0.061

The levers at work
------------------

The expected saving of each lever on sign-off's workload figure, from the tables above:

.. list-table::
   :header-rows: 1

   * - lever
     - expected saving at work
     - arithmetic
   * - SRAM clock gating on each port's own enable
     - about 3.0 mW, to about 78.7 mW
     - 8 x 2.690 mW x (1 - 0.8992) + 8 x 2.690 mW x (1 - 0.9533) = 3.174 mW, less 16 gates at the
       existing gates' mean of 8.70 uW (0.139 mW), gives 3.035 mW. 81.754 - 3.035 = 78.72 mW.
   * - register clock gating of datapath registers
     - under 0.09 mW, not supported
     - 0.052 + 0.061 = 0.113 mW at most, less nine gates at the existing gates' mean internal power
       of 2.74 uW (0.025 mW)
   * - the hold margin's buffers
     - 0.015 mW to at most 0.350 mW, not supported
     - 3,047 buffers draw 0.350 mW: 1,926 from the tree stage (0.288), 592 from global route
       (0.047) and 529 from the ECO stage (0.015). The ECO stage's buffers serve endpoints under
       the 10 ps margin (run compact-layout). The share of the earlier ones that the margin alone
       needs is not in these figures
   * - the clock tree's buffer sizes
     - under 0.17 mW, not supported
     - the clock buffers' internal power is 0.734 mW (tree 0.687, SRAM clock buffers 0.047). A
       buffer's internal power barely follows its size
       (BUFx4 1.86, BUFx12f 2.25, BUFx16f 2.36, BUFx8 3.26 uW each), and 267 larger buffers at the
       BUFx4's 1.86 uW would save 0.664 - 0.497 = 0.167 mW. The tree's switching power is the
       wire and the sink pins
   * - post-route recovery
     - under 0.01 mW from threshold voltage, downsizing not sized
     - standard-cell leakage is 0.015 mW in all, 0.010 mW of it on 3,107 SLVT cells. Logic outside
       the hold buffers draws 0.790 mW internal and 1.438 mW switching, of which downsizing can
       take only a part that these figures do not give

Only the SRAM clock gates are supported by the figures. The workload keeps both ports enabled
through its stream, so their saving at work comes from the cycles outside it that sign-off's
window contains, such as the reset and the start-up clear. The other four levers together stay
under about 0.6 mW apart from downsizing (0.09 + 0.350 + 0.167 + 0.010), and should be taken for
area, setup or idle power, not for the workload figure. The free-running ``clk`` flops (0.596 mW), the clock tree (1.883 mW) and the
65 existing gates keep drawing power with no traffic, which bears on the idle bound rather than on
the workload.

Idle power
----------

The idle measurement fails on release 1.5, as the plan expects. With both clocks at speed, both
resets released, the start-up clear ended (STATUS read over the bus before the window) and no
traffic, the 2 us window holds 4,000 edges of ``clk``, 1,600 of ``hclk`` and 4,000 on each of the
16 SRAM clock pins.

.. code-block:: text

   group           internal switching   leakage     total (mW)
   sequential         1.259     0.000     0.002     1.261
   combinational      0.000     0.000     0.012     0.012
   clock              0.629     0.875     0.004     1.508
   macro             43.040     0.000     1.031    44.071
   total             44.928     0.875     1.050    46.852
   idle power: 46.852 mW (73.516 mW with the 8 x 3.333 mW assumed for the SRAMs)
   IDLE FAIL: 46.852 mW against 5.0 mW

Without the SRAM clock pins, 3.81 mW is left: the tree and the gates' clock pins, the free-running
flops and the leakage. The measurement took 1 min 54 s. A four-state run of the same window gave
the same toggle counts and 46.794 mW, the difference being the levels that leakage is read at.

Not checked or not added up
---------------------------

Everything added up and every instance was assigned.
The gated figures assume each clock pin toggles only in its port's enabled cycles and leave out
the change in the SRAM clock buffers' own power. The gate cost uses the existing gates' mean,
whose load differs from an SRAM gate's. The macro rows hold the clock-pin energy alone, within
0.001 mW, so the Liberty's energy on the other SRAM input pins is not in sign-off's figure. The
power log has 30 warnings, all STA-1212 on output-port timing groups in the kit's Liberty, and its
``PINS 98121`` line was read but not interpreted. The
window length is an estimate from toggle rates. The free-running registers were sorted into
control and datapath by reading the RTL, not by the script.
