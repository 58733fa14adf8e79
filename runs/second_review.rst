=======================================
Second review: RTL change and sign-off
=======================================

Four cases of the second design review (design review, S1 to S4) were tried on the
design of runs 14 and 15. Two of them held in the RTL and changed it after the freeze:

- S2: a start of frame inside a frame was counted as a beat. It now ends the frame after its
  whole line pairs, with a flush of a started even line (commit 041a6cc).
- S4: the reset synchronizers cleared their stages asynchronously, so a reset could reach the
  configuration and status registers on either side of a clock edge. The stages now sample the
  port, and only the handshake outputs follow it at once (commits 041a6cc, 6b0db77, 2ac1d83).

S1 (line pacing) was settled in the interface specification, and S3 (equal priorities) did not
hold. The outline stays as frozen: ``DIE_SIZE`` in flow/config.mk now gives it, where the die
had been sized from the netlist.

The updated bench found two faults in the first form of the change, both mended in 6b0db77.
The configuration registers still took the synchronized reset on their data path and so
reset one axil_clk edge after the rest of the domain. A cut that left no precinct ended the
frame while beats were still in the vertical lifting, and the lifting clock then stopped with
the SRAM enables set. The sign-off design check then failed a simulation start state of the
synchronizer, which stood behind an ``ifndef`` on synthesis, and 2ac1d83 removed it.

The cases on the design as it stood
===================================

The new bench runs were also run, in the four-state simulator, on the RTL of ea6fc6f:

- early_start failed (BENCH FAIL, 50 checks): the early beat was counted, and the block took
  beats after the cut frame's last line.
- priority_swap passed: five frames, every precinct exact with two bands at rank 5.
- pacing showed the stall of S1: at most 128 cycles with a beat due and s_pix_tready low, at
  frame 2 line 4, 2,160 such cycles in all, with every precinct exact.
- ``make reset-check`` on that netlist failed: rst_n reached 11,758 endpoints besides its
  synchronizer, 3,320 of them reset pins.

Runs
====

Run 16 is the flow on the RTL of 041a6cc in a folder of its own (``make FLOW=build/next gds``,
4 minutes), with ``signoff run --only slack,electrical,constrained,sdc,exceptions``. The first
synthesis had the reset-port-to-output paths under the old 4 ns bound, which left axil_clk
5.4 ns short and made synthesis relax the clock. With the bound of one period it met timing.
The exceptions check then wanted a reason on the axil_rst_n pair:

::

    PASS  slack        42 of 42 items passed, 230 s
    FAIL  exceptions   2 of 3 items passed, 441 s
            fail reasons: 2 of 12 exceptions have no reason ... constraints/wve_func.sdc:67, ... :68

Run 17 is the whole sign-off on the layout of 6b0db77 in that folder (12 minutes of flow, about
37 minutes of sign-off). The routing check found no marker, so the routing row left signoff/pending:

::

    FAIL  design       13 of 14 items passed
            fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/wve_reset_sync.sv:20 `ifndef SYNTHESIS
    PASS  routing      6 of 6 items passed, 1490 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed, 1994 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL wve (not signed off): 28 passed; failed: design, record; not applicable: frozen, rebuilt, levels, faults

The record items are figures that moved with the change (setup slack 0.343 against 0.061 ns,
12 exceptions against 9), which a run with ``--record`` writes again.

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` on the RTL of 2ac1d83 from a clean build
folder.

The layout build and the sign-off run took 40 minutes together. The final DEF is the same file as
run 17's, since the RTL change from 6b0db77 touched only simulation code and the flow repeats
exactly. Every check passed:

::

    PASS  design       14 of 14 items passed, 3 s
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed, 2030 s
    PASS  drc          3 of 3 items passed, 2165 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (RTL of ea6fc6f)
     - run 18 (RTL of 2ac1d83)
   * - setup, func, slow corner
     - +0.061 ns
     - +0.343 ns
   * - hold, worst of both modes (fast corner)
     - +0.136 ns
     - +0.117 ns
   * - synthesized cells
     - 61,861
     - 61,752
   * - placed cells, cell area
     - 76,116, 1,311,815 um2
     - 74,059, 1,298,027 um2
   * - clock insertion, slow / typical / fast (scripts/insertion_delay.py)
     - 1.866 / 1.278 / 0.934 ns
     - 2.034 / 1.369 / 0.990 ns
   * - routing markers (sign-off)
     - 1
     - 0
   * - power (typical corner, workload)
     - 86.6 mW
     - 86.4 mW
   * - static drop
     - 0.069%
     - 0.075%
   * - coverage, lines / branches
     - 99.81% / 98.48%
     - 99.82% / 98.52%
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - exceptions in the func SDC
     - 9
     - 12

The new exceptions are the three bounds on the reset-port-to-output paths. The setup margin
grew with the new synthesis; we did not trace which paths changed.
``make handoff`` on this layout wrote every view in 28 s, and its check passed (clk to
m_cs_tvalid 2.716 ns slow, 1.224 ns fast).

Not checked
===========

- A torn configuration copy cannot be shown in RTL simulation, where every bit resets at once.
  ``make reset-check`` shows instead that the reset ports reach no register except the
  synchronizers' first stages. It failed on the netlist of ea6fc6f and passes now.
- The kit's extra DRC rules and density are not part of the whole run, as before. A trial of
  the extra rules on run 18's layout (``--only drc`` with ``extra_rules = true`` in a copy of
  the configuration) was stopped after 80 minutes, before its verdict. Four of its six parts
  had finished with no marker (the latch-up rules LU.a, LU.d and LU.d1, and a group of metal
  rules from M1.c on); the other two had run for 68 minutes without finishing. Density was not
  run.
