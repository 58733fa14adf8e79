===========
Equivalence
===========

Run 5 proved the netlist of run 3 after detailed placement (scan twins, stitched chains,
gated scan outputs, port and repair buffers) equal to the RTL in functional mode, with
``scan_en`` and ``test_mode`` held at 0. It took under a minute. The synthesized and the
stitched netlists of the same run passed as well.

An earlier attempt ended without an answer after the 528 s search budget, with 1,090
registers that had no partner. The script had built the reference again from ``rtl/``,
which another engineer had edited since the synthesis. The reference now comes from the
synthesis run itself, so that both sides are read from the same sources, and the budget is
600 s. The checker's lines are in ``tools/logs/equivalence.txt``.

The pass rests on ``golden_x: dont_care``, because the reference has x values where the RTL
reads past the end of an array (``wve_group_component.sv`` and ``wve_pack_lookahead.sv``
in this version).
