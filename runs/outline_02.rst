.. ============================================================================
.. outline_02.rst : outline at RTL freeze
.. ============================================================================

======================
Outline at RTL freeze
======================

The RTL was frozen at commit 54335ce, the window's duplicate fix. The
outline that the specification's utilizations give was measured on the
placed levels of that RTL (the layouts of runs reseq_timing_03 and
top_route_09) with the floorplan check, which divides the cell area after
synthesis, scan flip-flops included, by the core left free of macros and
their halos.

1 Levels and die
================

The figures are listed in the following table.

============== =================== =========== ============ ============== ============= ===========
Level          Outline (um)        Core (um2)  Free (um2)   Cells (um2)    Utilization   Target
============== =================== =========== ============ ============== ============= ===========
slice          190.08 x 122.85     22,579      13,870       8,639          62.3%         62% +- 4
re-sequencer   85.104 x 335.88     27,635      26,053       17,232         66.1%         64% +- 4
top            506.736 x 335.88    169,767     45,160       5,628          12.5%         none
============== =================== =========== ============ ============== ============= ===========

The slice's outline gives its 62% within 0.3 points. The strip would give
64.0% at 87.696 um (203 steps of 0.432 um, a core of 28,499 um2), which
would widen the die to 509.328 um. The strip stays at 85.104 um: its 66.1%
lies within the specification's tolerance, and the routed strip meets
setup and hold there with no router violation. The outline is frozen at the
figures of the table, a die of 506.736 x 335.88 um (0.1702 mm2).

2 Changes after freeze
======================

An RTL change after commit 54335ce needs a reason from a report, the design
review or a failing test, and the commit that makes it names the reason.
