===================
SRAM read registers
===================

The block specification lets nothing stand between an SRAM's A_DOUT pin and its read-data
register (section SRAM read). Release 1.2.1 (run 27) did not meet that. Timing-driven placement
had put a buffer on 12 A_DOUT nets (26 in run 26), and the final layout kept them. At the four
junctions, the 31 pins of each turned SRAM that face the end of a strip SRAM reached their
registers over up to 408 um of wire, because the 80 um junction channels were kept free of
cells. The worst A_DOUT load was 62.84 fF against the macro's 64 fF (P2 A_DOUT[0], sign-off's
capacitance report).

Run 28 is the development build of the fix, from the RTL of d814d9b, which is unchanged. Synthesis
and the floorplan stages are run 27's, and the stages from global placement on were built again
for each trial below. The last trial is commit 5e172d0, which release 1.3 (run 29) builds from a
clean checkout.

Cause
=====

The read registers took their places from global placement. Seen from the placer, a register
of a channel-facing pin is pulled by its pin and by the logic behind it, and the channel rows
opposite the pin were blocked. Timing-driven placement then buffered the longest A_DOUT nets in
its own repair rounds, before the flow fitted the loads beside their pins after global
placement. The fitting moved whatever cell the pin drove, so a buffer stood in front of 12 read
registers, each up to 361 um from its pin (P2 A_DOUT[4], run 27, 3_1_global):

.. code-block:: text

    u_pbuf/u_bank2/u_macro A_DOUT[4]   u_pbuf/u_bank2/rebuffer4249  sg13g2_buf_2  361.4 um
    u_vlift/u_line1/u_macro A_DOUT[0]  u_vlift/u_line1/rebuffer4376 sg13g2_buf_1  376.2 um

Fix
===

- ``flow/global_place.tcl`` fits every read register opposite its A_DOUT pin, 21 um out from the
  SRAM edge, before global placement, makes it FIRM and keeps its A_DOUT net from repair. The 124
  registers whose place lies in a junction channel form one column against the turned SRAM's
  halo, and the channel's blockage is cut away at each of them (``flow/channels.tcl``).
- The first build left global routing with 7 overflowed gcell edges at the channel mouths, up to
  2 tracks each. The congestion report named one-pin tie nets: each tied A_BM, A_BIST_BM and
  A_DIN pin that faces a channel had a tie cell of its own at the mouth, with up to 360 um of wire.
  ``flow/detail_place.tcl`` now puts the shared tie of those pins (up to 8 pins in 100 um) into
  the channel, in the row of its middle pin beyond the register column, FIRM and kept from
  repair. That took 38 ties into the channels and about 60 nets off each mouth.
- The next build routed the channels clean, but the repair on routed wires left one gcell edge in
  the register file, beside the AXI4-Lite ports, a track over its capacity at (1634, 562) um. The
  rows within 75 um of it were 73% full in run 27 too. Three more incremental rounds of the router
  did not clear it. The register file's cells now keep one free site to their right in
  legalization, and both global routes end without overflow.
- The global-route stage claimed to fail on overflow but did not: the router ends with some
  overflow left and only writes its congestion report. The stage now fails when a report exists,
  after the first route and after the repair's incremental route. Run 27's row in the runs table
  records one track over on one edge after its repair round.

One trial did not keep the buffers of the placer's own repair (``-keep_resize_below_overflow 0``),
because they drive the channel registers' reset ties one register at a time from the mouth. It
overflowed by 2 tracks in the allocator and at one mouth before the ties moved, and by 2 tracks
in the register file after, so the placer's repair is kept as in release 1.2.1.

Checks
======

``scripts/check_floorplan.py`` has a check ``read registers``: every A_DOUT pin of the eight
SRAMs has a net whose only other cell is a register, within 60 um of the pin (register centre
to pin centre, x plus y). The keep-outs check allows in a channel only the read registers of its
turned SRAM and ties that drive nothing but that SRAM's pins. On doctored copies of run 28's
final DEF:

.. code-block:: text

    one buffer put back on P2 A_DOUT[0]:
    FAIL  read registers  511 A_DOUT pins each drive their register alone, ...; 1 faults, such as
                          P2 A_DOUT[0] drives 1 cells (sg13g2_buf_1), not one register
    P2's read register for A_DOUT[0] moved 100 um west:
    FAIL  read registers  512 A_DOUT pins each drive their register alone, farthest 131.0 um
                          (P2 A_DOUT[0] u_pbuf/u_bank2/read_data\[0\]$_DFF_P_), ...

Run 27's own final DEF fails it too (12 faults, farthest 400.5 um). An antenna diode on an A_DOUT
net would count as another cell there. Run 29's final DEF has none, and the sign-off's antenna
check passed, so no A_DOUT net needed one.

``make read-paths`` (``scripts/read_paths.tcl``) reads the final DEF and a SPEF, one corner a
session, and gives the load, wire and slack of every A_DOUT net and the cells in front of the
SRAM inputs. The own check ``read_paths`` fails when a net drives another cell than its register
or the worst load at the slow corner passes 48 fF.

In the release commit the check read the flow's SPEF, whose extraction reads less than the
sign-off's: P2 A_DOUT[0] of run 27 is 56.16 fF there and 62.84 fF in the sign-off's capacitance
report. The flow extracts once with the kit's rules at nominal RC; the sign-off extracts with
its own via resistances and gives the slow corner the maximum RC and the fast one the minimum
(its timing help: about 11% from nominal), one SPEF a corner in its output's ``parasitics``
folder. The sign-off's capacitance report lists only its worst pin, which is no longer an A_DOUT
pin. From commit eeda594 the own check therefore reads the sign-off's own SPEF of each corner,
from the run that ``make signoff`` has just made (``READ_SPEF_DIR``); ``make read-paths`` alone
still reads the flow's.

Both layouts were built again from their commits on this machine (run 27 from d814d9b, run 29
from b0bf5cd, whose layout files are those of 5e172d0, each with the GDS MD5 of its release) and given ``signoff run --only parasitics``.
The check with the sign-off's extraction:

.. code-block:: text

    release 1.3 layout:
    PASS 512 A_DOUT pins each on their register alone, worst load 10.80 fF at
         u_vlift/u_line2/u_macro/A_DOUT[1] (at most 48) at the slow corner, sign-off's extraction
    release 1.2.1 layout (run 27):
    FAIL 512 A_DOUT pins, 12 with another cell, worst load 63.06 fF at
         u_pbuf/u_bank2/u_macro/A_DOUT[0] (at most 48) at the slow corner, sign-off's extraction
    no sign-off output:
    FAIL Error: no single slow SPEF in /tmp/nowhere/parasitics

The 63.06 fF of run 27 stands against 62.84 fF in that run's capacitance report for the same pin;
the timer reads the pin's net with its parasitics in both, and the difference was not traced.

Before and after
================

Run 27 is release 1.2.1. Run 28 is the last development build (5e172d0), with the figures of
``make read-paths``, the floorplan check, ``scripts/channel_crossings.py`` and the flow logs.
The cells in front of the SRAM inputs are counted once where a tree serves several pins, as
``scripts/read_paths.tcl`` does from the commit after 5e172d0. The release commit's version
counted a tree's cell once for each pin behind it (318 hold cells of 2,498 in run 28, 232 of
2,625 in run 27).

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - run 28
   * - cells on the 512 A_DOUT nets besides the register
     - 12 buffers
     - 0
   * - worst / mean register distance from its pin (um)
     - 400.5 / 78.8
     - 31.5 / 28.9
   * - worst / mean A_DOUT wire (um)
     - 408.1 / 86.9
     - 39.1 / 31.7
   * - worst / mean A_DOUT load, slow corner, sign-off's extraction (fF)
     - 63.06 / 14.85 (capacitance report 62.84)
     - 10.80 / 7.64
   * - worst / mean A_DOUT load, slow corner, flow's extraction (fF)
     - 56.16 / 13.64
     - 9.73 / 7.11
   * - read path setup, slow / fast, worst (ns)
     - +1.052 / +5.924
     - +1.249 / +5.953
   * - read path hold, slow / fast, worst (ns)
     - +6.005 / +2.082
     - +6.017 / +2.127
   * - hold cells in front of the SRAM inputs (of all buffers and delay cells there)
     - 109 (of 763)
     - 168 (of 735)
   * - global-route overflow, first route / after repair
     - 0 / 1 track on 1 edge
     - 0 / 0
   * - nets crossing each channel mouth, 5 um inside (V0-V2, V1-V3, P0-P2, P1-P3)
     - 122, 122, 129, 121
     - 108, 118, 112, 91
   * - self-test registers, farthest from a pin they drive (um), hold cells between
     - 54.7, 96
     - 54.7, 102

The channel's vertical capacity left to the router is about 187 tracks (block specification,
section Floorplan), so the mouths run at 49 to 63% of it, against 65 to 69% in run 27.

Hold cells at the SRAM inputs
=============================

``make sram-hold`` (``scripts/sram_hold.tcl``, from commit eeda594) gives, for each SRAM and
each class of input pins at the fast corner, the hold cells in front of the pins, the worst hold
slack and, on that path, the clock arrival at the SRAM's clock pin and at the launching
register's. It counts a cell once for each SRAM (190 and 112 in all), where read_paths counts it
once for the block (168 and 109). It ran on the two rebuilt layouts above, with the flow's
extraction. The classes whose count moved:

.. list-table::
   :header-rows: 1

   * - SRAM, pins
     - run 27: cells, slack, SRAM clock, launch clock (ns)
     - release 1.3: cells, slack, SRAM clock, launch clock (ns)
   * - V1 A_DIN
     - 2, +0.157, 0.593, 0.835
     - 23, +0.121, 0.677, 0.813
   * - V1 A_ADDR
     - 0, +0.168, 0.593, 0.861
     - 10, +0.151, 0.677, 0.845
   * - V3 A_DIN
     - 2, +0.170, 0.585, 0.835
     - 24, +0.123, 0.675, 0.813
   * - V3 A_ADDR
     - 2, +0.156, 0.585, 0.858
     - 10, +0.132, 0.675, 0.841
   * - V0 A_DIN
     - 8, +0.121, 0.636, 0.826
     - 12, +0.147, 0.642, 0.825
   * - V2 A_DIN
     - 2, +0.138, 0.629, 0.828
     - 9, +0.145, 0.642, 0.831

The SRAM's hold time at the fast corner is about 0.33 ns, so its inputs need their data to
arrive that long after its clock. At V1 and V3 the SRAM clock arrives 84 and 90 ps later than in
run 27, and the registers that launch their A_DIN and A_ADDR arrive 16 to 22 ps earlier, so hold
repair had to add about 0.1 ns in front of those pins. The self-test inputs moved little (9 to 15
cells an SRAM in run 27, 11 to 17 now).

The later clock is in the clock tree. In run 27 each of the two SRAM clock pins had a branch of
its own from the third level of the main clock's tree. In release 1.3 one third-level buffer
(``clkbuf_3_3__f_clk``) drives the leaf buffers of both, and the second-level buffer in front of
it drives 0.155 pF with 0.170 ns of delay at the fast corner, against 0.079 ns in run 27's path
(expanded hold path to V1 A_DIN in each run). The tree builder groups the SRAM clock pins with
the other sinks of the ungated main clock, among them the 512 read registers, whose places are
the one change of release 1.3 besides the register file's padding. We did not isolate which of
the two regrouped the SRAM pins, and we did not change the tree: hold is met at every SRAM input,
and the read paths, which a later SRAM clock delays, still gained slack at the slow corner
(+1.249 ns against +1.052 ns). The setup slack of the SRAM input paths was not read.

Open
====

- The V1 and V3 clock pins share one branch of the main clock tree and arrive 84 and 90 ps later
  at the fast corner, which cost about 60 hold cells (section above). A tree that gives each SRAM
  clock pin its own branch, or one balanced by hand, was not tried.
- The channel registers' reset pins are tied high through the buffers of the placer's repair,
  one register at a time, from the mouth: 31 nets into each channel where about four would do.
- Not run: detailed timing of the trials that were not kept.
