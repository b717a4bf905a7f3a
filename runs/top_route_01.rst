.. ============================================================================
.. top_route_01.rst : top clock tree, global and detailed route
.. ============================================================================

==============================
Top clock tree and routing
==============================

The top was taken through the clock tree, timing repair, global routing and
detailed routing on M2 to M7, in three runs. The last one reaches global
routing without overflow, with every failing path on the completion
interface into the re-sequencer. Detailed routing then leaves 117
violations, all at pins on the die's edge beside supply straps, so the
routed top is not yet clean.

Partition views with their trees
================================

In the first run the top's tree was built against partition views written
from the placed blocks, whose clock pins still fan out to every register.
The slice's view gave its clock pin 4,687 fF, and the tree builder stacked
142 levels of buffers, with 3,564 to 4,024 ps of latency and up to 9,999 ps
of slew at a register.

The views can now be written from a later stage of the partition
(ABSTRACT_SOURCE_deagg_slice and ABSTRACT_SOURCE_deagg_resequencer on make's
command line). With the slice's views from its detailed route and the
re-sequencer's from behind its tree, the slice's clock pin takes 1.4 fF and
carries its own 259 ps of latency (slow corner), and the top's tree has 14
levels, 269 to 550 ps of latency and 40 ps of slew at the registers.

Repair on global routes
=======================

In the second run the repair after global routing buffered 12,609 nets that
cross the partitions, on the router's own rule for sharp edges over blocks,
and global routing then overflowed by 13 tracks in the west margin, where the
completion wires run from the die's edge to the re-sequencer's pins. The
repair of slew and load is now left to placement, and the ports wired
straight to the re-sequencer are kept free of buffers at every repair, as at
placement. The third run routed without overflow.

Results
=======

The runs are compared in the following table. Setup is at the slow corner,
hold at the fast one.

============== ============== ========= ========== ========= ========== ======== ========
Run            Stage          WNS (ps)  TNS (ps)   Hold (ps) Overflow   DRC      Cells
============== ============== ========= ========== ========= ========== ======== ========
top_route_01   clock tree     --        --         --        --         --       --
top_route_02   clock tree     -64.0     -2,448.0   1.2       --         --       42,290
top_route_02   global route   -89.8     -5,939.5   7.5       13         --       58,571
top_route_03   clock tree     -57.2     -924.4     -5.6      --         --       41,409
top_route_03   global route   -78.4     -4,860.1   3.9       0          --       43,593
top_route_03   detailed route --        --         --        --         117      43,593
============== ============== ========= ========== ========= ========== ======== ========

The first run stopped at the tree stage on a script fault, after the tree
shown above. The RTL of the re-sequencer changed between the second and the
third run, and both runs synthesized the top again.

Completion interface
====================

Every setup miss at global routing is a completion input into the
re-sequencer, such as::

    Startpoint: completion3_data[85] (input port clocked by core_clk)
    Endpoint: u_resequencer (rising edge-triggered flip-flop clocked by core_clk)
    -78.4   slack (VIOLATED)

These ports run straight to the re-sequencer's pins. Their budget counts
from the mean clock arrival at the top's own registers, 606 ps at the slow
corner, while the re-sequencer's clock pin is reached at 260 ps and its
registers about 260 ps later. The partitions are black boxes in this
session, so that mean leaves out their registers, which flat sign-off
counts. The re-sequencer's view also comes from a block that misses setup
by 212 ps inside. The interface is judged again on the re-sequencer's
routed view, in flat timing.

Detailed routing
================

The router stopped after four rounds in which the count no longer fell.
Of the 117 violations, all but a few sit at pins on the die's edge, where a
pin meets a supply strap that runs out to the same edge on the same layer:

* egress pins on M6 on the east edge, beside the M6 straps (end-of-line
  keep-out);
* completion pins on M5 and M6 on the west edge, beside the M6 straps;
* scan and APB pins on M3 and M5 on the south edge at x = 88 and 293 um,
  shorted to VSS straps.

A few more lie at (487.5, 210.5) um, in the corner between slice 1 and the
east strip, the tightest spot of the global route (117% of what detailed
routing can fill). Extraction refuses shorts, so no routed timing exists
for the top. The pins must keep clear of the straps' tracks, or the straps
must stop short of the die's edge, which is a change to the top's pins and
grid.

Not checked
===========

The top was routed in detail although timing was not met, to learn the run
time and where routing fails; the completion misses lie on an interface
whose partner is still changing. The whole third run took 236 s from
synthesis, of which about 30 s went to detailed routing. The sign-off
command was not run. Hold repair added 2,934 hold buffers, whose loads are 992
scan inputs, 1,109 data inputs and 414 gates; the plan gives the top no
allowance to compare with.
