====
Runs
====

Every run of the layout flow that decided something is listed here, failed ones too. Slack
is at the slow corner (1.08 V, 125 C) in func, with scan flip-flops, clock gates, 5% OCV
derates and the clock uncertainty, on estimated wires and ideal clocks. Area is the placed
standard-cell area, scan and repair buffers included, without the eight SRAMs
(2,111,569 um2). Clocks are ideal up to detailed placement and propagated after the tree.
No run has reached detailed routing, so there is no DRC count yet.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - RTL of 39cc09a, 61,815 cells, ALLOC_LANES 3
     - power grid, failed
     -
     -
     -
     -
     -
     -
     - `grid <grid.rst>`_
   * - 2
     - same
     - power grid, failed
     -
     -
     -
     -
     -
     -
     - `grid <grid.rst>`_
   * - 3
     - same
     - detailed placement, trial global route
     - +0.37
     - 0.00
     - -0.49
     - 1 edge, 1 track
     - not routed
     - 1,234,282
     - `first placement <first_placement.rst>`_
   * - 4
     - same
     - early sign-off on the placed DEF
     - +0.37
     - 0.00
     - -0.49
     -
     - not routed
     - 1,234,282
     - `scan ports <scan_ports.rst>`_
   * - 5
     - same
     - equivalence of the placed netlist
     -
     -
     -
     -
     -
     -
     - `equivalence <equivalence.rst>`_
   * - 6
     - same, with three faults put in by hand
     - floorplan check
     -
     -
     -
     -
     -
     -
     - `floorplan check <floorplan_check.rst>`_
   * - 7
     - same
     - clock tree, setup and hold repair
     - +0.39
     - 0.00
     - +0.12
     -
     - not routed
     - 1,280,896
     - `clock tree <clock_tree.rst>`_

Hold is negative before the clock tree because the SRAM inputs ask for up to 0.85 ns of hold
at the slow corner, and hold repair belongs after the tree. The clock-tree stage (``make
clock``) is a first trial and is not part of CI.
