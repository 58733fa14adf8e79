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
- rst_n and axil_rst_n are asynchronous, active low, and synchronized inside
  the block. Each resets its own domain only.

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
