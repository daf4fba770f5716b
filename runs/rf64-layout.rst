rf64-layout: the layouts of release 1.7
=======================================

Release 1.7 is placed and routed anew in release 1.4's outline (90.45 x 135.54 um) with the
grade's pins (``grade/pins.txt``) and M9 straps (origin 8.912 um), by the flow's own stages with
``grade/settings.tcl``, ``lowpower/settings.tcl`` and ``rf64/settings.tcl``. The files stand in
four full-height columns of four (die x 1.104, 25.680, 56.400 and 80.976 um), stacked 28.032 um
apart from y 11.856 um in runs 1 to 5 and 28.08 um apart from y 11.808 um in run 6. Replica 0's
files are mirrored with pins east and replica 1's have pins west, so that each bank's two columns
face a bank channel of 12.216 um between keep-outs. The central channel between the pairs is
20.36 um wide, and the bands below and above the columns hold 36 and 35 rows. Each
run took two to six minutes from synthesis to the routed database at four threads.

Run 1 (layout of commit a3f00e1)
--------------------------------

Synthesis gave 19,151 cells (6,323 registers), with the estimate 20 ps short of 1,000 ps on
``rst_n`` to ``m_axis_tvalid``, as in the grade, which the layout closes. The floorplan started at
64.89% (3,042 taps), global placement ended at an overflow of 0.0988 with 150,024 um of HPWL and
+78.3 ps of worst setup slack, and scan stitching made 8 chains of 803 flops with one lockup latch.
Global routing ended with 2 overflowed tracks, and detailed routing with 12 M4 spacing markers (see run 6); the router's
timing after its ECO rounds gave +79.5 ps of setup at SS and +10.0 ps of hold at FF.

Sign-off of this layout (out folder ``build/rf64/signoff_dev``) passed every check but three:

::

   FAIL  ir           1 of 2 items passed, 756 s
           fail drop/VSS: 2.2519 % (at most 2), 15.8 mV at u_pipe_1.u_sram.u_macro_hi (29.86, 53.808)
   error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced
           (fakeregfile_128x64) for instance (u_pipe_0.u_sram.u_macro)
   ERROR record       runs/signoff.csv has no row for henan_hist_rf64

The IR drop is review finding Q-1 at work: each file is loaded at a 128-word SRAM's 3.333 mW and
its supply pins are joined to the grid only through the M5 VDD straps that the grade added, so VSS
binds on the narrower file. The frozen check read release 1.4's routed layout without the 128-word
file's abstract, since the configuration named only the 64-word file.

Run 2 (layout of commit 71fbb0c)
--------------------------------

Two changes: M5 straps of both nets over the files (``sram_m5_nets``, a new grid setting whose
default keeps VDD alone, so releases 1.2 to 1.6 are unchanged), and the 128-word file named in the
sign-off configuration as a macro, for the frozen start only. Global placement gave the same
HPWL as run 1 (150,024 um). The tree
placed the 32 SRAM gates beside their pins as ICGx4 with their feed chosen for the registers' mean
of 232.2 ps at SS. Global routing ended with 5 overflowed M6 tracks over column B (die x 26.8 to
27.4 um, y 86 to 89 um); detailed routing ended with the same 12 markers and the router's timing gave
+70.9 ps of setup at SS and +10.0 ps of hold at FF. Sign-off's IR check then gave 1.26% on VDD and
1.07% on VSS, and the whole sign-off with ``--record`` (``build/rf64/signoff_rec``) ended::

   figures: ... synth_cells=19135 die_area_um2=12260 core_area_um2=11776 cell_area_um2=4190.7
            wire_length_um=1.8943e+05 power_mw=107.71 period_ns=1 setup_slack_ns=0.078944
            hold_slack_ns=0.009627 ...
   SIGNOFF PASS henan_hist_rf64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's worst setup path runs from ``u_pipe_5.u_sram.u_macro_hi/rdata_out[3]`` to
``u_pipe_5.write_count[30]``, a read path through the new multiplexer, with +78.9 ps against the
plan's estimate of about +61 ps.

Runs 3 to 5 (trials on commit 4264981, the via pitch of the files' M5 straps)
------------------------------------------------------------------------------

The five overflowed gcells of run 2 lie at x 26.79 to 27.36 um and 29.64 to 30.21 um, over the
VSS and VDD straps of column B, with a capacity of 3 to 5 M6 tracks against about 8 elsewhere. The
nets through them cross the column between its two sides: the read-address and write-address
nets of ``u_pipe_1``'s files, driven from the central channel, and ``u_merge.s2_index`` bits whose
registers the placer put in bank channel 1 and whose loads it put in the central channel. The M6
capacity there is taken by the landings of the vias from the M5 straps to M9, one every 0.5 um
along each strap. Each trial changed only ``sram_m5_via_pitch`` in the part's settings, so
placement, tree and HPWL (150,024 um) were those of run 2. Sign-off's IR check ran alone on each
routed layout (``--only ir``).

.. list-table::
   :header-rows: 1

   * - run
     - via pitch
     - overflow at global route
     - setup at SS (router)
     - hold at FF (router)
     - IR drop VDD / VSS (sign-off)
     - verdict
   * - 2
     - 0.5 um
     - 5 tracks
     - +70.9 ps
     - +10.0 ps
     - 1.26% / 1.07%
     - overflow
   * - 3
     - 2 um
     - 0
     - +84.8 ps
     - +10.1 ps
     - 4.01% / 2.46%
     - IR FAIL (28 mV at ``u_pipe_1.u_sram.u_macro_hi``)
   * - 4
     - 0.512 um (eight M6 tracks)
     - 22 tracks
     - +84.6 ps
     - not read
     - 1.27% / 1.08%
     - overflow
   * - 5
     - 0.75 um
     - 0
     - +82.5 ps
     - +10.1 ps
     - 1.68% / 1.28%
     - chosen

Run 3 showed the cause: with a quarter of the landings the overflow was gone, but the vias carry
most of each file's current and the drop on VDD tripled. Taking runs 2 and 3 as a fixed drop plus
one that scales with the via pitch gives 0.35% + 0.91% x (pitch / 0.5 um) on VDD, so 0.75 um was
expected at 1.72% and 1 um at 2.2%. Run 4 tried to keep every landing on one M6 track with a pitch
of eight tracks; the landings' start is not on the track grid, so more of them straddled two
tracks and the overflow grew. Run 5 met both: no overflow at global route, with 1.68% on VDD, 0.32
points under the 2% limit. The part's settings take 0.75 um from commit after this record.

Run 5 signed off (commit 8444c13)
---------------------------------

``make rf64-signoff SIGNOFF_ARGS=--record`` on the build of run 5 (at four jobs, 13.6 minutes)
ran every project script of the part and the whole sign-off. Global routing ended with no
overflow. Detailed routing ended with 12 violations, which this record first read as 0 from an
earlier line of the log (run 6).

::

   figures: synth_cells=19135 placed_cells=25896 cell_area_um2=4187.17 utilisation_pct=68.11
            wire_length_um=189084 vias=256330 power_mw=107.73 ir_drop_pct=1.677
            setup_slack_func_SS_ns=0.091644 hold_slack_func_FF_ns=0.009945
            setup_slack_shift_SS_ns=1.563358 hold_slack_shift_FF_ns=0.009945
   SIGNOFF PASS henan_hist_rf64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's scripts gave ``FLOORPLAN PASS`` (16 files at their places, 65.80% at the start
against the plan's 66%), ``SKEW PASS`` at SS and FF (core skew 50.2 and 25.1 ps over 6,349
registers and 32 file clock pins, 509 port registers within 50 ps), ``GATES PASS`` at SS, TT and
FF on sign-off's own parasitics, ``IDLE PASS`` at 4.691 mW (release 1.4's layout: ``IDLE FAIL`` at
46.909 mW), ``SPARES PASS`` (worst reach 12.55 um, no island beyond 15 um of logic), ``RULES
PASS``, ``ABSTRACT PASS`` against its own footprint and against release 1.4's abstract (615 pins,
642 shapes, 29 M9 straps), ``MODEL PASS``, the scan shift, both reset simulations, the proofs of the
synthesized, placed and routed netlists, the RTL proofs with their seven bad copies, the wrapper
runs and the test-enable trace with their cases. Sign-off's worst setup path at SS, +91.6 ps
against +78.9 ps on run 2's layout, runs from ``u_pipe_4.u_sram.read_select`` to
``u_pipe_4.write_count[26]``, through the read multiplexer. The cause of the 12.7 ps gain was not
traced; the placement is run 2's, and the routing and its repair differ.

Run 6 (commit 76c95b8, files 28.08 um apart)
--------------------------------------------

A second reading of run 5's router log found that detailed routing had ended with 12 violations,
not 0: ``Violations left: 12 Metal Spacing on M4`` and "this layout does not close", one marker at
each seam of two stacked files, between the files' own M4 obstructions. The 64-word file's
abstract covers M4 from x 0.1 to 8.26 um over its whole height, the files stood 0.032 um apart,
and M4 wider than 0.025 um needs 0.072 um of spacing. Sign-off's routing check and DRC passed all
the same, since its violation count took none of them and the GDS merge leaves the file cells
empty. Runs 1 and 2 had the same markers. Run 6 stands the files of a column 28.08 um apart, the
next pitch that keeps every pin on the M4 tracks, with the columns starting 0.048 um lower; the
north band keeps its 35 rows.

Global routing ended with no overflow, and detailed routing with 0 violations. ``make rf64-signoff
SIGNOFF_ARGS=--record`` on this build (13.4 minutes at four jobs) passed every project script of
the part and gave::

   figures: synth_cells=19135 placed_cells=26272 cell_area_um2=4220.31 utilisation_pct=68.40
            wire_length_um=188246 vias=257215 power_mw=107.63 ir_drop_pct=1.678
            setup_slack_func_SS_ns=0.092616 hold_slack_func_FF_ns=0.010439
            setup_slack_shift_SS_ns=1.554341 hold_slack_shift_FF_ns=0.009244
   SIGNOFF PASS henan_hist_rf64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS now runs in the merge unit (``u_merge.s2_carry[95]`` to
``u_merge.s3_inc[113]``, +92.6 ps). Idle power is 4.672 mW, core skew 39.6 ps at SS and 25.7 ps at
FF, 506 port registers within 19.0 ps of their mean, density on rows at placement 51.6% to 64.2%,
the spares' worst reach 12.47 um, the drop 1.68% on VDD and 1.28% on VSS, SLVT 2.2% of the routed
cells. The routed layout holds 3,694 hold buffers against run 5's 3,216, for a worst hold of
+9.2 ps in ``shift`` and +10.4 ps in ``func`` at FF.

Not met or not checked
----------------------

- Runs 1 and 2 started detailed routing with 2 and 5 overflowed tracks at global route; runs 5
  and 6 started it with none.
- Runs 1, 2 and 5 ended detailed routing with 12 M4 spacing markers at the files' seams, which
  their records first gave as 0; run 6, the released candidate, has none.
- The two-row trial's density by region was not measured (run rf64-plan).
- Bank channel 1 stands at 70.2% on its rows after routing (64.2% at placement), the tree, hold
  buffers and repair having landed there.
