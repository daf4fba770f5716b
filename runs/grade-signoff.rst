grade-signoff: the grade's whole sign-off
==========================================

``make grade-signoff`` on commit 0ba3bb7 (layout grade-9 of run grade-layout), from an empty
grade folder beside release 1.1's build, took 35 minutes: synthesis, layout, the project's scripts,
the hand-off folder with its checks, the two equivalence runs against release 1.1's RTL, the pin
table against release 1.1's layout, the abstract comparison, and the whole sign-off of
``signoff/henan_hist_1ghz.toml``. Every check passed but ``record``, which needs the grade's rows
in ``runs/signoff.csv`` that the release run writes (run release-1.2)::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL henan_hist_1ghz (not signed off): 29 passed; failed: record; not applicable:
    antenna, rebuilt, levels, faults

The worst setup path at SS runs from the SRAM of pipeline 6 to ``u_pipe_6.write_count[21]`` (SRAM
to write data, +79.4 ps). The worst hold is a scan input at FF in ``shift`` (+2.9 ps). The project's
scripts on the same layout: skew 22.6 ps at SS and 14.1 ps at FF against 80 ps, 508 port
registers within 50 ps of the mean, rules pass (6,947 padded instances), scan shift through 8
chains of 786 to 787 flops, reset simulation on RTL and routed netlist, floorplan and scan check,
abstract (0 reserved tracks taken; 0 differences in 615 pins and 642 shapes from release 1.1's
abstract), model and read-back checks, and SLVT at 2.3% of placed cells.

Release 1.1 at 1.111 ns against the grade at 1.000 ns, both by sign-off (release 1.1 from run
release-1.1) or by the project's scripts where named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 1.111 ns
     - grade, 1.000 ns
   * - synthesized cells
     - 18,034
     - 18,560
   * - placed cells, utilization
     - 21,846, 52.3%
     - 23,580, 53.4%
   * - SLVT share, synthesized and placed (project's script)
     - 4.1%, 5.2%
     - 3.1%, 2.3%
   * - setup at SS, ``func`` and ``shift``
     - +80.5 ps, +1,542 ps
     - +79.4 ps, +1,569 ps
   * - setup at FF, ``func`` and ``shift``
     - +350.8 ps, +1,754 ps
     - +305.8 ps, +1,764 ps
   * - hold at SS, ``func`` and ``shift``
     - +30.8 ps, +30.2 ps
     - +15.2 ps, +12.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +8.2 ps, +8.2 ps
     - +4.2 ps, +2.9 ps
   * - overflow after repair at global route
     - none
     - 1 track, just below the SRAM of pipeline 7
   * - routing violations, sign-off drc
     - 0, pass
     - 0, pass
   * - wire length
     - 160,787 um
     - 152,069 um
   * - power on the workload at TT, of which SRAMs
     - 73.7 mW, 63.9 mW
     - 81.7 mW, 70.9 mW
   * - leakage at TT
     - 1.049 mW
     - 1.045 mW
   * - static IR drop, VDD and VSS
     - 1.85% (3 mW per SRAM), 1.14%
     - 1.40% (3.333 mW per SRAM), 1.27%
   * - core skew at SS and FF (project's script)
     - 22.5 ps, 12.9 ps
     - 22.6 ps, 14.1 ps
   * - ``clk`` insertion delay at SS, TT, FF
     - 199.9, 149.5, 121.2 ps
     - 206.2, 154.8, 126.3 ps
   * - ``hclk`` insertion delay at SS, TT, FF
     - 64.5, 47.1, 37.5 ps
     - 63.9, 46.7, 37.2 ps

The worst VDD drop now lies at a clock buffer in the middle of the core, not at an SRAM. Hold at FF
is thinner than in release 1.1. The least slack in both modes is on the input path from the port
``scan_in[4]`` to the scan input of ``u_alloc.g_entry[3].inc[39]`` (+4.2 ps in ``func``, +2.9 ps in
``shift``), although the grade repairs hold to 10 ps at the tree and at global route. The flow's
final report times the slow corner only, so the loss between global route and sign-off on that
path was not traced. Leakage is
level with release 1.1, because the grade has fewer SLVT cells.

Not run here: ``--record`` and ``--release``, which run release-1.2 makes on a clean checkout.
