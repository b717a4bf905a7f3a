.. ============================================================================
.. reseq_size_01.rst : re-sequencer strip sized from its synthesis
.. ============================================================================

==================================
Re-sequencer strip width
==================================

The plan gave the re-sequencer a strip of 34 x 336 um for an estimated
40,000 cells. Its first full synthesis gave 114,431 cells with 16,782
registers, and 16,620 um2 of cells once every flip-flop counts as its scan
twin. The strip's core of 32 x 333 um leaves about 8,900 um2 beside the four
pointer macros and their halos, so the planned width would have run at
183% utilization.

The strip was widened to hold the plan's 64% at this size. The free core
needed is 16,620 / 0.64 = 25,970 um2; over the core height of 333.18 um and
with the macro column and halos added, that gives 83.808 um, the nearest
multiple of 0.432 um, so that the strip keeps the top's tracks and sites.
The top's die grows by the same 49.68 um, to 502.848 x 335.88 um. The
channels, slices and spine keep their sizes.

The strip before and after is compared in the following table.

================= ============ ============== ============= ==============
Strip width (um)  Core (um2)   Free (um2)     Utilization   Top die (um)
================= ============ ============== ============= ==============
34.128            10,651       9,069          183% (est.)   453.168 wide
83.808            27,203       25,621         64.9%         502.848 wide
================= ============ ============== ============= ==============

The width follows the RTL as it stood; once the re-sequencer's size is
final, the strip is sized again the same way, and the outline is frozen
from that run.
