=============
Release notes
=============

After release 1.3
=================

These changes follow release 1.3 and are not a release. The layout is release 1.3's.

- The sign-off judges the kit's density rules on the filled GDS again, so that a miss of any of
  them fails ``make signoff``. TM2.c, the die's global TopMetal2 minimum, stands in
  signoff/pending as a 'tool:' row, since the sign-off judges it on the block's GDS as if the
  block were the die and the block draws no TopMetal2. The own check top_metal2 stands in for
  it. Run 33 (clean checkout of 77345d4): SIGNOFF OPEN, drc open on TM2.c alone, every own
  check PASS. Under this configuration the layout is not signed off, and a release run fails
  on the open row (run record Density rules in the sign-off).
- The interface specification states when a self-test start taken one clk cycle before the clk
  domain leaves reset acts, and the clk edges of eleven port and register changes that it had
  left to the reader (sections Handshakes, Resets, Pixel input, Early start of frame,
  Codestream output, Framer contract and the register table).
- Comments in the RTL and the flow scripts now state what the design does. The synthesized
  netlist is byte for byte that of release 1.3.

Release 1.3
===========

Release 1.3 is the hard macro of Mandala-WVE built from commit 5e172d0, and it is signed off (by the
sign-off configuration of its commit, without the kit's density rules; see above). It
has the same function, outline, pins and pin order, clocks, constraints and locked limits as
release 1.2.1, and its RTL, top-level testbench, vectors and SRAM model are unchanged. Run 29
built it from a clean checkout of that commit with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--record``, ``make bist-power``, then ``signoff run signoff/wve.toml --release`` on
the same build, then ``make handoff``.

::

    make signoff SIGNOFF_FLAGS=--record (59 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan, insertion, reset_reach, equivalence, read_paths, unit: PASS

    make bist-power (5 minutes)
    bist-power: PASS 113.01 mW (8 SRAMs 100.25 mW; OpenROAD alone 94.14 mW), VDD drop 0.0755%, VSS drop 0.1258% (share 0.5%), 875 pC an edge

    signoff run signoff/wve.toml --release (47 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.3 minutes)
    hand-off views: PASS

What changed
------------

- Every SRAM read-data register is fitted opposite its A_DOUT pin before global placement and
  kept there, and its A_DOUT net is kept from repair, so the register is the only cell on the
  net. Release 1.2.1 had a buffer on 12 of these nets and registers up to 400 um from their
  pins (block specification, section SRAM read; run record SRAM read registers).
- The 124 registers of the pins that face a junction channel stand in a column inside the
  channel, and the channel's blockage is cut away only at them. The ties of the channel's
  constant inputs stand beside them (block specification, section Floorplan). The plan was
  reviewed before the layout work (design review, section Read register review, J1 to J4).
- The register file's cells keep one free site beside them in legalization, which cleared the
  last overflowed gcell edge, and the global-route stage now fails on any overflow.
- The floorplan check holds every read register within 60 um of its pin and alone on its net,
  and the own check read_paths holds the worst A_DOUT load to 48 fF at the slow corner, in the
  sign-off's own extraction from commit eeda594 (10.80 fF; 9.73 fF in the flow's).
- ``make unit`` runs the unit benches of tests/unit. The sign-off's own checks and CI run them.
  Two benches tie the self-test ports that release 1.2 added; all 22 runs pass. CI took 908 s on
  a clean clone of 887a4b6, against 944 s for release 1.2.1 (tools/README.rst, section CI time).
- Cell area fell by 9,245 um2 to 1,248,316 um2, and setup at the slow corner rose to +0.788 ns.

Against release 1.2.1
---------------------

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


Known limitations
-----------------

- The self-test power is an estimate from the macro's characterized energies over a window of
  two March elements; glitch power and dynamic drop are not in it. The eight SRAMs draw up to
  1.06 nC on one clk edge at the fast corner, which the chip's decoupling must take.
- The self-test reports the first failing word and SRAM, not the bit, pass or element, and it
  does not exercise the SRAMs' functional port (block specification, section Memory
  self-test).
- The routed netlist is proved equal to the RTL through the placed netlist of its build.
- The worst load in the sign-off is now a channel read register's output (P3 read_data[49],
  273.9 fF against 300 fF).
- The clock pins of V1 and V3 share one branch of the clock tree and arrive 84 and 90 ps later
  at the fast corner than in release 1.2.1, which cost about 60 hold cells at their inputs.
- The channel read registers get their reset ties one register at a time from the channel's
  mouth.
- A line paced at the pixel rate is held off for up to about 165 cycles (interface
  specification, section Line pacing).
- The timing models describe functional mode only.
- Three mutants survive the main testbench; no legal input at the ports shows them
  (tb/mutants.rst).

What was not run
----------------

- Magic's full DRC rules were not run. The kit's extra DRC rules ran apart on the final GDS (862
  rules, 0 markers, in 2 hours 15 minutes, on a copy with the same MD5,
  7b2583da390f458c826a7e6572e32cfb).
- The chip's router was not run on the abstract, and no chip was built around the block.
- The stricter antenna check on nets that cross the block's edge was not run.
- The unit benches ran on the RTL only, at the flow's lane count.

Release 1.2.1
=============

Release 1.2.1 is the hard macro of Mandala-WVE built from commit d814d9b, and it is signed off.
It is a maintenance release of 1.2 with the same function, outline, pins and pin order,
floorplan and locked limits. Run 27 built it from a clean checkout of that commit with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record``, ``make bist-power``, then ``signoff run
signoff/wve.toml --release`` on the same build, then ``make handoff``.

::

    make signoff SIGNOFF_FLAGS=--record (50 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan, insertion, reset_reach, equivalence: PASS

    make bist-power (6 minutes)
    bist-power: PASS 112.90 mW (8 SRAMs 100.25 mW; OpenROAD alone 94.04 mW), VDD drop 0.0671%, VSS drop 0.1142% (share 0.5%), 872 pC an edge

    signoff run signoff/wve.toml --release (45 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.4 minutes)
    hand-off views: PASS

What changed
------------

- The equivalence check runs with every x of the RTL reference free. The reference of release
  1.2 had 22 x constants, the defaults of multiplexers behind load enables, in five modules.
  Each register there is now written as one load enable and one value, and the check fails
  when the reference lists an x source. The synthesized netlist is proved equal to release
  1.2's register by register (runs/equivalence.rst).
- The sign-off's own checks prove the routed netlist equal to the placed netlist of its build
  register by register, and that one equal to the RTL.
- The self-test command registers are placed beside their SRAM's A_BIST pins after global
  placement and held there, and the floorplan check holds each within 60 um of the nearest pin
  it drives (block specification, section Self-test bus; run record Self-test command
  registers). The registers on A_DOUT are fitted the same way, and their nets are kept from
  repair.
- The self-test power is priced from the SRAM macro's own access and pin energies, with the
  logic and clock tree from OpenROAD: 112.9 mW at the typical corner, in place of
  93.9 mW and a correction (integration notes, section SRAM test).
- The main testbench's self-test fault run also checks that BUSY is still high four cycles
  before its end read.
- CI runs the bench runs and the mutants as two sign-off runs side by side, beside the flow:
  944 s against 1,514 s, measured alone (tools/README.rst, section CI time).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 25)
     - release 1.2.1 (run 27)
     - goal
   * - synthesized cells
     - 52,310
     - 52,370
     - at most 55,000
   * - cell area (um2), spares included
     - 1,249,624
     - 1,257,561
     - at most 1,260,000
   * - power on the workload, typical corner, self-test idle (mW)
     - 61.4
     - 61.3
     - at most 74
   * - setup, func, slow / typical / fast (ns)
     - +0.343 / +2.422 / +3.214
     - +0.554 / +2.390 / +3.231
     - met
   * - hold, func, slow / typical / fast (ns)
     - +0.352 / +0.210 / +0.115
     - +0.342 / +0.214 / +0.114
     - met
   * - setup, shift, slow / typical / fast (ns)
     - +13.985 / +16.377 / +17.744
     - +14.913 / +16.890 / +18.003
     - met
   * - hold, shift, slow / typical / fast (ns)
     - +0.352 / +0.210 / +0.115
     - +0.342 / +0.214 / +0.102
     - met
   * - clock insertion clk, slow / typical / fast (ns)
     - 2.156 / 1.453 / 1.042
     - 2.226 / 1.486 / 1.076
     - at most 2.7 at slow
   * - clock insertion axil_clk, slow / typical / fast (ns)
     - 2.063 / 1.301 / 0.891
     - 1.984 / 1.255 / 0.856
     - at most 2.7 at slow
   * - decision time (cycles), pixels a cycle
     - 29, 2.0
     - 29, 2.0
     - at most 32, at least 2.0
   * - static drop on VDD, workload
     - 0.073%
     - 0.067%
     - block's share 0.5%
   * - static drop during the self-test, VDD / VSS
     - 0.074% / 0.063%
     - 0.067% / 0.114%
     - block's share 0.5%
   * - self-test power, typical corner (mW)
     - 93.9 (timer's tables); 112.8 priced on its layout
     - 112.9 priced (timer's tables 94.0)
     -
   * - charge on one clk edge in the self-test
     - about 0.7 nC (estimate)
     - 0.87 nC typical; SRAMs 1.06 nC fast
     -
   * - self-test command registers to their pins (um)
     - up to 575.9
     - up to 54.7
     - at most 60
   * - placed cells
     - 66,536
     - 67,207
     -
   * - final GDS MD5
     - 80e73c46376959daa370a37c31c3f05f
     - 6322797ea398c09ddd5cb389f129d2ca
     -

Known limitations
-----------------

- The self-test power is an estimate from the macro's characterized energies over a window of
  two March elements; glitch power and dynamic drop are not in it. The eight SRAMs draw up to
  1.06 nC on one clk edge at the fast corner, which the chip's decoupling must take.
- The self-test reports the first failing word and SRAM, not the bit, pass or element, and it
  does not exercise the SRAMs' functional port (block specification, section Memory
  self-test).
- The routed netlist is proved equal to the RTL through the placed netlist of its build.
- The A_DOUT nets are kept from repair, and the worst SRAM output load is 62.84 fF against
  64 fF. Timing-driven placement puts a buffer in front of 26 read registers.
- A line paced at the pixel rate is held off for up to about 165 cycles (interface
  specification, section Line pacing).
- The timing models describe functional mode only.
- Three mutants survive the main testbench; no legal input at the ports shows them
  (tb/mutants.rst).

What was not run
----------------

- Magic's full DRC rules were not run. The kit's extra DRC rules ran apart on the final GDS (862 rules, 0 markers, in 2 hours
  9 minutes, on a copy with the same MD5, 6322797ea398c09ddd5cb389f129d2ca).
- The chip's router was not run on the abstract, and no chip was built around the block.
- The stricter antenna check on nets that cross the block's edge was not run.
- The unit benches in tests/unit were not run.

Release 1.2
===========

Release 1.2 is the hard macro of Mandala-WVE built from commit a4107df, and it is signed off.
Run 25 built it from a clean checkout of that commit with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``signoff run signoff/wve.toml --release`` on
the same build, then ``make handoff``.

::

    make signoff SIGNOFF_FLAGS=--record (57 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan, insertion, reset_reach: PASS

    make bist-power (5 minutes)
    bist-power: PASS 93.90 mW (8 SRAMs 81.60 mW), VDD drop 0.0736%, VSS drop 0.0632% (share 0.5%)

    signoff run signoff/wve.toml --release (44 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.5 minutes)
    hand-off views: PASS

What changed
------------

- A self-test of the eight SRAMs: wve_mbist runs March C- with a solid and an alternating data
  background through the SRAMs' BIST ports, and each wve_sram registers the command beside its
  macro and compares the read at its read-data register. It takes 20,490 clk cycles (184.0 us).
  Four registers start it and give a fail bit for each SRAM and the SRAM and word address of
  the first failure (interface specification, section Memory self-test). No port was added.
- No frame starts while the test runs, and a start is refused while CTRL.ENABLE is 1, a frame
  is busy or a test runs. The outcome of every case where the test meets coding or a reset is
  in the interface specification.
- Shift mode times scan_en as an input with the shift budget, so the capture paths at 25 MHz
  and the scan-enable tree are timed; test_mode stays held.
- 48 groups of 12 spare cells (gates and two flip-flops each, 10,973 um2 with their ties) are
  spread over the standard-cell area (integration notes, section Spare cells).
- The SRAMs' A_BIST_CLK pins are clock-tree sinks on the same early tap as A_CLK. The
  registers on A_DOUT are placed beside their pins, and constant SRAM inputs share tie cells.
- The outline, pins and pin order, floorplan, power grid and locked limits are release 1.1's.
  The views keep their names; the register map has four more registers.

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

Known limitations
-----------------

- The self-test reports the first failing word and SRAM, not the bit, pass or element. It does
  not exercise each SRAM's functional port (its input multiplexer), which the coding of a frame
  covers; intra-word coupling that needs one bit to change while another holds, linked faults
  and retention are not detected (block specification, section Memory self-test).
- The eight SRAMs access in the same cycle during the test, about 0.7 nC in the first 1 to
  2 ns after each clk edge; the chip's decoupling must take it.
- The self-test's power is measured with the timer's conditional SRAM tables, which likely
  read about 19 mW low.
- A line paced at the pixel rate is held off for up to about 165 cycles (interface
  specification, section Line pacing).
- The timing models describe functional mode only.
- Four mutants survive the main testbench; no legal input at the ports shows them
  (tb/mutants.rst). The equivalence check of the placed netlist runs with
  ``golden_x: dont_care``.

What was not run
----------------

- Magic's full DRC rules were not run. The kit's extra DRC rules ran apart on the final GDS
  (862 rules, 0 markers, in 2 hours 7 minutes, on a GDS with the same MD5, 80e73c46376959daa370a37c31c3f05f).
- The chip's router was not run on the abstract, and no chip was built around the block.
- The stricter antenna check on nets that cross the block's edge was not run.

Release 1.1
===========

Release 1.1 is the hard macro of Mandala-WVE built from commit b71ca24, and it is signed off.
Run 23 built it from a clean checkout of that commit with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``signoff run signoff/wve.toml --release`` on
the same build, then ``make handoff``.

::

    make signoff SIGNOFF_FLAGS=--record (47.8 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan, insertion, reset_reach: PASS

    signoff run signoff/wve.toml --release (40.4 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.5 minutes)
    hand-off views: PASS

What changed
------------

- Every register bank of four or more flip-flops that loads under a condition is clocked
  through a gate of its own (wve_clock_gate, with scan_en as test enable) and has lost its hold
  multiplexer: 248 gates on 5,581 flip-flops. Banks that drive ports or SRAM pins, and the
  register file, keep their multiplexers (block specification, section Register bank gating).
- The tally's counters are sized to their band's groups in a precinct, 4 to 8 bits, with an
  assertion against wrapping.
- The synthesized netlist is proved equal, register by register with the gates read as
  enables, to the netlist of the RTL before gating (``make equivalence-baseline``).
- The ports, registers, codestream and timing budgets are unchanged, and so are the outline,
  the pins and the power grid. The views keep their names.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (run 21)
     - release 1.1 (run 23)
   * - synthesized cells
     - 61,752
     - 51,082
   * - placed cells
     - 73,225
     - 63,776
   * - cell area (um2)
     - 1,284,668
     - 1,203,038
   * - power on the workload, typical corner (mW)
     - 86.4
     - 58.9
   * - setup, func slow / hold, func fast (ns)
     - +0.285 / +0.119
     - +0.368 / +0.112
   * - clock insertion, slow, clk / axil_clk (ns)
     - 2.033 / 1.953
     - 2.157 / 2.028

Known limitations
-----------------

- The SRAMs cannot be tested from the chip (integration notes, section SRAM test).
- A line paced at the pixel rate is held off for up to about 165 cycles (interface
  specification, section Line pacing).
- The timing models describe functional mode only.
- Four mutants survive the locked testbench (run record Release 1.1). An extra testbench
  added after this release kills them on the RTL; the sign-off's flattened mutants run sees
  one of those kills. The equivalence check of the placed netlist runs with
  ``golden_x: dont_care``.
- scan_en is timed in no mode, and no capture mode with scan_en low and test_mode high is
  constrained. The four unit gates of release 1.0 shared this.

What was not run
----------------

- The kit's extra DRC rules did not run on this GDS; they ran on release 1.0's with 0
  markers. Magic's full DRC rules were not run.
- The chip's router was not run on the abstract, and no chip was built around the block.
- The stricter antenna check on nets that cross the block's edge was not run.

Release 1.0.1
=============

Release 1.0.1 is the hard macro of Mandala-WVE built from commit 1e86372, and it is signed
off. Run 21 built it from a clean checkout of that commit with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``signoff run signoff/wve.toml --release`` on
the same build, then ``make handoff``.

::

    make signoff SIGNOFF_FLAGS=--record (59.8 minutes)
    SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan, insertion, reset_reach: PASS

    signoff run signoff/wve.toml --release (42.8 minutes)
    SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.5 minutes)
    hand-off views: PASS

The layout and the delivered views are release 1.0's: the final GDS has the same MD5
(8478024d34c3fb9e031437e231c4f7e0), and every sign-off figure is unchanged. What changed is
the sign-off's deck set. The kit's density rules are the die's, and the chip judges them with
its own TopMetal2, so the sign-off leaves them out and the pending list is empty. The density
fill stays, and ``make density`` reports each layer's density to the chip (integration notes,
section Fill and density).

Known limitations are those of release 1.0 below, except the first, which no longer applies
to the block: the SRAMs cannot be tested from the chip, a line paced at the pixel rate is held
off for up to about 165 cycles, the timing models describe functional mode only, and one
mutant survives in redundant logic of the tally while the equivalence check runs with
``golden_x: dont_care``. What was not run is listed under release 1.0.

Release 1.0
===========

Release 1.0 is the hard macro of Mandala-WVE built from commit 3197456 (RTL frozen at
2ac1d83). Run 20 built it from a clean checkout of that commit with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, then ``signoff run signoff/wve.toml --release`` on the
same build, then ``make handoff``.

What is delivered
-----------------

``make handoff`` writes these views of the final layout into build/handoff:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, with density fill
     - wve.gds
   * - abstract
     - wve.lef
   * - netlist
     - wve.v
   * - parasitics
     - wve.spef
   * - constraints, each mode at the slow and the fast corner
     - wve_func.sdc, wve_shift.sdc, wve_func_fast.sdc, wve_shift_fast.sdc
   * - timing models at the slow and the fast corner
     - wve_slow.lib, wve_fast.lib
   * - measured figures
     - wve_figures.txt

The integration notes describe each view and what the chip must provide.

The run
-------

::

    make signoff SIGNOFF_FLAGS=--record (66.8 minutes)
    SIGNOFF OPEN wve (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift, xcheck, floorplan, insertion, reset_reach: PASS

    signoff run signoff/wve.toml --release (61.9 minutes)
    SIGNOFF FAIL wve (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

    make handoff (1.4 minutes)
    hand-off views: PASS

Known limitations
-----------------

- The global TopMetal2 density rule of the kit (TM2.c, 25% at least) is not met inside the
  block, which draws no TopMetal2 because the requirements leave that layer to the chip. It
  stands in signoff/pending, so the sign-off ends SIGNOFF OPEN and the release bars are not
  met. Every other density rule passes on the filled GDS.
- The eight SRAMs cannot be tested from the chip. Their BIST ports are tied off inside the
  block and scan does not reach the bit cells (integration notes, section SRAM test).
- The block holds off a line that arrives at the pixel rate for up to about 165 cycles, so the
  video receiver must deliver each line within 1,200 cycles or buffer 110 beats (interface
  specification, section Line pacing).
- The timing models describe functional mode only. Shift mode is timed at the chip from the
  netlist, the SPEF and the shift SDC.
- One mutant of the testbench's mutation run survives (the second update port of the tally
  counter), and the equivalence check runs with ``golden_x: dont_care``.

What was not run
----------------

- The kit's extra DRC rules are not part of the whole run or the release bars. They ran
  apart on the released GDS (run record Closure and release 1.0).
- Magic's full DRC rules (``[decks] magic``) were not run.
- The workload on the final netlist ran without timing. Timing rests on the sign-off's static
  analysis with extracted parasitics.
- The chip's router was not run on the abstract, and no chip was built around the block.
- The fast-corner hand-off SDC was resolved with the one delivered SPEF and was not compared
  with the sign-off's own fast-corner timing.
- A stricter antenna check was not run on the block. It is a copy of the kit's antenna deck
  that counts only diodes as protection, for nets that cross the block's edge, and it belongs
  to the chip's GDS, where those nets are completed. The abstract carries the antenna data for
  the chip's own check.
