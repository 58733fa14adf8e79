=============
Design review
=============

The plan was reviewed before design work by reviewers with no part in it,
working concrete cases through it. R1 to R12 are their findings. F1 to F4 were
found while the specification was written. Each row names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - R1
     - Three SRAMs for the vertical history: an even line needs at least 214
       bits a cycle against 192.
     - serious
     - Four SRAMs holding x and D = 2x[odd] - x[even] lines, line n in SRAM
       n mod 4, one access a SRAM a cycle.
     - Workload run (pixels_per_cycle = 2.0); access assertion in wve_vlift.
   * - R2
     - Band order with all counts first needs every group read twice: 2,520
       reads in a gap of about 2,300 cycles for text at 4 bits per pixel.
     - serious
     - Runs of eight groups, each group read once with an eight-group
       lookahead.
     - Workload run on desktop text at 4 bits per pixel; bank assertions in
       wve_pbuf.
   * - R3
     - The last precinct's flush, started by the last tlast, writes Cr into
       the bank whose Cb the packer is still reading.
     - serious
     - The flush waits for the same release as an even line; the next frame
       waits for the flush and for the last precinct to be sent.
     - Back-to-back short frames with the shortest blanking; bank
       assertions in wve_pbuf.
   * - R4
     - Codestream paced at link rate (one word per 7.13 cycles) holds the
       next even line 146 cycles at 6 bits per pixel, and the delay builds up.
     - serious
     - The framer takes bursts and holds a precinct; it may hold
       m_cs_tready low for at most 32 cycles a precinct (interface
       specification, Framer contract).
     - Backpressure run at 6 bits per pixel on worst-case content.
   * - R5
     - Turned corner SRAMs press 148 pins against the end of the strip SRAM,
       with no room for the tracks.
     - serious
     - Channels of about 80 um at the four junctions, kept free of logic.
       From release 1.2 no spare group is placed in them either.
     - Placement and global route; the floorplan check measures the
       channels and fails on any cell, spares included, in a channel or
       halo. It passed 26 of 26 on run 25's final DEF.
   * - R6
     - On a turned SRAM the Metal4 supply bars run parallel to the Metal5
       straps, which can fall between them.
     - serious
     - Macro grid of TopMetal1 straps with via stacks to the bars on every
       turned SRAM.
     - check_power_grid in the flow; grid and macros items of the sign-off
       run.
   * - R7
     - Back-to-back short frames with a rate change: the copy is taken before
       the previous frame's last precinct is packed, which is then padded to
       the wrong budget.
     - minor
     - s_pix_tready stays low at a start of frame until the previous frame's
       last precinct is sent; the copy is taken then.
     - Short frames with a rate change, checked word by word.
   * - R8
     - A one-cycle error pulse in [2n, 2n+1) of clk is missed by axil_clk
       registers.
     - minor
     - Sticky flags and DECISION_MAX are held in the clk domain and read
       through the synchronous path.
     - Bench injects a framing error at both clk phases and reads the flag.
   * - R9
     - axil_rst_n inside the setup window of the copy's clk edge tears the
       configuration copy.
     - minor
     - Configuration registers take the released axil reset synchronously.
     - axil_rst_n at each clk phase around a start of frame; four-state
       check of the control outputs after reset (make xcheck).
   * - R10
     - The cell split and the SRAM hold estimate were low: the tally alone
       needs about 7,700 cells and the SRAM inputs about 1 ns of hold.
     - minor
     - Split corrected; SRAM clocks tapped ahead of the registers around
       them, with A_BIST_CLK on the same tap as A_CLK from release 1.2; the
       first synthesis sets ALLOC_LANES.
     - First synthesis count by unit; hold at the SRAM inputs of both ports
       in the sign-off run (run 25, +0.115 ns worst hold over all modes and
       corners). A_BIST_EN has no timing arc (B18).
   * - R11
     - At L = 3 with the eight highest ranks on one lane, a sum in rank order
       as lanes deliver takes 14 cycles and lands at cycle 28 to 31 of 32.
     - minor
     - R is found one bit a cycle from the increases, by priority, so the
       lanes' order does not matter; the decision comes in cycle 29 of 32
       at L = 3.
     - Bench run with those priorities; decision_cycles_max at most 32;
       deadline assertion in wve_alloc.
   * - R12
     - The requirements count seven SRAMs; R1 needs eight.
     - minor
     - None to the design. The specification and the README state the
       deviation, and the outline and insertion budget count eight.
     - README table of targets.
   * - F1
     - The plan sized magnitudes at 13 bits; the largest reachable is 1,078.
     - minor
     - 11-bit magnitudes, 12-bit coefficients; tally counts 12 to 15 are
       unreachable and removed by synthesis.
     - model/bounds.py; model tests.
   * - F2
     - A budget below 52 words or a gain above 4 leaves no Q that fits, and
       the padding would be negative.
     - serious
     - The registers limit BUDGET to 120 .. 360 and GAIN to 4 when written.
     - Register checks in the bench; Q = 15 fit test in the model tests.
   * - F3
     - A lost or extra tlast in a receiver that resynchronizes on flags
       shifts every later line and breaks the precinct size.
     - minor
     - Lines and frames are counted by position; flags only set sticky
       error bits.
     - Bad framing run.
   * - F4
     - A flat picture at 6 bits per pixel needs 2,881 cycles of reads plus
       353 padding words of the 3,300 of a precinct, which leaves 66 cycles
       for the pipeline and codestream stalls.
     - minor
     - The framer contract is 32 cycles a precinct; the packer has no
       bubble between runs, bands or precincts.
     - Backpressure run; packer unit bench measures cycles a precinct.

Second review
=============

A second reading of the plan against the requirements, after the RTL
freeze, raised the cases S1 to S4. Each was tried on the design as it
stood with the test named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - S1
     - A receiver that passes pixels on at the pixel rate sends two beats
       in three cycles, so a line takes 1,440 cycles. Precinct k's decision
       then comes later, its Y and Cb reads end after line 2k+4 is due, and
       s_pix_tready is low at the start of every even line from 4 on.
     - serious
     - The interface specification now states the line pacing that 1080p60
       allows without a stall (section Line pacing) and the FIFO that a
       pixel-rate receiver needs. Removing the stall in the block takes a
       fifth precinct-buffer SRAM and a new floorplan, or a line FIFO of
       about 5,300 flip-flops.
     - Bench runs pacing (a stall of 128 cycles at most, every precinct
       exact) and pacing_limit (no stall at 1,200 cycles a line with the
       framer's full 32 cycles of stall).
   * - S2
     - A start of frame inside a frame was counted as a beat, so the new
       frame's first lines were coded as the bottom of the old one and the
       block fell back in step only a frame later.
     - serious
     - The early start of frame ends the frame after its whole line pairs,
       completes a started even line by the flush, and is dropped. The
       block then waits for the next start of frame.
     - Bench run early_start (six cuts, each followed by a frame coded
       exactly); model tests of encode_cut_frame.
   * - S3
     - A start of frame between the two writes that swap two PRIORITY
       values copies a set with two bands at one rank. A size table by rank
       would lose one band's increase and overrun the budget.
     - minor
     - None needed. The allocator sums the increases over bands with
       p_b < r, not over ranks, so equal values are counted together and
       the packer refines the same bands. The specification now says so.
     - Bench run priority_swap (R = 8 refines both bands of rank 5;
       every precinct exact).
   * - S4
     - The reset synchronizers cleared their stages asynchronously, so a
       reset assertion reached some configuration and status registers
       before a clock edge and others after it. A frame copy taken then
       could mix old and reset values, and a status read could go
       metastable.
     - serious
     - The synchronizers sample the port, so each domain enters and leaves
       reset at a clock edge. Only the handshake outputs follow the reset
       port at once.
     - make reset-check on the netlist, which failed on the old RTL (rst_n
       reached 11,758 other endpoints) and passes; bench run
       reset_timing.

Register bank gating review
===========================

The plan for register bank gating (block specification, section Register
bank gating) was read against the requirements by a reviewer with no part
in it, before any RTL changed. G1 to G16 are the findings. Each row names
what was changed in the plan or design, and the test, check or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - G1
     - Placement times ideal clocks, so an enable that meets timing there
       can miss once the gate's clock pin leads its bank by the tree below
       it (0.3 to 0.5 ns at the slow corner). The tally's band gates drive
       up to 88 loads.
     - serious
     - Enables are judged after the clock tree, by the slack at every gate
       enable pin at the slow corner. Gates are not capped at 64 loads; the
       largest bank is 88.
     - make gate-slack on run 22's final layout: all 252 enables timed,
       worst +1.649 ns setup (slow) and +0.205 ns hold (fast) (run record
       Register bank gating). That script left about three quarters of the
       drivers without parasitics until release 1.2, and it was not run on
       release 1.2's layout. The sign-off's slack times every enable pin as
       an endpoint: run 25, worst +0.343 ns setup (func, slow) and
       +0.115 ns hold (fast) over all endpoints.
   * - G2
     - Narrower tally counters have no headroom: one extra count in a band
       of 15 groups wraps its 4-bit counter, and the allocator's choice
       changes only near a threshold, so the testbench could miss it.
     - serious
     - The clearing-cycle rule stays (an update in that cycle counts for
       the next precinct), and the counters are sized to the band's groups.
     - Wrap assertion in wve_tally, seen to fail on an extra update; unit
       bench cases with updates in the clearing cycle on either and both
       ports, full bands at one count, and a per-band sum check at every
       precinct end (366 precincts).
   * - G3
     - Nothing proves that the gated RTL behaves like the multiplexer RTL:
       a bank that shares a gate but has an inner condition would load when
       it should not.
     - serious
     - The synthesized netlist of the gated RTL is proved equal, register
       by register with the gates read as enables, to that of the RTL
       before gating (make equivalence-baseline).
     - make equivalence-baseline on release 1.1's RTL: EQUIVALENT in mode
       strict, every register paired (run record Register bank gating). Not
       run on release 1.2, whose self-test registers have no partner in the
       baseline. Release 1.2.1's netlist is EQUIVALENT in the same way to
       release 1.2's (BASELINE_COMMIT=a4107df, run record Equivalence).
   * - G4
     - An enable that loads one cycle early or late in a bank whose data
       rarely changes (the configuration copy, precinct state) is invisible
       at the outputs.
     - moderate
     - The configuration copy keeps its multiplexer (G6). For the other
       banks the equivalence proof of G3 rules out any change of load
       cycle.
     - make equivalence-baseline on release 1.1's RTL (G3); unit benches
       compare copies of the gated registers, loaded under the old
       condition, every cycle. No run of either on release 1.2's RTL is
       recorded.
   * - G5
     - An unknown enable gives an unknown clock edge, which a four-state
       simulator takes as a rising one, so the bank loads and hides the
       unknown value.
     - moderate
     - wve_clock_gate fails a simulation when an enable that was once known
       turns unknown at a rising clock edge.
     - The check in wve_clock_gate, which acts only in the four-state
       simulator. It was silent in all 12 testbench runs and the unit
       benches on the gated RTL of d48eccd, and in run 25 in the hand-off's
       workload run on the RTL. The whole testbench in four states has no
       recorded run on release 1.2's RTL.
   * - G6
     - A bank behind a closed gate takes its reset only from the reset's
       falling edge. A two-state simulator that starts with the
       synchronized reset already low sees no such edge, so banks keep
       their power-up zeros; the register file's reset values are not zero.
     - moderate
     - The register file keeps its multiplexers. Every gated bank resets to
       zero, which a two-state simulator's start values give.
     - Sign-off bench in the two-state simulator; the same runs failed 11
       of 12 with the register file gated.
   * - G7
     - Hold at the latch is not met by the tree alone at the fast corner,
       where gates and buffers scale differently.
     - moderate
     - The claim is dropped. The enable pin is an ordinary hold endpoint
       under the flow's hold repair.
     - Sign-off hold at both corners in both modes, run 25: +0.352 ns slow
       and +0.115 ns fast in func, +0.115 ns fast in shift.
   * - G8
     - The AXI4-Lite clock's tree gets deeper with gates in wve_regs, and
       crossing enables need the two trees to match.
     - moderate
     - No gate is added on axil_clk (G6), and its root stays balanced to
       clk's mean arrival.
     - Own check of insertion delay for both clocks at three corners, which
       reads the whole SPEF from release 1.2. Run 25: clk 2.156, 1.453 and
       1.042 ns, axil_clk 2.063, 1.301 and 0.891 ns (slow, typical, fast).
   * - G9
     - The insertion delay estimate of 2.35 ns leaves little of the 2.7 ns
       limit, and every unit-gated unit has two gates in series.
     - moderate
     - Measured after the tree; no change unless it exceeds the limit.
     - Own check of insertion delay, clock stage report and sign-off. Run
       25: 2.156 ns on clk and 2.063 ns on axil_clk at the slow corner,
       against 2.7 ns.
   * - G10
     - The tally's 24 band trees land in the congested middle opening.
     - moderate
     - Judged by global route overflow and the congestion map.
     - Run 22: no overflow after global route, 0 violations after detailed
       routing. Release 1.2: global-route overflow 0 on run 24's final
       build (run record Self-test layout), whose GDS run 25 rebuilt with
       the same MD5, and 0 routing violations in run 25.
   * - G11
     - Registers that drive output ports or SRAM pins would move their
       clock arrival, against port budgets and the SRAM hold budget.
     - moderate
     - They keep their multiplexers (codestream output and skid, AXI4-Lite
       read data, SRAM addresses and selects). The self-test command
       registers of release 1.2, which drive the A_BIST_* pins, load every
       cycle and have no gate.
     - Sign-off port skew, port budgets and hold at the SRAM inputs, all
       passed in run 25; the RTL lists them by name.
   * - G12
     - scan_en is timed in no mode, and a capture mode with scan_en low and
       test_mode high is not constrained.
     - minor
     - Closed in release 1.2. Shift mode times scan_en as an input with the
       shift port budget (0 to 10 ns from the mean clock arrival, both
       clocks at 25 MHz) while test_mode is held at 1, so it times the shift
       paths, the capture paths with scan_en low and the scan-enable tree
       into every scan flip-flop and clock gate. The flow's shift hold stage
       repairs hold on that tree. Capture is timed at 25 MHz only, and no
       mode times it at the functional clock.
     - Sign-off setup and hold in shift mode, run 25: +13.985 / +0.115 ns
       (slow / fast), with scan_en timed.
   * - G13
     - Chains stitched by location cross gated branches and add shift-mode
       hold buffers.
     - minor
     - Accepted; the flow repairs shift-mode hold, from release 1.2 on the
       scan-enable tree as well.
     - Sign-off hold in shift mode, run 25: +0.115 ns at the fast corner.
       No run record since register bank gating counts the shift-mode hold
       cells apart from the others.
   * - G14
     - The power estimate counted shares over all cycles, not over the
       cycles in which each unit's clock runs, and left out the gates' own
       power.
     - minor
     - The specification now counts shares over the unit clock's cycles and
       charges each gate.
     - Sign-off power on the workload: 58.6 mW in run 22, and 61.4 mW in
       run 25 with the self-test idle.
   * - G15
     - Figures disagreed: 384 counters against 264 that exist, 4,752
       enabled flip-flops against 4,814.
     - minor
     - The specification gives the counters that synthesis keeps; the
       enabled count is by the RTL bank list, the other by the netlist.
     - Run record Area and power budget.
   * - G16
     - The plan did not say how the change enters the project.
     - minor
     - It is an RTL change with a new layout in release 1.0's outline, not
       an ECO; the specification says so.
     - Not applicable.

Self-test review
================

The plan for release 1.2 (block specification, sections Memory self-test,
Self-test bus, Self-test power and Spare cells, and the interface
specification, section Memory self-test) was read against the requirements
by a reviewer with no part in it, before the self-test RTL was written. The
reviewer worked the meeting cases cycle by cycle, the BIST bus at the slow
corner with the kit's SRAM views, scan, resets and power. B1 to B19 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - B1
     - A ready output gated only by the raw reset port would rise as soon as
       the port is released, two edges before the domain leaves reset, and
       a transfer taken then would be lost.
     - serious
     - None needed: every ready output is also gated inside the unit by the
       synchronized reset (s_pix_tready in wve_color, arready, awready and
       wready in wve_regs), so no handshake happens before the domain runs.
     - Bench run reset_timing (handshakes across each reset release).
   * - B2
     - An rst_n in mid-test clears A_BIST_EN right after an access, and the
       datasheet allows no access in the cycle before A_BIST_EN changes. The
       macro's address registers are selected by A_BIST_EN, so the damage
       is not bounded to one word.
     - medium
     - The A_BIST_EN register beside each SRAM takes the reset one edge
       later than the rest of the domain (test_mode bypasses the extra
       stage), so the macro sees one idle cycle with A_BIST_EN high.
     - RTL change in wve_sram. The SRAM model reports an access next to a
       change of A_BIST_EN in every run, once A_BIST_EN has been low for
       four edges, because a gate-level run starts from random states;
       self-test run bist_clk_reset puts rst_n into a running test.
   * - B3
     - A start written two or more clk cycles before the clk domain leaves
       reset gets an OKAY response and does nothing; one written one clk
       cycle before acts at the first clk edge out of reset. A start offered
       as axil_rst_n falls can
       start a test without a response.
     - medium
     - Both outcomes are stated in the interface specification, section
       Resets, with the rule that software reads BIST_STATUS after every
       start.
     - Self-test runs bist_clk_reset (a read and a start at the first
       axil_clk edge after the clk domain leaves reset) and bist_axil_reset
       (a start taken just before axil_rst_n falls).
   * - B4
     - A start or a start of frame at the clk edge that ends a test has no
       stated outcome, nor has a read that coincides with it.
     - medium
     - One rule is stated: conditions are judged on the values held before
       the edge. A start there is refused, a start of frame there is
       dropped, and the first frame can start at the next edge.
     - Self-test runs bist_pass (BUSY read at the last edge before it
       falls) and bist_enable_during (a start of frame offered in every
       cycle across the end is taken at the first edge after it).
   * - B5
     - Writing CTRL.ENABLE = 0 and then START is refused if a frame starts
       at the edge of the CTRL write, and a status read taken with the
       START write returns the previous DONE.
     - medium
     - The interface specification gives the sequence (disable, wait for
       FRAME_BUSY low, start, read until BUSY is low, repeat on REFUSED)
       and states that START needs wstrb[0].
     - Self-test runs bist_refuse_enable, bist_refuse_frame and
       bist_refuse_running.
   * - B6
     - "The first frame after a test is coded exactly" rests on the encoder
       writing every SRAM word before reading it. A regression that codes
       the same picture twice cannot see a read before write.
     - medium
     - No change: the invariant is what the gate-level runs already show.
       The sign-off's gate simulation starts every SRAM from random words
       and from all ones, and every frame of every run, short lines and
       early starts included, matches the model.
     - Self-test run bist_frame_after (the SRAMs hold the test's patterns
       when the frame starts); the sign-off's gate simulation in run 25,
       where all 12 bench runs pass on the synthesized and the final
       netlist from three random starts and from all ones.
   * - B7
     - The reset style is not stated; a synchronous reset would miss the
       registers behind closed clock gates.
     - medium
     - Stated: the synchronized reset drives every flip-flop's reset pin,
       so gated registers are reset too. Recovery and removal are timed by
       the sign-off.
     - Own check xcheck (four-state simulation of the routed netlist), run
       25: no control output unknown in the 38,423 cycles after both
       resets. Recovery and removal passed in run 25's sign-off slack.
   * - B8
     - test_mode makes the synchronizers transparent, and lowering it
       releases A_BIST_EN and A_BIST_MEN at once.
     - low
     - The interface specification states that test_mode changes only
       while both resets are low. The reset-reach check runs with
       test_mode at 0.
     - Own check reset_reach on run 25's routed database: rst_n reaches 3
       endpoints and axil_rst_n 6, only first synchronizer stages and
       handshake outputs.
   * - B9
     - The scan_en budget "after the clock edge at the block's registers"
       seemed to have no SDC form, and its minimum of 0 ns asks the
       scan_en tree to be slower than the clock tree plus hold.
     - medium
     - The budget counts from the mean clock arrival at the registers, as
       every port budget of the block does, and is written that way in
       constraints/wve_shift.sdc. The flow repairs shift-mode hold on the
       scan_en network. Both shift clocks have the same waveform.
     - Sign-off setup and hold in shift mode, run 25: +13.985 / +0.115 ns
       (slow / fast).
   * - B10
     - In shift mode the SRAMs' functional enables come from scan
       flip-flops, so shifting accesses the SRAMs at random and adds shift
       power.
     - low
     - Not changed: the SRAMs are black boxes to scan either way, and the
       extra power is at 25 MHz. The interface specification states it.
     - Not covered: no run estimates power in shift mode.
   * - B11
     - The requirements place seven SRAMs; the plan tests eight.
     - medium
     - No change: the eighth SRAM is an existing deviation (block
       specification, section Deviations from the requirements).
     - Floorplan check on run 25's final DEF, 26 of 26 (each of the eight
       SRAMs at its place and orientation).
   * - B12
     - An off-by-one in the first-failure address delay hides in the
       read-then-write elements, where the next command has the same
       address. The report gives no pass, element or bit.
     - medium
     - The delay is matched to the flag's latency and stated. Pass,
       element and bit are not reported: the word address and SRAM locate
       a repairable fault, and a march run on a tester gives the rest.
     - Self-test fault run with a coupling fault in V0 that is first seen
       in the read-only element, where both neighbouring commands read
       other words (+bist_expect=0:600).
   * - B13
     - The plan's reading of the column multiplexer was wrong: four words
       share a row.
     - low
     - Text corrected; the conclusion (row neighbours are in different
       words) holds. Layout mirroring was not checked.
     - Not covered: mirroring inside the macro's layout was not checked.
   * - B14
     - The self-test bypasses each SRAM's functional port, and scan treats
       the SRAM as a black box, so a stuck functional address bit passes
       both.
     - medium
     - The integration notes name the production test for the functional
       port: a small frame coded and compared with the model's codestream.
     - Bench runs (every frame is compared with the model).
   * - B15
     - The IR estimate scales by total power although the added current
       flows into the SRAMs alone.
     - medium
     - Replaced by a measurement: static IR with the self-test's activity
       on the final netlist (make bist-power). The SRAMs' VDDARRAY pins are
       on VDD, as LVS shows.
     - make bist-power on run 27's final layout, the SRAMs priced from the
       macro's own energies: 112.90 mW, static drop 0.0671% on VDD and
       0.1142% on VSS, against the block's share of 0.5% (93.90 mW from the
       timer's tables in run 25).
   * - B16
     - Eight SRAMs access in the same cycle for 184 us, about 0.7 nC in the
       first 1 to 2 ns after each edge, against about 2.4 SRAM accesses a
       cycle on the workload.
     - medium
     - Not changed: staggering the SRAMs would double the test time. The
       peak is passed to the chip in the integration notes.
     - make bist-power gives the charge on one clk edge from the macro's
       energies, 0.87 nC at the typical corner and 1.06 nC in the SRAMs at
       the fast corner (run 27). No dynamic drop analysis was run, and the
       decoupling is the chip's.
   * - B17
     - Spare flip-flops with a tied clock are unclocked endpoints and
       unmatched registers for the equivalence check.
     - medium
     - The spares' flip-flops are plain sg13g2_dfrbp_1 with the clock on a
       tie cell, so the timer takes them as unclocked cells, not as
       endpoints, and the equivalence check of the placed netlist passes
       with them. The scan trace leaves them out by name and tied clock.
     - Run 25: the floorplan check holds the spares' count, spread and ties
       (26 of 26), the scan shift passes all 16 chains with the 96 spare
       flip-flops off them, and the sign-off's timing and its equivalence
       checks of the final netlist against the synthesized netlist and the
       RTL pass with the spares in place. Run 25's scan-shift verdict
       printed no chain count; the check as mended after the release gives
       these counts on the same netlist (run record Release 1.2). In run 27
       (release 1.2.1) the same checks pass with 27 of 27 floorplan checks,
       and the routed netlist, spares in place, proves equal to the placed
       netlist register by register and that one to the RTL with every x of
       the reference free.
   * - B18
     - The compare needs 7 more registers a SRAM than the 16 stated;
       A_BIST_EN has no timing arc; the command registers must not sit on
       the SRAM's early clock tap.
     - low
     - Count and wording corrected. A_BIST_EN changes only with two idle
       cycles on either side. The command registers are on register
       leaves. From release 1.2.1 the flow fits them beside their SRAM's
       A_BIST pins after global placement and holds them there, within
       60 um of the nearest pin each drives (block specification, section
       Self-test bus).
     - Sign-off slack, run 27: worst hold +0.102 ns at the fast corner over
       all endpoints; make bist-slack gives +0.140 ns at the fast corner on
       the 616 timed A_BIST pins (all but A_BIST_EN). The floorplan check
       holds the registers' place, farthest 54.7 um in run 27 (run record
       Self-test command registers).
   * - B19
     - Placing wve_mbist by its connections could put it in the congested
       middle opening.
     - low
     - Not changed. In run 25 the placer put it at x 1,256 to 1,414 um and
       y 518 to 813 um, in the x span of the middle opening (1,211 to 1,790
       um) and north of the south strip, and global routing had no
       overflow.
     - Global route of run 24's final build, overflow 0 (run record
       Self-test layout), which run 25 rebuilt with the same GDS MD5; 0
       routing violations in run 25.

Read register review
====================

The floorplan change of release 1.3 (block specification, sections Floorplan and SRAM read:
read-data registers in a column inside the junction channels, the channel blockage cut away at
them) was read against the requirements by a reviewer with no part in it, before the layout
work. The reviewer modelled the plan on run 27's databases: the fitting in the new order, a
global route with the channel registers moved into their column, and a clock tree over the
blockage pieces. J1 to J4 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - cover
   * - J1
     - The plan counted 4 to 6 control nets into each register column and 332 vertical tracks.
       Run 27's trees give 7 to 8 clock leaves, 9 to 13 reset ties and 6 to 7 scan-enable nets
       a column, and the router keeps about 187 tracks after its reserves and the rails' via
       stacks. With the column, 154 to 162 nets cross each mouth, 82 to 87% of that.
     - moderate
     - The Floorplan table now gives about 30 control nets and about 187 usable tracks. The ties
       of the channel-facing constant inputs moved into the channel (J2), which brought the
       mouths under run 27's load. The global-route stage now fails on any overflow, which it
       did not before.
     - Run 28: global route without overflow, before and after the repair; 91 to 118 nets
       cross the mouths against 121 to 129 in run 27 (run record SRAM read registers).
   * - J2
     - Every tied A_BM and A_BIST_BM pin that faces a channel has its own tie cell at the mouth,
       57 to 61 one-pin nets of up to 476 um in each channel, while the blockage pieces keep the
       ties out.
     - moderate
     - The shared tie of each run of up to 8 such pins is placed inside the channel beyond the
       register column, FIRM and kept from repair, and the blockage is cut away at it. The
       keep-outs check allows exactly these ties and the read registers of the channel's SRAM.
       The registers' own reset ties still come from the mouth, one register at a time, which
       is listed as open.
     - Run 28: 38 ties in the channels, the first build's overflow of 7 gcell edges at the mouths
       gone; floorplan check keep-outs on the final DEF.
   * - J3
     - The sign-off's capacitance report lists only its worst pin, so with 30 um of A_DOUT wire
       no A_DOUT figure appears there, and the 48 fF target has no figure.
     - minor
     - The own check read_paths reads every A_DOUT net from the final SPEF at the slow corner and
       fails above 48 fF or on any other cell on the net. The specification names that check as
       the measure. From commit eeda594 it reads the sign-off's own SPEF of each corner rather
       than the flow's, which reads about 12% less.
     - read_paths fails on run 27 (12 nets with a buffer, 56.16 fF) and passes on run 28 (9.73 fF),
       with the flow's SPEF; with the sign-off's, 63.06 fF on run 27's layout and 10.80 fF on
       release 1.3's (run record SRAM read registers).
   * - J4
     - The fitting script's comment gave 32 channel-facing A_DOUT pins a turned SRAM, the plan 31.
     - minor
     - 31 is right, and the comment is gone with the new fitting code.
     - Run 28's placement log: 124 registers fitted in junction channels, 31 an SRAM.

The reviewer also worked the self-test registers' 60 um limit with the read registers fitted
first (54.74 um, as before), the clock tree over the column (leaf buffers outside the channels,
clock slew at the column at most 0.096 ns, arrivals within 45 ps), the A_DOUT and Q wires, the
input hold, scan stitching through the column and the antennas, and found no fault. Detailed
routing of the model was not run.
