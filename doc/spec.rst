===============================
Mandala-WVE block specification
===============================

Mandala-WVE is the wavelet video encoder of the display-link controller. It
takes 24-bit RGB at 1080p60, two pixels a cycle, and sends a constant-rate
codestream to the link framer. The coding structure is the JPEG XS main
configuration: reversible color transform, 5/3 lifting with one vertical and
five horizontal levels, two-line precincts, and groups of four coefficients
coded by bitplane count. Every precinct is exactly its budget. The block is a
flat hard macro on IHP SG13G2, closed at 111.375 MHz.

The ports, registers and codestream are specified in the interface
specification (doc/interface.rst). This document gives the coding, the units,
the memories, the clocks and the floorplan, with the sizes and margins they
follow from. The Python reference model (model/) implements this document
bit for bit.

Numbers we design to
====================

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - main clock clk
     - 111.375 MHz, 8.9787 ns (three quarters of the 148.5 MHz pixel clock)
   * - register clock axil_clk
     - 55.6875 MHz, 17.9574 ns, same source, rising edges coincide every
       other clk cycle
   * - line period at 1080p60
     - 2,200 pixel clocks = 1,650 clk cycles
   * - active line
     - 1,920 pixels = 960 beats of two pixels
   * - precinct
     - two lines, 3,300 clk cycles at 1080p60
   * - coefficients per precinct
     - 11,520 = 2,880 groups, 960 per component
   * - bands
     - 8 per component, 24 in all: Y 0 to 7, Cb 8 to 15, Cr 16 to 23
   * - budget
     - 120 to 360 words of 64 bits a precinct (2 to 6 bits per pixel);
       240 words at the product's 4 bits per pixel
   * - SRAM
     - RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um, eight of them

Coding
======

Color transform
---------------

Each pixel carries R, G and B as 8-bit unsigned values. After the DC shift
the reversible color transform gives::

    Y  = floor((R + 2G + B) / 4) - 128      -128 .. 127
    Cb = B - G                              -255 .. 255
    Cr = R - G                              -255 .. 255

Vertical lifting
----------------

For each column and component, with x[n] the sample of line n of a frame of
height H (even)::

    H[2k+1] = x[2k+1] - floor((x[2k] + x[2k+2]) / 2)
    L[2k]   = x[2k]   + floor((H[2k-1] + H[2k+1] + 2) / 4)

Symmetric extension gives x[H] = x[H-2] and H[-1] = H[1]. Precinct k is the
pair of rows L[2k] (the vertical low row) and H[2k+1] (the vertical high
row). A frame has H/2 precincts.

The history is kept in four SRAMs as two kinds of line. An even line is kept
as it arrived after the color transform (x, 52 bits a word). An odd line is
kept as D[2k+1] = 2 x[2k+1] - x[2k] (Y 10 bits, Cb and Cr 11 bits, 64 bits a
word), so that H[2k+1] = ceil((D[2k+1] - x[2k+2]) / 2). Line n is written to
SRAM n mod 4, word b for beat b.

- Line 0 writes x[0].
- An odd line 2k+1 reads x[2k] and writes D[2k+1].
- An even line 2k+2 reads D[2k-1] (not on line 2, where H[-1] = H[1]),
  x[2k] and D[2k+1], emits precinct k and writes x[2k+2].
- After line H-1 the flush emits the last precinct with x[H-2] standing in
  for x[H]. It reads D[H-3] (not when H = 2), x[H-2] and D[H-1].

Back-to-back lines would give one SRAM two accesses in a cycle unless the
accesses are ordered: the writes of an even line and the reads of an odd
line happen one cycle after the beat, and the writes of an odd line, the
reads of an even line and the flush reads three cycles after it.

Every SRAM has at most one access a cycle. The vertical unit emits a precinct
at the rate of its input, two columns a cycle.

Horizontal lifting
------------------

Each row is transformed with the same lifting steps along the row, with
symmetric extension at both ends (x[N] = x[N-2], H[-1] = H[1]). The vertical
high row gets one level. The vertical low row gets five levels, each on the
low output of the level before it (1,920, 960, 480, 240 and 120 samples).

The bands of a component, in band order:

.. list-table::
   :header-rows: 1

   * - band
     - coefficients
     - groups
     - base address
   * - 0: vertical high, horizontal low
     - 960
     - 240
     - 0
   * - 1: vertical high, horizontal high
     - 960
     - 240
     - 240
   * - 2: vertical low, level 1 high
     - 960
     - 240
     - 480
   * - 3: vertical low, level 2 high
     - 480
     - 120
     - 720
   * - 4: vertical low, level 3 high
     - 240
     - 60
     - 840
   * - 5: vertical low, level 4 high
     - 120
     - 30
     - 900
   * - 6: vertical low, level 5 high
     - 60
     - 15
     - 930
   * - 7: vertical low, level 5 low
     - 60
     - 15
     - 945

Coefficient range
-----------------

The largest coefficient magnitude is 1,078 (Cb or Cr, band 6, in the first
precinct of a frame), for Y 539. model/bounds.py finds it by driving each
band's coefficient with the input that has the sign of its impulse response,
and by a search over the integer transform around that input. Coefficients are therefore carried as 12-bit
two's complement values, and magnitudes as 11 bits. A group's bitplane count
is at most 11.

The requirements and the first plan assumed 13-bit magnitudes. With 11, a
group word holds four magnitudes, four signs and the count in 52 bits.

Groups and bitplane counts
--------------------------

A group is four consecutive coefficients of one band (coefficients 4g to
4g+3 form group g). Its bitplane count M is the number of bits of its largest
magnitude, and 0 when all four are zero.

The precinct buffer word of a group is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - M
   * - 7:4
     - signs, bit 4 for coefficient 0 (1 = negative)
   * - 18:8
     - magnitude of coefficient 0
   * - 29:19
     - magnitude of coefficient 1
   * - 40:30
     - magnitude of coefficient 2
   * - 51:41
     - magnitude of coefficient 3
   * - 63:52
     - not written

Quantization
------------

Each band b has a gain g_b (0 to 4) and a priority p_b (0 to 31) from the
configuration. A precinct is coded with a quantization Q (0 to 15) and a
refinement R (0 to 24). The truncation of band b is::

    T_b = max(Q - g_b - r_b, 0),   r_b = 1 if p_b < R, else 0

A group of band b with count M is significant when M > T_b, and then carries
n = M - T_b bitplanes. The gain limit of 4 makes T_b at least 11 at Q = 15 and R = 0, so the
coarsest Q leaves every group with its count alone.

Size bound
----------

For band b with G groups at truncation T, let C(T) be the number of groups
with M > T and S(T) the sum of C(t) over t >= T. The coded size of the band is
at most::

    size_b(T) = G + ceil(G / 8) + 5 S(T) + 4 C(T)   bits

The precinct bound is 64 (header) plus the sum over the 24 bands. The bound
counts a count for every group, so it exceeds the coded size by the groups of
runs whose significance flag is 0, and padding is never negative.

At Q = 15 the bound is 64 + 2,880 + 363 = 3,307 bits, below the 7,680 bits of
the smallest budget, so a fit always exists.

Rate allocation
---------------

With B the budget in bits (64 times the budget in words):

1. Q is the smallest value for which the precinct bound with R = 0 is at
   most B.
2. With that Q, each band's increase is::

       inc_b = size_b(T - 1) - size_b(T),  T = max(Q - g_b, 0), when T > 0
       inc_b = 0,                                                when T = 0

3. R is the largest value in 0 to 24 for which the bound at Q plus the sum of
   inc_b over the bands with p_b < R is at most B.

Priorities should be a permutation of 0 to 23. Bands that share a priority
refine together, and a band with priority 24 or more is never refined, both
as the formulas above say.

The allocator must deliver Q and R at most 32 cycles after the cycle in
which the last group of the precinct is tallied.

Codestream
==========

A precinct is a header word, then the bits of the 24 bands in band order,
then zero padding to exactly the budget. Bits are packed into 64-bit words
from bit 63 down. The last data word is filled with zeros below the last
data bit, and whole zero words follow until the precinct has the budget's
number of words, header included.

The header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:54
     - precinct index in the frame, from 0
   * - 53:50
     - Q
   * - 49:45
     - R
   * - 44:36
     - budget in words
   * - 35:0
     - zero

A band is coded in runs of eight groups from group 0. The last run of a band
of 60, 30 or 15 groups is shorter. Each run begins with its significance
flag, 1 when any group of the run is significant. A run whose flag is 1 then
carries, for each group in order:

- the count n = max(M - T_b, 0) in unary: n one bits and a zero bit
- when n > 0, the magnitude bits from bitplane M-1 down to T_b, each plane
  as four bits for coefficients 0 to 3
- when n > 0, the four signs, coefficient 0 first (1 = negative)

A run whose flag is 0 carries nothing more.

Units
=====

::

    s_pix -> color -> vlift (4 SRAM) -> hlift -> group -> precinct buffer (4 SRAM) -> pack -> m_cs
                                                   |                                    ^
                                                   +--> tally --> alloc ---- Q, R ------+
    s_axil -> regs (axil_clk) -> configuration, copied at start of frame

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - wve
     - top: ports, clock gates, reset synchronizers, unit wiring
   * - wve_color
     - input handshake and framing, line release, flush pass, color transform
   * - wve_vlift
     - vertical lifting with four SRAMs
   * - wve_hlift
     - horizontal lifting, six row streams
   * - wve_group
     - groups, bitplane counts, precinct buffer writes, tally updates
   * - wve_pbuf
     - precinct buffer: four SRAMs as a ring of banks
   * - wve_tally
     - 384 counters of 4 to 8 bits, two update ports, one read port a lane
   * - wve_alloc
     - Q and R for each precinct (ALLOC_LANES lanes)
   * - wve_pack
     - codestream: header, runs, padding, 64-bit output
   * - wve_regs
     - AXI4-Lite slave, configuration registers, configuration copy, status
   * - wve_sram
     - one SRAM with its read-data register, its self-test command registers
       and compare
   * - wve_mbist
     - memory self-test controller: March C- sequence, fail bits, first
       failure
   * - wve_clock_gate
     - wrapper of sg13g2_slgcp_1
   * - wve_reset_sync
     - reset synchronizer with test bypass

Input control and flush
-----------------------

wve_color counts beats (0 to 959) and lines (0 to H-1) itself. Framing flags
are checked but do not move the count (doc/interface.rst gives the rules).
Before the first beat of an even line n >= 4, it waits until the packer has
read Y and Cb of precinct n/2 - 2. After line H-1 it waits in the same way
for precinct H/2 - 2 and then runs the flush: 960 beats without input, one a
cycle, tagged as line H. After the flush it waits until the last precinct of
the frame has left the output before it takes the next start of frame. This
is also when the configuration copy is taken.

An early start of frame (interface specification, section Early start of
frame) ends the frame where it stands. The beat is dropped, and the copy's
height becomes the whole line pairs taken (cfg_cut loads cut_lines into it).
In an even line n >= 2 the flush runs from the early beat's place j to beat
959, tagged as line n. Vertical lifting then takes line n - 2 as the line below for those
columns, exactly as at the bottom of a frame, so precinct n/2 - 1 is
complete and every group is tallied once. In any other line no precinct is
open, and the block goes straight to waiting for the last precinct. The
model gives the codestream of such a frame as encode_cut_frame.

Such a frame can end one cycle after its last beat, while beats are still
in the vertical lifting pipeline, and the lifting clock stops when the frame
ends. The wait for the last precinct therefore lasts at least 32 cycles,
counted on the beat counter, so that the pipeline empties and the SRAM
enables fall before the clock stops.

Precinct buffer
---------------

Precinct k puts component c in bank (3k + c) mod 4, at the band's base
address plus the group index, 960 words a component. k counts from 0 in each
frame, which is safe because a frame starts only after the previous one has
been packed. Precinct k+1 leaves out the bank holding Cr of precinct k. The
packer reads Y and Cb of precinct k before precinct k+1's first write, which
the line release above ensures, and Cr while precinct k+1 is written.

Tally
-----

The tally holds 24 x 16 counters, counter (b, M) counting the groups of band
b with count M. A counter is as wide as its band's groups in one precinct
need (8 bits down to 4, section Register bank gating), and reads as 8 bits.
Counts 0 and 12 to 15 cannot occur or are not read, so synthesis removes
their counters. One update port takes the bands of the
vertical high row (0, 1, 8, 9, 16, 17), the other the rest. Each takes up to
two groups a cycle. The allocator clears the tally after its second pass.

Allocator
---------

Lane i reads bands i, i + L, i + 2L and so on, one whole band of 16 counters
a cycle, so a pass over the tally takes 24 / L cycles (ALLOC_LANES = L, 3 in
the product).

- Pass one: each lane adds its band's counts, moved up by the band's gain,
  into one shared histogram of the precinct. Since T_b = max(Q - g_b, 0), the
  count of band b at M lands at M + g_b, and one suffix-sum unit then gives
  the precinct bound for all sixteen Q at once. Bands whose truncation stops
  at 0 (Q < g_b) get a correction for Q = 0 to 3. Q is the smallest value
  whose bound fits.
- Pass two: each lane forms inc_b at that Q. R is then found one bit a cycle,
  from the most significant down: a candidate r keeps its bit when the bound
  at Q plus the sum of inc_b over the bands with p_b < r fits.

The sum is formed over bands, not over ranks, so bands of equal priority
are counted together, and the packer refines exactly the bands with
p_b < R. The budget therefore holds for any priority values, including a
set that a start of frame copies between the two writes of a swap.

At L = 3 the decision comes in cycle 29 after tally_done and the tally is
cleared in cycle 30; at L = 4 in cycles 25 and 26. A per-lane size unit with
a ranked running sum, as first planned, gave the same results at 39,000 to
40,000 cells against 17,500 for this structure.

The widths follow from the largest figures: a band's bound is at most
14,430 bits (14 bits), a precinct's at most 173,227 (18 bits), and inc_b at
most 2,160 (12 bits).

Packer
------

The packer reads each group once, one a cycle, in band order, with an
eight-group lookahead to form the run flag. The compaction shifter appends
up to 61 bits a cycle (flag, 12 bits of unary count, 44 magnitude bits,
four signs) and emits
one 64-bit word a cycle. Padding words follow at one a cycle.

Memory self-test
----------------

wve_mbist tests the eight SRAMs through their BIST ports (A_BIST_*), all
eight with the same command stream, and wve_sram compares each read at the
SRAM's own read-data register. The registers and the rules where the test
meets coding are in the interface specification, section Memory self-test.

The algorithm is March C-, run upward where the order is free::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It runs twice over the 1,024 words, first with a solid background (0 is
0x0000...0000 and 1 is 0xFFFF...FFFF), then with alternating bits (0 is
0xAAAA...AAAA and 1 is 0x5555...5555). Each pass takes 10 x 1,024 = 10,240
accesses. The test then detects these faults in every SRAM:

.. list-table::
   :header-rows: 1

   * - fault
     - detected
     - by
   * - stuck-at 0 and 1
     - every cell
     - each cell is read at 0 (elements 2 and 4) and at 1 (elements 3 and 5)
   * - transition, rising and falling
     - every cell
     - 0 to 1 written in elements 2 and 4 and read in 3 and 5; 1 to 0
       written in 3 and 5 and read in 4 and 6
   * - address decoder (no cell, no address, several cells, several
       addresses)
     - every address
     - the read-then-write elements in both address orders
   * - inversion, idempotent and state coupling between words
     - any two words, so also the physically adjacent cells of neighbouring
       words and rows
     - March C-, unlinked faults
   * - state coupling between adjacent bits of one word
     - every pair of adjacent bits
     - the solid background puts each pair in 00 and 11 and the alternating
       one in 01 and 10, and every state is read back

Not detected: coupling inside one word that needs the aggressor bit to
change while the victim holds, since every write sets the whole word
(A_BIST_BM is tied high); linked faults; retention faults; and faults of the
functional port's input pins and the macro's port multiplexer, which the
BIST port bypasses. Frames exercise the functional port.

The macro's netlist puts four words in a row, selected by A_ADDR[1:0], with
the four columns of each data bit side by side. Cells that are adjacent in a
row therefore belong to different words and fall under the coupling between
words. Mirroring inside the layout was not checked.

Self-test pipeline
~~~~~~~~~~~~~~~~~~

The command crosses the die once, into registers next to each SRAM, and each
SRAM's compare result comes back as one flag. With the command registered in
wve_mbist at clk edge 0:

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - step
   * - 0
     - wve_mbist
     - command: BIST enable, memory enable, write, read, address, even and
       odd data bit
   * - 1
     - wve_sram
     - command registered beside the SRAM, driving A_BIST_*
   * - 2
     - SRAM
     - access
   * - 3
     - wve_sram
     - read-data register takes A_DOUT
   * - 4
     - wve_sram
     - 64-bit compare with the expected even and odd bits after a read,
       registered as the SRAM's mismatch flag
   * - 5
     - wve_mbist
     - eight mismatch flags registered; fail bits and first failure, with the
       address delayed five edges

A_BIST_DIN takes its even bits from one register and its odd bits from
another, and A_BIST_BM is tied high, so each SRAM needs 16 command
registers, 6 more that carry the read flag and the expected bits to the
compare, and the mismatch flag. The address delay in wve_mbist matches the
flag's latency exactly, so a read is reported at its own address. A_BIST_CLK is on the same clock net as A_CLK, ungated, and both
are sinks of the clock tree. Neither the command registers nor the compare
are gated, since they drive SRAM pins (section Register bank gating).

A test takes 20,490 cycles: 2 with A_BIST_EN high and no access, 20,480
accesses, 2 more with A_BIST_EN high and no access, and 6 with A_BIST_EN low
while the last compare results come back. The datasheet allows no access in
the cycle before and after A_BIST_EN changes. The idle cycles at each end
give that on the BIST port, and the functional port is idle because a test
starts only with no frame busy and no frame starts while it runs. wve
passes CTRL.ENABLE to wve_color as 0 while the test runs.

Synthesis of the self-test RTL (a4107df) gives u_mbist 293 cells and 1,005
more in the eight wve_sram (the command and compare registers, the compare,
and the twelve upper read-data bits of P0 to P3, V0 and V2, which only the
test reads), 1,298 in all against the plan's 2,000, and 52,310 cells for
the block (51,082 in release 1.1).

Every self-test register resets to 0 from the synchronized clk reset through
its flip-flop's reset pin, so A_BIST_EN and A_BIST_MEN are low in reset and
the registers behind closed clock gates are reset as well. The A_BIST_EN
register beside each SRAM takes the reset one edge later than the rest of
the domain. A reset in mid-test then leaves the macro with A_BIST_EN high and
no access for one cycle before A_BIST_EN falls, as the datasheet asks, while
the functional port is held idle by the reset. A_BIST_EN and A_BIST_MEN pass
an AND gate with the inverse of test_mode, so neither shift nor capture can
move an SRAM to its BIST port. test_mode may change only while both resets
are low.

The kit's Liberty gives A_BIST_EN no timing arc. It changes only with two
idle cycles on either side, so it needs none.

Unit interfaces
---------------

All inner ports are synchronous to clk. A pulse lasts one cycle.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
   * - color
     - vlift
     - pix_valid, pix_flush, pix_beat[9:0], pix_line[10:0],
       pix_data[1:0][2:0][9:0] (column, component; Y, Cb, Cr sign-extended)
   * - vlift
     - hlift
     - vl_valid, vl_first, vl_last, vl_low[1:0][2:0][9:0],
       vl_high[1:0][2:0][9:0] (L and H rows, sign-extended)
   * - hlift
     - group
     - hl_valid[2:0][7:0], hl_coef[2:0][7:0][11:0] (component, band), one
       coefficient a band a cycle at most, in order within the band
   * - group
     - pbuf
     - wr_valid[2:0], wr_bank[2:0][1:0], wr_addr[2:0][9:0],
       wr_data[2:0][51:0] (one port a component)
   * - group
     - tally
     - tu_low_valid[1:0], tu_low_band[1:0][4:0], tu_low_count[1:0][3:0],
       tu_high_valid[1:0], tu_high_band[1:0][4:0], tu_high_count[1:0][3:0]
   * - group
     - alloc
     - tally_done, with the precinct's last tally update
   * - tally
     - alloc
     - read_band[L-1:0][4:0] in, read_counts[L-1:0][15:0][7:0] out;
       tally_clear in
   * - alloc
     - pack
     - decision_valid, decision_q[3:0], decision_r[4:0]
   * - alloc
     - regs
     - decision_valid, decision_cycles[5:0]
   * - pack
     - pbuf
     - rd_valid, rd_bank[1:0], rd_addr[9:0]; rd_data[51:0] two cycles later
   * - pack
     - color
     - yc_done (Y and Cb of a precinct read), precinct_done (last word sent)
   * - color
     - regs, group, pack
     - cfg_load (start of frame taken), frame_busy
   * - color
     - regs
     - cfg_cut (early start of frame taken), cut_lines[10:1] (whole line
       pairs taken, loaded into the copy's height with cfg_cut)
   * - regs
     - units
     - cfg_enable (live), cfg_height[10:0], cfg_budget[8:0],
       cfg_gain[23:0][2:0], cfg_priority[23:0][4:0] (frame copy)
   * - regs
     - mbist
     - bist_start (one axil_clk cycle, acted on at its first clk edge out of
       reset), cfg_enable
   * - mbist
     - regs
     - bist_busy, bist_done, bist_fail, bist_refused, bist_fail_bits[7:0],
       bist_first_sram[2:0], bist_first_address[9:0]
   * - mbist
     - eight wve_sram
     - bist command (bist_command_t: enable, memory_enable, write, read,
       address[9:0], data_even, data_odd); each wve_sram returns its
       bist_mismatch

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in func
     - period in shift
     - sinks
   * - clk
     - clk
     - 8.9787 ns
     - 40 ns
     - all but the AXI4-Lite side of wve_regs; eight SRAMs
   * - axil_clk
     - axil_clk
     - 17.9574 ns
     - 40 ns
     - AXI4-Lite side of wve_regs

Both clocks come from one source, with coincident rising edges every other
clk cycle. They are timed together, and the transfers between them are
ordinary timed paths with no synchronizer.

rst_n resets the clk domain and axil_rst_n the axil_clk domain. Both are
active low. Each passes through wve_reset_sync, two flip-flops that sample
the port, so a domain enters and leaves reset at the second edge of its own
clock after the port changes. Every register of the domain then changes at
the same edge, and a register that the other domain reads (the
configuration, ERROR, DECISION_MAX, STATUS and the clear requests) changes
only on a timed path. An asynchronous assertion would reach some of them
before an edge and others after it, and a frame copy taken then could mix
old and reset values. Only the port's ready and valid outputs follow the
reset port at once, through one AND gate each in wve, so that no port takes
a transfer from the moment the reset is asserted. The raw reset reaches no
register, which scripts/reset_reach.tcl checks on the netlist.

Clock gates (wve_clock_gate) stop the clocks of the lifting units, the
grouping unit and tally, the allocator and the packer. The first two and the
packer run while a frame is busy (from the start of frame to the last word of
its last precinct), the allocator from tally_done to its decision. scan_en
opens every gate. The SRAMs and their read-data registers are on the
ungated clock and are idle with A_MEN low.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
     - test_mode
   * - func
     - as above
     - 0
     - 0
   * - shift
     - both 25 MHz
     - timed input: 1 shifts, 0 captures
     - 1

Every flip-flop is on a scan chain: 16 chains, each within one clock domain.
test_mode bypasses the reset synchronizers and holds the SRAMs on their
functional port. In shift mode scan_en is an input with the shift port
budget, so that mode times the shift paths, the capture paths at 25 MHz and
the scan-enable network from the port to every scan flip-flop and clock
gate.

Register bank gating
--------------------

Release 1.0 holds 6,926 of its 11,385 flip-flops through a multiplexer from
Q back to D, and its registers and their clock take 58 mW of the 86.4 mW on
the workload (run record Area and power budget). Most of those registers
load rarely: the grouping banks in 3.5% of cycles, the packer's in 14%, the
horizontal lifting's in 11% and the configuration in almost none. Every
register bank that loads under a condition is therefore clocked through a
gate of its own, and its multiplexer goes.

- A bank of four or more flip-flops that loads under a condition gets a
  wve_clock_gate whose enable is that condition as the RTL writes it today,
  and whose test_enable is scan_en. Banks with the same condition share one
  gate. A bank of one to three flip-flops keeps its multiplexer, because the
  gate (30.8 um2) would cost more than it saves.
- The gate sits in the module that holds the bank, below the unit gate where
  there is one, so a bank in the grouping unit is clocked through two gates
  in series (clk, group_clk, then the bank's clock).
- Registers without an enable (pipeline stages, the SRAM read-data
  registers, the reset synchronizers) stay on their unit clock.
- Registers that drive an output port or an SRAM pin keep their
  multiplexer: the codestream output and skid registers, the AXI4-Lite read
  data, the vertical lifting's SRAM addresses and the packer's read address.
  Their clock arrival sets the port budgets and the SRAM hold budget, which a
  gate would move. The grouping unit's write address and bank select reach
  the SRAM pins in the same way and keep theirs too.
- The register file keeps its multiplexers. Its banks reset to values other
  than zero (the default height, budget and priorities), and behind a closed
  gate a two-state simulator that starts in reset gives them no reset edge,
  so they would keep their power-up zeros. Opening each gate during reset
  cures that, but puts the reset release and a clock pulse at one edge, which
  the equivalence check below cannot pair with the multiplexer design. The
  register file holds 451 flip-flops for 1.6 mW, almost all of it in the
  clock, and stays as it is.
- Each tally counter loads every cycle today. The counters of one band get
  one gate whose enable is the clear or an update to that band on either
  port, so a band's counters run only in the cycles in which it is counted.
- A tally counter counts at most the groups of its band in one precinct, so
  its width follows the band: 8 bits for bands 0 to 2 (240 groups), 7 for
  band 3 (120), 6 for band 4 (60), 5 for band 5 (30) and 4 for bands 6 and 7
  (15), in each component. That removes 462 of the 2,112 counter flip-flops.
  The allocator reads the counts with zeros above. An update in the clearing
  cycle still counts for the next precinct, so a counter never holds more
  than its band's groups. An assertion in wve_tally fails if a counter would
  wrap.

.. list-table::
   :header-rows: 1

   * - unit
     - gated banks
     - flip-flops behind them
     - gates
     - enable share on the workload
   * - wve_group
     - partial and held groups, band indexes, queue entries, merge updates
     - 1,914
     - 139
     - 0.4 to 18%, mean 3.5%
   * - wve_tally
     - counters of each band
     - 1,650 (2,112 before the width change)
     - 24
     - about 2 to 24% a band
   * - wve_pack
     - lookahead entries and pointers, field, precinct state, read position
     - 816
     - 19
     - 0.03 to 71%
   * - wve_hlift
     - even, odd and previous high samples of each level
     - 594
     - 48
     - 1.5 to 24%, mean 11%
   * - wve_alloc
     - histogram, classes, increases, decision, read band, search result
     - 573
     - 15
     - under 1% (the allocator's clock runs 0.8% of cycles)
   * - wve_color
     - beat and line counters, line release state
     - 34
     - 3
     - 0.05 to 93%

Shares are the cycles with the enable high over the cycles after reset, on
the workload test with tests/power/ (run record Area and power budget).

The gate's latch takes the enable while its clock pin is low and must have
it before the rising edge there. That pin leads the bank's flip-flops by the
tree below the gate, about 0.3 ns at the slow corner for 8 to 64 loads and
0.5 ns for the tally's bands of up to 88, so an enable has the period less
that lead, against the full period for a multiplexer select. Enables are
decodes of registered state and of the valid and ready signals between
units. Placement times ideal clocks and cannot see the lead, so enables are
judged after the clock tree, by the slack at every gate's enable pin at the
slow corner. An enable that misses there, after repair, keeps its
multiplexer, and the bank is listed here.

The enable's hold at the latch is an ordinary timed check. It is usually
met, because the registers that drive an enable are clocked at the leaves,
after the gate's own clock pin, but the flow's hold repair covers it at the
fast corner like any other endpoint. No enable comes from an SRAM, whose
clock leads the registers.

Every register keeps its asynchronous reset from the domain's synchronizer,
so a closed gate never holds a bank out of reset. wve_clock_gate asserts in
simulation that an enable, once known, never turns unknown at a rising
clock edge, because an unknown enable gives an unknown clock edge that a
four-state simulator takes as a rising one and so hides the unknown value.

In shift mode scan_en opens every gate, so each chain shifts as before. In
a capture cycle the gates follow their functional enables. The chains stay
one to a clock domain, and stitching by location now crosses gated branches,
which the flow's shift-mode hold repair covers.

The tree gets 248 more gated branches of 4 to 88 loads. Banks behind
a unit gate are one gate deeper than the registers beside them, so the tree
must balance two gate delays (about 0.25 ns each at the slow corner) against
buffers on the free branches. The insertion delay is expected to grow from
2.03 ns to about 2.35 ns, within the 2.7 ns limit.

Synthesis changes only in what it receives. Registers stay one for one with
the RTL, the instantiated gates are kept, and a gated bank needs no hold
multiplexer, so the removed cells come from the RTL. Synthesis's own clock
gating stays off: with registers kept one for one it gated 412 of the 4,752
enabled flip-flops in a trial, each beside a multiplexer that stayed.

The plan expected about 55,000 cells (the multiplexers of 4,528
flip-flops, the tally's 462 flip-flops and their adders, against 290 gates),
a lower cell area, and 15 to 20 mW less on the workload. With the exceptions
above, 248 gates clock 5,581 flip-flops. The power figure
counts each bank's loads over the cycles in which its unit clock runs, at
3.6 to 4.4 uW for each flip-flop whose clock runs, less about 1.7 uW for
each gate, whose clock pin runs in every cycle of its unit clock. The
allocator's banks save area and cells only, since its clock runs in 0.8% of
cycles.

This is an RTL change with a new layout in the outline of release 1.0, not
an ECO of that layout. The locked testbench, the model and this
specification stay the contract, and the release 1.0 RTL is compared with
the gated RTL by the testbenches and, where the equivalence checker can
pair the gated registers, by a proof.

Floorplan
=========

The outline is a rectangle 1.3 wide to 1 high. A strip of four SRAMs is
3,138 um wide and does not fit across the core, so the SRAMs sit in two
strips with their ends turned:

.. list-table::
   :header-rows: 1

   * - place
     - SRAM
     - instance
     - pin edge faces
   * - north-west corner, turned
     - V0
     - u_vlift/u_line0/u_macro
     - east
   * - south-west corner, turned
     - V1
     - u_vlift/u_line1/u_macro
     - east
   * - north strip, west
     - V2
     - u_vlift/u_line2/u_macro
     - south
   * - south strip, west
     - V3
     - u_vlift/u_line3/u_macro
     - north
   * - north strip, east
     - P0
     - u_pbuf/u_bank0/u_macro
     - south
   * - south strip, east
     - P1
     - u_pbuf/u_bank1/u_macro
     - north
   * - north-east corner, turned
     - P2
     - u_pbuf/u_bank2/u_macro
     - west
   * - south-east corner, turned
     - P3
     - u_pbuf/u_bank3/u_macro
     - west

About 150 pins of each turned SRAM face the end of the strip SRAM beside it,
so each of the four junctions has a channel of 80 um for their escape. Each
SRAM has a halo of 20 um without rows, which leaves 40 um of rows in the
middle of a channel. The channel holds no logic except the read-data
registers of the 31 A_DOUT pins that face it and the tie cells of the
constant inputs that face it. The registers stand in one column against the
turned SRAM's halo, each opposite its pin (section SRAM read), and the ties
stand just beyond them in the rows of their pins. The rest of the channel is
a placement blockage, cut away only at those cells, so that every routing
track in it stays for the pins.

.. list-table:: One junction channel
   :header-rows: 1

   * - item
     - count
   * - vertical tracks, Metal2 and Metal4 at 0.48 um over 80 um
     - 332
   * - the same, left to the router after its reserves (35% of Metal2, 85% of
       Metal4) and the via stacks of the two rails that cross the channel
     - about 187
   * - inputs facing the channel (A_DIN, A_BIST_DIN, A_BM, A_BIST_BM)
     - 126
   * - of them tied, with their ties inside the channel (every bit mask)
     - at least 62
   * - read-data outputs (register Q) leaving the channel
     - 31
   * - clock leaves, scan enable, scan chain and the registers' reset ties
     - about 30

The 31 read registers take 1,970 um2 of the 14,260 um2 of rows in a channel.
A_DOUT pins of a turned SRAM lie 11.24 um apart, three rows, so each register
has the row opposite its pin. With a tie outside the channel every tied pin
would take its own vertical track for up to 360 um, about 60 tracks at each
mouth.

The middle opening between the strip halves holds the tally, the allocator and the register file, and the south pins and the clock
root use it. Color transform and vertical lifting lie to the west, the
horizontal lifting and grouping toward the middle, and the packer to the
east.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - s_pix_*
     - west, between V0 and V1
   * - m_cs_*
     - east, between P2 and P3
   * - s_axil_*, scan_*, test_mode, clocks and resets
     - south, in the middle opening

Signals are routed on Metal2 to Metal5. Metal1 to Metal4 are blocked over the
SRAMs, so only Metal5 crosses them. The power grid uses Metal5 (horizontal)
and TopMetal1 (vertical), with the VDD and VSS pins on TopMetal1. Metal5
straps cross the Metal4 supply bars of the strip SRAMs. On a turned SRAM
those bars run east to west, parallel to Metal5, so the TopMetal1 pitch is
set so that a VDD strap lies over the short VDD bars of each turned SRAM and
connects to them by via stacks. TopMetal2 is left to the chip.

Spare cells
-----------

Groups of spare cells, gates and flip-flops, are spread over the standard-cell
area for metal-only changes. Each group's place is found in the placed
database as the free row space nearest a point of a regular grid, before
legalization. Every input is tied through a tie cell (a flip-flop's clock
low and its reset high), the outputs are open, and the cells are kept from
repair, the clock tree and scan. A change connects a spare on Metal2 to
Metal5 and cuts its tie connection. The count, mix and area are in the
integration notes, section Spare cells.

Budgets
=======

SRAM read
---------

At the slow corner the macro's clock-to-A_DOUT time is 7.27 to 7.46 ns
(Liberty, over its input slew and load tables). With the clock period of
8.979 ns, the setup uncertainty of 0.27 ns and a 5% late derate, the read
leaves::

    8.979 - 0.27 - 7.35 x 1.05 - 0.35 (scan flip-flop setup) = 0.64 ns

for the A_DOUT wire and the clock skew between the macro and its read-data
register. Nothing may stand between A_DOUT and that register, which is why
the register sits in wve_sram and the bank select comes after it. Clocking
each SRAM about 0.5 ns ahead of the registers around it adds that much to the
read.

The layout places each read-data register opposite its A_DOUT pin, just
outside the halo, before global placement, and keeps it there (FIRM). The
A_DOUT nets are kept from repair from that point, so the register is the
only cell on each net. Every register must lie within 60 um of its pin,
from the register's centre to the pin's centre along x plus y. The limit
comes from the load rather than the time:

- The macro's A_DOUT may drive 64 fF, and the layout keeps to 48 fF, three
  quarters of it. Less the register's 2.6 fF, that leaves 45 fF of wire,
  about 260 um at 0.17 fF/um.
- At the slow corner each fF adds 1.9 ps to the macro's clock-to-A_DOUT
  (Liberty), and 260 um of wire adds about 13 ps of its own, so even that
  wire takes only about 0.1 ns of the 0.64 ns.
- 60 um is under a quarter of 260 um. A route twice the Manhattan length
  stays under half of 48 fF, and the rest is margin for a later change.

The halo and half a register take 29 um of the 60 um at a turned SRAM and
23 um at a strip SRAM. The floorplan check holds the final layout to the
limit and to one cell on each A_DOUT net. The sign-off's capacitance report
names only its worst pin, so the own check read_paths reads the load of
every A_DOUT net from the sign-off's own extraction of the final layout at
the slow corner (maximum RC) and holds it to 48 fF. The flow's extraction,
at nominal RC, reads about 12% less (56.16 against 63.06 fF on the worst
A_DOUT net of release 1.2.1).

SRAM input hold
---------------

A_DIN and A_BM need up to 1.05 ns of hold at the slow corner and A_ADDR up to
0.85 ns (0.41 and 0.34 ns at the fast corner). A flip-flop's clock-to-Q is
about 0.35 ns at the slow corner, so with balanced clocks each of the 140 or
so inputs of an SRAM needs about 0.7 ns of delay cells. The early SRAM clock
takes 0.5 ns of that, and the inputs then need about one delay cell each.
``make sram-hold`` gives each SRAM's clock arrival, the launching registers'
and the hold cells for each class of inputs: a later SRAM clock asks for
more cells at once (release 1.3: V1 and V3, 84 and 90 ps later at the fast
corner than in release 1.2.1, about 60 more hold cells; run record SRAM read
registers).

Packer schedule
---------------

At 1080p60 a precinct lasts 3,300 cycles. The packer sends the header and
reads the 2,880 groups in 2,881 cycles, and sends the padding after the last
group at one word a cycle. The padding is longest for content whose coefficients are all zero (a flat
mid-gray picture): every run flag is 0 and the precinct codes in 64 + 363 =
427 bits, seven words, so at 360 words 353 padding words follow, 3,234 cycles
in all. That leaves 66 cycles a precinct for the packer's own pipeline and
for codestream stalls, and the framer contract takes 32 of them. Y and Cb must be read before the next even line starts:
the decision comes about 1,030 cycles after the start of line 2k+2 and the
1,921 reads end near cycle 2,950, against 3,300.

That figure assumes that line 2k+2 arrives in 960 consecutive cycles. The
decision follows the line's last beat by about 70 cycles, so with 32
cycles of framer stall a line may take up to about 1,277 cycles before
line 2k+4 has to wait. The interface specification allows 1,200 (section
Line pacing). A receiver that passes pixels on at the pixel rate, two beats
in three cycles, takes 1,440 cycles a line, so the block holds it off for
up to about 165 cycles at each even line and the receiver must buffer
those beats. To avoid that in the block, precinct k+1 would have to start
while Cb of precinct k is still being read, which takes a fifth
precinct-buffer bank (one more SRAM) or a line FIFO before the vertical
lifting.

Self-test bus
-------------

The self-test command leaves wve_mbist at one clk edge and is registered
beside each SRAM at the next, so each of its 16 nets has a whole cycle to
cross the die. wve_mbist is placed by its connections, near the middle of
the core, and the farthest SRAM pins lie about 1.6 mm away in x and 1.2 mm in
y, so a branch is at most about 3 mm of buffered wire. At the slow corner
that is about 2 ns of a path budget of::

    8.979 - 0.27 - 0.35 (clock-to-Q) - 0.35 (setup) = 8.0 ns

Each mismatch flag has the same budget on its way back. Inside wve_sram the
command registers drive the A_BIST_* pins (A_BIST_EN and A_BIST_MEN through
the test_mode gate), so these inputs have the SRAM input hold budget below,
and each data register drives 32 pins of A_BIST_DIN through a buffer tree,
which adds delay to its hold. The command registers are clocked from the
register leaves of the tree, not from the SRAM's early tap, so they get the
0.5 ns of hold that the early SRAM clock gives.

Each command register must lie within 60 um of the nearest A_BIST pin it
drives, measured from the register's centre to the pin's centre along x plus
y. The 20 um halo and half a register take 23 um of that where the pin edge
is horizontal and 30 um where it is vertical. The address and control pins
lie within 30 um of each other in the middle of the pin edge, and the rows
within the rest of the 60 um of them hold 1,800 to 2,500 um2 of cells, about
twice the 16 registers of an SRAM (1,016 um2). That leaves room for the
test_mode gates, the roots of the data trees and the delay cells that hold
repair adds at the same pins. A register farther out sits among the logic of
its unit, where its wire adds to the pin's load and sets part of the path's
hold instead of the delay cells. The placer left them up to 576 um away in
run 25. The layout therefore moves the registers beside their pins after
global placement, with the cells between them and the pins, and keeps the
registers fixed through the later stages.

Self-test power
---------------

During the self-test every SRAM accesses on every clk cycle, and most March
C- elements alternate reads and writes. The macro's typical Liberty gives
110.9 pJ for a write and 91.8 pJ for a read on A_BIST_CLK, so an SRAM takes
about 101 pJ a cycle, 11.3 mW at 111.375 MHz. Its inputs add about 1.2 mW,
as A_BIST_DIN changes on every edge. With the logic and the clock tree the
block takes 112.9 mW at the typical corner during the test, 100.3 mW of it
in the SRAMs (run 27), against 61.3 mW on the workload, for 184 us.

That is the figure for the chip's budget. It prices each SRAM edge by edge
from the macro's own tables over a window of the test on the final netlist,
and takes the logic and the clock tree from OpenROAD (integration notes,
section SRAM test). OpenROAD's own figure is 94.0 mW, because it weighs each
SRAM access table by the product of the enables' duties and so prices an
average cycle at 80 pJ. The figure is an estimate. The energies are the
macro's characterized typical values, and the activity is that of March
elements 1 and 2 of the solid pass, so glitch power and the other elements
are not in it.

With each SRAM's priced current on its supply pins, the static drop during
the test is 0.0671% of VDD on VDD and 0.1142% on VSS (run 27), within the
block's share of 0.5% of the 3% limit (integration notes, section IR drop).
The worst points lie at filler cells away from the SRAMs, which sit near the
die's edges where the grid is fed. Dynamic drop is not analyzed.

The eight SRAMs access on the same edge for 184 us. From the same tables
they draw at most 843 pC on one edge at the typical corner and 1,058 pC at
the fast one, the largest access being a write while the data inputs
change, and the clock tree adds 29 pC. On the workload about 2.4 SRAMs
access in an average cycle. The chip's decoupling must take that peak,
which the integration notes pass on.

Clock insertion
---------------

The insertion delay is at most 2.7 ns at the slow corner, from a root at the
south opening to the eight SRAM clock pins and the registers. The farthest
SRAM clock pin lies about 3.5 mm of wire from the root.

Size and outline
================

The first synthesis of the full RTL at the slow corner (run 3, record First
placement) gave these counts, with registers kept one for one:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - plan
   * - u_alloc (three lanes)
     - 19,951
     - 2,009
     - 7,500
   * - u_tally
     - 10,203
     - 2,112
     - 8,000
   * - u_group
     - 10,048
     - 2,513
     - 3,000
   * - u_hlift
     - 7,138
     - 1,320
     - 6,000
   * - u_pack
     - 6,722
     - 1,161
     - 3,000
   * - u_vlift
     - 3,689
     - 1,418
     - 2,500
   * - u_regs
     - 1,891
     - 451
     - 1,500
   * - u_pbuf
     - 1,211
     - 212
     -
   * - u_color
     - 638
     - 185
     -
   * - top, clock gates, synchronizers
     - 324
     - 4
     -
   * - total
     - 61,815
     - 11,385
     - about 36,000

ALLOC_LANES is 3. Four lanes gave 63,906 cells (about 2,100 a lane) and
shorten the decision from 29 to 25 cycles, which the 32-cycle deadline does
not need, so three lanes come nearest the planned size. The design is about
twice the requirements' estimate of 31,000 cells. The largest excesses are
the allocator's size unit, the band buffers of the grouping unit (about
1,600 bits with load enables) and the packer's twelve-entry lookahead.

Register bank gating (section Register bank gating) took synthesis from
61,752 to 51,082 cells and 10,923 flip-flops (run record Register bank
gating), in the same outline.

The outline follows from 46% utilization (standard-cell area plus SRAM area
over the core) at an aspect of 1.3 to 1:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 1,023,547 um2
   * - SRAM area
     - 2,111,569 um2 (eight macros)
   * - core
     - 2,980.80 x 2,286.90 um (6,816,792 um2)
   * - die
     - 3,000.96 x 2,309.58 um
   * - utilization at the floorplan
     - 46.0%
   * - utilization after placement
     - 49.3% (scan flip-flops and repair buffers)

The middle opening between the strip SRAMs is 579 um and the four junction
channels are 80 um each. The outline is fixed at RTL freeze.

RTL freeze
==========

The RTL was first frozen at commit ea6fc6f, the RTL of whole sign-off runs
14 and 15. Two cases of the second design review (design review,
S2 and S4) changed it after that, in commits 041a6cc, 6b0db77 and 2ac1d83:
the early start of frame and the reset synchronizers. The RTL is frozen
again at 2ac1d83, with the same outline, which flow/config.mk now holds fixed. After
the freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

Deviations from the requirements
================================

- Eight SRAMs, not seven. Three single-port SRAMs cannot hold the vertical
  history at two pixels a cycle: an even line must read the older high-pass
  line, the previous even line and the odd line and write the new even line,
  at least 214 bits a cycle against 192. The outline and the insertion budget
  are computed for eight.
- Magnitudes are 11 bits, not 13 (see Coefficient range).
