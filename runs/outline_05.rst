.. ============================================================================
.. outline_05.rst : the strip widened to its utilization target again
.. ============================================================================

============================================
The strip widened to its utilization target
============================================

The repairs of the release rules brought the strip to 68.27% of its free
core on the outline of 87.696 um (run ci_21), against the specification's
64%. Run outline_04 had widened the strip on the earlier netlist of run
ci_20 and lost 10 ps in the release decision. The netlist of run ci_21
closes that loop with a different structure of the window's held-beat
waits, so the width step nearest 64% was laid out again on it.

1 Outline
=========

The die-area goal leaves no room for a wider die, so the east strip gave
up the width. Every region east of the strip moved 5.184 um east, and the
top's M7 offset moved with the slices (3.608 to 8.792 um), so every slice
keeps its feed points. The strip has at most 3.39 um of core beyond its
outer M7 columns, and straps of both nets still cross its register files.

=================== ================== ==================
Region              ci_21              Trial
=================== ================== ==================
Re-sequencer strip  87.696 um          92.88 um
East strip          14.544 um          9.36 um
Slices, west column x = 102.096 um     x = 107.28 um
=================== ================== ==================

The floorplan check on the trial's placement reads the following::

    core 30226 um2, macros and halos 1582 um2, free 28644 um2, cells after synthesis with scan 18376 um2
    FAIL  utilization 64.15% against 64%, outline step nearest the target, but deagg_resequencer_floorplan_utilization is listed in the pending list

so the trial meets the target, and only the pending row failed it.

2 Layout
========

The strip was laid out on the netlist of run ci_21 (115,524 cells) at four
threads, and the top on that strip and the slice of run ci_21 (GDS
unchanged). Setup is at SS and hold at FF, on the router's extraction.

======================= ===================== =====================
Stage                   ci_21                 Trial
======================= ===================== =====================
Strip after the tree    +5.0 ps               -0.5 ps, TNS -1.5
Strip global route      -6.5 ps, TNS -51.8    +0.2 ps, TNS 0
Strip routed            +0.5 ps, hold +2.6    +1.0 ps, hold +2.8
Strip cells             140,101               139,905
Top global route        -34.3 ps, TNS -15,219 -32.7 ps, TNS -11,597
Top routed              +0.6 ps, hold +12.2   +4.8 ps, hold +8.4
Top final               +0.1 ps               +3.5 ps
Router violations       0, 0                  0, 0
======================= ===================== =====================

3 Decision
==========

Taken. The strip meets its utilization target at the nearest width step,
and the release decision routes 0.5 ps better than on the narrower strip.

4 Not checked
=============

The trial was not signed off, and its IR drop was not checked. On the
delivered layout of this outline (run ci_23) the strip's static drop is
1.163% at TT against its share of 0.8%, worst beside the west edge of its
register-file column, where the strip of 87.696 um dropped 0.720% (runs
reseq_signoff_29 and reseq_signoff_16). The M7 offset chosen here keeps the
slices' feed points but moves the top's columns relative to the strip's own
grid; that drop is listed and its cause was not analysed.
