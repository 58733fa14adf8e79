====
Runs
====

Every run of the layout flow that decided something is listed here, failed ones too. Slack
is at the slow corner (1.08 V, 125 C) in func, with scan flip-flops, clock gates, 5% OCV
derates and the clock uncertainty, on estimated wires and ideal clocks. Area is the placed
standard-cell area, scan and repair buffers included, without the eight SRAMs
(2,111,569 um2). Clocks are ideal up to detailed placement and propagated after the tree.
From run 8 on, slack is the sign-off command's on the extracted layout (setup at the slow
corner, hold at the fast corner, worst of func and shift), overflow is that left after global
route, and DRC is the router's violation count after detailed routing, with the sign-off
checks' own counts in the records.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - RTL of 39cc09a, 61,815 cells, ALLOC_LANES 3
     - power grid, failed
     -
     -
     -
     -
     -
     -
     - `grid <grid.rst>`_
   * - 2
     - same
     - power grid, failed
     -
     -
     -
     -
     -
     -
     - `grid <grid.rst>`_
   * - 3
     - same
     - detailed placement, trial global route
     - +0.37
     - 0.00
     - -0.49
     - 1 edge, 1 track
     - not routed
     - 1,234,282
     - `first placement <first_placement.rst>`_
   * - 4
     - same
     - early sign-off on the placed DEF
     - +0.37
     - 0.00
     - -0.49
     -
     - not routed
     - 1,234,282
     - `scan ports <scan_ports.rst>`_
   * - 5
     - same
     - equivalence of the placed netlist
     -
     -
     -
     -
     -
     -
     - `equivalence <equivalence.rst>`_
   * - 6
     - same, with three faults put in by hand
     - floorplan check
     -
     -
     -
     -
     -
     -
     - `floorplan check <floorplan_check.rst>`_
   * - 7
     - same
     - clock tree, setup and hold repair
     - +0.39
     - 0.00
     - +0.12
     -
     - not routed
     - 1,280,896
     - `clock tree <clock_tree.rst>`_

   * - 8
     - same, scan ports buffered in shift only
     - GDS, sign-off run stopped in DRC
     - +0.179
     - 0.00
     - +0.111
     - 0
     - 0
     - 1,290,895
     - `routed layout <routed_layout.rst>`_
   * - 9
     - placement of run 8, no clock tree
     - insertion check on a bad input
     -
     -
     -
     -
     -
     -
     - `insertion check <insertion_check.rst>`_
   * - 10
     - same, SRAM clock taps, scan ports buffered
     - GDS, quick sign-off
     - +0.446
     - 0.00
     - +0.101
     - 0
     - 0
     - 1,288,859
     - `routed layout <routed_layout.rst>`_
   * - 11
     - same, SRAM tie cells, routed repair margins
     - GDS after the ECO, sign-off run stopped in DRC
     - +0.097
     - 0.00
     - +0.139
     - 0
     - 0
     - 1,307,662
     - `routed layout <routed_layout.rst>`_
   * - 12
     - same, larger margins, antenna diodes after routing
     - GDS after the ECO, quick sign-off
     - +0.034
     - 0.00
     - +0.135
     - 0
     - 0
     - 1,307,999
     - `routed layout <routed_layout.rst>`_
   * - 13
     - same, diodes at the SRAM inputs
     - GDS after the ECO, quick sign-off
     - +0.061
     - 0.00
     - +0.136
     - 0
     - 0
     - 1,311,815
     - `routed layout <routed_layout.rst>`_
   * - 14
     - same, ``make signoff`` from a clean build folder
     - whole sign-off, SIGNOFF FAIL (structure, routing, record)
     - +0.061
     - 0.00
     - +0.136
     - 0
     - 0 (sign-off 1)
     - 1,311,815
     - `sign-off run <signoff_run.rst>`_
   * - 15
     - same build, sign-off with ``--record``
     - whole sign-off, SIGNOFF OPEN (structure, routing)
     - +0.061
     - 0.00
     - +0.136
     - 0
     - 0 (sign-off 1)
     - 1,311,815
     - `sign-off run <signoff_run.rst>`_
   * - 16
     - RTL of 041a6cc (early start of frame, reset synchronizers), 61,853 cells,
       frozen outline
     - GDS, sign-off of slack, limits and constraints
     - +0.214
     - 0.00
     - +0.105
     - 0
     - 0
     - not recorded
     - `second review <second_review.rst>`_
   * - 17
     - RTL of 6b0db77, 61,752 cells
     - whole sign-off, SIGNOFF FAIL (design, record)
     - +0.343
     - 0.00
     - +0.117
     - 0
     - 0 (sign-off 0)
     - 1,298,027
     - `second review <second_review.rst>`_
   * - 18
     - RTL of 2ac1d83, 61,752 cells, ``make signoff`` with ``--record``
       from a clean build folder
     - whole sign-off, SIGNOFF PASS
     - +0.343
     - 0.00
     - +0.117
     - 0
     - 0 (sign-off 0)
     - 1,298,027
     - `second review <second_review.rst>`_
   * - 19
     - same; trials of the clock stage from the placed database
     - GDS of each trial, sign-off of slack and electrical
     - +0.285 (kept trial)
     - 0.00
     - +0.119
     - 0
     - not run
     - 1,284,668
     - `inserted buffers <inserted_buffers.rst>`_
   * - 20
     - same, axil_clk balanced, hold repair of missed ends, density fill; ``make signoff``
       with ``--record`` and ``--release`` from a clean checkout
     - whole sign-off, SIGNOFF OPEN (drc: density rule TM2.c pending); own checks and
       hand-off check pass
     - +0.285
     - 0.00
     - +0.119
     - 0
     - 0 (sign-off: 0 of the main rules, 1 density)
     - 1,284,668
     - `closure and release <closure_release.rst>`_
   * - 21
     - same layout inputs; sign-off without the kit's density rules; ``make signoff`` with
       ``--record`` and ``--release`` from a clean checkout of 1e86372
     - whole sign-off, SIGNOFF PASS, release run SIGNOFF PASS; own checks and hand-off check
       pass; GDS identical to run 20's
     - +0.285
     - 0.00
     - +0.119
     - 0
     - 0 (sign-off: 0 of the main rules)
     - 1,284,668
     - `release 1.0.1 <release_1_0_1.rst>`_
   * - 22
     - RTL of d48eccd: register bank gating and sized tally counters, 51,082 cells
     - GDS with fill; sign-off checks in parts (rtl stopped on the packer's lookahead, fixed in
       3115e92)
     - +0.623
     - 0.00
     - +0.118
     - 0
     - 0
     - 1,204,047
     - `register bank gating <register_gating.rst>`_
   * - 23
     - RTL of 3115e92 (packed lookahead entries), 51,082 cells; ``make signoff`` with
       ``--record`` and ``--release`` from a clean checkout of b71ca24
     - whole sign-off, SIGNOFF PASS with goals 6 of 6, release run SIGNOFF PASS; own checks
       and hand-off check pass
     - +0.368
     - 0.00
     - +0.112
     - 0
     - 0 (sign-off: 0 of the main rules)
     - 1,203,038
     - `release 1.1 <release_1_1.rst>`_
   * - 24
     - RTL of ecb33c3: memory self-test, 52,310 cells; flow of cfd87cb (timed scan enable,
       spares, shared SRAM ties, read registers at the pins)
     - GDS with fill, four builds; layout checks of the sign-off (24 passed)
     - +0.343
     - 0.00
     - +0.115
     - 0
     - 0 (sign-off: 0 of the main rules)
     - 1,249,625
     - `self-test layout <self_test_layout.rst>`_
   * - 25
     - RTL of a4107df, 52,310 cells; ``make signoff`` with ``--record``, ``make bist-power``
       and ``--release`` from a clean checkout of a4107df
     - whole sign-off, SIGNOFF PASS with goals 6 of 6, release run SIGNOFF PASS (record 18 of 18); own checks,
       self-test power and hand-off check pass
     - +0.343
     - 0.00
     - +0.115
     - 0
     - 0 (sign-off: 0 of the main rules; 0 of 862 with the extra rules, run apart)
     - 1,249,624
     - `release 1.2 <release_1_2.rst>`_
   * - 26
     - RTL of a670830, 52,310 cells; flow with the self-test command registers and the A_DOUT
       loads fitted beside their pins and FIRM (development build, several trials)
     - GDS with fill; sign-off slack, electrical, placement and antenna checks and own checks
     - +0.342
     - 0.00
     - +0.121
     - not read
     - 0
     - 1,252,203
     - `self-test command registers <bist_registers.rst>`_
   * - 27
     - RTL of d814d9b (no x source in the equivalence reference), 52,370 cells; ``make
       signoff`` with ``--record``, ``make bist-power`` and ``--release`` from a clean checkout
       of d814d9b
     - whole sign-off, SIGNOFF PASS with goals 6 of 6, release run SIGNOFF PASS (record 18 of 18); own checks,
       self-test power and hand-off check pass
     - +0.554
     - 0.00
     - +0.102
     - 0 edges short of tracks (1 edge 1 track over adjusted capacity)
     - 0 (sign-off: 0 of the main rules; 0 of 862 with the extra rules, run apart)
     - 1,257,561
     - `release 1.2.1 <release_1_2_1.rst>`_
   * - 28
     - RTL of d814d9b, 52,370 cells; read registers fitted at their A_DOUT pins before
       placement, ties of channel pins in the junction channels, register file padded
       (development build, four trials; the last is commit 5e172d0)
     - GDS; floorplan check and read paths on the final layout; the same final DEF as run 29
     - +0.66 (flow's report)
     - 0.00
     - +0.06 (flow's report)
     - 0 (first trial 7 edges, up to 2 tracks)
     - 0
     - 1,248,316
     - `SRAM read registers <read_registers.rst>`_
   * - 29
     - RTL of 5e172d0 (unchanged since d814d9b), 52,370 cells; ``make signoff`` with
       ``--record``, ``make bist-power`` and ``--release`` from a clean checkout of 5e172d0
     - whole sign-off, SIGNOFF PASS with goals 6 of 6, release run SIGNOFF PASS (record 18 of 18) at the second attempt; own checks,
       self-test power and hand-off check pass
     - +0.788
     - 0.00
     - +0.108
     - 0
     - 0 (sign-off: 0 of the main rules; 0 of 862 with the extra rules, run apart)
     - 1,248,316
     - `release 1.3 <release_1_3.rst>`_
   * - 30
     - RTL of d814d9b and of b0bf5cd, 52,370 cells; runs 27 and 29 built again on this machine,
       each with its release's GDS MD5, and ``signoff run --only parasitics`` on each
     - GDS; read paths on the sign-off's extraction, ``make sram-hold`` on both
     - as runs 27 and 29
     -
     -
     -
     -
     - as runs 27 and 29
     - `SRAM read registers <read_registers.rst>`_
   * - 31
     - RTL of eeda594 (unchanged since d814d9b), 52,370 cells; ``make signoff`` with ``--record``
       from a clean checkout of eeda594, read-path check on the sign-off's extraction
     - whole sign-off, SIGNOFF PASS with goals 6 of 6; own checks pass (read_paths 10.80 fF);
       GDS MD5 equal to run 29's
     - +0.788
     - 0.00
     - +0.108
     - 0
     - 0 (sign-off)
     - 1,248,316
     - `release 1.3 <release_1_3.rst>`_
   * - 32
     - RTL of 8cb6638 (unchanged since d814d9b), 52,370 cells; release 1.3's layout built
       again (GDS MD5 equal to run 29's), ``signoff run --only drc`` with the kit's density
       rules (configuration of 5e07472)
     - drc only: 3 of 4 items; every density rule met but TM2.c (Activ 35.15%, TopMetal2 0%)
     - as run 29
     -
     -
     -
     - 0 (sign-off: 0 of the main rules, 1 density rule, TM2.c)
     - 1,248,316
     - `density rules <density_rules.rst>`_
   * - 33
     - RTL of 77345d4 (comments changed; synthesized netlist equal to 5e172d0's), 52,370 cells;
       ``make signoff`` with ``--record`` from a clean checkout of 77345d4, density rules in
     - whole sign-off, SIGNOFF OPEN: drc open on TM2.c alone (pending, 'tool:' row), 28
       passed, goals 6 of 6; own checks 9 of 9 pass (top_metal2 new); GDS MD5 equal to run 29's
     - +0.788
     - 0.00
     - +0.108
     - 0
     - 0 (sign-off: 0 of the main rules, 1 density rule, TM2.c, pending)
     - 1,248,316
     - `density rules <density_rules.rst>`_

Hold is negative before the clock tree because the SRAM inputs ask for up to 0.85 ns of hold
at the slow corner, and hold repair belongs after the tree. The stages from the clock tree on
(``make clock``, ``make route``, ``make gds``) are not part of CI; ``make signoff`` runs them
from a clean build folder.
