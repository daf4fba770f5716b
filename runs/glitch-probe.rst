glitch-probe: hresetn pulses between two hclk edges
===================================================

A simulation probe of the reset timing, written for the integration notes, applied an ``hresetn``
pulse that fell and rose between two ``hclk`` edges. The register slave's synchronous reset
ignored it, but the core's asynchronous capture of ``hresetn`` saw a fabric reset. The core then
held its end of the link down and waited for a restart that the fabric never began:

.. code-block:: text

   hresetn glitch at no hclk edge: READOUT gave 0 beats, STATUS 00000001, link online in the core 0

The core now takes its fabric reset from a register that samples ``hresetn`` on ``hclk`` (commit
9c1d02a, DR-26), so both domains see exactly the pulses that hold an ``hclk`` edge. The probe then
gave a full readout (128 beats, STATUS 00000004) after the same pulse, and every other figure of
the probe was unchanged.

Run test=reset_fabric now applies 61 such pulses, at idle, in each of the eight ``hclk`` cycles
after a CONFIG, BIN_COUNT, READOUT or CLEAR write, during commands, and against vectors taken back
to back (commit bb5aa83). On the RTL of the commit before the fix (``hist_cdc`` of 4aa27c1 in a
scratch copy), sign-off's bench check failed both reset_fabric runs and passed the other ten:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 171 s
     fail run/test=reset_fabric: BENCH FAIL at 25823.945 ns: STATUS stays busy: 0000002d
     fail run/test=reset_fabric,seed=3: BENCH FAIL at 25782.835 ns: STATUS stays busy: 0000002d

On the current RTL all twelve runs pass, coverage stays at 100% of lines and branches, and the
mutant draw and its verdicts are unchanged. Not run: the gate-level runs with the new pulses.

Weakness found: a scratch copy with the new register held at 1 also passes all twelve runs. The
core's handshake ends then fall about two core cycles later after a fabric reset, through the
link-up level, and the interface leaves that timing open, so no port shows the difference. The
same gap lets mutant 108 survive.
