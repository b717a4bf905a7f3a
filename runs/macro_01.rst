.. ============================================================================
.. macro_01.rst : pointer macros moved off the release decision
.. ============================================================================

=============================================
Pointer macros moved off the release decision
=============================================

The re-sequencer's one-cycle release decision misses by 12.9 ps after
routing on the layouts of runs ci_15 and ci_18. This fourth attempt reads
where the loop is placed and moves the pointer macros out of its way.

1 Diagnosis
===========

The 40 worst routed paths of the strip of run ci_18 were traced cell by
cell in the router's timer. Each runs about 190 um (Manhattan, cell to
cell) inside a region of roughly 65 x 45 um just south of the spine band,
and crosses the column of pointer macros twice: the loop's cells stand on
both sides of copy 3 (x 27 to 35 um and 51 to 63 um, the macro at 39.6 to
48 um). The worst path carries five repeaters of 21 to 30 ps each. The
registers of the loop (decision snapshots at y 96 to 120 um, shift
registers at y 96 to 144 um) sit between the user state at the south end
(y 0 to 96 um) and the pointer macros.

2 Trial
=======

The column was moved to the north end of the strip, so that no macro stands
beside the decision registers, on the RTL of this revision at four threads
(strip only, to global routing). The figures are listed below against the
strip of run ci_18, setup at SS.

======================= ================== ==================
Stage                   ci_18              column at north
======================= ================== ==================
Repair on placement     -12.3 ps           -46.0 ps
Clock tree              +4.5 ps, TNS 0     -19.0 ps, TNS -2,762 ps
Global route            -13.9 ps,          -67.7 ps,
                        TNS -821.6 ps      TNS -54,927 ps
======================= ================== ==================

The placer turned the strip round: the user state went to the north end
beside the macros (y 216 to 336 um), the lane lists to the south end, and
the loop formed again beside the macros (y 190 to 240 um), still on both
sides of the column. The loop follows the macros because its pointer write
and read address registers, which are endpoints of the release decision,
stand at the macro pins. The binding's rank registers, now far from the
state, became the worst paths.

3 Decision
==========

Not taken. The column stays centred on the spine band. Keeping the loop
off the macros would need a second register stage between the loop and the
pointer macros, which adds a cycle to every pointer access and was not
tried.
