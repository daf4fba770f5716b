settings-rebuild: releases 1.0 and 1.1 rebuilt after the move to settings
========================================================================

Commit d9ffc57 moved every value that the 1 GHz grade may change into settings: the core period
and the port budgets that the constraints derive from it, the repair margins, the cells that
repair may not use, the placement density, the M8 strap width and pitch, the via columns of the
stacks at the SRAM supply pins, optional M8 straps across the SRAMs and the M9 strap origin, with
an override file named by ``FLOW_SETTINGS``. The build folder, design file and constraints became
make variables. Release 1.0's values are the defaults.

A worktree of d9ffc57 with an empty build folder ran ``make eco1-layout``, which synthesizes and
lays out release 1.0 and then runs the ECO of release 1.1 on it. The run took about 20 minutes on
this machine, with the thread counts of the flow (four, eight in detailed routing) and the tool
versions that built runs release-1 and eco1-1. Every file compared below equals the one built
before the change, in the same environment, byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - sha256 (first 16 digits)
     - reference
   * - ``build/synth/henan_hist.v``
     - equal
     - release-1
   * - ``build/pnr/1_floorplan.def`` to ``7_cts.def``
     - equal, stage by stage
     - release-1
   * - ``build/pnr/final.def``
     - ``48cd8d681077e9b8``
     - release-1
   * - ``build/eco1/pnr/final.def``
     - ``cecf3be089487787``
     - eco1-1

The ECO's change list gave the same 500 cells added, 220 removed, 40 resized and 0 moved. The
comparison was made pairwise on one machine. A rebuild with another thread count or tool version
can differ without any change to the scripts, so the checksums hold for these versions only.
