views-readback: hand-off views and their read-back
==================================================

``make handoff`` wrote ``build/handoff/`` from the routed database of the layout built from commit
1f0808b, and ``make readback`` read every view back. No layout stage ran again. The hand-off's
``MANIFEST`` names commit 37bd752 with uncommitted changes, because it was written before commits
e463e6e and 1f0808b. Neither of them touches the RTL, the constraints or the layout scripts, and
the input hash of every layout stage equals that of 1f0808b. Run signoff-3 is sign-off on the same
layout. Timing figures are in ps, and those through the SRAMs are estimates, because the SRAM has a
typical view only.

Abstract
--------

The abstract is written with a bloat factor of 0, so every shape stays as drawn. The check places
a minimum-width M7 wire (0.032 um) on each reserved track and requires the spacing of the
technology LEF's table from every M7 obstruction and pin shape, 0.032 um beside a shape of minimum
width and 0.072 um beside a wider one. The reserved tracks are those of the full M7 grid that the
layout's track grid leaves out. The check also compares the abstract's size with the die and
requires a shape on every signal pin.

.. code-block:: text

   reserved_tracks: pass 0 violations; 471 of 1414 M7 tracks reserved, 7357 M7 shapes checked, wire 0.032 um
     note: pins by layer: M4 477, M5 136, M9 2
     note: end-of-line and corner rules are not checked
   ABSTRACT PASS

The first abstract was written with a bloat factor of 1, which grows shapes so that neighbours
merge. On the layout of run signoff-2 the check found merged M7 shapes reaching the reserved
tracks, most of them the M7 landings of the supply via stacks joined to a wire two tracks away.
The wider merged shape then needs 0.072 um from the reserved wire:

.. code-block:: text

   reserved_tracks: FAIL 1428 violations; 471 of 1414 M7 tracks reserved, 8890 M7 shapes checked
     obstruction: rect (73.408 1.333) (73.568 1.385) is closer than 0.072 um to a wire on the
     reserved track at x = 73.488

.. list-table::
   :header-rows: 1

   * - abstract
     - layout
     - violations
     - M7 shapes checked
   * - bloat factor 1
     - run signoff-2 (1cdd6d7)
     - 1,428
     - 8,890
   * - bloat factor 0
     - 1f0808b
     - 0
     - 7,357

Timing models
-------------

The SS and FF models of mode ``func`` were written one corner a session from the functional
constraints without ``set_driving_cell``. The model check found late and early arcs on 571 ports
at both corners. Early clock-to-output times are a second timing group of each output arc, and
every input has hold arcs.

.. code-block:: text

   henan_hist_SS.lib: pass 0 problems; cell henan_hist, 613 pins, 571 ports with late and early arcs
     note: clk insertion delay 167.24 to 259.39 ps
     note: hclk insertion delay 41.39 to 103.11 ps
     note: no arc, unread by the netlist: 37 (haddr[10], haddr[11], haddr[12], haddr[13], haddr[14], haddr[15], ...)
     note: no arc, held by case analysis: 2 (scan_en, test_mode)
     note: no arc, tied in the netlist: 1 (hresp)

Besides ``clk`` and ``hclk``, the 40 ports without arcs are the 37 inputs that the netlist leaves
unread, ``scan_en`` and ``test_mode`` (held by case analysis) and ``hresp`` (tied low). The FF
model gives the same counts. The arcs contain the block's clock tree, and each clock pin also
states it as ``min_clock_tree_path`` and ``max_clock_tree_path``. At zero input slew the Liberty
files give:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - min_clock_tree_path, rise / fall
     - max_clock_tree_path, rise / fall
   * - ``clk``, SS
     - 167.2 / 175.5
     - 201.6 / 208.7
   * - ``clk``, FF
     - 104.5 / 106.4
     - 123.6 / 126.3
   * - ``hclk``, SS
     - 41.4 / 45.2
     - 49.7 / 52.6
   * - ``hclk``, FF
     - 26.5 / 26.9
     - 31.2 / 31.6

The block's registers take the rising edge. The insertion delay in the check's notes is the span
over the whole slew index, up to 319 ps of input slew, which is why its upper figures are larger.

Each model was read with the technology, cell and block LEFs in a small top level, with one flop of
the top on each side of ``vec_valid``, ``vec_ready``, ``hsel`` and ``hreadyout``. The same top
level was timed with the routed netlist and its parasitics in place of the model. Both views link
without warnings. ``check_setup`` is clean for the netlist view and lists only ``hresp`` for the
model, because the model has no arc on that output. With propagated clocks the model is at most
2.4 ps optimistic against the netlist (hold into the top's ``hreadyout`` flop at SS), and it is
pessimistic by 8 to 28 ps on the two inputs:

.. list-table::
   :header-rows: 1

   * - path through
     - SS model
     - SS netlist
     - FF model
     - FF netlist
   * - ``vec_valid``, setup / hold
     - 791.2 / -33.5
     - 819.3 / -19.7
     - 961.0 / -48.6
     - 975.5 / -40.4
   * - ``vec_ready``, setup / hold
     - 598.1 / 359.4
     - 599.6 / 358.9
     - 823.8 / 189.6
     - 825.0 / 189.0
   * - ``hsel``, setup / hold
     - 2074.9 / 134.8
     - 2096.6 / 149.1
     - 2261.8 / 51.0
     - 2272.1 / 59.3
   * - ``hreadyout``, setup / hold
     - 2042.2 / 319.2
     - 2045.7 / 316.8
     - 2233.7 / 151.8
     - 2235.6 / 150.3

The hold misses into ``vec_valid`` come from the test top level, which has no clock tree. Its flop
clocks the block's input at time 0, while the block's registers see the same edge after the
block's tree (167 to 202 ps at SS). The model view's worst hold slack, -198.6 at SS and -126.5 at
FF, lies at ``u_block/rst_n``, which the top drives straight from a port. The model states a hold
arc of 190.6 ps from ``rst_n`` to ``clk`` at SS and zero slew, which the block's constraints
declare false (see below).

The read-back uses propagated clocks. With ideal clocks the timer takes the stated insertion delay
off the model's clock pin, as if the top's tree reached the block early, and the two views no
longer compare. On the layout of commit 238320c this made the model differ from the netlist by up
to 35 ps. That comparison was not repeated on this layout.

Constraints
-----------

Each mode's constraints were run a second time with every command written out, and the port
budget helper was answered by a session with the routed tree and parasitics of both corners. The
written files hold plain ``set_input_delay`` and ``set_output_delay`` lines with their numbers and
the chosen reference pin, and read no other file. The reference pins are
``u_intake.s0_weight[12]$_DFF_P_/CLK`` for ``clk``, ``u_regs.hrdata[22]$_DFF_P_/CLK`` for ``hclk``
and ``u_pipe_1.write_count[14]$_DFF_P_/CLK`` for the shift clock. Each file was read in plain
OpenSTA on the hand-off netlist and parasitics in a fresh session:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - check_setup
   * - ``func``, SS
     - 74.7
     - 23.7
     - clean
   * - ``func``, FF
     - 350.5
     - 8.4
     - clean
   * - ``shift``, SS
     - 4786.3
     - 39.9
     - 10,443 unconstrained endpoints
   * - ``shift``, FF
     - 4858.1
     - 9.9
     - 10,443 unconstrained endpoints

The worst setup path of ``func`` at SS runs from ``u_pipe_0.u_sram.u_macro/rdata_out[32]`` through
the saturating add into ``u_pipe_0.write_count[23]``, and the worst hold path at FF is the scan
path from ``u_pipe_6.issue_inc[18]`` into ``u_pipe_7.issue_inc[11]/SI``.

The project's functional constraints were also read by the same script outside make
(``READBACK_SDC=constraints/func.sdc``), where the helper is answered in each corner's session. The
router's timing after its last stage uses the same parasitics. The one reference pin that the
hand-off files use for both corners moves no figure by more than 0.7 ps:

.. list-table::
   :header-rows: 1

   * - ``func``
     - hand-off constraints
     - project's constraints
     - router, last stage
   * - setup, SS
     - 74.7
     - 74.7
     - 74.6
   * - hold, SS
     - 23.7
     - 23.8
     - 23.8
   * - setup, FF
     - 350.5
     - 349.8
     - 352.0
   * - hold, FF
     - 8.4
     - 8.4
     - 8.4

Sign-off on the same layout (run signoff-3) gave setup +80.1 at SS and hold +8.2 at FF. The 5.4 ps
of setup are expected to lie in the parasitics, because sign-off extracts its own. On the layout of
run signoff-2 the hand-off constraints gave 54.1 with the flow's parasitics and 60.2 with those of
sign-off's extraction, which matched sign-off's 60.2. Sign-off's parasitics of this layout were not
read back. Hold at FF is 0.2 ps lower in sign-off.

The check on the written files was seen to fail on two altered copies in the run on the layout of
commit 238320c, one with a ``source`` line and one naming a port ``vec_readyy``. It was not made to
fail again here. The abstract check fails on the two bad cases under ``tests/cases/abstract``, and
the model check on ``tests/cases/model/missing_arc.lib``, in the ``checks-cases`` target.

Not checked
-----------

- In plain OpenSTA the ``shift`` constraints hold ``scan_en`` at 1 by case analysis, and the timer
  then disables the clock arc of each of the 65 clock gates. The 5,755 registers behind them
  neither launch nor capture. ``check_setup`` lists the 10,443 endpoints that get no arrival
  (4,424 D and 5,755 SI pins, the 256 ``m_axis_tdata`` and the 8 ``scan_out`` ports). A further
  1,332 D pins of gated registers get an arrival from ungated registers or ports but no check, and
  are not listed. The ``shift`` figures above therefore cover only the ungated registers. The
  router's ``shift`` timing after its last stage gave 1545.6 / 20.6 at SS and 1754.4 / 8.4 at FF,
  and its worst path was not traced here.
- The model writer leaves out exceptions with ``-to``. ``rst_n`` therefore carries ordinary setup
  and hold arcs to ``clk`` and ``hclk``, where the block's constraints bound its delay to one
  period and declare hold false. The DSP core's top must apply the same exceptions to ``rst_n``.
- No model is written for ``shift`` or for TT.
- The SS and FF parasitics are one file under two names (equal checksums), because one set of
  extraction rules serves every corner.
- The LEF is 34 MB (33,957,460 bytes), because every shape is kept at a bloat factor of 0. It was
  read in the test top level, but no top-level route over the block was tried, and the abstract
  was not compared with the GDS. The abstract check does not judge end-of-line or corner spacing.

After this run, the check of the hand-off constraints was made to fail when ``check_setup``
reports any finding in mode ``func`` (commit that follows 3644c68). A copy of the func constraints
without the two lines that give ``vec_valid`` its input delays made it fail as intended::

   check_setup: findings above
   ERROR: check_setup reports findings for bad_func.sdc

In mode ``shift`` the findings above are expected and listed, so that mode is read for clean
loading only.
