=======================
Area and power budget
=======================

Release 1.0 synthesizes to 61,752 cells against the locked ceiling of 62,000 and draws 86.4 mW
on the workload. Before any change we measured where the cells, the area and the power sit,
and how often each register bank loads. The layout is run 20's, built from a clean checkout of
3197456 (RTL of 2ac1d83).

How it was measured
===================

- Cells, area and hold multiplexers by unit: ``make budget`` (scripts/unit_budget.py) on run
  20's synthesized netlist, with the typical Liberty's areas. A flip-flop counts as held by a
  multiplexer when its Q reaches its own D through at most three cells.
- Power by unit: the same script on the sign-off's per-instance power table of run 20 (the
  workload at the typical corner, 86.41 mW in all).
- Load-enable shares: ``make enables``, the workload test of the top-level testbench with a
  monitor bound to the top (tests/power/). The monitor is generated from the bank list
  tests/power/banks.tsv, counts in each clk cycle after reset whether each bank's enable is
  high, and prints one line a bank. The table script checks 15 banks whose count follows from
  the test (4 frames, 32 precincts) and fails on a missing bank, an unknown enable or a
  missing BENCH PASS. All 15 agreed, and a second run gave the same output.

The workload has 129,219 clk cycles after reset. Its frames are 16 lines high, so the share of
time spent in blanking differs from a full 1080-line frame.

Cells and area
==============

::

    synthesized netlist: cells and area (um2) by unit and kind
    unit         cells   regs   logic        area   reg area  logic area
    u_color        671    185     486       13945       9063        4882
    u_vlift       3690   1418    2272       91000      69466       21534
    u_pbuf        1222    212    1010       19457      10386        9071
    u_hlift       7123   1320    5803      119223      64665       54558
    u_group      10020   2513    7507      188697     123109       65588
    u_tally      10205   2112    8093      174252     103464       70788
    u_alloc      19918   2009   17909      271800      98418      173382
    u_pack        6669   1161    5508      106414      56876       49538
    u_regs        1916    451    1465       34652      22094       12558
    total        61752  11385   50363     1021857     557737      463996

    flip-flops whose Q returns to D through at most three cells (hold multiplexers)
    u_hlift       624 of   1320
    u_group      2073 of   2513
    u_tally      2111 of   2112
    u_alloc       572 of   2009
    u_pack       1113 of   1161
    u_regs        356 of    451
    total        6926 of  11385

The area is that of the synthesized cells before scan, the tree and repair. The tally's
counters are counted among the held flip-flops because each adds its own value, but they have
no enable: they load every cycle.

Power
=====

::

    final netlist: power (mW) by unit and kind on the workload
    unit        register     clock     logic     macro     total
    u_vlift        6.344     0.000     0.068    13.585    19.997
    u_pbuf         0.980     0.000     0.124    13.437    14.542
    u_hlift        5.802     0.000     0.192     0.000     5.993
    u_group       10.687     0.000     0.312     0.000    10.999
    u_tally        9.266     0.000     0.036     0.000     9.302
    u_alloc        0.080     0.000     0.014     0.000     0.094
    u_pack         4.980     0.000     0.425     0.000     5.404
    u_regs         1.615     0.000     0.000     0.000     1.615
    top            0.000    17.415     0.144     0.000    17.558
    total         40.629    17.435     1.327    27.022    86.413

A flip-flop whose clock runs costs 3.6 to 4.4 uW whatever it loads, so register power follows
the number of clocked flip-flops. The allocator, whose clock runs in 0.8% of cycles, shows it:
2,009 flip-flops for 0.08 mW.

Load enables
============

Of 11,417 flip-flops in the RTL (synthesis later merges or drops 32), 4,752 load under an
enable. Shares are cycles with the enable high over all cycles after reset; for the allocator
the share while its clock runs is given too.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops with an enable
     - mean share
     - flip-flops without
     - share of cycles their clock runs
   * - regs
     - 442
     - 0.00002
     - 9
     - 1.0
   * - color
     - 37
     - 0.463
     - 156
     - 1.0
   * - vlift
     - 40
     - 0.349
     - 1,384
     - 0.940
   * - hlift
     - 624
     - 0.113
     - 714
     - 0.928
   * - group
     - 2,053
     - 0.035
     - 460
     - 0.928
   * - tally
     - 0
     -
     - 2,112
     - 0.928
   * - pbuf
     - 0
     -
     - 212
     - 1.0
   * - alloc
     - 573
     - 0.0099 (0.0012 while clocked)
     - 1,436
     - 0.0077
   * - pack
     - 983
     - 0.137
     - 178
     - 0.928

The largest banks are the configuration copy in wve_regs (201 flip-flops, loaded 4 times), the
allocator's histogram (180, 0.22%), the packer's field register (72, 71%) and its twelve
lookahead entries (56 each, 5.9%), and the held groups of bands 3 to 7 in each grouping
component (48 each, 3.0% down to 0.37%). Each tally band is counted in 2 to 24% of cycles, at
the rate of its coefficients.

What follows
============

- 4,528 of the enabled flip-flops sit in 264 banks of four or more, which can be clocked by
  their own gate in place of a multiplexer.
- The tally's 2,112 counter flip-flops run every cycle for 9.3 mW. A gate a band would stop
  them outside the band's updates, and counters sized to the band's group count would remove
  462 of them.
- Registers without an enable (pipeline stages in both lifting units, 2,098 flip-flops) are
  left as they are.

The plan is in the block specification, section Register bank gating.

Not measured
============

- Registers with no enable were counted, not measured: they load on every edge of their clock.
- Only the workload test with seed 1 ran, with scan_en low.
- Power is from the sign-off's run without cell delays, so glitch power is left out.
