rf64-signoff: releases 1.4 and 1.6 against release 1.7
======================================================

The release 1.7 column comes from the development build of commit 76c95b8, the layout of run 6 of
run rf64-layout (the files' M5 straps with vias 0.75 um apart and stacked files 28.08 um apart,
routed DEF sha256 9bca74756a0b87c4...). ``make rf64-signoff SIGNOFF_ARGS=--record`` ran the
project's own scripts on that layout (idle power, SRAM gates at SS, TT and FF, skew, port registers
by name, unit areas by region, rules, scan shift, reset simulation, spares, floorplan, both abstract
checks, the RTL and netlist proofs with their bad copies) and then sign-off, which gave
``SIGNOFF PASS`` with 29 checks passed. With ``--record`` sign-off's record check is not applicable,
and the run wrote release 1.7's rows into ``runs/signoff.csv`` in place of the development rows of
the earlier layout. The workload power by class, unit and half is the part's ``handoff-power`` step
(``build/rf64/handoff/workload_power.rst``), and the router's figures are from
``build/rf64/pnr/8_grt.log`` and its routing logs.

Release 1.6 is unchanged (DEF sha256 947a46ed...), so its column is copied from runs
lowpower-signoff and release-1.6. The release 1.4 column is taken from runs eco2-signoff and
release-1.4 and from the release 1.4 column of run compact-signoff, which judged the same released
layout rebuilt in run release-1.5. Its idle figure is the measurement that ``make rf64-signoff``
makes on release 1.4's routed layout (``build/rf64/checks/idle_before.log``), where it must fail,
and its instance power is sign-off's ``power_mw`` less the 8 x 3.333 mW that its limits add. For
this record the released DEFs of releases 1.4 and 1.6 in the build folder (checksums as released)
were also measured directly: the clock gates of release 1.4 by master name, and the density of both
by region with ``scripts/unit_areas.py --rows``. Release 1.4's workload power by class, unit and
port duty is ``scripts/power_breakdown.py`` run on the release build's sign-off of that layout
(released DEF sha256 d51e47f7...), without the stage DEFs, which the metal-only change does not
have. The script refuses negative power, and one cell (``_31408_``, AND3x1) carries -1.8e-14 W of
internal power in sign-off's instance table, so that value was taken as 0. No figure shown
changes by it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.4 (the slot)
     - release 1.6 (the power)
     - release 1.7
   * - idle power at TT (project's measurement), without and with the assumed SRAM power
     - 46.909 mW, 73.573 mW with 8 x 3.333 mW: fails the 5 mW bound
     - 3.440 mW, 30.104 mW with 8 x 3.333 mW: passes
     - 4.672 mW, 58.000 mW with 16 x 3.333 mW: passes
   * - idle power by group: sequential, combinational, clock, macro
     - 1.281, 0.011, 1.545, 44.071 mW
     - 1.260, 0.012, 1.137, 1.031 mW
     - 1.305, 0.011, 1.293, 2.062 mW
   * - SRAM clock-pin toggles in the 2 us idle window
     - 64,000 (16 pins)
     - 0 (16 pins)
     - 0 (32 pins)
   * - workload power at TT, sign-off's ``power_mw`` (bar 81.75 mW for 1.6, 108.41 mW for 1.7)
     - 81.849 mW
     - 78.464 mW
     - 107.631 mW
   * - workload instance power, without the assumed SRAM power (bar 55.09 mW for 1.6, 55.08 mW for 1.7)
     - 55.185 mW (81.849 less 26.664)
     - 51.80 mW
     - 54.303 mW (107.631 less 53.328)
   * - workload by class, instances: clock, sequential, combinational, macro
     - 2.515, 5.866, 2.597, 44.207 mW
     - 2.29, 5.84, 2.62, 41.04 mW
     - 2.510, 5.850, 3.732, 42.210 mW
   * - workload: internal, switching, leakage
     - 50.045, 4.094, 1.046 mW
     - 46.72, 4.04, 1.05 mW
     - 47.249, 4.978, 2.076 mW
   * - workload by unit: pipelines (logic, SRAM), allocator, merge, intake, readout
     - 3.261 and 44.207, 2.354, 1.805, 0.428, 0.431 mW
     - 3.44 and 41.04, 2.34, 1.79, 0.43, 0.43 mW
     - 4.360 and 42.210, 2.368, 1.757, 0.435, 0.521 mW
   * - workload by unit: clock tree, hold buffers, ports, spares, control, slave, crossings
     - 1.922 (0.245 of it the buffers beside the SRAMs), 0.328, 0.138, 0.129, 0.075, 0.030, 0.076 mW
     - 1.52, 0.38, 0.14, 0.11, 0.07, 0.03, 0.08 mW
     - 1.699, 0.456, 0.170, 0.143, 0.074, 0.031, 0.076 mW
   * - SRAM port duty on the workload, read and write
     - 89.92%, 95.33% (each SRAM)
     - 89.92%, 95.33% (each SRAM)
     - low halves 44.81%, 47.52%; high halves 45.11%, 47.81% (means over 8 files)
   * - SRAM clock-pin power on the workload, by half
     - 43.039 mW, pins free-running (5.380 mW per SRAM)
     - 
     - low 19.869 mW, high 19.996 mW
   * - clock gates (of them on SRAM clock pins), flops behind a gate, free-running flops
     - 65 (none), 5,755, 667
     - 81 (16), 5,755, 654
     - 97 (32), 5,755, 688
   * - synthesized cells, placed cells (logic without taps and fill)
     - 18,533 (the copy, for the proofs), 24,824
     - 18,573, 24,544
     - 19,135, 26,272
   * - hold buffers (tree, global route, ECO stage)
     - 2,927 (1,696, 702, 529)
     - 3,008 (1,953, 535, 520)
     - 3,694 (2,412, 624, 658)
   * - SLVT share, placed
     - 2.7%
     - 3.0%
     - 2.2%
   * - utilization, start (floorplan check) and placed (sign-off)
     - 52.2%, 54.4%
     - 61.67%, 64.1%
     - 65.80%, 68.4%
   * - density by region on rows at placement (at most 70%)
     - not measured
     - not measured
     - 51.6% (north band) to 64.2% (bank channels 1 and 2); central channel 64.0%
   * - density by region on rows, routed
     - 29.0% (north band) to 68.7% (lower east strip)
     - 63.9% (north band) to 74.0% (lower east strip)
     - 57.4% (north band) to 70.2% (bank channel 1); central channel 69.1%
   * - signal wire length, vias
     - 154,409 um, 237,785
     - 153,888 um, 236,333
     - 188,246 um, 257,215
   * - global-route overflow, router violations (sign-off)
     - 0, 0
     - 0, 0
     - 0 (2 tracks after the third extra iteration), 0
   * - setup at SS, func and shift (register paths)
     - +104.3 ps, +4,824.1 ps
     - +86.4 ps, +4,794.6 ps
     - +92.6 ps, +4,782.2 ps
   * - setup at FF, func and shift
     - +311.6 ps, +4,876 ps
     - not measured
     - +303.1 ps, +4,855.1 ps
   * - hold at SS, func and shift
     - +34.7 ps, +34.7 ps
     - not measured
     - +33.8 ps, +32.6 ps
   * - hold at FF, func and shift
     - +9.8 ps, +9.8 ps
     - +10.1 ps, +10.1 ps
     - +10.4 ps, +9.2 ps
   * - worst setup path at SS (func)
     - ``u_pipe_6.u_sram.u_macro/rdata_out[0]`` to ``u_pipe_6.write_count[21]``
     - ``u_pipe_5.u_sram.u_macro/rdata_out[17]`` to ``u_readout.sum_data[92]``
     - ``u_merge.s2_carry[95]`` to ``u_merge.s3_inc[113]``
   * - core skew over flops and SRAM clock pins, SS and FF (at most 80 ps)
     - 23.9, 14.5 ps
     - 30.6, 19.4 ps
     - 39.6, 25.7 ps
   * - ``clk`` port registers, sign-off's count and the skew check's
     - 507, 508
     - 509, 510
     - 505, 506
   * - port registers from the mean, ``clk`` SS and FF (at most 50 ps), ``hclk`` SS
     - 5.0, 3.7, 1.1 ps
     - 13.0, 9.3, 0.9 ps
     - 19.2, 8.3, 1.1 ps
   * - mean clock arrival of the port registers (sign-off), ``clk`` SS, TT, FF
     - 199.9, not measured, 121.3 ps
     - 192.6, 143.7, 116.8 ps
     - 203.7, 152.5, 124.5 ps
   * - the same, ``hclk`` SS, TT, FF
     - 63.4, not measured, 37.4 ps
     - 72.1, 52.1, 41.0 ps
     - 65.3, 47.7, 37.9 ps
   * - register mean at ``clk``: skew check SS and FF; gates' report SS, TT, FF
     - 194.1, 115.5 ps; no gates
     - 186.7, 111.0 ps; 204.6, not measured, 120.6 ps
     - 197.9, 118.0 ps; 223.3, 166.5, 135.6 ps
   * - SRAM clock pins against the registers' mean, SS, TT, FF
     - earliest pin -11.0 ps at SS and -6.9 ps at FF (skew check, buffer beside each SRAM)
     - +0.7 to +9.2, -3.8 to +2.6, -6.5 to -0.7 ps
     - -12.6 to +12.0, -15.7 to +6.5, -17.8 to +2.7 ps
   * - SRAM clock slew at SS, gates' report; sign-off at the pin and at the gate's output
     - no gates
     - 75.5 to 77.1 ps (skew check's parasitics); 77.2 and 102.6 ps at ``u_pipe_5``
     - 76.5 to 79.2 ps (sign-off's parasitics); 78.5 and 104.4 ps at ``u_pipe_7`` high half
   * - gate enables, least setup at SS and least hold at FF
     - 
     - 230.3, 122.1 ps
     - 205.8, 113.7 ps
   * - IR drop, VDD and VSS (at most 2%, 3.333 mW per SRAM or file)
     - 1.43%, 1.27%
     - 0.99%, 1.22%
     - 1.68%, 1.28%
   * - leakage at TT
     - 1.046 mW
     - 1.046 mW
     - 2.076 mW
   * - DRC (deck, shorts), LVS (opens)
     - pass, 0 shorts, 0 of 25,481 nets open
     - pass, 0 shorts, 0 of 25,299 nets open
     - pass, 0 shorts, 0 of 27,371 nets open
   * - frozen ports, pins, pin order, outline against release 1.4
     - 
     - 
     - 0 changes each
   * - abstract against release 1.4's
     - 
     - 
     - 0 differences in 615 pins and 642 shapes

The lines of sign-off's report and of the project's checks behind the release 1.7 column:

.. code-block:: text

   goals power_mw pass 107.63 (at most 108.41)
   slack setup/func/SS pass 0.092616 ns, u_merge.s2_carry[95]$_DFF_P_/QN to u_merge.s3_inc[113]$_DFF_P_/D
   slack hold/func/FF pass 0.010439 ns, u_pipe_4.issue_inc[8]$_DFF_P_/QN to u_pipe_5.issue_inc[10]$_DFF_P_/SI
   clocks port_skew/func/SS/clk pass 0.019151 ns (at most 0.05), u_readout.tlast$_DFFE_PP_/CLK at 0.2229, mean 0.2037; 0 of 505 port registers over
   ir drop/VDD pass 1.6777 % (at most 2), 11.7 mV at u_pipe_1.u_sram.u_macro_hi (29.86, 53.808)
   ir drop/VSS pass 1.2833 % (at most 2), 8.98 mV at u_pipe_1.u_sram.u_macro_hi (29.86, 53.808)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS henan_hist_rf64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   idle power: 4.672 mW (58.000 mW with the 16 x 3.333 mW assumed for the SRAMs)
   IDLE PASS: 4.672 mW against 5.0 mW
   IDLE FAIL: 46.909 mW against 5.0 mW                       (release 1.4's layout)
   arrival: earliest 181.0 ps at u_readout.entry[1].data[74]$_DFF_P_/CLK, latest 220.5 ps at u_pipe_5.read_word[1]$_DFF_P_/CLK, register mean 197.9 ps
   core skew: 39.6 ps against 80 ps: pass
   Density on rows: 51.6% to 64.2% over 5 regions with rows or cells, highest in the bank channel 2; at most 70%: PLAN PASS

Power
-----

At work the instances draw 54.30 mW, 2.50 mW more than release 1.6 and 0.78 mW under the bar,
against the plan's estimate of 53.5 mW. The difference is the files' leakage (1.03 mW more) and the
combinational class (1.11 mW more). By unit, the pipelines' logic rose from 3.44 to 4.36 mW with the
read multiplexers, the select registers and 16 more gates. The workload's bins fall evenly on both
halves, and the read and write duty of the two halves add up to release 1.6's 89.92% and 95.33%, so
the files' clock pins toggle as often in all as release 1.6's SRAM pins did. Release 1.4's SRAM
clock pins run free at the same duty and draw 43.039 mW. The breakdown's figures for "clock pins
gated" and "saving" (18.485 and 21.380 mW) do not apply to this part: they apply each port's duty to
a toggle rate that is already gated, so the duty counts twice. The pins draw the "now" figure,
39.865 mW.

At idle the part draws 4.672 mW, 0.33 mW under the bound and near the plan's 4.7 mW. Against
release 1.6 the files' leakage adds 1.03 mW and the clock group 0.16 mW. Release 1.4's layout,
whose SRAM clock pins run free, fails at 46.909 mW, as it must.

Timing and clocks
-----------------

Setup at SS is +92.6 ps, about 30 ps better than the plan's +61 ps. The worst path lies in the merge
stage, not at a file. It runs from ``u_merge.s2_carry[95]`` through a carry chain of 15 full adders
to ``u_merge.s3_inc[113]``, and its launch clock, behind the gate of stage 2, arrives 18.5 ps after
the capture clock behind the gate of stage 3 (210.6 against 192.1 ps). The worst path from a file,
``u_pipe_7.u_sram.u_macro_hi`` to ``u_pipe_7.write_count[21]``, has +93.8 ps.

Core skew at SS rose from 30.6 to 39.6 ps, inside the 80 ps target. Both ends of it are registers,
``u_readout.entry[1].data[74]`` at 181.0 ps and ``u_pipe_5.read_word[1]`` at 220.5 ps. In the
gates' report every file pin arrives within 12.6 ps of the registers' mean at SS (-12.6 to
+12.0 ps), with the clock inputs of the 32 gates at 128 to 156 ps. At FF the earliest sink of the
skew check is a file pin (``u_pipe_1.u_sram.u_macro_lo/wclk`` at 104.3 ps).

Port registers (review finding L-1). Sign-off counts 505 ``clk`` port registers and the skew check
506. By name, 15 port registers of release 1.6 are not port registers in release 1.7 and 11 of
release 1.7 are new, and each of the 26 is reached from one ``scan_in`` or ``scan_out`` port alone.
They are the ends of the scan chains, which stitching picks from the placement, so the count
follows the layout's scan stitching and not the design. From release 1.5 to 1.6 the same holds (13
out, 15 in, 508 to 510).

Gates' slew (review finding L-2). The gates' report now reads sign-off's own extraction. At the read
pin of ``u_pipe_7.u_sram.u_macro_hi`` on sign-off's worst path from a file, both give 78.5 ps of
slew and 234.9 ps of arrival at the pin. The 104.4 ps of sign-off's path is the figure on the
gate's ``GCLK`` line, the driver's end of the same net, and release 1.6's 102.6 ps was read from
that line too (its path shows 77.2 ps at the pin). L-2's difference is therefore one of pin, not
of parasitics.

The drop on VDD is 1.68% at ``u_pipe_1``'s high file in column B, as in run 5 of run rf64-layout.
Signal wire length rose by 22% against releases 1.4 and 1.6, which was not traced further.

Inconsistencies and checks left open
------------------------------------

- The register mean differs between the checks. At SS the gates' report takes 223.3 ps over 6,333
  clock pins on sign-off's extraction, the skew check 197.9 ps over 6,349 registers on its own
  extraction, and sign-off 203.7 ps over the 505 port registers. Offsets can be compared only
  within one report. Release 1.6 shows the same gap (204.6 against 186.7 ps).
- Sign-off counts one ``clk`` port register fewer than the skew check in every release (507 and
  508, 509 and 510, 505 and 506). Which register makes the difference was not traced.
- Run 5 of run rf64-layout left 12 M4 spacing markers between the obstructions of abutted files, and
  sign-off's routing and DRC checks did not report them, because the GDS merge leaves the file cells
  empty. Run 6 moved the files apart and has none.

Not measured
------------

- Release 1.4's mean clock arrival at TT: its records give SS and FF only.
- Release 1.6's setup at FF and hold at SS, and its gates' register mean at TT: its records give
  setup at SS and TT, hold at TT and FF, and the gates' mean at SS and FF only.
- The density by region at placement of releases 1.4 and 1.6: only their routed layouts were
  measured.
