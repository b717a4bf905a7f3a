.. ============================================================================
.. latency_01.rst : farthest-bank read latency of the hand-off build
.. ============================================================================

=============================================
Farthest-bank read latency in the hand-off
=============================================

The own check latency was run by ``make handoff`` (run handoff_01) on the
layouts of run ci_11, the clean clone of commit 2292fbb, whose GDS checksums
equal those of every CI run since ci_05. It reads the flat design, every
level's final netlist with the parasitics that the check extracts from each
final database, at the slow corner in functional mode. It follows lanes 0
and 1 of slice 0 to a bank of slice 3 (diagonal) and of slice 1
(neighbouring), through the stages of the specification, section 2.6. The
result is ``build/checks/latency/deagg_top.txt``, and the path of every hop
is in ``build/checks/latency/deagg_top/stages.txt.paths``. The hand-off
copies both into ``build/handoff/reports``.

1 Result
========

Every read has exactly eight one-cycle hops from the lane request register
(edge 0) to the lane input register (edge 8), each met at SS, and the
constraints set no multicycle path, so the check passes. The read of lane 0
from the diagonal bank is excerpted below::

    Lane 0 reading the diagonal bank (slice 3): 8 one-cycle hops

    edge  stage                   place     registers  slack ps
    0     lane request register   u_slice0  13
    1     slice output register   u_slice0  13         366.1
    2     request station         top       103        265.7
    3     bank input register     u_slice3  28         37.5
    4     macro read              u_slice3  4          118.5
    5     macro capture register  u_slice3  288        393.9
    6     bank output register    u_slice3  288        526.6
    7     return station          top       144        332.5
    8     lane input register     u_slice0  144        302.8
    PASS

The worst slack of each hop is compared below for the two banks, lane 0 and
lane 1 side by side. Edges 4 to 6 lie inside the bank's slice and read the
same in both.

====== ====================== ================= ================= =================== ===================
Edge   Stage                  Lane 0, slice 3   Lane 0, slice 1   Lane 1, slice 3     Lane 1, slice 1
====== ====================== ================= ================= =================== ===================
1      slice output register  366.1             366.1             410.9               410.9
2      request station        265.7             265.7             322.6               322.6
3      bank input register    37.5              47.1              37.1                37.4
4      macro read             118.5             118.5             118.5               118.5
5      macro capture          393.9             393.9             393.9               393.9
6      bank output register   526.6             526.6             526.6               526.6
7      return station         332.5             343.4             351.5               380.2
8      lane input register    302.8             302.8             260.0               260.0
====== ====================== ================= ================= =================== ===================

The tightest hop is the grant from the request station into the bank input
register of the bank's slice, 37.1 ps for lane 1 to slice 3 and 37.4 ps to
slice 1. On that hop the diagonal bank reads at most 9.6 ps less than the
neighbouring one.

2 Not checked
=============

The check is static. It times the worst path from the registers of each
edge to those of the next within one period, so a read without contention
takes the eight hops. It does not simulate a read, and a request that waits
in its station queue for a grant takes longer by the wait. The hop into
edge 2 is timed into every register of the request station, its queue
entries included. Hold, the fast corner and the lanes of the other slices
were not part of the run.
