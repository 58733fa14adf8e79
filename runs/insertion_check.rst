===============
Insertion check
===============

``scripts/insertion_delay.py`` measures the largest clock insertion delay of a layout at the
slow, typical and fast corners, one timer session a corner, and fails when the slow corner is
over the 2.7 ns cap. It also lists each SRAM's clock arrival against the mean arrival at the
registers that take its read data, and fails when one of those registers is clocked before its
SRAM. The flow runs it after the clock-tree stage, on estimated wires, and on the final layout
with the extracted parasitics.

Run 9 gave it the DEF of detailed placement from run 8, which has no clock tree, so that the
clock port drives the registers and clock gates through one net. It failed with exit code 1:

::

    slow     clk                93.447  u_tally/counters[190]$_DFF_PP0_/CLK
    maximum at slow: 93.447 ns
    FAIL slow-corner insertion 93.447 ns exceeds 2.7 ns

The same check passed on the tree of run 8 (1.764 ns at the slow corner). The untreed copy of
the DEF is not kept.

An earlier form of the SRAM test compared the earliest early-derated arrival at the read
registers with the late-derated arrival at the SRAM, and failed P2 and P3 by 40 to 70 ps on a
difference that is only the 5% derate. It now compares both at the late derate.
