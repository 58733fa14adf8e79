================
Inserted buffers
================

Run 18's final layout held 74,067 cells (fill excluded), of which 1,545 were hold cells and
9,540 repair buffers (8,853 from rebuffering, 656 from fanout repair and 31 from slew repair),
15% of the cells. A count of top-level instance names alone gives 1,113 and 3,944, since most
repair buffers take names inside the hierarchy. Run 19 read where they sit, tried five changes
from the placed database, and kept two.

Hold cells
==========

Each hold cell was classed by the worst early path through it, in the mode and corner where
that path would be worst without the padding:

.. list-table::
   :header-rows: 1

   * - endpoint, start point
     - cells
     - endpoints
     - skew, capture minus launch (ns)
     - slack without padding (ns)
   * - flop D, axil_clk flop
     - 905
     - 220
     - +1.48, slow corner
     - -0.65, worst -0.91
   * - scan input (SCD), clk flop
     - 334
     - 329
     - +0.14
     - +0.10, worst +0.035
   * - SRAM A_DIN and A_ADDR, clk flop
     - 137
     - 103
     - -0.06 and -0.16
     - +0.12, worst -0.08
   * - output port, flop
     - 112
     - 67
     -
     - +0.056
   * - flop D, clk flop
     - 54
     - 48
     - +0.11
     - +0.13
   * - input ports
     - 3
     - 3
     -
     -

The transfers from axil_clk into clk were the main cause. The two clocks come from one source
and are timed together, but the axil_clk tree reached its 231 registers in 0.63 ns at the slow
corner against 2.03 ns for clk, so each transfer into clk needed up to 0.9 ns of padding, and
816 cells were bound by the slow corner. No hold cell started at an SRAM output or a reset
synchronizer. The SRAM clock lead eases hold rather than causing it: at the fast corner the SRAM
clocks arrive 0.06 to 0.18 ns before the launching flops, and the cells at SRAM inputs come from
the SRAM's own hold time (0.39 ns at A_DIN and 0.33 ns at A_ADDR at the fast corner).

The hold margin was not the lever. The router's hold repair also pads ends that already meet the
margin: at global route, a margin of 0.05 ns gave 857 cells for 33 failing ends, and 33 cells
when only the missed ends were padded.

Repair buffers
==============

Setup repair added 14 buffers in the whole flow. The rest come from slew, capacitance and fanout
repair, mostly in timing-driven global placement. Of the 9,540, 6,256 are what the kit's fanout
limit of 8 needs on the nets that they split:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - buffers
     - least for a fanout of 8
   * - scan_en
     - 11,405
     - 2,171
     - 1,629
   * - tie-high to RESET_B of the flops without reset
     - 7,838
     - 1,431
     -
   * - clk domain reset after the test_mode multiplexer
     - 3,319
     - 590
     - 473
   * - u_alloc/tally_clear
     - 2,246
     - 388
     - 320
   * - start-of-frame enable
     - 429
     - 78
     - 61

tally_clear and the start-of-frame enable could be registered and copied in the RTL, which is
frozen, so they stay. The tie net is the one tree that could be cut without the RTL.

Trials
======

Each trial ran the flow from the placed database at eight threads and was measured with
``signoff run signoff/wve.toml --only slack,electrical`` (clocks too on the balance trial).
Hold cells, cells and setup are on the final layout; hold is at the fast corner, func and
shift.

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - repair buffers
     - cells
     - setup (ns)
     - hold (ns)
   * - run 18
     - 1,545
     - 9,540
     - 74,067
     - +0.343
     - +0.121 / +0.117
   * - axil_clk root delayed by ten buffers
     - 931
     - 9,536
     - 73,460
     - +0.353
     - +0.120 / +0.120
   * - same, hold margin 0.05 ns
     - 828
     - 9,538
     - 73,359
     - +0.467
     - +0.076 / +0.076
   * - same, no repair kept from placement
     - 376
     - not comparable
     - 72,050
     - +0.123
     - +0.122, slew failed
   * - same, only missed ends padded
     - 704
     - 9,536
     - 73,233
     - +0.285
     - +0.119 / +0.119
   * - same, SRAM clock lead 0.8 ns
     - 720
     - 9,271
     - 72,861
     - +0.733
     - +0.075 / +0.064
   * - same, tie net held in placement
     - 942
     - 7,705
     - 72,545
     - +0.227
     - +0.114 / +0.114

Fix
===

The clock stage now inserts buffers at the axil_clk root until the mean register arrival of
axil_clk at the slow corner is within half a buffer of clk's (ten sg13g2_buf_4), and every hold
repair pads only the ends under the 0.1 ns margin. The stage stops with an error after 40
buffers. With a doctored SDC that gave clk 8 ns of source latency, it stopped after 72 s with
"axil_clk still 4.37 ns ahead of clk after 40 balance buffers" and wrote no database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - with the fix
   * - hold cells (axil_clk to clk, scan input, SRAM, output, clk to clk, input)
     - 1,545 (905, 334, 137, 112, 54, 3)
     - 704 (137, 348, 121, 68, 22, 8)
   * - cells, fill excluded
     - 74,067
     - 73,233
   * - cell area (um2)
     - 1,298,027
     - 1,284,668
   * - setup, func slow (ns)
     - +0.343
     - +0.285
   * - hold, fast, func and shift (ns)
     - +0.121 / +0.117
     - +0.119 / +0.119
   * - axil_clk insertion, slow (ns)
     - 0.631
     - 1.953

The layout with the fix was rebuilt from a clean folder with the committed flow and gave the
same DEF as the trial. The whole sign-off of that layout is run 20.

What stays
==========

- 348 hold cells at scan inputs come from the chain order against the clock leaves. A reorder
  of the chains after the tree was not tried.
- 121 hold cells at SRAM inputs meet the SRAM's own hold time.
- A larger SRAM clock lead cut the SRAM-input cells from 121 to 26 but added cells elsewhere
  and brought hold to +0.064 ns, so the lead stays at 0.5 ns.
- Holding the tie net during placement saved about 440 buffers. Its two trials, one with
  scan_en held as well, differed by 236 hold cells and by 0.44 ns of setup, so it needs trials
  over several placements before it can be adopted. Holding scan_en made its own tree larger.
- Most repair buffers are what the fanout limit of 8 needs.

Only the slack and electrical checks were run on the trial layouts.
