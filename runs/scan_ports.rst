=============================
Scan ports in functional mode
=============================

Run 4 gave the placed DEF of run 3 to the early sign-off run in both modes. Shift mode
passed; func failed on the scan ports, which had no delay in that mode:

::

    FAIL  constrained  17 of 19 items passed
      fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
      fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

Attempts
========

- False paths from ``scan_in`` and to ``scan_out`` in func: the early run rejected them as
  exceptions that match no path, still asked for the delays, and the flow's own check counted
  the first stage of each chain and every scan output as unconstrained endpoints.
- Delays of 0 ns against clk: the early run failed ``sdc``, because no port limit of the
  specification gives these ports a budget in func.

Fix
===

- ``scan_in`` is held at 0 by case analysis in func, next to ``scan_en`` and ``test_mode``.
- The stitching script gates each scan output with ``scan_en`` (an AND2 behind the last
  flip-flop of each chain), so a scan output is constant 0 in func, as the RTL ties it.

After the fix the early run passed lock, exceptions, constrained and sdc in both modes
(SIGNOFF PARTIAL, the best verdict of an early run). The equivalence check now compares
the scan outputs too.

Not checked
===========

The early run used a configuration that reads the kit's technology LEF, because the
sign-off's default LEF names the TopVia1 rule differently and cannot read the grid's vias.
``signoff/wve.toml`` still needs that setting.
