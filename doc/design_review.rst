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
     - Placement and global route; floorplan check in CI measures the
       channels.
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
       them; the first synthesis sets ALLOC_LANES.
     - First synthesis count by unit; hold at the SRAM inputs in the
       sign-off run (run 14, +0.136 ns worst hold over all modes).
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
