.. ============================================================================
.. outline_03.rst : outline at the utilization targets
.. ============================================================================

===================================
Outline at the utilization targets
===================================

At RTL freeze the re-sequencer strip stood at 66.1% against its 64%, in a
die of 506.736 x 335.88 um (run outline_02). The strip was widened to the
outline step nearest 64%, and every level is now held by the floorplan
check to the width step nearest its target. The die's height, which the
two slice rows and the spine's routing set, fixes the partitions' heights,
so they step in width only, by 0.432 um.

1 Outline
=========

The floorplan check divides the cell area after synthesis, scan
flip-flops included, by the core left free of macros and their halos. Its
figures on the new placements are listed in the following table, with
those of the outline one step narrower and one wider.

============== ================== ============ ============== ============== =============
Level          Outline (um)       Free (um2)   Utilization    Narrower       Wider
============== ================== ============ ============== ============== =============
slice          190.512 x 122.85   13,922       62.05%         62.29%         61.82%
re-sequencer   87.696 x 335.88    26,917       64.02%         64.36%         63.68%
============== ================== ============ ============== ============== =============

The slice also moved one step, from 190.08 um at 62.29%. The die stays
509.328 x 335.88 um (171,073 um2, within the goal of 171,074 um2): the
column channel between the slices narrows from 12.096 to 11.664 um, inside
the specification's 12 um for a plain channel, and the east strip from
14.976 to 14.544 um. The slice columns keep their pitch of 202.176 um, and
the top's M7 straps, M9 straps and bumps move east with the slices by
2.592 um, so every slice is fed at the same points as before. The strip's
west edge then lies up to 6.6 um from its nearest M7 strap, against 4.0 um
before.

2 Check
=======

The floorplan check now fails a level whose outline one width step
narrower or wider comes nearer its target, and a plain channel between two
partitions side by side that is wider than 12 um. On the layouts of run
ci_11 it failed the slice's outline (a wider step nearer) and both column
channels (12.096 um).
