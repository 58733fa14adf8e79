=====================
Register bank gating
=====================

Release 1.0.1 held 6,926 flip-flops through hold multiplexers and spent 58 mW of its 86.4 mW in
registers and their clock (run record Area and power budget). The RTL now clocks every bank of
four or more flip-flops that loads under a condition through a gate of its own, and the tally's
counters are sized to their bands (block specification, section Register bank gating). The plan
was reviewed before the change (design review, G1 to G16).

Run 22 took the gated RTL of d48eccd through the unchanged flow to the filled GDS in a build
folder of its own, on the router's eight threads, and ran the sign-off's checks in parts with
``--only``. Run 23 is the release run of 1.1 (run record Release 1.1).

What changed
============

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flip-flops behind them
     - kept their multiplexer
   * - grouping
     - 139
     - 1,914
     - write address, band and bank (they reach SRAM pins); banks under four bits
   * - tally
     - 24, one a band
     - 1,650 (462 fewer by the width change)
     -
   * - packer
     - 19
     - 816
     - codestream output and skid (port), read address and bank (SRAM pins)
   * - horizontal lifting
     - 48
     - 594
     - first-pending and odd-next flags (one bit each)
   * - allocator
     - 15
     - 573
     -
   * - color
     - 3
     - 34
     - state (three bits)
   * - register file
     - 0
     - 0
     - every bank: their reset values are not zero (design review, G6)

Synthesis goes from 61,752 to 51,082 cells. Every clock gate's enable is the bank's old load
condition, and ``make equivalence-baseline`` proves the synthesized netlist equal to that of
64c5b2e (the RTL before gating, with the sized tally) register by register, with the gates
read as enables::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0, test_mode=0; ...
    clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops)

The tally's width change is covered by its wrap assertion, which was seen to fail on an extra
update, and by the unit bench's per-band sums at 366 precinct ends.

Run 22
======

The flow ran as it stands, with no new setting. After the tree the unit gates' enables were the
worst ends, and repair met them:

::

    0 |  0 |   0 |   0 | 0 | 0 | +0.0% | -1.004 |  -2.7 | 4 | u_group_gate/u_cell/GATE
   1s |  0 | 484 |   0 | 0 | 3 | -0.0% |  0.146 |   0.0 | 0 | u_group_gate/u_cell/GATE

The gate enables on the final layout with its SPEF (``make gate-slack``, OpenROAD, one corner a
session)::

    GATES slow max 252
    SLACK 1.649 u_group_gate/u_cell/GATE
    SLACK 1.902 u_pack_gate/u_cell/GATE
    SLACK 1.939 u_color/u_beat_gate/u_cell/GATE
    GATES fast min 252
    SLACK 0.205 u_alloc/u_size/u_quantization_gate/u_cell/GATE
    SLACK 0.221 u_hlift/g_component[0].u_high_row/u_high_previous_gate/u_cell/GATE

Global routing ended with no overflow (the first routes overflowed 3,930 tracks against
4,736 in run 21), and detailed routing with 0 violations.

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (release 1.0.1)
     - run 22
   * - synthesized cells
     - 61,752
     - 51,082
   * - placed cells
     - 73,225
     - 64,069
   * - cell area (um2)
     - 1,284,668
     - 1,204,047
   * - utilization
     - 49.8%
     - 48.6%
   * - hold buffers inserted by the flow
     - 704
     - 1,189
   * - setup, func slow (ns)
     - +0.285
     - +0.623
   * - hold, func fast / shift fast (ns)
     - +0.119 / +0.119
     - +0.118 / +0.118
   * - clock arrival clk, slow (ns)
     - 2.033
     - 2.007
   * - clock skew / port skew (ns)
     - 0.126 / 0.059
     - 0.272 / 0.189
   * - power, typical, workload (mW)
     - 86.4
     - 58.6

Checks of the sign-off run on run 22's layout, each with its own output folder:

::

    PASS  size, structure, placement, equiv, crossings, electrical, parasitics, slack,
          corners, exceptions, constrained, clocks, sdc
    ERROR rtl   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    PASS  design, bench (12 runs in the two-state simulator)
    PASS  coverage, mutants, gatesim
    power_mw=58.593

The rtl check stopped because its reader took the packer's lookahead entries, now written on
twelve gated clocks, for one memory it could not map. The entries became a packed array in
3115e92, with no change of cells or of the equivalence proof; run 23 runs the check on it.

Power by unit on the workload (``make budget`` on the sign-off's per-instance table)::

    unit        register     clock     logic     macro     total
    u_vlift        6.335     0.000     0.073    13.585    19.993
    u_pbuf         0.980     0.000     0.160    13.437    14.577
    u_hlift        3.688     0.110     0.147     0.000     3.946
    u_group        3.350     0.264     0.226     0.000     3.839
    u_tally        0.293     0.047     0.040     0.000     0.380
    u_pack         2.143     0.051     0.284     0.000     2.479
    u_regs         1.615     0.000     0.000     0.000     1.615
    top            0.000    10.698     0.135     0.000    10.834
    total         19.280    11.202     1.089    27.022    58.593

Registers fell from 40.6 to 19.3 mW and the clock tree from 17.4 to 11.2 mW. The SRAMs'
27.0 mW and the vertical lifting's pipeline registers (6.3 mW, no enable) are now most of
what is left.

Mutants
=======

The mutants check passed with 27 of 30 mutants killed (17 of 20 in control logic), against 29
of 30 and 20 of 20 before. The survivors:

- an inverted clock at one gate's CLK pin (the bank then loads on the falling edge);
- one tally counter bit inverted, and a constant bit of a tally port compare;
- the packer's next_index without reset;
- the redundant term ``!complete[b]`` of two partial-group enables, twice.

An extra testbench beside tb/ answers them (run record Release 1.1).

Not covered
===========

- scan_en is timed in no mode, and there is no constrained capture mode (design review, G12).
- Shift-mode hold buffers were not counted apart from the others.
