=============
Release 1.0.1
=============

Release 1.0 ended SIGNOFF OPEN on one rule of the kit's density deck, TM2.c, the global
TopMetal2 minimum of a die. The block draws no TopMetal2, since the requirements leave that
layer to the chip, so the deck set of the sign-off now leaves the density rules out: they are
the die's rules, and the chip judges them with its own TopMetal2. The fill and its report
(``make density``) stay, as the fill stage's report to the chip. Nothing else changed: the
layout inputs are those of release 1.0, and the pending list is gone.

Run 21 is the release run. It started from a clean checkout of commit 1e86372 with an empty
build folder and ran, in this order:

- ``make signoff SIGNOFF_FLAGS=--record``: the layout from synthesis to the filled GDS, the
  picture, the whole sign-off and the project's own checks (59.8 minutes)
- ``signoff run signoff/wve.toml --release --out build/signoff/release`` on the same build
  (42.8 minutes)
- ``make handoff`` (1.5 minutes)

Verdicts
========

::

    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift: PASS (16 chains, 11385 flip-flops, 808 shifts on 6_final.v, 16 s)
    own-check xcheck: PASS (6_final.v, control outputs known in all 38423 cycles after both resets, 17 s)
    own-check floorplan: PASS (23 of 23 checks on 6_final.def, 21 s)
    own-check insertion: PASS (slow max clk 2.033 ns, axil_clk 1.953 ns against 2.7 ns, 6 clock lines in insertion_final.rpt, 1 s)
    own-check reset_reach: PASS (6_final.odb, rst_n reaches 3 endpoints, axil_rst_n reaches 6 endpoints, only first synchronizer stages and handshake outputs, 1 s)
    signoff run signoff/wve.toml --release
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults
    hand-off views: PASS
    PASS decision time at most 32 cycles, insertion at most 2.7 ns at the slow corner

In the release run the record check held every figure to runs/signoff.csv (18 of 18 items),
and nothing was pending.

The drc check ran the kit's main rules on the filled GDS in 51 minutes (3,075 s from the
start of the run), against 56 minutes in run 20 with the density rules.

Against release 1.0
===================

The final GDS of run 21 has the MD5 8478024d34c3fb9e031437e231c4f7e0, the same as run 20's
and as a clean build of f12b6bf, so the layout is release 1.0's bit for bit. Every figure of
the sign-off equals run 20's, and ``--record`` left runs/signoff.csv unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (release 1.0)
     - run 21 (release 1.0.1)
   * - verdict of the whole run
     - SIGNOFF OPEN (drc: TM2.c pending)
     - SIGNOFF PASS
   * - release run
     - SIGNOFF FAIL (drc: pending not allowed)
     - SIGNOFF PASS, a valid release
   * - setup, func slow / hold, func fast (ns)
     - +0.285 / +0.119
     - +0.285 / +0.119
   * - cell area (um2), power on the workload (mW)
     - 1,284,668, 86.4
     - 1,284,668, 86.4
   * - DRC main rules, LVS
     - 0, clean
     - 0, clean
   * - density rules
     - run, every rule met but TM2.c
     - not run (left to the chip)

The density figures of the filled GDS are in the integration notes, section Fill and density.

Still open
==========

- The SRAMs cannot be tested from the chip (integration notes, section SRAM test).
- A line paced at the pixel rate is held off for up to about 165 cycles (design review, S1).
- One mutant survives, in logic of the tally that is redundant, and the equivalence check needs
  ``golden_x: dont_care``.
- Not run: Magic's full DRC, the kit's extra DRC rules in the whole run (they ran apart on
  release 1.0's GDS with 0 markers), the chip's router on the abstract, and a stricter antenna
  check on nets that cross the block's edge.
