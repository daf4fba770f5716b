flow-checks-probe: the flow's own checks on bad inputs
======================================================

The flow stops when a constraint matches nothing, an endpoint is unconstrained or unclocked, a
macro is misplaced, or a supply pin is unconnected (``flow/checks.tcl``). Each check was run once
on a bad input, in a scratch session on the global placement of commit 37bd752, with the flow's
own kit and check scripts:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - the functional constraints with one more line, an input delay on a port that does not exist
     - stopped: ``1 constraints match nothing``
   * - the functional constraints without the input delays of the vector intake
     - stopped: ``unconstrained or unclocked endpoints``
   * - SRAM ``u_pipe_1`` moved onto ``u_pipe_0``
     - stopped: ``macros u_pipe_1.u_sram.u_macro and u_pipe_0.u_sram.u_macro overlap``
   * - one cell's VDD pin disconnected
     - stopped: ``1 supply pins are unconnected``
   * - the unchanged database and constraints
     - every check passed

The grid trace of ``check_supplies`` with legal cells was not given a bad input of its own. Run on
the unlegalized global placement, where the flow does not call it, it stopped on the cells that
no rail reaches yet, which shows that it reports a broken grid.
