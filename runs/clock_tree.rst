==========
Clock tree
==========

Run 7 built a first clock tree on the placement of run 3 with ``flow/clock.tcl``: the stock
tree builder with sink clusters of 8 (the kit's fanout limit), then the SDC read again with
the tree built, setup repair, hold repair with a 0.1 ns margin and detailed placement. The
tool lines are in ``tools/logs/clock.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - clk
     - axil_clk
   * - sinks
     - 11,162
     - 231
   * - clock buffers
     - 2,378
     - 47
   * - levels
     - 9
     - 3

- Insertion delay of clk at the slow corner is 0.99 ns at the earliest SRAM clock pin and
  1.79 ns at the latest register, against the 2.7 ns cap. The SRAMs came out about 0.8 ns
  ahead of the latest registers without any setting.
- Worst setup slack is +0.39 ns with TNS 0, and worst hold slack +0.12 ns after 404 hold
  buffers on 259 endpoints.

Not checked
===========

The figures rest on estimated wires at the slow corner only. The fast corner, the
insertion delay at each corner, port skew, the tree's own slew and the routed result are
not checked, and the SRAM clock offset is what the tree builder gave, not the planned
0.5 ns.
