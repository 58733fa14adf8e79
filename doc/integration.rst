=================
Integration notes
=================

Mandala-WVE is delivered as a flat hard macro with its GDS, LEF, the
signed-off netlist, the SDC of each mode and Liberty timing models at the
slow and fast corners. These notes give what the chip team needs to place,
connect and time it. Ports and registers are in the interface
specification, and the outline, SRAMs and budgets in the block
specification.

Placement and connection
========================

- The macro is a rectangle of 1.3 to 1 (block specification, section Size
  and outline). The pixel input pins are on the west edge, the codestream
  pins on the east edge, and the AXI4-Lite, scan, clock and reset pins on the
  south edge.
- Signal pins are on Metal3 (west and east) and Metal4 (south). The block
  routes signals on Metal2 to Metal5 and its grid on Metal5 and TopMetal1,
  so the chip may route over it on TopMetal2 only.
- VDD and VSS are TopMetal1 straps across the whole block. The chip connects
  them from TopMetal2.
- The static IR-drop limit of 3% a rail is shared between the levels,
  because their drops add. The block's own share and its measured drop are
  in the README once the sign-off run has measured them.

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
  figure at each corner is reported in the README.
- rst_n and axil_rst_n are asynchronous and active low. Each resets its own
  domain only, from the second edge of that domain's clock, and must stay
  low for at least two of its cycles. The handshake outputs of its side
  fall at once.
- The video receiver must deliver each line within 1,200 cycles at 1080p60,
  or buffer about 110 beats (interface specification, section Line pacing).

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
     - 1
     - 1
     - constraints/wve_shift.sdc

The 16 scan chains run from scan_in[i] to scan_out[i]. scan_out reads 0
while scan_en is low. Fifteen chains are on clk and one on axil_clk.

Link framer
===========

The framer may hold m_cs_tready low for at most 32 cycles in each precinct
(interface specification, section Framer contract). Beyond that the block
stays correct but holds the pixel input between lines.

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
     - every port as a pin, obstructions over the whole outline on Metal1
       to Metal5, and VDD and VSS as TopMetal1 pins
   * - netlist
     - wve.v
     - the final netlist of the routed block
   * - parasitics
     - wve.spef
     - extracted from the routed block
   * - constraints
     - wve_func.sdc, wve_shift.sdc
     - the block's SDC of each mode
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
- Both SDC files take the port budgets from the sign-off command's clock
  arrival procedures (``at_mean_arrival``), so they are read where that
  command is installed.

The check fails ``make handoff`` when any of these holds:

- a view is missing or empty
- the pins of the abstract differ from the ports of the final DEF
- one of Metal1 to Metal5 is left open, or VDD or VSS has no TopMetal1 pin
- a model does not read back, or the fast model's clk to m_cs_tvalid arc is
  not shorter than the slow model's
