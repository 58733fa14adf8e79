=====================================
Power grid over the turned SRAMs
=====================================

Runs 1 and 2 built the grid on the first floorplan of the RTL (die 3001.44 x 2309.58 um)
and failed the connectivity check. The router's lines are in ``tools/logs/grid.txt``.

Run 1
=====

The first grid gave each turned SRAM (V0, V1, P2, P3) TopMetal1 straps of its own, as the
design review's fix for R6 reads. The router then cut the core's TopMetal1 straps over those
SRAMs, and nothing joined the SRAM straps to the rest of the grid:

- four islands on each of VDD and VSS, one over each turned SRAM, with their block pins and no
  cell or port
- 29 SRAM supply pins reported unconnected

Run 2
=====

We tied the islands in with Metal5 straps across the whole core (2 um wide, pitch
98.28 um, each centred on a rail of its own net). Metal5 runs along the Metal1 rails, so the
via stacks from the rails to TopMetal1 could no longer pass where those straps lie. The
router left 74 bands of rails without a connection and stopped.

Fix
===

We dropped both the SRAM straps and the core's Metal5. The core's TopMetal1 pitch is now
stretched so that a VDD strap lies over the short VDD bars of the corner SRAMs at both ends
of the core (pitch 60.18 um for this outline, first VDD strap at 26.23 um). The turned SRAMs
get a macro grid with via stacks from their Metal4 bars up to the core straps that cross
them. Metal5 straps (4 um, pitch 44.96 um) remain only over the strip SRAMs, where they
cross the upright bars.

- Every VDD and VSS shape is connected, and both supply checks pass.
- Metal5 stays free over the middle band for signals.

The fix meets R6 with straps of the core grid in place of straps of the macro grid.

Not checked
===========

Static IR drop has not been computed. The TopMetal1 pitch follows the outline, so a new
outline moves it by up to half a pitch.
