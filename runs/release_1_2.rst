===========
Release 1.2
===========

Release 1.2 adds the SRAM self-test, the timed scan enable in shift mode and the spare cells to
release 1.1 (block specification, sections Memory self-test and Spare cells; run record
Self-test layout). The outline, pins, pin order, floorplan and locked limits are release 1.1's.

Run 25 is the release run. It started from a clean checkout of commit a4107df with an empty
build folder and ran, in this order:

- ``make signoff SIGNOFF_FLAGS=--record``: the layout from synthesis to the filled GDS, the
  picture, the whole sign-off and the project's own checks (57 minutes)
- ``make bist-power``: the self-test's power and static drop on the final layout
- ``signoff run signoff/wve.toml --release --out build/signoff/release`` on the same build
  (44 minutes)
- ``make handoff`` (1.5 minutes)

A first release run of e0da44b was stopped after its gate simulation failed 24 of 24 runs:
the SRAM model's new check of the datasheet's A_BIST_EN rule took the first fall of
A_BIST_EN at reset, from the random and all-ones starts, for a fault. a4107df starts the check
once A_BIST_EN has been low for four edges, and the run was started again from a clean
checkout of it.

Verdicts
========

::

    make signoff SIGNOFF_FLAGS=--record (57 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift: PASS (, 802 shifts on 6_final.v, 18 s)
    own-check xcheck: PASS (6_final.v, control outputs known in all 38423 cycles after both resets, 19 s)
    own-check floorplan: PASS (26 of 26 checks on 6_final.def, 20 s)
    own-check insertion: PASS (slow max clk 2.156 ns, axil_clk 2.063 ns against 2.7 ns, 6 clock lines in insertion_final.rpt, 1 s)
    own-check reset_reach: PASS (6_final.odb, rst_n reaches 3 endpoints, axil_rst_n reaches 6 endpoints, only first synchronizer stages and handshake outputs, 1 s)

    make bist-power (5 minutes)
    bist-power: PASS 93.90 mW (8 SRAMs 81.60 mW), VDD drop 0.0736%, VSS drop 0.0632% (share 0.5%)

    signoff run signoff/wve.toml --release (44 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.5 minutes)
    hand-off views: PASS

The scan-shift verdict printed an empty chain count: the scan trace's summary line had gained
the count of spare flip-flops left off the chains, and the check's pattern no longer matched
it, while the shift itself passed (802 shifts, all 16 chains). The check now reads the new line
and fails on an unread count (commit after a4107df); on the same netlist it gives "PASS 16
chains, 11291 flip-flops, 96 spares off the chains, 802 shifts on 6_final.v".

In the release run the record check held every figure to runs/signoff.csv, which this run's
``--record`` had rewritten, and nothing was pending. The goals check passed 6 of 6: the three
locked goals and the project's goals of this release (synth_cells 52,310 at most 55,000,
cell_area_um2 1,249,624 at most 1,260,000, power_mw 61.4 at most 74). The final GDS has the MD5
80e73c46376959daa370a37c31c3f05f.

The kit's extra DRC rules ran apart, with a copy of the configuration that sets
``extra_rules = true`` and its own output folder, on the filled GDS of the same flow and RTL
(run 24's final build, MD5 80e73c46376959daa370a37c31c3f05f, equal to this run's final GDS):

::

    PASS  drc          3 of 3 items passed, 7614 s
          ran 862 KLayout rules; 0 markers

Against release 1.1
===================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 23)
     - release 1.2 (run 25)
     - goal
   * - synthesized cells
     - 51,082
     - 52,310
     - at most 55,000
   * - cell area (um2), spares included
     - 1,203,038
     - 1,249,624
     - at most 1,260,000
   * - power on the workload, typical corner, self-test idle (mW)
     - 58.9
     - 61.4
     - at most 74
   * - setup, func slow / hold, fast (ns)
     - +0.368 / +0.112
     - +0.343 / +0.115
     - met
   * - setup, shift slow (ns)
     - +16.412, scan_en held at 1
     - +13.985, scan_en timed
     - met
   * - clock insertion, slow, clk / axil_clk (ns)
     - 2.157 / 2.028
     - 2.156 / 2.063
     - at most 2.7
   * - decision time (cycles), pixels a cycle
     - 29, 2.0
     - 29, 2.0
     - at most 32, at least 2.0
   * - placed cells
     - 63,776
     - 66,536
     -
   * - static drop on VDD, workload / self-test
     - 0.076% / none
     - 0.073% / 0.074%
     - block's share 0.5%
   * - SRAM self-test
     - none
     - 20,490 cycles, 93.9 mW
     -

Self-test figures
=================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - test time
     - 20,490 clk cycles, 184.0 us
   * - cells (synthesis)
     - u_mbist 293, wve_sram 1,005 more in all eight
   * - power during the test, typical corner
     - 93.90 mW, 81.60 mW of it in the SRAMs (make bist-power, cycles 2,000
       to 4,000 after the start)
   * - static drop during the test
     - VDD 0.0736% (0.88 mV), VSS 0.0632%, worst at clock buffers
   * - fault runs on the final netlist
     - bist_fault (stuck bit and address fault in P2, first failure P2 word
       900) passes in the sign-off's gate simulation from four starts
   * - mutants
     - 28 of 30 and 19 of 20 with the extra benches; 27 and 19 with the main
       bench alone; survivors 24, 27 (tally) and 90 (packer), one set aside
       by rule (a BIST read flag of P1 without reset)

What was not run or stays open
==============================

- Magic's full DRC, the chip's router on the abstract and the stricter antenna check on nets
  that cross the block's edge were not run.
- Four mutants survive the main testbench; the extra bench catches the gate-clock one, and no
  legal input at the ports shows the other three (tb/mutants.rst).
- The self-test's SRAM power is likely about 19 mW low (integration notes, section SRAM test).
- A line paced at the pixel rate is held off for up to about 165 cycles (design review, S1).
