===================================
Mandala-WVE interface specification
===================================

The block has a pixel input, a codestream output, a configuration port and
scan. A self-test of its eight SRAMs runs through the configuration port. This document gives what is seen at these ports and in the registers,
fully enough to build a testbench from. The coding itself is in the block
specification (doc/spec.rst).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - clk
     - in
     - 1
     -
     - south
     - main clock, 111.375 MHz
   * - rst_n
     - in
     - 1
     -
     - south
     - clk domain reset, active low, asynchronous assertion
   * - axil_clk
     - in
     - 1
     -
     - south
     - register clock, 55.6875 MHz, from the same source as clk
   * - axil_rst_n
     - in
     - 1
     -
     - south
     - axil_clk domain reset, active low, asynchronous assertion
   * - s_pix_tdata
     - in
     - 48
     - clk
     - west
     - two pixels: pixel 0 (even column) in 23:0, pixel 1 in 47:24; each
       pixel R in 7:0, G in 15:8, B in 23:16
   * - s_pix_tvalid
     - in
     - 1
     - clk
     - west
     -
   * - s_pix_tready
     - out
     - 1
     - clk
     - west
     -
   * - s_pix_tuser
     - in
     - 1
     - clk
     - west
     - start of frame, on the first beat of a frame
   * - s_pix_tlast
     - in
     - 1
     - clk
     - west
     - end of line, on beat 959 of each line
   * - m_cs_tdata
     - out
     - 64
     - clk
     - east
     - codestream word
   * - m_cs_tvalid
     - out
     - 1
     - clk
     - east
     -
   * - m_cs_tready
     - in
     - 1
     - clk
     - east
     -
   * - m_cs_tlast
     - out
     - 1
     - clk
     - east
     - last word of a precinct
   * - m_cs_tuser
     - out
     - 1
     - clk
     - east
     - header word of precinct 0 of a frame
   * - s_axil_*
     - 
     - 
     - axil_clk
     - south
     - AXI4-Lite slave: awaddr[11:0], awvalid, awready, wdata[31:0],
       wstrb[3:0], wvalid, wready, bresp[1:0], bvalid, bready,
       araddr[11:0], arvalid, arready, rdata[31:0], rresp[1:0], rvalid,
       rready
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - south
     - bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 16
     -
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - south
     - scan chain outputs, 0 in the RTL until the chains are stitched

Both AXI4-Stream ports follow the AXI4-Stream rules: a transfer happens at a
rising clk edge with tvalid and tready both high, and a master that raises
tvalid holds it and its data until the transfer.

Pixel input
===========

A frame is 1,920 pixels wide and HEIGHT lines high (a register). A line is
960 beats. The block counts beats and lines itself from the beat that starts
the frame.

- Idle: s_pix_tready is high. A beat with s_pix_tuser high, taken while
  CTRL.ENABLE is 1, starts a frame as beat 0 of line 0, and the configuration
  copy is taken from the registers at that clk edge. Every other beat taken
  while idle is dropped, without an error.
- In a frame every beat taken with s_pix_tuser low is the next beat of the
  frame. s_pix_tlast must be high on beat 959 of each line and low elsewhere.
  A beat that breaks this rule sets ERROR.LINE_LENGTH at the clk edge after
  the one that takes it, and is still counted, so lines stay 960 beats long.
- s_pix_tready never falls within a line. It is low before the first beat of
  an even line n >= 4 until the packer has read Y and Cb of precinct n/2 - 2
  from the precinct buffer. It rises at the latest at the clk edge that sends
  the codestream word holding the first bit of band 16 (Cr) of that
  precinct.
- After the last line of a frame s_pix_tready is low until the frame's last
  precinct has been sent. It rises at the clk edge after the one that takes
  the frame's last word, and the block is idle again.
- At every other time out of reset s_pix_tready is high, apart from the flush
  and the wait after an early start of frame.
- s_pix_tvalid may be low at any beat, in a line or between lines.

Early start of frame
--------------------

A beat with s_pix_tuser high taken inside a frame (after its first beat) is
an early start of frame, as when the source changes mode or the receiver is
reset. It sets ERROR.START_OF_FRAME alone, whatever its s_pix_tlast, at the
clk edge after the one that takes it. It is not coded, and it ends the frame
short.
With n whole lines taken and j beats of line n taken before it:

- The frame ends with n/2 precincts (rounded down), each exactly BUDGET words
  long, and HEIGHT is not changed. A frame of fewer than two whole lines
  ends with no precinct.
- If n is even and at least 2, precinct n/2 - 1 also needs line n. Its
  beats j to 959 are taken from line n - 2, as the bottom of a full frame is
  (with j = 0 the frame is coded as a frame of height n). s_pix_tready is low
  for the 960 - j cycles that this takes.
- The block becomes idle once the last of these precincts has been sent and
  the lifting pipeline has emptied: s_pix_tready stays low for at least 33
  clk cycles after the edge that takes the early beat (or ends the flush).
  The block then drops beats until the next start of frame. The frame that the early beat
  began is therefore not coded, and the one after it is.

Line pacing
-----------

At 1080p60 the block keeps s_pix_tready high whenever a line is due,
provided that each line's 960 beats arrive within 1,200 cycles of its first
beat and the framer keeps the contract below. The limit follows from the
packer schedule (block specification, section Packer schedule): precinct
k's decision comes about 70 cycles after the last beat of line 2k+2, and the
1,921 reads of its Y and Cb, plus 32 cycles of framer stall, must end before
line 2k+4 is due, 3,300 cycles after line 2k+2 began.

A receiver that passes pixels on as they come (148.5 Mpixel/s, two beats in
three cycles, 1,440 cycles a line) breaks this limit. s_pix_tready is then
low at the start of each even line from line 4 on, for up to about 165
cycles (128 in the bench's pacing run), and the codestream stays correct.
Such a receiver needs a FIFO of at least 110 beats (5,280 bits) between its
pixel clock and clk, in which the beats of those cycles wait.

Codestream output
=================

The codestream is a sequence of precincts, HEIGHT/2 a frame, each exactly
BUDGET words long. The format is in the block specification, section
Codestream. m_cs_tlast is high on the last word of each precinct, and
m_cs_tuser on the first word of each frame. Precinct k's header is offered
by the 68th clk edge after the one that takes the last beat of line 2k+2, or
in the cycle after the previous precinct's last word if that is later.

Framer contract
---------------

The link framer takes the codestream in bursts and holds a precinct. It may
hold m_cs_tready low for at most 32 cycles in total from the first cycle in
which a precinct's header is offered to the transfer of its last word. With input at 1080p60 line timing (a line of 960
beats every 1,650 cycles, frames of 1,080 lines and 45 lines of vertical
blanking) and any content and budget, the block then never lowers
s_pix_tready when a line is due. With a framer that stalls longer the
codestream stays correct, and the input is held between lines.

The contract follows from the packer's schedule (block specification,
section Packer schedule): a precinct of a flat picture at 360 words takes
3,234 of the 3,300 cycles that 1080p60 gives it.

Configuration registers
=======================

AXI4-Lite, 12-bit byte addresses (bits 1:0 are ignored), 32-bit data. All
responses are OKAY.
Reads of an address that holds no register return 0, and writes to it are
ignored. Bits not listed read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x000
     - CTRL
     - RW
     - 0 ENABLE
     - 0
     - frames are coded while 1, sampled at each start of frame
   * - 0x004
     - HEIGHT
     - RW
     - 10:0
     - 1080
     - lines a frame; a write stores the value with bit 0 cleared,
       limited to 2 .. 1080
   * - 0x008
     - BUDGET
     - RW
     - 8:0
     - 240
     - words of 64 bits a precinct; a write stores the value limited to
       120 .. 360
   * - 0x00C
     - STATUS
     - RO
     - 0 FRAME_BUSY
     - 0
     - 1 from the clk edge that takes a start of frame to the clk edge at
       which s_pix_tready rises with the block idle again, also through the
       wait after an early start of frame
   * - 0x010
     - ERROR
     - RW1C
     - 0 LINE_LENGTH, 1 START_OF_FRAME
     - 0
     - sticky; a bit is cleared by writing 1 to it
   * - 0x014
     - DECISION_MAX
     - RO, write clears
     - 5:0
     - 0
     - worst allocator decision time in cycles since reset or the last
       write, saturating at 63
   * - 0x020
     - BIST_CTRL
     - WO
     - 0 START
     - 0
     - writing 1 starts the SRAM self-test; reads 0
   * - 0x024
     - BIST_STATUS
     - RO
     - 0 BUSY, 1 DONE, 2 FAIL, 3 REFUSED, 6:4 FIRST_SRAM
     - 0
     - self-test state and result (section Memory self-test)
   * - 0x028
     - BIST_FAIL
     - RO
     - 7:0
     - 0
     - one fail bit for each SRAM, V0 to V3 in bits 0 to 3 and P0 to P3 in
       bits 4 to 7
   * - 0x02C
     - BIST_ADDRESS
     - RO
     - 9:0
     - 0
     - SRAM word address of the first failure
   * - 0x100 + 4b
     - GAIN[b]
     - RW
     - 2:0
     - see below
     - gain of band b (0 to 23); a write stores the value limited to 4
   * - 0x200 + 4b
     - PRIORITY[b]
     - RW
     - 4:0
     - b
     - refinement priority of band b, 0 refined first; bands of equal value
       are refined together

GAIN resets to 1, 0, 1, 2, 2, 3, 3, 4 for bands 0 to 7 of each component.

Any values of GAIN and PRIORITY code every precinct at exactly BUDGET words.
PRIORITY values need not be distinct, so a set left half changed when a
frame starts (after the first of the two writes that swap two bands) is
coded as it stands.

A write applies byte lane i of wdata where wstrb[i] is 1, and keeps the
register's other bytes; the limits then apply to the merged value. ERROR
clears the bits set in byte 0 when wstrb[0] is 1. A write to DECISION_MAX
clears it when wstrb[0] is 1.

The decision time of a precinct is the number of clk cycles from the cycle in
which its last group is tallied to the cycle in which Q and R are valid. It
is at most 32.

Handshakes
----------

- Write: awready and wready are high together for one cycle, the cycle
  after the first cycle in which awvalid and wvalid are both high and no
  write response is waiting. The register takes the value at the axil_clk
  edge that ends that cycle. bvalid rises in the next cycle and stays
  high until bready.
- Read: arready is high while no read response is waiting. rvalid rises in
  the cycle after the address is taken, with the register's value at the
  edge that took the address, and stays high until rready.

Where requests meet
-------------------

- A read and a write of the same register taken at the same edge: the read
  returns the value before the write.
- A write whose axil_clk edge coincides with the clk edge that takes a start
  of frame is not in that frame's copy. A write during a frame changes
  nothing until the next start of frame.
- A write that clears ERROR bits or DECISION_MAX acts at the clk edge after
  the axil_clk edge that takes it, so a read taken at the next axil_clk edge
  returns the cleared value. An error event at that clk edge keeps its bit
  set, and a decision at that edge leaves DECISION_MAX at that decision's
  time.
- ERROR, DECISION_MAX, STATUS and the BIST status registers are held in the
  clk domain and read through the synchronous path, so an event of one clk
  cycle is never lost.

Memory self-test
================

The self-test writes and reads every word of the eight SRAMs (V0 to V3 of the
vertical lifting, P0 to P3 of the precinct buffer, named as in the block
specification, section Floorplan) with the March C- algorithm, once with a
solid data background and once with alternating bits. The eight SRAMs are
tested together. The test destroys their contents, which the encoder never
reads before it has written them in a frame.

A write of 1 to BIST_CTRL.START (with wstrb[0] high) acts at the clk edge
after the axil_clk edge that takes the write. If CTRL.ENABLE is 0, STATUS.FRAME_BUSY is 0 and no test
runs, the start is accepted: BIST_STATUS.DONE, FAIL, REFUSED and FIRST_SRAM,
BIST_FAIL and BIST_ADDRESS are cleared and BUSY is set at that edge. BUSY
stays high for 20,490 clk cycles (184.0 us at 111.375 MHz). At the edge that
ends the test BUSY falls and DONE rises.

While the test runs, a word that reads back wrong sets the SRAM's bit in
BIST_FAIL and sets FAIL. The first such word also sets FIRST_SRAM (0 to 7, the
bit number in BIST_FAIL) and BIST_ADDRESS. If several SRAMs fail on the same
word, FIRST_SRAM gives the lowest number. The fail bits can be read while the
test runs, and a test that fails still runs to its end.

.. list-table::
   :header-rows: 1

   * - BIST_STATUS
     - meaning
   * - BUSY
     - a test runs
   * - DONE
     - the last accepted test ran to its end
   * - FAIL
     - some SRAM failed in the last accepted test
   * - REFUSED
     - the last start was refused; cleared by an accepted start
   * - FIRST_SRAM
     - SRAM of the first failure, valid while FAIL is 1

A test is run in this order:

1. Write 0 to CTRL and wait for the response.
2. Read STATUS until FRAME_BUSY is 0.
3. Write 1 to BIST_CTRL and wait for the response.
4. Read BIST_STATUS until BUSY is 0. If REFUSED is 1, a frame had started
   at the edge of the CTRL write: go back to step 2. Otherwise DONE is 1 and
   FAIL gives the result.

Where the test and coding meet
------------------------------

Every condition is judged on the values that the registers hold before the
clk edge at which it acts, and a read returns the values held before its
axil_clk edge.

- A start while CTRL.ENABLE is 1, while STATUS.FRAME_BUSY is 1 or while a
  test runs is refused. REFUSED is set and nothing else changes: a frame in
  progress is coded to its end, a running test goes on, and the results of
  the last test are kept.
- While a test runs no frame starts. A beat with s_pix_tuser high is dropped
  as in the idle state with CTRL.ENABLE at 0 (s_pix_tready stays high and no
  error is set).
- A write to CTRL during a test is stored as usual. ENABLE then takes effect
  at the first start of frame after BUSY has fallen.
- At the clk edge that ends a test, BUSY is still 1: a start acting there is
  refused (with DONE set at that edge), and a start of frame taken there is
  dropped. The first frame can start at the next edge.
- The first frame after a test is coded exactly as after a reset. Nothing
  that the test leaves in the SRAMs or their read registers reaches the
  codestream.

Resets
======

Each reset acts on its own domain alone, and the other domain keeps running.
A reset port forces the ready and valid outputs of its side low at once,
while the port is low. The domain itself enters reset at the second edge of
its clock after the port falls, every register at the same edge, and leaves
it at the second edge after the port rises. A reset must therefore stay low
for at least two cycles of its clock. Because the reset of a domain starts
and ends at its own clock edge, a register that the other domain reads
changes only at that edge.

rst_n low: s_pix_tready and m_cs_tvalid fall. The frame in progress is
dropped, the codestream stops where it is (possibly inside a precinct), and
the configuration copy, ERROR, DECISION_MAX and STATUS are cleared. The
registers and the AXI4-Lite port keep working. At the second clk edge after
rst_n rises the block is idle and s_pix_tready rises.

axil_rst_n low: awready, wready, arready, bvalid and rvalid fall, and a
transfer in flight is dropped. The registers return to their reset values
at the second axil_clk edge. The clk domain goes on with the copy it holds,
so a frame in progress is coded to its end. The next start of frame copies
the reset values, so no frame starts until CTRL.ENABLE is set again. ERROR,
DECISION_MAX and STATUS are not changed, except that a write to ERROR or
DECISION_MAX that was offered when axil_rst_n fell may still clear it,
without a response. From the second axil_clk edge after axil_rst_n rises
arready is high, so the first read is taken at the next axil_clk edge, and a
write follows the rule of section Handshakes.

rst_n low during a test: the test stops when the clk domain enters reset,
and BIST_STATUS, BIST_FAIL and BIST_ADDRESS are cleared. A read taken at the
first axil_clk edge after the clk domain has left reset returns 0 from all
three, and a start taken then is accepted under the rules above. The SRAM
words that the test had reached hold test patterns, which the next frame
overwrites before it reads them.

A write of 1 to BIST_CTRL taken at an axil_clk edge two or more clk cycles
before the clk edge at which the clk domain leaves reset is lost with an OKAY
response: BIST_STATUS then shows neither BUSY nor REFUSED, so software reads
BIST_STATUS after every start. A write taken one clk cycle before that edge
acts at the next clk edge, under the rules of section Memory self-test.

axil_rst_n low during a test: the test goes on to its end, and its status is
kept. CTRL.ENABLE returns to 0. A read taken at the first axil_clk edge at
which the port takes transfers again returns the test's state before that
edge (BUSY still 1 if the test has not ended). A write to BIST_CTRL that was
offered when axil_rst_n fell may still start a test, or be refused, without
a response, as a write to ERROR may still clear it.

No port takes a transfer while the logic behind it is in reset.

Scan
====

In shift mode (test_mode high, both clocks at 25 MHz) the 16 chains shift
from scan_in to scan_out while scan_en is high, each within one clock
domain, and capture through the functional logic while scan_en is low. The
chains are stitched in the layout. test_mode holds the reset synchronizers
transparent, so the resets are controlled from their ports, and it holds
every SRAM on its functional port (A_BIST_EN and A_BIST_MEN low). test_mode
may change only while both resets are low. Both clocks run at 25 MHz with
the same waveform. scan_en is a timed input in shift mode, with the budget of
every input in that mode: it changes 0 to 10 ns after the mean clock arrival
at the block's registers. While the chains shift, the SRAMs' functional
enables come from scan flip-flops, so the SRAMs may be accessed at random.
