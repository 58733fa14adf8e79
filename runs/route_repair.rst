==============
Routing repair
==============

The whole sign-off run of the routed layout (runs 14 and 15) left one open item in routing,
which the router's own check had not counted:

::

    fail rules/Metal_Spacing/Metal1: 1 in routing/violations.txt: u_group/g_component[0].u_component/held[185] at 1313.557 1068.900 um

Cause
=====

The marker lies at the Q pin of the flip-flop ``held[185]$_DFFE_PP_``, where the router had
widened the Metal1 stub into the pin with three small patch rectangles. The router's own checker
reported no violation on the same database or on its DEF, with any of its settings.

We tried to find such markers inside the flow with OpenROAD's detailed-router checker on the
routed DEF. At any one tile size it reported several hundred markers, most of them where a tile
edge parts a via from its wire. Keeping only the markers seen at three tile sizes of our own
(30, 40 and 50 um) left eight on the old layout, all at tile edges, and not the marker above.
The flow therefore does not look for these markers itself. Sign-off's routing check names them,
and the flow reroutes the nets it names.

Fix
===

``flow/route_repair.tcl`` is a stage, ``5_4_repair``, between the timing ECO and the final
stage. It reads ``flow/reroute_nets.txt`` (a net a line, as sign-off names it; ``make
REROUTE_NETS=FILE`` gives another list). With no net listed it passes the database on
unchanged. Otherwise it removes the fillers, destroys the listed nets' wires inside an
incremental global route, runs the detailed route with the settings of the detailed route
stage, places the fillers again and checks antennas and placement. A listed name that is not a
routed signal net stops the stage.

Runs
====

On a copy of the routed database of runs 14 and 15, with ``held[185]`` listed, the stage took
11 s and printed:

::

    rerouting 1 nets: u_group/g_component[0].u_component/held[185]
    [INFO DRT-0199]   Number of violations = 0.
    before the reroute: setup 0.051 ns, hold 0.132 ns
    after the reroute: setup 0.051 ns, hold 0.132 ns

The rerouted net now lands on the Q pin with a Via1 and no patch. An earlier form of the stage,
which made the same reroute of the same net, was followed by the final and GDS stages and by
``signoff run --only routing`` on the result (764 s). Its ``rules`` item read "0 violations"
and ``opens`` "0 of 76207 signal nets open", and the only failure was the pending row for the
marker, which has since been removed.

The layout of the RTL frozen at 2ac1d83 has no routing marker (whole sign-off run 17), so the
list is empty and the stage passes that layout on unchanged.

Not checked
===========

- The stage as it now stands was not followed by a sign-off routing check on the old layout;
  the earlier form's check above covers the same reroute.
- No marker has needed more than one net rerouted.
