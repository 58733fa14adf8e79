===========
Release 1.1
===========

Release 1.1 is the area and power work on release 1.0.1: clock gates on the register banks that
load under an enable, and tally counters sized to their bands (block specification, section
Register bank gating; run record Register bank gating). The flow, the constraints and the
outline are those of release 1.0.1.

Run 23 is the release run. It started from a clean checkout of commit b71ca24 with an empty
build folder and ran, in this order:

- ``make signoff SIGNOFF_FLAGS=--record``: the layout from synthesis to the filled GDS, the
  picture, the whole sign-off and the project's own checks (47.8 minutes)
- ``signoff run signoff/wve.toml --release --out build/signoff/release`` on the same build
  (40.4 minutes)
- ``make handoff`` (1.5 minutes)

A first release run of 3115e92 passed the sign-off (SIGNOFF PASS, goals 6 of 6) but the own
floorplan check failed its scan item: timing repair had hung one scan input behind a
functional inverter and an inverter of its own, which the check did not follow, while the scan
shift of the same netlist passed. b71ca24 mends the check (it follows inverter pairs and fails
a link that inverts), and the run was started again from a clean checkout of it.

Verdicts
========

::

    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift: PASS (16 chains, 10923 flip-flops, 777 shifts on 6_final.v, 10 s)
    own-check xcheck: PASS (6_final.v, control outputs known in all 38423 cycles after both resets, 13 s)
    own-check floorplan: PASS (23 of 23 checks on 6_final.def, 14 s)
    own-check insertion: PASS (slow max clk 2.157 ns, axil_clk 2.028 ns against 2.7 ns, 6 clock lines in insertion_final.rpt, 0 s)
    own-check reset_reach: PASS (6_final.odb, rst_n reaches 3 endpoints, axil_rst_n reaches 6 endpoints, only first synchronizer stages and handshake outputs, 1 s)
    signoff run signoff/wve.toml --release
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hand-off views: PASS
    PASS decision time at most 32 cycles, insertion at most 2.7 ns at the slow corner

In the release run the record check held every figure to runs/signoff.csv, which this run's
``--record`` had rewritten (18 of 18 items), and nothing was pending.

The goals check passed 6 of 6: the three locked goals and the project's own goals of this work
(synth_cells at most 55,000, cell_area_um2 at most 1,220,000, power_mw at most 74). The final
GDS has the MD5 3d71340653d31104c76bf05276cdb973.

Against release 1.0.1
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (run 21, 1e86372)
     - release 1.1 (run 23, b71ca24)
   * - synthesized cells (goal at most 55,000)
     - 61,752
     - 51,082
   * - flip-flops
     - 11,385
     - 10,923
   * - clock gates
     - 4
     - 252
   * - placed cells
     - 73,225
     - 63,776
   * - cell area (um2, goal at most 1,220,000)
     - 1,284,668
     - 1,203,038
   * - utilization
     - 49.8%
     - 48.6%
   * - power, typical, workload (mW, goal at most 74)
     - 86.4
     - 58.9
   * - registers / clock network / SRAMs (mW)
     - 40.6 / 17.4 / 27.0
     - 19.3 / 11.5 / 27.0
   * - setup, func slow (ns)
     - +0.285
     - +0.368
   * - hold, func fast / shift fast (ns)
     - +0.119 / +0.119
     - +0.112 / +0.112
   * - hold cells inserted by the flow
     - 704
     - 917
   * - insertion clk, slow / typical / fast (ns)
     - 2.033 / 1.366 / 0.988
     - 2.157 / 1.471 / 1.069
   * - insertion axil_clk, slow / typical / fast (ns)
     - 1.953 / 1.234 / 0.846
     - 2.028 / 1.278 / 0.877
   * - clock skew / port skew (ns)
     - 0.126 / 0.059
     - 0.213 / 0.101
   * - static drop, VDD
     - 0.074%
     - 0.076% (0.91 mV)
   * - wire length (um)
     - 4,454,146
     - 4,197,807
   * - DRC main rules, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - decision time (cycles), pixels a cycle
     - 29, 2.0
     - 29, 2.0
   * - coverage, lines / branches
     - 99.82 / 98.52%
     - 99.82 / 98.48%
   * - mutants, all / control
     - 29/30, 20/20
     - 27/30, 19/20
   * - die area (um2)
     - 6,930,957
     - 6,930,957

Power by unit on the workload (``make budget``)::

    unit        register     clock     logic     macro     total
    u_vlift        6.342     0.000     0.073    13.585    19.999
    u_pbuf         0.981     0.000     0.152    13.437    14.571
    u_hlift        3.691     0.111     0.147     0.000     3.949
    u_group        3.346     0.264     0.226     0.000     3.836
    u_tally        0.292     0.047     0.040     0.000     0.379
    u_pack         2.140     0.051     0.289     0.000     2.480
    u_regs         1.616     0.000     0.000     0.000     1.616
    top            0.000    10.966     0.130     0.000    11.096

Mutants
=======

The locked testbench kills 27 of 30 mutants (19 of 20 in control logic). The sign-off proved
the two mutants of the redundant term ``!complete[b]`` equivalent. The survivors:

- an inverted clock at one grouping gate's CLK pin, which loads a partial group half a cycle
  early; the data is stable over the cycle and read a cycle later;
- a tally counter bit inverted, which adds 8 on every clock of a band that is counted only in
  cycles far from the clearing cycle, so the counter is right whenever it is read;
- a constant bit of a tally port compare, for a band that never arrives on that lane (this
  kind survived before the change too);
- the packer's next_index without reset, which every frame's configuration load clears before
  it is used.

The extra testbench (tests/extra/, landed after this run) binds checkers into the design. It
kills all four on the RTL, and the inverted gate clock also in the sign-off's mutants run (28
of 30, control 19 of 20 with it); the tally and packer checkers have no instance in the
flattened design that the mutants run simulates. Extra benches do not count at a release.

Still open
==========

- The SRAMs cannot be tested from the chip (integration notes, section SRAM test).
- A line paced at the pixel rate is held off for up to about 165 cycles (design review, S1).
- Four mutants survive the locked testbench, as above (three of the 30 drawn from all logic,
  one of the 20 from control logic), and the equivalence check of the placed netlist needs
  ``golden_x: dont_care``.
- scan_en is timed in no mode, and no capture mode is constrained (design review, G12).
- Not run: Magic's full DRC, the kit's extra DRC rules, the chip's router on the abstract, and
  a stricter antenna check on nets that cross the block's edge.
