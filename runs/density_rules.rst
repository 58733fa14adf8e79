=============================
Density rules in the sign-off
=============================

Runs 32 and 33, on 2026-12-22, put the kit's density rules back into the whole sign-off. They
judge release 1.3's layout (GDS MD5 7b2583da390f458c826a7e6572e32cfb, run 29) and change
nothing in it.

Why
===

The requirements ask for DRC on IHP with no waiver, and the block carries its own fill, since
its abstract closes Metal1 to Metal5 and TopMetal1 outside the supply pins (integration notes,
section Fill and density). So every density rule of the kit is the block's to meet, except
TM2.c, the global TopMetal2 minimum of 25% over the die: TopMetal2 stays with the chip, and the
block draws none.

Release 1.0 (run 20) ran the density rules in the sign-off and ended SIGNOFF OPEN on TM2.c
alone. Release 1.0.1 took the density rules out of the sign-off configuration and removed the
TM2.c row, so from then on Activ, GatPoly, Metal1 to Metal5 and TopMetal1 were judged by no
check that could fail. ``make density`` reported them, but neither ``make signoff`` nor CI ran
it. Activ, the layer with the least margin, came down from 35.36% (release 1.0) to 35.23% (1.1)
and 35.15% (1.3) against its 35% minimum.

Change
======

- The sign-off configuration sets ``density = true`` under ``[decks]``: the drc check runs the
  kit's density deck on the filled GDS, and a miss of any rule fails the sign-off and
  ``make signoff``.
- signoff/pending holds one row, ``wve:drc:rule/TM2.c``, whose reason starts with 'tool:': the
  deck judges TM2.c on the block's GDS as if the block were the die.
- The own check top_metal2 (``scripts/check_free_layer.py``) stands in for TM2.c: the filled GDS
  holds no shape of any datatype on TopMetal2 (layer 134), so the chip's TopMetal2 can cover the
  block's outline.

The whole sign-off now ends SIGNOFF OPEN, with drc open on the TM2.c row alone, and a release
run, where nothing may be open, fails on that row.

Run 32: the density deck on release 1.3's GDS
=============================================

Release 1.3's layout was built again at commit 8cb6638 in an empty build folder (``make gds``,
3 minutes; GDS MD5 equal to run 29's), and the drc check ran with the configuration that commit
5e07472 holds (``signoff run signoff/wve.toml -j 8 --only drc``, 17 minutes)::

    FAIL  drc          3 of 4 items passed, 996 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1500.48, 1154.79) in wve
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The run had no pending list yet, so TM2.c shows as a failure. The deck item reads "ran 590
KLayout rules, density". The density part took 648 s, and its log gives these global figures:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
     - limits
   * - Activ
     - 35.15%
     - 35 to 55%
   * - GatPoly
     - 25.39%
     - 15% at least
   * - Metal1 / Metal2 / Metal3
     - 48.78% / 48.97% / 51.07%
     - 35 to 60%
   * - Metal4 / Metal5
     - 49.26% / 46.87%
     - 35 to 60%
   * - TopMetal1
     - 28.81%
     - 25 to 70%
   * - TopMetal2
     - 0.00%
     - 25 to 70%

No window rule left a marker. These figures equal those of ``make density`` on the same GDS
(integration notes, section Fill and density), which gives the windows too (Activ 31.17 to
38.83% against 25 to 65%).

The GDS before fill
-------------------

``make density`` on the same build, after a rebuild of the flow from commit 77345d4 (flow
comments changed; GDS MD5 again 7b2583da390f458c826a7e6572e32cfb), gives the merged GDS before
fill: Activ 31.10%, Metal1 to Metal5 24.74, 15.90, 17.19, 18.41 and 4.35%, TopMetal1 7.30%, each
under the deck's global minimum. The sign-off was not run on the GDS before fill: the density
deck is one of the sign-off command's own checks, which the project does not test.

The stand-in check on bad inputs
--------------------------------

``make own-checks OWN_CHECKS=top_metal2`` with ``FINAL`` set to a copy of the final GDS plus one
10 x 40 um rectangle on TopMetal2 (134/0)::

    own-check top_metal2: FAIL (bad_tm2_final.gds: TAKEN 1 shape on TopMetal2 (layer 134, any datatype) in wve, outline 3000.96 x 2309.58 um: 134/0 1; 400.00 um2 drawn (0.006%), the first at (105.00, 120.00), 3 s)

With ``FINAL`` naming a GDS that does not exist it fails with "is missing". On the final GDS it
passes.

Equivalence of the RTL
======================

The same change corrected comments in two RTL files (the self-test start port and the clear and
start requests). The synthesized netlist of commit 56113f0 is byte for byte that of release
1.3's commit 5e172d0 (MD5 6e2c39fee038df11d35ed2eb255db311), and ``make equivalence-baseline
BASELINE_COMMIT=5e172d0`` proves the two equivalent register by register (tools/logs,
equivalence.txt).

Run 33: the whole sign-off from a clean checkout
================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 77345d4 with an empty
build folder, on an otherwise idle machine (33 minutes)::

    OPEN  drc          3 of 4 items passed, 1653 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1500.48, 1154.79) in wve [open: tool: the sign-off's density deck judges TM2.c, ...]
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN wve (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    own-check scan_shift: PASS (16 chains, 11291 flip-flops, 96 spares off the chains, 802 shifts on 6_final.v, 6 s)
    own-check xcheck: PASS (6_final.v, control outputs known in all 38423 cycles after both resets, 8 s)
    own-check floorplan: PASS (28 of 28 checks on 6_final.def, 9 s)
    own-check insertion: PASS (slow max clk 2.136 ns, axil_clk 1.938 ns against 2.7 ns, 6 clock lines in insertion_final.rpt, 0 s)
    own-check reset_reach: PASS (6_final.odb, rst_n reaches 3 endpoints, axil_rst_n reaches 6 endpoints, only first synchronizer stages and handshake outputs, 1 s)
    own-check equivalence: PASS (6_final.v equal to 3_3_place.v register by register, and 3_3_place.v equal to the RTL, every x of the reference free, 12 s)
    own-check read_paths: PASS (512 A_DOUT pins each on their register alone, worst load 10.80 fF at u_vlift/u_line2/u_macro/A_DOUT[1] (at most 48) at the slow corner, sign-off's extraction in build/signoff/full/parasitics, 77 s)
    own-check unit: PASS (5 benches, 22 runs, all pass, 16 s)
    own-check top_metal2: PASS (6_final.gds: 0 shapes on TopMetal2 (layer 134, any datatype) in wve, outline 3000.96 x 2309.58 um, 3 s)

Every other check passed as in run 31 (lvs 10 of 10, routing 6 of 6, slack 42 of 42, goals 6
of 6). The GDS MD5 is run 29's, and the 16 figures written to runs/signoff.csv equal those
already there (setup +0.788 ns, hold +0.108 ns, cell area 1,248,316 um2, power 61.492 mW). The
layout picture that the run wrote differs from the committed one only in its time stamps.

Not run
=======

- The release bars (``--release``): they fail on the open TM2.c row.
- The kit's extra DRC rules, ``make bist-power`` and ``make handoff``: their inputs are
  release 1.3's and did not change (run 29).

Open
====

- TM2.c stays open in signoff/pending for as long as the sign-off judges the block's GDS as a
  die. Under this configuration the layout is not signed off.
