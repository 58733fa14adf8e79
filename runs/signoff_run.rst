===============
Sign-off run
===============

Run 14 is ``make signoff``: a clean build folder, the flow from synthesis to GDS with the
scripts of run 13, and the whole sign-off command with both modes at every corner. The layout
build took 6 minutes and the sign-off run 54 minutes. The command's last line was:

::

    SIGNOFF FAIL wve (not signed off): 27 passed; failed: structure, routing, record; not applicable: frozen, rebuilt, levels, faults

DRC (the kit's main rules), LVS, antennas, grid, static drop, electrical limits and slack in
every mode and corner passed. The failures:

::

    fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], ...
    fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
    fail rules/Metal_Spacing/Metal1: 1 in routing/violations.txt: u_group/g_component[0].u_component/held[185] at 1313.557 1068.900 um
    error run: runs/signoff.csv has no row for wve: run once with --record, and commit it

- The structure items are the AXI4-Lite bits that the interface specification leaves unused
  (section Configuration registers). They need ``[[allow]]`` entries.
- The routing marker lies between the router's own Metal1 patch shapes next to a pin of one
  net. The router's check counts none there, and the same marker stood in run 11, whose
  placement it shares.
- The project had no recorded figures yet.

The first three are listed in ``signoff/pending``, which the command reads at the start of a run,
and the list was written after this run had started. A check of ``structure`` alone then gave
OPEN for both of its items. Run 15 is the same command on the same build with ``--record``, which
wrote the 16 main figures to ``runs/signoff.csv``. It gave the same results in 55 minutes, with
the list in force:

::

    OPEN  routing      5 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wve (not signed off): 27 passed; open: structure, routing; not applicable: frozen, rebuilt, levels, faults, record

Figures
=======

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow
     - +0.061
     - +0.421
   * - func
     - typical
     - +1.778
     - +0.246
   * - func
     - fast
     - +2.766
     - +0.145
   * - shift
     - slow
     - +16.396
     - +0.408
   * - shift
     - typical
     - +17.705
     - +0.232
   * - shift
     - fast
     - +18.457
     - +0.136

No endpoint fails, so TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (fill and SRAMs aside)
     - 76,116
   * - cell area
     - 1,311,815 um2
   * - utilization (cells and SRAMs over the core)
     - 50.2%
   * - die
     - 3000.96 x 2309.58 um (6.93 mm2)
   * - global route overflow
     - 0
   * - router violations (router's own count / sign-off's)
     - 0 / 1
   * - DRC markers (main rules)
     - 0
   * - wire length, Metal1 to Metal5
     - 4.52 m, with no wire on TopMetal1 or TopMetal2
   * - clock insertion, slow / typical / fast (``scripts/insertion_delay.py``)
     - 1.866 / 1.278 / 0.934 ns
   * - SRAM clock ahead of its read registers, slow corner
     - 0.55 to 0.75 ns
   * - clock skew, port skew
     - 0.202 ns, 0.115 ns
   * - power (typical corner, workload)
     - 86.6 mW, of which clock 17.6 mW and SRAMs 27.0 mW
   * - static drop
     - 0.07% (0.82 mV), fed over the TopMetal1 pins

Not checked
===========

- The kit's extra DRC rules were left out (``[decks] extra_rules = false``), because they run
  on one core and had not ended after 77 minutes in run 8. Density was not checked.
- The drop is taken with the supply ideal at every TopMetal1 pin, as the block's pins are fed
  from the level above. The share of the 3% limit that the top leaves to the block is not known
  here.
- The SRAMs are black boxes in DRC and LVS.
