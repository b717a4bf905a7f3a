.. ============================================================================
.. outline_04.rst : the strip widened to its utilization target
.. ============================================================================

===========================================
The strip widened to its utilization target
===========================================

The repairs of the release rules brought the strip to 67.34% of its free
core on the outline of 87.696 um (run ci_20), against the specification's
64%. This trial lays the strip out on the width step nearest 64% and looks
at what that does to the release decision.

1 Outline
=========

The die-area goal leaves no room for a wider die, so the east strip gave up
the width. Its egress output stations take 791 um2 of cells on the top's
placement of run ci_20, 16% of its 14.544 um and 23% of 10.224 um. The
regions changed as listed below, with every region east of the strip moved
4.32 um east and the top's M7 offset moved with the slices (3.608 to
7.928 um), so every slice keeps its feed points and the strip has at most
3.1 um of core beyond its outer M7 columns.

=================== ================== ==================
Region              ci_20              Trial
=================== ================== ==================
Re-sequencer strip  87.696 um          92.016 um
East strip          14.544 um          10.224 um
Slices, west column x = 102.096 um     x = 106.416 um
=================== ================== ==================

The floorplan check on the trial's placement reads the following::

    core 29938 um2, macros and halos 1582 um2, free 28356 um2, cells after synthesis with scan 18125 um2
    FAIL  utilization 63.92% against 64%, outline step nearest the target, but deagg_resequencer_floorplan_utilization is listed in the pending list

so the trial meets the target, and only the pending row failed it.

2 Strip layout
==============

The strip was laid out alone, on the netlist of run ci_20, at four threads.
The figures are listed below, setup at SS.

=================== ======================= =======================
Stage               ci_20 (87.696 um)       Trial (92.016 um)
=================== ======================= =======================
Repair on placement -5.6 ps, TNS -24.9      -9.8 ps, TNS -112.4
Global route wire   1,522,229 um            1,592,721 um (+4.6%)
Routed              -20.9 ps, TNS -1,593.7  -30.7 ps, TNS -7,548.9
Routed hold         +5.8 ps                 +2.3 ps
Cells               138,069                 141,191
=================== ======================= =======================

The worst routed path of the trial runs from ``u_window.ahead[0][0][3][1]``
to ``u_window.shift[3][7]`` through 35 cells (811 ps of data). The mean
difference between capture and launch arrival over the 719 failing
endpoints is the same as on the strip of ci_20 (-64.8 and -64.7 ps, clock
to output included), so the tree did not cause the loss. The wider strip
spreads the loop's cells and their wires over more distance.

3 Decision
==========

Not taken. The outline stays at 87.696 um, because the wider strip loses
10 ps of setup and five times the total negative slack in the release
decision, which is the design's one failing timing target. The patch of
the trial is not kept in the tree, since it changes only four numbers:
the strip width and east strip in the outline script, the M7 offset in the
top's settings and the feed points that ``scripts/power_sources.py``
generates from them.
