.. ============================================================================
.. clock_tree_01.rst : release decision and the strip's clock tree
.. ============================================================================

===========================================
Release decision and the strip's clock tree
===========================================

The re-sequencer's one-cycle release decision misses by 12.9 ps after
routing on the layouts of run ci_15 (TNS -582.8 ps). Two earlier attempts
had restructured its logic without changing its behaviour (run repair_01).
This third attempt reads where the failing paths lose their time and tries
the clock tree.

1 Diagnosis
===========

The router's failing-path report on the routed strip of run ci_15 splits
each failing path into logic, buffers, wire and skew. Over the 39 failing
registers it gives the following ranges.

=================================== =====================
Part of the path                    Range over the paths
=================================== =====================
Logic                               492 to 607 ps
Wire                                46 to 166 ps
Shortest wire for the same distance 7 to 77 ps
Skew                                -10 to -43 ps
=================================== =====================

Skew counts against every failing path, mostly through the 5% derates of
the clock path below the tree's second level, which launch and capture do
not share. The worst path, ``u_window.snapshot[3][35]`` to
``u_window.shift[3][11]``, launches at 336.6 ps and captures at 290.1 ps
with 15.8 ps of pessimism removed. The tree runs seven levels of BUFx4 to
BUFx12 with 314 to 340 ps of latency. The loop's registers (snapshot, shift,
the decision registers and the emitters' job registers) lie up to 190 um
apart, so they cannot share a deeper branch.

2 Trials
========

Each trial below changed only the clock tree or the completion hold budget
on the RTL of this revision, at four threads. Setup is at SS and hold at FF,
in the router's extraction unless marked. The first trial started from the
placement of run ci_15, the others rebuilt the strip from global placement
(the budget is an input of placement) and then the top. The completion
window is the sum of the top's worst setup and hold slack on the
completion inputs.

============================ ============= ================ ================ ==============
Tree, completion hold budget Strip latency Strip setup,     Top setup / hold Top completion
                                           TNS, hold                         window
============================ ============= ================ ================ ==============
BUFx4 to BUFx12, -10 ps      314 to 340    -12.9, -582.8,   +0.5 / +12.5     13.0
(run ci_15)                                +6.8
BUFx8 to BUFx24, -10 ps      281 to 308    -10.2, -115.2,   not laid out
(ci_15 placement)                          +1.7
BUFx8 to BUFx24, -6 ps       281 to 308    -10.5, -236.2,   +5.6 / +3.3      8.9
                                           +3.6
BUFx8 to BUFx24, -8 ps       281 to 308    -6.3, -98.2,     +0.3 / -6.5      -6.2
                                           +3.2
============================ ============= ================ ================ ==============

The larger buffers take a level off the tree and gain 2.4 to 6.6 ps on the
release decision, with a fifth to a sixth of the TNS, in each of the three
trials. The sign-off's slack check of the top on the second layout
(``--only slack,electrical``) read the completion inputs at +9.5 ps setup
and -1.1 ps hold (``completion0_valid``, one endpoint), and flat timing read
-10.5 ps setup and +3.6 ps hold, all in the release decision. On the third
layout the strip met its own completion budgets with 1.5 ps of setup and
5.4 ps of hold left, while the top read the same inputs 12 ps worse in hold
(``completion0_data[107]``).

The tree builder's option for skew on purpose (40 ps) left the tree as it
was under skew limits of 30 and 60 ps, since the routing reserve took the
whole limit, so no useful skew was tried on the loop.

3 Decision
==========

The shallower tree is not taken. It gains on the release decision in every
trial but narrows the completion window that the top sees, from 13.0 ps to
8.9 and -6.2 ps, because the strip's shallower tree tracks the top's tree
less closely from SS to FF. Two layouts are too few to separate that from
the spread between layouts, and the completion interface is the
specification's fixed budget. The strip keeps its tree and the budgets of
run completion_05.

The release decision stays listed at -12.9 ps with the cause above: about
550 ps of logic in one cycle, 100 ps of wire and 20 to 40 ps of skew. It
needs fewer logic levels in the loop, which means deciding the order and
blocking terms of the next cycle from registers, since the specification
keeps the decision within one cycle.

4 Not checked
=============

The trials' layouts were not taken through the sign-off's electrical
check, DRC or LVS, and the first trial's strip was not laid out with a top.
