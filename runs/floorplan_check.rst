=====================
Floorplan check
=====================

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to the floorplan
and scan targets. On the DEF of run 3 all 22 checks pass.

Run 6 gave it a copy of that DEF with three faults put in by hand: V0 turned to face west,
``s_pix_tdata[7]`` moved to the north edge, and one NAND2 moved into the V0-V2 channel. The
check failed with exit code 1:

::

    FAIL  macro V0               u_vlift/u_line0/u_macro FIXED E at (10.08, 1578.02), pins face W (expected E)
    FAIL  keep-outs              1 cells in channel V0-V2
    FAIL  pin sides              1 misplaced, such as s_pix_tdata[7] on N Metal3
    FAIL: 3 of 22 checks failed

The faulty DEF is not kept.

The check reads keep-outs from legal placements, so it runs on the DEF after detailed
placement. Global placement alone still has cells in the halos and channels, which the
legalizer moves out.
