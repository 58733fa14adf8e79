=====================
Self-test layout
=====================

Run 24 took the self-test RTL (ecb33c3) through the flow four times, each from the stage that
changed, and judged each layout with the sign-off's slack and electrical checks. It decided
the flow changes of cfd87cb.

First build, without spares
===========================

The self-test RTL with the release 1.1 flow, the SRAM clock taps extended to A_BIST_CLK, reached
a routed layout with no global-route overflow. The sign-off found:

::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_pbuf/u_bank1/remap11563/A 2.545 ns (at most 2.507)

An a22oi_1 at y = 1,357 um drove a gate that timing repair had restructured beside P1 at
y = 404 um, after the last design repair of the global-route stage. The flow's own extraction
read the slew 14% under the limit, where the sign-off reads the slow corner with 12% more wire
capacitance. The ECO stage now also runs when a slew or load comes within the repair margins
(20%), not only on negative slack. After it: setup +0.445 ns, hold +0.117 ns, electrical pass.
Cell area 1,239,600 um2.

With spares and the timed scan enable
=====================================

With 71 spare groups (16,232 um2 with ties), the cell area came to 1,262,293 um2, over the goal
of 1,260,000. Three changes brought it back:

- Constant SRAM inputs (A_BM, A_BIST_BM, A_DLY and the unused data bits) had a tie cell each,
  1,104 of them. They now share one tie among up to 8 neighbouring pins within 100 um: 148 ties.
- The spares went to 48 groups on a 9 by 8 grid (10,973 um2 with ties), 0.9% of the area.
  Every place in the rows stays within 293 um of a group.

That layout failed one load:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_vlift/u_line0/u_macro/A_DOUT[54] 70.83 fF (at most 64)

Bits 52 to 63 of V0's A_DOUT are compared only by the self-test, so their read-data registers
had no logic pulling them to the pins, and the placer left them up to about 400 um away. Every
register on an A_DOUT pin is now moved opposite its pin after global placement, which also
keeps the functional read paths short.

Final layout of the run
=======================

.. list-table::
   :header-rows: 1

   * - figure
     - first build, no spares
     - 71 spare groups
     - shared ties, 48 groups
     - final
   * - setup, func slow (ns, sign-off)
     - +0.445 after the ECO
     - +0.126
     - +0.059
     - +0.343
   * - hold, fast (ns, sign-off)
     - +0.117
     - +0.074
     - +0.109
     - +0.115
   * - electrical
     - slew fail, pass after the ECO
     - pass
     - load fail
     - pass
   * - cell area (um2)
     - 1,239,600
     - 1,262,293
     - 1,250,561
     - 1,249,625
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

The final layout then passed every layout check of the sign-off (24 passed; the function
checks were not part of that run), with synth_cells 52,310, power 61.4 mW on the workload and
static drop within limits. The flow's clean build takes about six minutes to the filled GDS.
