.. ============================================================================
.. flat_timing_01.rst : completion interface in flat timing
.. ============================================================================

===================================
Completion interface in flat timing
===================================

Flat timing across the levels (own check, every level's final netlist with
its extracted parasitics) reads the completion interface short where the
top's sign-off, which reads the partitions by their views, finds it met.
Three different changes were tried against it. None closed both views, and
the landed layout is the first. Setup is at SS and hold at FF, in ps.

1 Starting point
================

On the layouts of run top_route_09 the flat check gave these figures.

======================== ========= ==================================
Path                     Flat      Strip alone / top sign-off
======================== ========= ==================================
completion3_ready, setup -14.1     +40.7 / +49.1
completion1_valid, hold  -4.9      +13.5 / +2.3
completion3_data, setup  +23.5     +1.6 / +0.5
======================== ========= ==================================

Both views count the port budgets from one register nearest the mean
clock arrival, but not the same one. Flat timing takes a slice register
(``u_slice0/u_egress.egress_data[100]``), whose late clock arrives 518.5 ps
after the root at SS and whose early clock arrives 273.2 ps after it at FF.
The top's sign-off takes top registers, at 548.1 ps at SS
(``u_register_file``) and 286.9 ps at FF (``g_egress[2].u_output``). Its
completion inputs thus start 30 ps later at SS and 14 ps later at FF. The
rest of the difference lies in the strip's views, which stand in for the
strip's own clock latency of about 300 ps and its port paths, and was not
taken apart further. In the flat view the ready outputs have 30 to 59 ps
less setup than the strip alone reads, the completion inputs 14 to 18 ps
less hold, and the inputs 22 to 29 ps more setup.

2 Attempts
==========

The attempts are compared in the following table. Each one was laid out
from the strip through the top at 6 threads.

==== ================================================ ============ ==========================
Try  Change                                           Top          Flat
==== ================================================ ============ ==========================
A    strip budgets of the routed top: 605 ps in,      flow -3.8,   ready -14.1 setup,
     0 ps earliest, 561 ps for ready (run             sign-off     inputs -4.9 hold
     top_route_09, kept)                              +0.5 / +2.3
B    A with the ready budget raised by the largest    flow -11.6   not run
     flat loss and 6 ps: 626 ps                       (TNS -1,549)
C    B, the completion inputs at 618 ps and -20 ps,   flow -9.4,   ready -38.8 setup,
     and SLVT port registers, port buffers and hold   sign-off     inputs -0.7 hold,
     buffers on port paths                            -4.5         egress0_tdata -19.5 setup
==== ================================================ ============ ==========================

In B the strip met the tighter ready budget (setup +5.8 ps or more on every
ready output), but its new layout moved the completion inputs' setup arcs,
and the top's routed setup on them fell from -3.8 to -11.6 ps.

In C the SLVT cells widen the strip's window between setup at SS and hold
at FF by about 24 ps, because they slow down by a factor of about 2.2 from
FF to SS against about 3.5 for the RVT hold buffers. The strip met 618 ps
and -20 ps with +2.7 and +2.2 ps. Flat hold rose from -4.9 to -0.7 ps. The
top's sign-off still read the completion data inputs 4.5 ps short: its
tree moved with the new view, and its routed setup on them gained only
2 ps over B. The ready outputs, now fast, broke the top's output hold
(earliest 0 ps), and the top's repair put three hold buffers behind
completion3_ready (77.6 ps at SS in the flat view) and alike behind the
other three. An egress output of the top, timed against the earlier flat
reference, missed by 19.5 ps in the same run.

3 Diagnosis
===========

The completion window at the strip's pins is a few picoseconds wide in
either view, and the two views place it 20 to 60 ps apart: their reference
registers differ, and the strip's views time its clock latency and port
paths apart from the top's. A budget that closes one view opens the other,
and a new strip layout moves the top's own clock tree by several
picoseconds each time. Closing both would take a reference that both views
share, or a shorter clock latency into the strip's port registers, which
shrinks what the views and the flat design can disagree on. Neither was
tried.

The landed layout is A, with the slew fix of the strip's scan enable tree
on top (its top DEF is unchanged). The flat figures of A stand in the
pending list. The changes of B and C are not in the flow.
