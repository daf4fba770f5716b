lanes-check: elaboration outside 6 to 8 lanes
=============================================

At commit 53fabd4 the top level stops elaboration with an error when ``LANES`` is outside 6 to 8.
The RTL was elaborated with the parameter overridden, once in the simulator and once in
synthesis, with the cell and SRAM models of ``sim/``:

.. list-table::
   :header-rows: 1

   * - tool
     - ``LANES``
     - exit
     - message
   * - simulator
     - 9
     - 1
     - ``henan_hist: LANES = 9, outside the allowed 6 to 8``, from the check in ``henan_hist``
   * - simulator
     - 5
     - 1
     - the same message with ``LANES = 5``
   * - simulator
     - 8
     - 0
     - none
   * - synthesis
     - 9
     - 1
     - the same message, naming the generate block ``g_lanes_out_of_range``
   * - synthesis
     - 8
     - 0
     - none

Sign-off's design check passes with the check in place (no system task outside assertions).
