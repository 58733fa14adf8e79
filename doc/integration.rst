=================
Integration notes
=================

Mandala-WVE is delivered as a flat hard macro with its GDS, LEF, the
signed-off netlist, the SDC of each mode and Liberty timing models at the
slow and fast corners. These notes give what the chip team needs to place,
connect, power and time it. Ports and registers are in the interface
specification, and the outline, SRAMs and budgets in the block
specification.

Placement and connection
========================

The macro is a rectangle of 3,000.96 x 2,309.58 um, 1.3 to 1 (block
specification, section Size and outline). The pixel input pins are on the
west edge, the codestream pins on the east edge, and the AXI4-Lite, scan,
clock and reset pins on the south edge. Every signal pin is a single
rectangle of minimum width that starts at the block's edge:

.. list-table::
   :header-rows: 1

   * - ports
     - edge, span (um)
     - layer
     - pin (um)
     - inputs
     - outputs
   * - s_pix_*
     - west, y 1,398.92 to 1,463.38
     - Metal3
     - 0.72 x 0.20
     - 51
     - 1
   * - m_cs_*
     - east, y 991.94 to 1,076.56
     - Metal3
     - 0.72 x 0.20
     - 1
     - 67
   * - clk, axil_clk, rst_n, axil_rst_n
     - south, x 1,397.18 to 1,401.70
     - Metal4
     - 0.20 x 0.72
     - 4
     -
   * - s_axil_*
     - south, x 1,402.94 to 1,768.90
     - Metal4
     - 0.20 x 0.72
     - 65
     - 41
   * - scan_en, test_mode, scan_in, scan_out
     - south, x 1,231.58 to 1,348.42
     - Metal4
     - 0.20 x 0.72
     - 18
     - 16

Pins on the west and east edges stand 1.26 um apart and those on the south
edge at least 1.44 um, three routing tracks of their layer. The chip reaches
them from outside the outline, on their own layer.

The block routes signals on Metal2 to Metal5 and its grid on Metal5 and
TopMetal1. The chip may route over it on TopMetal2 only.

Inside the outline the SRAMs stand in a north and a south strip with their
ends turned into the corners, and each of the four junctions has a channel of
80 um for the pins of the turned SRAM (block specification, section
Floorplan). From release 1.3 each SRAM's read-data registers sit opposite
their A_DOUT pins. A junction channel holds a column of them and the tie
cells of the channel's constant inputs, and the rest of each channel is a
placement blockage.

The abstract
============

``make handoff`` writes the abstract (wve.lef) from the final database. The
chip's router sees this in it:

- one macro of class BLOCK, 3,000.96 x 2,309.58 um, with 264 signal pins and
  the supply pins VDD and VSS
- obstructions on Metal1, Metal2, Metal3, Metal4 and Metal5, each one
  rectangle over the whole outline, so that the chip routes nothing through
  the block below TopMetal1
- on TopMetal1, the VDD and VSS pins (section Power) and an obstruction over
  the rest of the outline
- nothing on TopMetal2, which is left to the chip
- antenna data on every signal pin that has a cell behind it (section
  Antennas)

TopMetal1 is obstructed over the whole outline except the VDD and VSS pins
and a ring of 1.64 um around them, the layer's minimum spacing in the kit's
technology LEF. The chip can land TopVia2 cuts on the pins, but its router
cannot use TopMetal1 over the block, where the block's GDS carries density
fill between the straps. ``make handoff`` checks the abstract for this and
reads it back in OpenROAD.

Power
=====

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, each running the
whole height of the block:

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - first and last x (left edge, um)
     - pitch (um)
   * - VDD
     - 50
     - 24.075 and 2,972.405
     - 60.17
   * - VSS
     - 49, and four short segments in the channels beside the corner SRAMs
     - 54.16 and 2,942.32
     - 60.17

A VDD strap and a VSS strap are 30.085 um apart, which leaves 27.885 um of
TopMetal1 between them. The chip connects the straps from TopMetal2, which
runs horizontally, with a column of TopVia2 cuts at each crossing. A 0.9 um
cut with its 0.5 um enclosure fits the 2.2 um strap.

IR drop
-------

The static drop limit is 3% of the 1.2 V supply on each rail, as the
requirements state. The drop of the chip's grid down to the block's pins
and the drop inside the block add, so we share the limit between them:

.. list-table::
   :header-rows: 1

   * - share of each rail
     - drop
     - at 1.2 V
   * - limit, chip and block together
     - 3%
     - 36 mV
   * - block, from its TopMetal1 pins to the cells
     - 0.5%
     - 6 mV
   * - block, measured on VSS, the worse rail
     - 0.078%
     - 0.94 mV
   * - block, measured on VDD
     - 0.064%
     - 0.76 mV
   * - block during the SRAM self-test, VSS
     - 0.126%
     - 1.51 mV
   * - chip, from its supply to the block's TopMetal1 pins
     - 2.5%
     - 30 mV

The measured drop is the sign-off command's ir check, at the workload's
power at the typical corner, with the supply held at every TopMetal1 pin
shape. Whole sign-off run 29 (release 1.3) gave 0.764 mV (0.064%) on VDD,
worst at the clk root buffer, and 0.935 mV (0.078%) on VSS; run 27 (release
1.2.1) gave 0.799 mV and 0.771 mV. The self-test's drop comes from ``make
bist-power`` (section SRAM test): 0.0755% on VDD and 0.1258% on VSS in run
29.

The block keeps 0.5% although it uses about a quarter of that. The
measured figure holds every strap at the supply over its whole length, so
the drop along the straps between the chip's TopMetal2 crossings falls in
the block's share, as does any activity above the simulated workload. The
chip's path through the package, the pads and its own grid carries the
current of the whole chip, so it keeps the larger share. A chip analysis
that takes the block's grid in flat may use the whole 3% at the block's
cells instead. The measured 0.126% then leaves the chip 2.874% (34.5 mV).

Antennas
========

The abstract carries the LEF 5.8 antenna data that a chip router needs to
check and repair its own nets at the block's edge. Inside the block each
input drives exactly one cell and each output is driven by one cell:

.. list-table::
   :header-rows: 1

   * - pins
     - cell inside the block
     - ANTENNAGATEAREA (um2)
     - ANTENNADIFFAREA (um2)
   * - s_pix_tdata, s_axil_bready, s_axil_rready
     - hold delay cell (sg13g2_dlygate4sd3_1 or sd2_1)
     - 0.1092
     -
   * - clk
     - sg13g2_buf_16
     - 1.4508
     -
   * - other inputs
     - sg13g2_buf_1, _2, _4 or _8
     - 0.1807 to 0.7254
     -
   * - 27 unread AXI4-Lite inputs
     - none
     - none
     -
   * - 38 bits of m_cs_tdata, m_cs_tuser
     - hold delay cell (sg13g2_dlygate4sd1_1 or sd2_1)
     -
     - 0.6324
   * - every other output
     - sg13g2_buf_1
     -
     - 0.7086

The unread inputs are s_axil_araddr[1:0], s_axil_awaddr[1:0],
s_axil_wdata[31:11] and s_axil_wstrb[3:2]. No gate lies behind them, and
they carry no antenna data. Every other input also carries ANTENNAMODEL
OXIDE1 and the largest cumulative ratios inside the block
(ANTENNAMAXAREACAR in run 29 at most 63.1 on rst_n and 48.1 on the other
inputs, on s_pix_tdata[8] and s_pix_tdata[20], against the kit's limit of
200; 130.6 on axil_clk and 48.1 in run 27). A pin with a wire inside the
block carries its partial metal and cut areas. Every output's diffusion area
is above the 0.16 um2 at which the kit allows its larger ratio, so nets that
the block drives are protected by its drivers.

The smallest gate behind a pin is the hold delay cell of s_pix_tdata. With
the ratio already used inside, its 0.1092 um2 leaves the chip roughly 17 um2
of metal on the net before a diode or a jump to a higher layer is needed
near the pin. The chip's antenna check and repair read these values from
the abstract and need no other rule for the block.

The router writes these values with the abstract. ``make handoff`` then
compares them with the final netlist (scripts/check_abstract_antennas.py).
It sums the gate areas of the cell inputs on each input's net and the
diffusion areas on each output's net, from the cells' own LEF, and fails if
a value is missing or differs by more than 0.001 um2. On the final layout
of the frozen RTL (2ac1d83) every value matched exactly. The cumulative
ratios and partial areas are the router's and are not checked again.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - function
     - frequency
   * - clk
     - main clock
     - 111.375 MHz in func, 25 MHz in shift
   * - axil_clk
     - AXI4-Lite clock, same source as clk
     - 55.6875 MHz in func, 25 MHz in shift

- The rising edges of axil_clk must coincide with every other rising edge of
  clk. The transfers between the domains are timed paths, not crossings.
- The chip's trees to clk and axil_clk are balanced against the block's
  insertion delay, which is at most 2.7 ns at the slow corner. The measured
  figure at each corner is given in section Measured figures.
- rst_n and axil_rst_n are asynchronous and active low. Each resets its own
  domain only, from the second edge of that domain's clock, and must stay
  low for at least two of its cycles. The handshake outputs of its side
  fall at once.
- The video receiver must deliver each line within 1,200 cycles at 1080p60,
  or buffer about 110 beats (interface specification, section Line pacing).

Measured figures
================

``make handoff`` writes the two figures that the requirements ask for into
wve_figures.txt beside the views. These are run 29's (release 1.3):

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - final netlist
     - limit
   * - allocator's worst decision time, workload run (4 frames, 32
       precincts, 129,215 cycles)
     - 29 cycles
     - 29 cycles
     - 32 cycles

The final netlist runs with the kit's cell and SRAM models and without
timing, so it shows the logic in gates, not the delays.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - latest arrival (ns)
     - earliest arrival (ns)
     - clock pins
   * - clk
     - slow
     - 2.136
     - 1.033
     - 11,075
   * - clk
     - typical
     - 1.420
     - 0.705
     - 11,075
   * - clk
     - fast
     - 1.007
     - 0.518
     - 11,075
   * - axil_clk
     - slow
     - 1.938
     - 1.710
     - 232
   * - axil_clk
     - typical
     - 1.229
     - 1.069
     - 232
   * - axil_clk
     - fast
     - 0.847
     - 0.724
     - 232

Arrivals are at the register and SRAM clock pins, from the clock port, on
the extracted final layout. The limit is 2.7 ns at the slow corner. The
axil_clk tree is delayed at its root toward clk's mean arrival. In run 29 its
mean arrival at the slow corner was 1.850 ns against clk's 1.961 ns (1.887
and 1.997 ns in run 27), so the chip balances the two clock ports about
0.11 ns apart. The port budgets of both clocks count from their own arrivals.

Timing budgets
==============

The block's SDC counts port delays from the mean clock arrival at its
registers:

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output delay
   * - s_pix_*
     - clk
     - 4.0 ns
   * - m_cs_*
     - clk
     - 3.6 ns
   * - s_axil_*
     - axil_clk
     - 9.0 ns
   * - scan ports (shift mode)
     - both
     - 10.0 ns

Every input is timed with a sg13g2_buf_4 driving it and every output with a
10 fF load.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - SDC
   * - func
     - 0
     - 0
     - constraints/wve_func.sdc
   * - shift
     - timed: 1 shifts, 0 captures
     - 1
     - constraints/wve_shift.sdc

The 16 scan chains run from scan_in[i] to scan_out[i]. scan_out reads 0
while scan_en is low. Fifteen chains are on clk and one on axil_clk. From
release 1.2 the shift mode times scan_en as an input with the shift budget
(0 to 10 ns after the mean clock arrival at the registers, both clocks at
25 MHz with the same waveform), so it covers the shift paths, the capture
paths and the scan-enable tree into the 11,291 scan flip-flops and 252 clock
gates. The tree is buffered for the fanout limit of 8 and has up to about 30
levels; its delay at the slow corner runs to about 8.5 ns, well inside the
40 ns cycle. The 96 spare flip-flops are on no chain.

Link framer
===========

The framer may hold m_cs_tready low for at most 32 cycles in each precinct
(interface specification, section Framer contract). Beyond that the block
stays correct but holds the pixel input between lines.

SRAM test
=========

The block holds eight RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, four in the
vertical lifting and four in the precinct buffer. The requirements planned
seven (block specification, section Deviations from the requirements).
From release 1.2 the block tests them itself: a controller on clk runs March
C- through the SRAMs' BIST ports, twice, with a solid and an alternating data
background, and compares every read at the SRAM's own read-data register
(block specification, section Memory self-test, where the faults it finds
and misses are listed). The chip starts it and reads the result through the
configuration port. No port was added.

The chip runs the test with CTRL.ENABLE at 0 (interface specification,
section Memory self-test):

1. Write 0 to CTRL (0x000) and wait for the response.
2. Read STATUS (0x00C) until FRAME_BUSY is 0.
3. Write 1 to BIST_CTRL (0x020).
4. Read BIST_STATUS (0x024) until BUSY is 0. REFUSED at 1 means that a
   frame had started: go back to step 2.
5. DONE is then 1. FAIL at 0 means all eight SRAMs passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - test time
     - 20,490 clk cycles, 184.0 us at 111.375 MHz
   * - accesses
     - 20,480 for each SRAM, all eight in the same cycles
   * - power during the test, typical corner
     - 113.0 mW, 100.3 mW of it in the SRAMs (run 29); see below
   * - static drop during the test
     - VDD 0.0755%, VSS 0.1258% of VDD (run 29), against the block's share
       of 0.5% (section IR drop)
   * - charge on one clk edge
     - 0.88 nC at the typical corner, 843 pC of it in the SRAMs, which draw
       1.06 nC at the fast corner (run 29)
   * - cells
     - u_mbist 290 (293 in release 1.2), and 1,005 in the eight wve_sram
       (command registers and compare) in release 1.2; 52,370 synthesized
       cells in all (run 29)

The power, drop and charge come from ``make bist-power``. The self-test runs
on the final netlist with the kit's cell models, and cycles 2,000 to 4,000
after the start (March C- elements 1 and 2 of the solid pass) are dumped as
activity. Each SRAM is priced from the macro's own typical Liberty tables:

- Every rising edge of A_BIST_CLK and A_CLK takes the energy of the access
  that the enables select just before it, 110.9 pJ for a write and 91.8 pJ
  for a read.
- Every transition of an SRAM input takes that pin's energy.
- The cell's leakage, 0.8 uW, is added.

In the window every SRAM makes 1,000 writes and 1,000 reads, so its clock
edges take 11.3 mW and its inputs 1.2 mW, mostly A_BIST_DIN, which changes
on every edge. OpenROAD gives the power of the logic and the clock tree
(12.8 mW in run 29), and the static grid analysis with the extracted wires and ideal
supplies on the TopMetal1 pins. Each SRAM's priced power is put on its
supply pins, and the run fails unless the grid draws it there within 1%.
Before the SRAMs were priced from their own tables, the same script gave
58.00 mW and a drop of 0.0753% on release 1.1's workload, against the
sign-off's 58.86 mW and 0.0755%.

OpenROAD's own figure for the test is 94.1 mW, 81.4 mW of it in the SRAMs,
because it weighs each access table by the product of the enables' duties.
That prices an average cycle at 80 pJ, although reads and writes alternate
at 101 pJ. The run prints it beside the priced figure as a cross-check. The
drop's worst points in run 29 sit beside P3, on VDD at a clock-tree leaf
buffer and on VSS at a filler cell, not at the SRAMs, whose pins see at most
0.23 mV and 0.20 mV. OpenROAD feeds an
SRAM's current into one node of each of its supply pins, so the drop at the
SRAMs is that of a point load.

The figure is an estimate in these respects:

- The access and pin energies are the macro's characterized typical values,
  not a measurement.
- The activity is the dumped window of elements 1 and 2 of the solid pass,
  so the other March elements and the alternating pass are not in it.
- Glitch power is not in it, as the netlist is simulated without delays.
- The drop is static. Dynamic drop is not analyzed.

The fail data are a fail bit for each SRAM (BIST_FAIL, 0x028), and the SRAM
and word address of the first failing read (BIST_STATUS.FIRST_SRAM and
BIST_ADDRESS, 0x02C). The pass, element and failing bit are not reported.

.. list-table::
   :header-rows: 1

   * - fail bit
     - SRAM
     - instance
     - place
   * - 0 to 3
     - V0 to V3
     - u_vlift/u_line0/u_macro to u_line3
     - west: V0 and V1 turned in the corners, V2 and V3 in the strips
   * - 4 to 7
     - P0 to P3
     - u_pbuf/u_bank0/u_macro to u_bank3
     - east: P0 and P1 in the strips, P2 and P3 turned in the corners

The test destroys the SRAMs' contents, which the encoder never reads before
it has written them, so a frame may follow at once. It bypasses each SRAM's
functional port (the input multiplexer of A_ADDR, A_DIN and the enables), and
scan treats the SRAMs as black boxes. A small frame coded and compared with
the model's codestream is therefore the production test of the functional
port.

During the test the eight SRAMs access on the same clk edge. From the same
tables one SRAM draws at most 105 pC on an edge at the typical corner (a
write while its 64 A_BIST_DIN bits change) and 132 pC at the fast corner, and
the eight together at most 843 pC and 1,058 pC. The clock tree adds 32 pC on
the edge at the typical corner, and the rest of the logic draws about 63 pC
spread over the cycle (run 29). The block thus draws
about 0.9 nC in the first 1 to 2 ns after each clk edge for 184 us, and the
SRAMs alone 1.06 nC at the fast corner. On the workload about 2.4 SRAMs
access in an average cycle. The chip's decoupling near the block must take
that peak.

In reset and in test mode every A_BIST_EN and A_BIST_MEN is low, so the SRAMs
stay on their functional port while the chains shift. A_BIST_BM and A_DLY are
tied high, and A_BIST_CLK is on the same clock net as A_CLK, both clock-tree
sinks.

Spare cells
===========

The standard-cell area holds 48 groups of spare cells for metal-only changes
(block specification, section Spare cells). The groups sit at the free row
space nearest the points of a 9 by 8 grid over the core, so every place in the
rows is within 293 um of a group.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - in the block
   * - sg13g2_inv_2
     - 2
     - 96
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 96 each
   * - sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_buf_2
     - 1 each
     - 48 each
   * - sg13g2_dfrbp_1
     - 2
     - 96
   * - sg13g2_tielo, sg13g2_tiehi
     - 3 and 1
     - 144 and 48
   * - all
     - 16
     - 768 (576 spares and 192 tie cells), 10,973 um2

The spares take 0.9% of the cell area and count in it. Their names are
spare_NN_CELL_K (for example spare_17_nand2_1), and each group's tie cells
are spare_NN_tielo_K and spare_NN_tiehi_K. Every input is on a tie cell of its
group: the flip-flops' RESET_B on the tiehi, every other input (clock and data
too) on a tielo. The outputs are open. The cells are marked dont_touch and are
on no scan chain. To use a spare, connect its inputs on Metal2 to Metal5 and
cut them from the tie net, and take its output to the load. The floorplan
check (scripts/check_floorplan.py) counts the groups, their spread and their
ties on the final DEF.

Fill and density
================

The abstract closes Metal1 to Metal5 over the whole block and TopMetal1
outside the supply pins, so the chip can neither route nor fill there. The
chip's density rules still cover the block's area, so the block carries its
own fill. The GDS stage fills the merged layout in the block's top cell, on
the kit's filler datatypes:

- TopMetal1 between the straps, by the kit's TopMetal filler macro run from
  the installed kit
- Metal1 to Metal5, by pieces of the free area inside each square of a
  grid, 1 to 5 um wide at the kit's fill spaces, sparser on Metal4 and
  Metal5 to stay under the 60% global limit
- Activ, in the same way at the largest fill width and the smallest space,
  only outside every cell and clear of the cells' wells and diffusions

The kit's own Activ pattern left Activ at 32.7% over the block, under the
35% global minimum, because Activ fill can go only outside the cells, about
5% of the block. The kit's Metal macro drew too little to reach 35% on
any metal. GatPoly needs no fill. Fill keeps 3 um inside the outline
(1.5 um for Activ), so that no shape of the chip outside the block can break
a fill rule.

The sign-off judges the kit's density rules on the filled GDS in its drc
check (``density = true`` in its configuration), so that a miss of any of
them fails ``make signoff``. One rule stands open in signoff/pending: TM2.c,
the global TopMetal2 minimum of 25%, which the sign-off's deck judges on the
block as if the block were the die. The block draws no TopMetal2, since
TopMetal2 stays with the chip, and the own check top_metal2 fails on any
TopMetal2 shape in the filled GDS. ``make density`` gives the density of each
layer of the GDS before and after fill, globally and in each window, against
the kit's figures. Run 29's filled GDS (release 1.3), by layer (windows of
800 um at a step of 400 um):

.. list-table::
   :header-rows: 1

   * - layer
     - global
     - global limits
     - windows, lowest and highest
     - window limits
   * - Activ
     - 35.15%
     - 35 to 55%
     - 31.17 to 38.83%
     - 25 to 65%
   * - GatPoly
     - 25.39%
     - 15% at least
     -
     -
   * - Metal1
     - 48.78%
     - 35 to 60%
     - 43.06 to 56.34%
     - 25 to 75%
   * - Metal2
     - 48.97%
     - 35 to 60%
     - 35.84 to 63.37%
     - 25 to 75%
   * - Metal3
     - 51.07%
     - 35 to 60%
     - 39.03 to 63.67%
     - 25 to 75%
   * - Metal4
     - 49.26%
     - 35 to 60%
     - 35.90 to 57.34%
     - 25 to 75%
   * - Metal5
     - 46.87%
     - 35 to 60%
     - 40.25 to 49.64%
     - 25 to 75%
   * - TopMetal1
     - 28.81%
     - 25 to 70%
     -
     -
   * - TopMetal2
     - 0%
     - 25 to 70%
     -
     -

Activ, the layer with the least margin, stands at 35.15% against the 35%
global minimum, a margin of 0.15 points (35.23% on release 1.1's layout);
the metals are 12 to 16 points above their minimum and 9 to 13 under their
maximum. Before fill, on run 29's layout, Metal1 to Metal5 stood at 4.4 to
24.7% globally (windows down to 0.9%), TopMetal1 at 7.3% and Activ at
31.1%.

The sign-off's density deck ran on this GDS (MD5
7b2583da390f458c826a7e6572e32cfb) in run 32 and in run 33's whole
sign-off (run record Density rules in the sign-off). It met every rule but
TM2.c, and its global figures equal the table's (Activ 35.15%, TopMetal2
0.00%). The chip meets TM2.c over the whole die with its own TopMetal2, over
the block as elsewhere, and runs the density rules on its own GDS.

The chip must add no fill inside the block's outline below TopMetal2. On
TopMetal2 it routes and fills over the block under its own rules, since the
block draws nothing there.
Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff/`` from the
final database and then checks them. Each view is built by make from the
routed block, so a new layout gives new views with the same names.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - wve.gds
     - the routed block merged with the kit's cell and SRAM layouts
   * - abstract
     - wve.lef
     - every port as a pin with its antenna data, obstructions over the whole
       outline on Metal1 to Metal5, and VDD and VSS as TopMetal1 pins
   * - netlist
     - wve.v
     - the final netlist of the routed block
   * - parasitics
     - wve.spef
     - extracted from the routed block
   * - constraints
     - wve_func.sdc, wve_shift.sdc (slow corner), wve_func_fast.sdc,
       wve_shift_fast.sdc (fast corner)
     - the block's SDC of each mode, with the port delays resolved at that
       corner
   * - measured figures
     - wve_figures.txt
     - the allocator's worst decision time and the clock insertion delay at
       each corner (section Measured figures)
   * - timing models
     - wve_slow.lib, wve_fast.lib
     - the block as one Liberty cell at the slow corner (1.08 V, 125 C) and
       at the fast corner (1.32 V, -40 C for the cells and -55 C for the
       SRAMs)

Notes on the views:

- The kit gives one set of extraction rules, so there is one SPEF, and the
  block is timed with it at both corners.
- Each timing model is written in a session with only its own corner
  loaded, so that no delay of the other corner can enter it.
- The models are written from the functional SDC without its driving cell,
  so that no driver is counted into the arcs. The chip's own drivers take
  its place.
- The models describe functional mode. The scan outputs and the constant
  AXI4-Lite bits (bresp, rresp and rdata above bit 10) have no arcs. Shift
  mode is timed at the chip with the netlist, the SPEF and wve_shift.sdc.
- The models carry the block's clock insertion delay on clk and axil_clk,
  and the chip's trees are balanced against it.
- The block's port budgets count from the clock arrival at its registers,
  which differs by corner. The committed constraints take that arrival from
  procedures of the sign-off command, which the chip does not have. The
  hand-off SDC holds the budgets as plain delays from the clock ports, one
  file for each mode and corner, and its first line names both. A file must
  be used only at its own corner, with that corner's timing model. Read at
  the fast corner, a slow-corner file gives hold budgets about 0.97 ns
  optimistic on clk and 0.98 ns on axil_clk (run 29).

Each hand-off SDC is read in a session without the sign-off procedures and
its port times are compared with the committed constraints at the same
corner, on the final layout of run 29 (release 1.3):

.. list-table::
   :header-rows: 1

   * - file
     - commands
     - port delays compared
     - largest difference (ns)
   * - wve_func.sdc (slow)
     - 752
     - 203
     - 0.000001
   * - wve_func_fast.sdc
     - 752
     - 203
     - 0.000001
   * - wve_shift.sdc (slow)
     - 800
     - 237
     - 0.000002
   * - wve_shift_fast.sdc
     - 800
     - 237
     - 0.000006

Every port of a clock group moves by the same amount from the slow to the
fast file: input delays by -0.970 (min) and -1.086 ns (max) on clk and by
-0.979 and -1.092 ns on axil_clk, and output delays by the opposite amounts
(run 29).

Timing models against flat timing
---------------------------------

Each model's port arcs are compared with flat timing of the final netlist
and SPEF in the same corner, one corner a session. Setup and hold are
counted from the clock edge at the port without uncertainty, and every
figure is the mean over the group, with the largest single-port difference
beside it. Differences are the model's figure minus the flat one. The
tables are those that ``make handoff`` wrote for run 29 (release 1.3):

.. list-table:: Timing model against flat timing, slow corner
   :header-rows: 1

   * - group
     - arc
     - ports
     - model (ns)
     - flat (ns)
     - difference (ns)
     - largest by port (ns)
   * - s_pix_* inputs
     - setup
     - 51
     - 1.7270
     - 1.7270
     - -0.0000
     - -0.0000
   * - s_pix_* inputs
     - hold
     - 51
     - 0.9816
     - 0.9816
     - -0.0000
     - 0.0000
   * - m_cs_tready
     - setup
     - 1
     - 1.1337
     - 1.1337
     - -0.0000
     - -0.0000
   * - m_cs_tready
     - hold
     - 1
     - 1.2356
     - 1.2356
     - -0.0000
     - -0.0000
   * - s_axil_* inputs
     - setup
     - 65
     - 2.7998
     - 2.7985
     - 0.0013
     - 0.0059
   * - s_axil_* inputs
     - hold
     - 65
     - 1.2195
     - 1.2195
     - 0.0000
     - 0.0205
   * - m_cs_* outputs
     - clock to output, max
     - 67
     - 3.0582
     - 3.0569
     - 0.0013
     - 0.0021
   * - m_cs_* outputs
     - clock to output, min
     - 67
     - 2.3232
     - 2.3233
     - -0.0000
     - -0.0015
   * - s_pix_tready
     - clock to output, max
     - 1
     - 4.3153
     - 4.3146
     - 0.0007
     - 0.0007
   * - s_pix_tready
     - clock to output, min
     - 1
     - 3.3207
     - 3.3208
     - -0.0001
     - -0.0001
   * - s_axil_* outputs
     - clock to output, max
     - 41
     - 3.0381
     - 3.0377
     - 0.0004
     - 0.0015
   * - s_axil_* outputs
     - clock to output, min
     - 41
     - 2.1875
     - 2.1875
     - -0.0001
     - -0.0001

.. list-table:: Timing model against flat timing, fast corner
   :header-rows: 1

   * - group
     - arc
     - ports
     - model (ns)
     - flat (ns)
     - difference (ns)
     - largest by port (ns)
   * - s_pix_* inputs
     - setup
     - 51
     - 0.6652
     - 0.6652
     - -0.0000
     - -0.0000
   * - s_pix_* inputs
     - hold
     - 51
     - 0.5590
     - 0.5590
     - -0.0000
     - -0.0000
   * - m_cs_tready
     - setup
     - 1
     - 0.4228
     - 0.4228
     - -0.0000
     - -0.0000
   * - m_cs_tready
     - hold
     - 1
     - 0.6189
     - 0.6189
     - -0.0000
     - -0.0000
   * - s_axil_* inputs
     - setup
     - 65
     - 1.1011
     - 1.1011
     - 0.0000
     - 0.0041
   * - s_axil_* inputs
     - hold
     - 65
     - 0.5277
     - 0.5277
     - 0.0000
     - 0.0104
   * - m_cs_* outputs
     - clock to output, max
     - 67
     - 1.3692
     - 1.3680
     - 0.0012
     - 0.0018
   * - m_cs_* outputs
     - clock to output, min
     - 67
     - 1.0466
     - 1.0466
     - -0.0001
     - -0.0001
   * - s_pix_tready
     - clock to output, max
     - 1
     - 1.9150
     - 1.9142
     - 0.0008
     - 0.0008
   * - s_pix_tready
     - clock to output, min
     - 1
     - 1.4801
     - 1.4802
     - -0.0001
     - -0.0001
   * - s_axil_* outputs
     - clock to output, max
     - 41
     - 1.2879
     - 1.2873
     - 0.0006
     - 0.0012
   * - s_axil_* outputs
     - clock to output, min
     - 41
     - 0.9295
     - 0.9295
     - -0.0001
     - -0.0001

The check allows a model to be at most 0.002 ns more optimistic than flat
timing, the rounding of its tables, because optimism is what would hide a
failure at the chip. It allows up to 0.100 ns of pessimism. The outputs'
pessimism comes from interpolation, since the 10 fF load lies between the
tables' 3.4 and 39 fF points. In run 29 the largest difference of any port
is 0.020 ns of pessimism, on the AXI4-Lite inputs' hold (0.007 ns on the
AXI4-Lite outputs' clock to output in run 23). In run 20 the
AXI4-Lite inputs were up to 0.035 ns pessimistic on hold at the slow corner,
where their decode paths reconverge; we did not find the cause in the model
writer. A model of the wrong corner misses by hundreds of picoseconds.

The models leave out these arcs:

- scan_in, scan_en, test_mode and scan_out, which case analysis holds
  constant in functional mode (shift mode has no model)
- hold, recovery and removal arcs of rst_n and axil_rst_n, which the
  constraints leave untimed on hold; their setup arcs to the synchronizers
  and their arcs to the handshake outputs are kept
- the unread and constant AXI4-Lite bits, which have no path

The check fails ``make handoff`` when any of these holds:

- a view is missing or empty
- the pins of the abstract differ from the ports of the final DEF
- an input's ANTENNAGATEAREA or an output's ANTENNADIFFAREA is missing or
  differs from the final netlist's cells
- one of Metal1 to Metal5 is left open, or VDD or VSS has no TopMetal1 pin
- a model does not read back, or the fast model's clk to m_cs_tvalid arc is
  not shorter than the slow model's
- TopMetal1 is open outside the pins' spacing ring, or an obstruction comes
  closer to a pin than 1.64 um
- a hand-off SDC names the sign-off procedures or a non-standard command,
  its first line does not name its mode and corner, or its port times
  differ from the committed constraints' at that corner by more than
  0.00001 ns
- a model is more than 0.002 ns optimistic or 0.100 ns pessimistic against
  flat timing at any port
- the worst decision time is over 32 cycles, or a slow-corner insertion
  delay is over 2.7 ns
