=======================
Closure and release 1.0
=======================

Run 20 is the release run. It started from a clean checkout of commit 3197456 with an empty
build folder and ran, in this order:

- ``make signoff SIGNOFF_FLAGS=--record``: the layout from synthesis to the filled GDS, the
  picture, the whole sign-off in both modes, and then the project's own checks
  (66.8 minutes)
- ``make handoff`` (1.4 minutes)
- ``signoff run signoff/wve.toml --release --out build/signoff/release`` on the same build
  (61.9 minutes)

Against run 18, the layout changed in three ways: the axil_clk tree is delayed at its root to
clk's mean arrival and hold repair pads only the ends under the margin (run record Inserted
buffers), and the GDS stage adds density fill. The RTL is that of 2ac1d83, as in run 18.

Verdicts
========

::

    SIGNOFF OPEN wve (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift: PASS (16 chains, 11385 flip-flops, 808 shifts on 6_final.v, 17 s)
    own-check xcheck: PASS (6_final.v, control outputs known in all 38423 cycles after both resets, 14 s)
    own-check floorplan: PASS (23 of 23 checks on 6_final.def, 19 s)
    own-check insertion: PASS (slow max clk 2.033 ns, axil_clk 1.953 ns against 2.7 ns, 6 clock lines in insertion_final.rpt, 0 s)
    own-check reset_reach: PASS (6_final.odb, rst_n reaches 3 endpoints, axil_rst_n reaches 6 endpoints, only first synchronizer stages and handshake outputs, 2 s)
    hand-off views: PASS
    PASS decision time at most 32 cycles, insertion at most 2.7 ns at the slow corner
    SIGNOFF FAIL wve (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The release bars allow nothing pending, so the same drc item fails the release run, in which
every other check passed and the record check held the figures to runs/signoff.csv
(18 of 18 items). The one open item is a rule of the kit's density deck, which the sign-off
now runs:

::

    OPEN  drc          3 of 4 items passed, 3360 s
    rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1500.48, 1154.79) in wve

TM2.c asks for 25% of TopMetal2 over the whole die. The block draws no TopMetal2, since the
requirements leave that layer to the chip, so it reads 0%. The row stands in signoff/pending
with a reason that starts with 'tool:', because the deck judges the block's GDS as a die. Every
other density rule passes (integration notes, section Fill and density), and so do all 590
rules of the kit's main deck.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - setup, func slow (ns)
     - +0.343
     - +0.285
   * - hold, func fast / shift fast (ns)
     - +0.121 / +0.117
     - +0.119 / +0.119
   * - hold, func slow (ns)
     - +0.368
     - +0.367
   * - insertion clk, slow / typical / fast (ns)
     - 2.034 / 1.369 / 0.990
     - 2.033 / 1.366 / 0.988
   * - insertion axil_clk, slow / typical / fast (ns)
     - 0.631 / 0.415 / 0.287
     - 1.953 / 1.234 / 0.846
   * - synthesized / placed cells
     - 61,752 / 74,059
     - 61,752 / 73,225
   * - hold cells
     - 1,545
     - 704
   * - cell area (um2)
     - 1,298,027
     - 1,284,668
   * - utilization
     - 50.0%
     - 49.8%
   * - power, typical, workload (mW)
     - 86.4
     - 86.4
   * - static drop, VDD
     - 0.075%
     - 0.074% (0.89 mV)
   * - DRC markers, main rules
     - 0
     - 0
   * - density
     - not run
     - TM2.c open, all other rules met
   * - LVS
     - clean
     - clean, with fill (2,645 s)
   * - coverage, lines / branches
     - 99.82 / 98.52%
     - 99.82 / 98.52%
   * - mutants, all / control
     - 29/30, 20/20
     - 29/30, 20/20
   * - die area (um2), goal at most 6,931,000
     - 6,930,957
     - 6,930,957, goal met

On the filled GDS the sign-off's drc took 56 minutes and its lvs 44, so the whole run took
67 minutes. The kit's main rules alone took 16 minutes on run 18's GDS without fill (the
extra-rules run below).

Kit's extra DRC rules
=====================

The whole run checks the kit's main rules, as a release run does. The extra rules ran apart,
each time with a copy of signoff/wve.toml that sets ``extra_rules = true``, through
``signoff run COPY --only drc`` with its own output folder, in the background:

.. list-table::
   :header-rows: 1

   * - layout
     - verdict
     - time
     - markers
   * - run 18, no fill
     - PASS, 3 of 3 items (main and extra rules, no density)
     - 2 h 11 min (7,851 s); extra0 took 116 min and extra4 101 min, each on one core
     - 0 in every part (front, back, wells, extra0 to extra5)
   * - run 20, with fill (the released GDS)
     - OPEN, 3 of 4 items (main, extra and density rules); the one open item is TM2.c, pending
     - 2 h 23 min (8,582 s); extra0 took 125 min and extra4 112 min
     - 0 in every part of the main and extra rules (front, back, wells, extra0 to extra5); density: TM2.c only

The run 20 copy was started at 13:45 on a GDS identical to the release run's (same MD5 and the
same DEF).

Still open
==========

- TM2.c, above.
- The SRAMs cannot be tested from the chip (integration notes, section SRAM test).
- A line paced at the pixel rate is held off for up to about 165 cycles (design review, S1).
- One mutant survives, and the equivalence check needs ``golden_x: dont_care``.
