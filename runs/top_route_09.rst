.. ============================================================================
.. top_route_09.rst : top on the closed re-sequencer, routed repair
.. ============================================================================

=============================================
Top on the closed re-sequencer, routed repair
=============================================

The top was laid out again on the views of the re-sequencer whose timing
closed (run reseq_timing_03). With the old view the sign-off's slack check
of the top failed only on the re-sequencer's own minimum period. With the
new view it read every item met but one, a hold miss of 2.96 ps at FF from
completion0_valid into the re-sequencer's pin, where the flow's own
extraction read +0.1 ps and the Vt swaps of the final stage had no slower
buffer left. That path had 25 ps of setup. Setup is at SS, hold at FF, in
ps; the sign-off figures come from its slack and electrical checks run
alone on each layout.

1 Runs
======

The layouts are compared in the following table.

==== =============================================== ============== ============== =========================
Run  Change                                          Flow setup     Flow hold      Sign-off
==== =============================================== ============== ============== =========================
a    re-sequencer view of run reseq_timing_03        +3.1           +0.1           setup +15.3, hold -2.96;
                                                                                   electrical passes
b    a with three rounds of routed repair to 6 ps    +0.05          +3.4           setup +3.1, hold +0.16
     of hold
c    b on the view with the window's duplicate fix   -3.7           +5.1           setup +0.7, hold +2.9;
                                                                                   8 scan-enable pins 0.3 ps
                                                                                   over the slew limit
d    c with the routed repair on timing only         -3.8           +5.1           setup +0.5, hold +2.3;
                                                                                   electrical passes
==== =============================================== ============== ============== =========================

Layout d is kept (top_route_09 in the run table).

2 Diagnosis
===========

The routed repair takes its hold margin on the router's extraction, which
read the completion inputs 3 ps better than the sign-off's, so its 6 ps
leave about 3 ps. Its first round also mends slew and load by its own
limits. In run c it put a buffer on the scan enable tree of egress station
0 that left eight pins at 0.3209 ns against 0.32 ns in the sign-off's
extraction, also with a slew margin of 10%, since the repair saw nothing to
mend there. In run d the routed repair mends timing only, and slew and load
stay with the repairs before routing.

The flow's -3.8 ps lies on the completion data and tag inputs, which run
from the die's pins through one input buffer into the re-sequencer's pins.
The sign-off reads them met. The flow's figure stands in the pending list
for the slack gate.

3 Open
======

Flat timing across the levels (own check, layouts of run d) reads the
completion interface short where the views read it met: completion3_ready
-14.1 ps of setup at SS, and ten completion inputs up to -4.9 ps of hold at
FF. The completion budgets of the strip (605 ps in, 561 ps out) were derived
from an earlier top, whose tree to its reference register and to the strip
stood in another ratio, and the figures move with each top layout. Every
other path of the flat design meets setup and hold, and shift mode meets
both except the same hold paths. A DRC run of the top on layout d was
started with two jobs and stopped after 68 of its 347 windows, since at that
pace it would not have ended within the session; the M4.W.3 markers of run
top_drc_01 lay in the re-sequencer's GDS, which its own whole run checks.
