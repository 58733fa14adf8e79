=============
Routed layout
=============

Runs 8 to 13 took the placed design through the clock trees, routing and GDS, and ran the
sign-off command on each routed layout. The stages after detailed placement are
``flow/clock.tcl``, ``flow/shift_hold.tcl``, ``flow/global_route.tcl``,
``flow/detail_route.tcl``, ``flow/eco.tcl`` and ``flow/final.tcl``, and the GDS comes from
``scripts/merge_gds.py``. The tool lines are in ``tools/logs/route.txt``. Slack is the sign-off
command's (extracted, setup at the slow corner with max RC, hold at the fast corner with min RC,
5% derates) unless it is called the flow's.

Run 8: first routed layout
==========================

The stock tree builder with clusters of 8 gave clk 2,311 buffers in 10 levels and axil_clk 41
buffers in 3 levels. The root buffer of clk is placed at (1490, 193) um, in the south opening
next to the clock pins. The slow-corner insertion delay was 1.76 ns. The SRAMs came out ahead of
their read registers by 0.61 to 0.66 ns at the west end (V0 to V3), but only 0.14 to 0.42 ns at
the east end (P0 to P3), because the tree gave P2 and P3 branches of 7 to 9 levels.

Global route started with 3,341 tracks of overflow on 2,024 gcell edges and ended with none
after five rounds. The tightest gcell was at (2131, 1224) um, in the middle band east of the
opening, and no junction channel was among the last edges to clear. Detailed routing took 24 s
and left no violation by the router's count.

The quick sign-off run passed slack (setup +0.179 ns, hold +0.111 ns) and failed electrical:

::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_pbuf/u_bank2/u_macro/A_BIST_BM[8] 0.7994 ns (at most 0.5952)
    fail port_buffers: 22 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], ...

The whole run passed routing (no marker) and LVS, and failed these:

::

    fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], ...
    fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], ...
    fail pins: 32 supply pins are on no net of their kind (...): scan_out_gate_0/VDD, ...
    ERROR ir: the current of scan_out_gate_0, scan_out_gate_1, scan_out_gate_10 and 13 more cannot be counted

Its DRC had not ended 77 minutes into the run, with the kit's extra rules, and was stopped.

- The BIST inputs of P2 hang at the end of one tie cell's tree of about 2,200 buffers and
  inverters, which timing-driven placement grows across the die. Repair does not see the slew
  of a constant net.
- Both modes hold ``scan_in`` and ``scan_en`` by case analysis, so port buffering left the scan
  ports out, and the ``scan_en`` net kept 17 loads.
- The scan output gates are made after the supply nets were connected.
- The AXI4-Lite ports that the interface specification leaves unused (address bits 1:0, data
  and strobe bits beyond the registers, OKAY responses) need ``[[allow]]`` entries, which are
  not part of the layout's settings. They stand in ``signoff/pending``.

Fixes, in run 10: detailed placement lifts the case analysis of the scan ports for port
buffering and repair and then reads the SDC again, and every stage that adds cells ends with
``global_connect``.

Run 10: SRAM clock taps
=======================

After the tree, each SRAM clock pin is moved up its own branch to the buffer input closest to
0.5 ns ahead of the mean register arrival, and the branch left behind is removed. P0 to P3 moved
up three to five levels, and V0 to V3 stayed. The SRAMs now lead their read registers by 0.55 to
0.75 ns at the slow corner. Setup rose to +0.446 ns, and grid and port buffers passed.
Electrical still failed:

::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_pbuf/u_bank2/u_macro/A_DIN[29] 0.6848 ns (at most 0.5952)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_gate_5/X 301.4 fF (at most 300)

The flow's own check put A_DIN[29] at 0.61 ns, so the flow's limits need a margin for the
sign-off extraction, whose slow corner takes 1.12 times the capacitance. The BIST pins were
still on the inverter tree, because the tree is built in global placement and the tie cell had
a single load when detailed placement came to it.

Fixes, in run 11: every constant SRAM input gets a tie cell of its own beside the pin (1,736
ties, 648 tree cells removed), and repair on routed wires keeps 15% of the slew limit and 10% of
the load limit, with the scan ports out of case analysis.

Run 11: tie cells and routed margins
====================================

Routed timing at the flow's extraction was -0.098 ns, so the ECO stage ran: one setup endpoint
was resized and 1,905 hold buffers went in at the 0.1 ns hold margin, and the router cleared the
528 violations that the change made. Setup at sign-off was +0.097 ns and hold +0.139 ns, and
grid, slew and the static drop (0.07%) passed. A whole run on this layout was stopped in DRC, so
that the final run could start in time. It failed:

::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst input11006/X 302.2 fF (at most 300)
    fail rules/Metal_Spacing/Metal1: 1 in routing/violations.txt: u_group/g_component[0].u_component/held[185] at 1313.557 1068.900 um
    fail nets: 1 nets break an antenna rule: net8367 on Metal2 at u_pbuf/u_bank1/u_macro/A_ADDR[2] (ratio 227.84, at most 200.00)

- ``input11006`` is the port buffer of ``scan_in[11]``, a ``sg13g2_buf_1`` that drives a wire
  to the head of chain 11. The ECO's repair had put the scan ports back under case analysis.
- The Metal1 spacing marker and the antenna fault are both ones that the router's own checks
  did not count.

Fixes, in run 12: margins of 20% on slew and load, the ECO's repair with the scan ports out of
case analysis, and diodes on every net above 70% of an antenna limit after detailed routing
(204 nets), with the changed nets routed again.

Runs 12 and 13: SRAM input diodes
=================================

Run 12 passed electrical, with setup +0.034 ns, but the antenna check found the same kind of
fault on the next address bit of P1, which the 70% margin had not caught:

::

    fail nets: 1 nets break an antenna rule: net8417 on Metal2 at u_pbuf/u_bank1/u_macro/A_ADDR[3] (ratio 238.42, at most 200.00)

The router's count of the Metal2 area on the SRAM inputs is thus low by at least a factor of
1.7. Run 13 puts a diode beside each switching SRAM input before global routing (544 diodes,
none on tie nets or the clock pin). The ECO stage ran again (routed setup -0.135 ns at the flow's
extraction, +0.050 ns after it), and the quick run passed antenna, electrical and slack:

::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=8.9787 setup_slack_ns=0.060645 hold_slack_ns=0.13598

.. list-table::
   :header-rows: 1

   * - run
     - setup (ns)
     - hold (ns)
     - electrical
     - antenna
     - area (um2)
   * - 8
     - +0.179
     - +0.111
     - 3 slew, 22 port buffers
     - pass
     - 1,290,895
   * - 10
     - +0.446
     - +0.101
     - 5 slew, 1 load
     -
     - 1,288,859
   * - 11
     - +0.097
     - +0.139
     - 1 load
     - 1 net
     - 1,307,662
   * - 12
     - +0.034
     - +0.135
     - pass
     - 1 net
     - 1,307,999
   * - 13
     - +0.061
     - +0.136
     - pass
     - pass
     - 1,311,815

Not checked
===========

DRC was not reached in runs 8 to 13. The ECO stage adds up to 1,900 hold buffers at the 0.1 ns
margin where the extracted hold slack was already above zero, which costs area that a smaller
margin in that stage would save. Setup after the ECO is thin (+0.02 to +0.06 ns).
