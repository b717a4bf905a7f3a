.. ============================================================================
.. full_route_01.rst : every level routed to GDS
.. ============================================================================

=============================
Every level routed to GDS
=============================

Every level now runs from synthesis through the clock tree, routing, fill
and the GDS merge in one make call. The slice and the top route with no
router violation and no unrouted net, and so does the re-sequencer, which
still misses setup inside. A clean export of commit 4907463 with the new
flow scripts took 602 s for ``make -j2 final`` on six threads a session.
The RTL of the re-sequencer in these runs is that of commit 4907463, from
before its release-loop changes.

1 Top edge pins
===============

The 117 router violations of run top_route_03 had three causes, read from
the router's violation report:

* West edge. The core started at x = 0, so the grid put M5, M6 and M7 strap
  stubs into the 1.7 um gap west of the re-sequencer, 0.07 um from the
  completion pins.
* East edge. The M6 straps ran out to the die's edge, and the egress pins,
  which are placed before the grid, landed inside strap bands.
* South edge. M5 straps and their via stacks down to the rail at y = 0 sat
  under APB and scan pins.

The top's core now starts at the re-sequencer's west edge, strap offsets are
given in die coordinates (so the feed points of the partitions and the bumps
stay where they were), and the pin placer excludes every strap-pair band
plus 0.3 um on the south and east edges. The M6 to M7 vias take a cut pitch
of 0.34 by 0.08 um. Run top_route_04 routed with no violation.

2 Slice hold at the credit ports
================================

The two request_credit inputs have no hold budget, and the smallest hold
buffer adds about 18 ps at SS, more than the window between setup and hold
that these ports have, so repair refused them. Hold repair now keeps the
6 ps margin and then, for input-port registers left with less than 4 ps,
moves the register to SLVT and the cells before it to RVT, one at a time,
undoing any change that breaks setup. A slew repair after the tree also
fixes the nine scan-enable pins of run slice_signoff_01. On slice_route_04
the sign-off command passes all 36 slack items (setup +12.9 ps, hold
+1.0 ps) and all 13 electrical items, while the router's own extraction
reads -2.9 ps of setup on seven lane-0 free_slot outputs.

Three other attempts at the slice's hold were worse once routed: a 5 ps
setup margin gave -11.6 ps of setup, SLVT on every port register within
10 ps of setup gave -13.0 ps, and a 2 ps hold margin at global route gave
-14.2 ps. In each, hold buffers on input ports cost setup after routing.

3 Results
=========

The decisive runs are compared in the following table. Setup is at SS and
hold at FF, on the router's extraction.

============== ============== ========= ========== ========= ======== ========== ========
Run            Stage          WNS (ps)  TNS (ps)   Hold (ps) Overflow Violations Cells
============== ============== ========= ========== ========= ======== ========== ========
top_route_03   detailed route --        --         --        --       117        43,593
top_route_04   detailed route -47.4     -3,379.2   7.2       0        0          45,919
top_route_05   detailed route -29.9     -1,029.4   -4.3      0        0          47,463
slice_route_01 detailed route 9.2       0.0        -2.4      0        0          60,720
slice_route_04 detailed route -2.9      -6.6       3.4       0        0          60,485
reseq_route_02 detailed route -131.5    -110,648.8 2.9       0        0          128,036
============== ============== ========= ========== ========= ======== ========== ========

Run top_route_05 reads the views of slice_route_04 and reseq_route_02, each
corner written in a session of its own. The top's tree starts the partition
clock pins at 214 to 249 ps, which puts their registers at 465 to 508 ps
against the top's own mean of 484 ps. Every setup miss is a completion
input wired straight to the re-sequencer, and the hold misses are
completion0_tag[4] into the re-sequencer and two egress-station paths.

4 Open
======

The top's completion interface, the re-sequencer's release loop and the
scan_out drivers of run slice_signoff_01 are open. The top's fill uses
1.28 million single-site fillers, which makes a 460 MB GDS and a four-minute
merge. No whole sign-off run had read these layouts when this record was
written.
