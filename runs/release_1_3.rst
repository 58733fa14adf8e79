===========
Release 1.3
===========

Release 1.3 registers the SRAM read data at the macro. Every read-data register sits opposite
its A_DOUT pin and is the only cell on its net, and the registers of the pins that face a
junction channel stand in a column inside it. The function, outline, pins, pin order, clocks,
constraints and locked limits are those of release 1.2.1, and the RTL, the top-level testbench,
its vectors and the SRAM model are unchanged. The unit benches now run under make.

Run 29 is the release run. It started from a clean checkout of commit 5e172d0 with an empty
build folder and ran, in this order:

- ``make signoff SIGNOFF_FLAGS=--record``: the layout from synthesis to the filled GDS, the
  picture, the whole sign-off and the project's own checks (59 minutes)
- ``make bist-power``: the self-test's power, static drop and charge on the final layout
  (5 minutes)
- ``signoff run signoff/wve.toml --release --out build/signoff/release`` on the same build
  (47 minutes, the second run; see below)
- ``make handoff`` (1.3 minutes), then ``make density`` and ``make workload-power``

Verdicts
========

::

    make signoff SIGNOFF_FLAGS=--record (59 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift: PASS (16 chains, 11291 flip-flops, 96 spares off the chains, 802 shifts on 6_final.v, 14 s)
    own-check xcheck: PASS (6_final.v, control outputs known in all 38423 cycles after both resets, 18 s)
    own-check floorplan: PASS (28 of 28 checks on 6_final.def, 21 s)
    own-check insertion: PASS (slow max clk 2.136 ns, axil_clk 1.938 ns against 2.7 ns, 6 clock lines in insertion_final.rpt, 0 s)
    own-check reset_reach: PASS (6_final.odb, rst_n reaches 3 endpoints, axil_rst_n reaches 6 endpoints, only first synchronizer stages and handshake outputs, 2 s)
    own-check equivalence: PASS (6_final.v equal to 3_3_place.v register by register, and 3_3_place.v equal to the RTL, every x of the reference free, 20 s)
    own-check read_paths: PASS (512 A_DOUT pins each on their register alone, worst load 9.73 fF at u_vlift/u_line2/u_macro/A_DOUT[1] (at most 48) at the slow corner, 138 s)
    own-check unit: PASS (5 benches, 22 runs, all pass, 38 s)

    make bist-power (5 minutes)
    bist-power: PASS 113.01 mW (8 SRAMs 100.25 mW; OpenROAD alone 94.14 mW), VDD drop 0.0755%, VSS drop 0.1258% (share 0.5%), 875 pC an edge

    signoff run signoff/wve.toml --release (47 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.3 minutes)
    hand-off views: PASS

The first release run (42 minutes) failed on the mutants check alone, with no mutant judged:
the sign-off could not start one of its bench runs (``error run: the bench did not start:
prlimit: failed to execute .../mutants/bench0/test=rates_lane.sh: Text file busy``). That is the
command's own set-up of a run, which wrote the script and executed it while the file was still
open. Its other 29 checks and the record passed. The release run was repeated on the same build
with nothing else changed and passed, with the mutants check at 2 of 2 (27 of 30 and 19 of 20,
as in run 27's release run).

The goals check passed 6 of 6: synth_cells 52,370 (at most 55,000), cell_area_um2 1,248,316
(at most 1,260,000), power_mw 61.5 (at most 74), and the three locked goals. The final GDS has
the MD5 7b2583da390f458c826a7e6572e32cfb. Its final DEF is the one that run 28, the last
development build, made from the same commit (equal MD5 of 3_1_global.def and 6_final.def).

The layout changed, so the kit's extra DRC rules ran apart, with a copy of the configuration
that sets ``extra_rules = true`` and points at a copy of this run's final GDS and DEF (MD5
7b2583da390f458c826a7e6572e32cfb, equal to the GDS of the build), with its own output folder,
beside the release run::

    PASS  drc          3 of 3 items passed, 8076 s
          ran 862 KLayout rules; 0 markers

Against release 1.2.1
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1 (run 27)
     - release 1.3 (run 29)
     - goal
   * - synthesized cells
     - 52,370
     - 52,370
     - at most 55,000
   * - cell area (um2), spares included
     - 1,257,561
     - 1,248,316
     - at most 1,260,000
   * - power on the workload, typical corner, self-test idle (mW)
     - 61.3
     - 61.5
     - at most 74
   * - setup, func, slow / typical / fast (ns)
     - +0.554 / +2.390 / +3.231
     - +0.788 / +2.421 / +3.243
     - met
   * - hold, func, slow / typical / fast (ns)
     - +0.342 / +0.214 / +0.114
     - +0.282 / +0.188 / +0.108
     - met
   * - setup, shift, slow / typical / fast (ns)
     - +14.913 / +16.890 / +18.003
     - +14.562 / +16.681 / +17.876
     - met
   * - hold, shift, slow / typical / fast (ns)
     - +0.342 / +0.214 / +0.102
     - +0.282 / +0.188 / +0.108
     - met
   * - clock insertion clk, slow / typical / fast (ns)
     - 2.226 / 1.486 / 1.076
     - 2.136 / 1.420 / 1.007
     - at most 2.7 at slow
   * - clock insertion axil_clk, slow / typical / fast (ns)
     - 1.984 / 1.255 / 0.856
     - 1.938 / 1.229 / 0.847
     - at most 2.7 at slow
   * - decision time (cycles), pixels a cycle
     - 29, 2.0
     - 29, 2.0
     - at most 32, at least 2.0
   * - static drop on the workload, VDD / VSS
     - 0.067% / 0.064%
     - 0.064% / 0.078%
     - block's share 0.5%
   * - static drop during the self-test, VDD / VSS
     - 0.067% / 0.114%
     - 0.076% / 0.126%
     - block's share 0.5%
   * - self-test power, typical corner (mW)
     - 112.9 priced (timer's tables 94.0)
     - 113.0 priced (timer's tables 94.1)
     -
   * - charge on one clk edge in the self-test
     - 0.87 nC typical; SRAMs 1.06 nC fast
     - 0.88 nC typical; SRAMs 1.06 nC fast
     -
   * - cells on the 512 A_DOUT nets besides the read register
     - 12 buffers
     - 0
     - 0
   * - read register to its A_DOUT pin, worst / mean (um)
     - 400.5 / 78.8
     - 31.5 / 28.9
     - at most 60
   * - A_DOUT wire, worst / mean (um)
     - 408.1 / 86.9
     - 39.1 / 31.7
     -
   * - A_DOUT load at the slow corner, worst (fF)
     - 63.06 (sign-off's extraction; its capacitance report 62.84); 56.16 (flow's)
     - 10.80 (sign-off's extraction); 9.73 (flow's)
     - at most 48
   * - read path slack, setup slow / hold fast, worst (ns)
     - +1.052 / +2.082
     - +1.249 / +2.127
     -
   * - hold cells in front of the SRAM inputs
     - 109
     - 168 (V1 and V3 clocked 84 and 90 ps later at the fast corner)
     -
   * - global-route overflow, first route / after repair
     - 0 / 1 track on 1 edge
     - 0 / 0
     - 0
   * - self-test command registers to their pins (um)
     - up to 54.7
     - up to 54.7
     - at most 60
   * - placed cells
     - 67,207
     - 66,395
     -
   * - final GDS MD5
     - 6322797ea398c09ddd5cb389f129d2ca
     - 7b2583da390f458c826a7e6572e32cfb
     -

Changes and their runs
======================

- Read registers (runs/read_registers.rst): fitted opposite their A_DOUT pins before global
  placement, FIRM, with their nets kept from repair; the junction channels hold the 124
  registers of the pins that face them and 38 ties, and are blocked everywhere else. The plan
  was reviewed first (design review, section Read register review). The floorplan check fails
  on a doctored DEF with a buffer put back on P2 A_DOUT[0] and on one with that register moved
  100 um out, and the read_paths check fails on run 27.
- Global routing: the register file's cells keep one free site beside them, and the stage
  fails on any overflow. Run 29 routed without overflow before and after the repair.
- Unit benches (tests/unit/README.rst): ``make unit`` runs 22 runs of five benches in 38 s
  within the own checks. The rule was seen to fail on an RTL copy with a tally fault.
- Testbench, vectors and SRAM model: unchanged. Coverage is 99.76% of lines and 98.50% of
  branches and the mutant verdicts are run 27's, 28 of 30 and 19 of 20 (27 and 19 with the
  main bench alone), with 24, 28 and 90 surviving.
- CI (tools/README.rst, section CI time): 908 s on a clean clone of 887a4b6, against 944 s for
  release 1.2.1; the unit benches run on its flow side, which ends at 219 s.

After the release run
=====================

Two checks were taken further on the released layout, which did not change:

- The own check read_paths reads the sign-off's own SPEF of each corner from commit eeda594,
  rather than the flow's, which reads about 12% less at the slow corner. On the release layout
  the worst A_DOUT load is 10.80 fF there (9.73 fF in the flow's); on run 27's layout it is
  63.06 fF, and the check fails (run record SRAM read registers, section Checks).
- ``make sram-hold`` traced the rise of hold cells at V1 and V3 to their clock pins, which share
  one tree branch and arrive 84 and 90 ps later at the fast corner (section Hold cells at the
  SRAM inputs of that record).

Both ran on layouts built again from their commits, with the GDS MD5 of each release (run 30).
Run 31 then repeated ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of eeda594 with
an empty build folder (37 minutes)::

    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan (28 of 28), insertion, reset_reach, equivalence: PASS
    own-check read_paths: PASS (512 A_DOUT pins each on their register alone, worst load 10.80 fF at u_vlift/u_line2/u_macro/A_DOUT[1] (at most 48) at the slow corner, sign-off's extraction in build/signoff/full/parasitics, 110 s)
    own-check unit: PASS (5 benches, 22 runs, all pass, 26 s)

Its final GDS has run 29's MD5 (7b2583da390f458c826a7e6572e32cfb), and its figures are run 29's.
The release run, the self-test power, the hand-off views and the extra DRC rules were not
repeated, since their inputs did not change.

What was not run or stays open
==============================

- Magic's full DRC, the chip's router on the abstract and the stricter antenna check on nets
  that cross the block's edge were not run.
- The routed netlist is proved through the placed netlist of its build; a direct proof against
  the RTL was inconclusive after 600 s.
- The workload's SRAM power in the sign-off comes from the Liberty's conditional tables. Priced
  from the macro's energies it is 65.4 mW (OpenROAD alone 60.7 mW) (``make workload-power``, run 29).
- The worst load in the sign-off is now P3's read_data[49] output, 273.9 fF against 300 fF, a
  register in a channel column driving out of it.
- Hold cells in front of the SRAM inputs rose from 109 to 168 at V1 and V3, whose clock pins now
  share one branch of the clock tree and arrive 84 and 90 ps later at the fast corner (run
  record SRAM read registers, section Hold cells at the SRAM inputs). A tree with a branch for
  each SRAM clock pin was not tried. The channel registers get their reset ties one register at
  a time from the mouth.
- Three mutants survive the main testbench (tb/mutants.rst). A line paced at the pixel rate is
  held off for up to about 165 cycles (design review, S1).
