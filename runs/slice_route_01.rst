.. ============================================================================
.. slice_route_01.rst : slice clock tree, global and detailed route
.. ============================================================================

==============================
Slice clock tree and routing
==============================

The slice was taken from its placement (slice_place_04, 57,978 cells) through
the clock tree, timing repair behind the tree, global routing and detailed
routing on M2 to M6. It routed without overflow and with no router
violation, and setup holds 9.2 ps at the slow corner on extracted wires. Two
input ports still miss hold, by up to 10 ps. The four stages take
about a minute on 8 threads (4 s for the tree, 23 s for its repair, 14 s for
global routing and about 20 s for detailed routing and extraction).

Clock tree
==========

The tree was built at the slow corner with BUFx12 at the root, BUFx4 to
BUFx12 below it and a skew limit of 30 ps, with clock wires priced on M5. It
holds 496 buffers over 12,302 sinks, at 244 to 262 ps of latency and
18.5 ps of skew by the tree builder's count, with 37.6 ps of slew at the
registers and 15.7 mm of clock wire.

The five SRAM clock pins are taken off the net before the tree is built and
get a BUFx12 each afterwards. In the first run each pin was hung straight on
the input net of the nearest leaf buffer. The long wire from that net to the
macro's pin made the SRAMs 26 ps later than their write registers at the
fast corner, where the plan asks for about 30 ps earlier. With a buffer of
their own, fed from three levels above the nearest leaf buffer, the four bank
macros are clocked 6 to 10 ps ahead of their write registers at the fast
corner on global routes (the carry macro 2 ps behind its own), and only 19
hold buffers sit on SRAM inputs. A feed nearer the root, for the full
30 ps, was not tried.

Timing repair
=============

Setup is repaired at the slow corner and hold at the fast one in one session
with both corners loaded, with a hold margin of 6 ps. After global routing
the repair runs again, and the layout is routed once more from the start.
The stages are compared in the following table. Placement figures come from
the ideal clock at the slow corner only.

================= ========= ========= ========== ========== ========== ======== ======== ========
Stage             WNS (ps)  TNS (ps)  Hold FF    Hold SS    Overflow   DRC      Cells    Area um2
================= ========= ========= ========== ========== ========== ======== ======== ========
Placement         34.9      0.0       --         18.6       0          --       57,978   9,012.9
Clock tree        5.4       0.0       -5.7       -12.9      --         --       59,844   9,226.8
Global route      6.2       0.0       -2.4       -10.0      0          --       60,720   9,299.1
Detailed route    9.2       0.0       -2.4       -10.3      --         0        60,720   9,299.1
================= ========= ========= ========== ========== ========== ======== ======== ========

The routed figures are on parasitics extracted with the platform's rules.
The repair added 2,281 hold buffers, against the 1,000 of the plan's
allowance. Of their loads, 939 are scan inputs of the next flip-flop on a
chain, 515 are data inputs, 48 are gates and 19 are SRAM pins.

Hold at two input ports
=======================

Hold still fails on the two request credit inputs, at both corners::

    g_lane[1].u_edge.lane_request_credit$_DFF_P_/D  -10.34 (slow)   -2.41 (fast)
    g_lane[0].u_edge.lane_request_credit$_DFF_P_/D  -10.21 (slow)   -2.35 (fast)

The constraints give these ports a hold budget of 0 ps from the registers'
mean clock arrival, and their registers are clocked after that mean. The
same path has a setup budget of 699 ps (a far input), which leaves about
20 ps of setup slack, so the repair refuses the hold buffers that would take
it. The top's clock-to-output (39 ps or more at the fast corner)
would meet the check, so a hold budget from the top's side or a register
moved to an earlier branch will close it. Both are open. A second hold pass
without margin in both repair stages left them failing and cost 6 ps of
setup, so it was taken out again.

Not checked
===========

The sign-off command was not run on the routed slice, so port skew, clock
slew and the router's checks afresh are unjudged. Antenna rules do not apply
on this kit. No fill cells are placed yet, and no GDS was written.
