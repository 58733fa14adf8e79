===============
First placement
===============

Run 3 took the first full RTL (commit 39cc09a) through the whole flow: synthesis, floorplan, scan
swap, pins, grid, timing-driven global placement, scan stitching, port buffers, design
repair and detailed placement, then a trial global route. The flow ran in about a minute;
the tool lines are in ``tools/logs/placement.txt``.

Size
====

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
   * - u_alloc
     - 19,951
     - 2,009
   * - u_group
     - 10,048
     - 2,513
   * - u_tally
     - 10,203
     - 2,112
   * - u_hlift
     - 7,138
     - 1,320
   * - u_pack
     - 6,722
     - 1,161
   * - u_vlift
     - 3,689
     - 1,418
   * - u_regs
     - 1,891
     - 451
   * - u_pbuf
     - 1,211
     - 212
   * - u_color
     - 638
     - 185
   * - top, gates and synchronizers
     - 324
     - 4
   * - total
     - 61,815
     - 11,385

The planned total was about 36,000 cells at ALLOC_LANES 3, so the outline came out larger
than the plan's (die 3001.44 x 2309.58 um, core 2981.28 x 2286.90 um, synthesized cell area
1,023,547 um2). A synthesis at ALLOC_LANES 4 gave 63,906 cells (u_alloc 22,058), so a lane
costs about 2,100 cells here.

Placement
=========

- Utilization is 46.0% from the synthesized cells and 49.3% once placed, after 11,385 scan
  twins and 252 repair buffers.
- The middle opening between the strip halves is 708 um wide, the junction channels 80 um.
- The trial global route left one gcell edge in the allocator over its adjusted capacity by
  one track; the junctions have no overflow.

Timing
======

Worst setup slack is +0.37 ns and TNS 0 (target: no worse than -0.45 ns). Estimating the
wires from the sign-off extraction rules in place of the LEF's values moved it to +0.35 ns.
Paths within 1.5 ns of the limit, by unit:

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - paths
     - from
     - to
   * - +0.36
     - 52
     - P2 (u_pbuf/u_bank2/u_macro) A_DOUT
     - u_pbuf/u_bank2/read_data
   * - +0.36
     - 18
     - u_alloc/u_size/quantization
     - u_alloc/g_lane[*].u_lane/above
   * - +0.39
     - 5
     - u_alloc/u_refine/probe
     - u_alloc/decision_r
   * - +0.41
     - 5
     - u_alloc/u_refine/probe
     - u_alloc/u_refine/found
   * - +0.46 to +0.50
     - 168
     - V1, P3 and V0 A_DOUT
     - their read_data registers
   * - +0.48
     - 59
     - u_alloc/lane_gain
     - u_alloc/u_size/histogram
   * - +0.63
     - 4
     - u_alloc/u_size/planes
     - u_alloc/u_size/quantization
   * - +0.67
     - 10
     - u_pack/u_lookahead/read_pointer
     - u_pack/u_field/field_bits
   * - +0.72
     - 220
     - V2, V3, P0 and P1 A_DOUT
     - their read_data registers
   * - +0.83
     - 6
     - s_pix_tvalid
     - u_color/beat
   * - +0.88
     - 4
     - u_pack/band
     - u_pack/request_tag
   * - +0.98
     - 1
     - u_clk_reset/stages
     - s_pix_tready
   * - +1.04 to +1.30
     - 253
     - s_pix_tuser
     - u_regs/cfg_*, u_color/state, u_pack/next_*

The turned SRAMs are the weakest read paths. About 27 of the 64 data outputs of each turned
SRAM leave it along the stretch of its pin edge that faces a junction channel, and their
read-data registers are placed at the channel's mouth, up to 430 um from the pins. The
strip SRAMs, whose registers sit along their pin edge, keep 0.72 ns.

Not checked
===========

Clocks are ideal, so the planned early SRAM clock, skew and insertion delay are not in these
figures. Hold is -0.49 ns at the SRAM inputs and is left to repair after the tree.
