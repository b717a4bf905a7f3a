.. ============================================================================
.. held_long_01.rst : held first beats of synchronized users, a trial
.. ============================================================================

===============================================
Held first beats of synchronized users, a trial
===============================================

A first beat of a synchronized user held in its port behind another user's
beat that the release loop cannot take is passed by a later first beat of
the same index on another port (pending row repair_held_order_synchronized).
This trial makes such a beat wait in the window and lays the strip out.

1 Change
========

A first beat of a synchronized user waits while another port still holds,
ahead of its decision stage, a first beat of the same user taken two or more
cycles before it. The term (``held_long``) is registered and counts from the
window's counts of first beats taken two or more cycles apart, so it is
exact however long the port waits. A slide waits for such a beat, unless
the older beat is held on the slide's own port. The change is
``runs/held_long_01.patch`` (``git am`` on commit 8b6f745).

2 Testbench
===========

The testbench was run on the trial RTL with the fast build. The results are
listed below.

================================= ================== ==================
Run                               Commit 8b6f745     Trial
================================= ================== ==================
Twelve runs                       12 pass            12 pass
held_order_synchronized (open)    fails              passes
multi_beat_sync_copy (open)       fails              fails
order_behind_slides (open)        fails              fails
Review R5, seed 3, draws 0 to 9   draw 9 fails       all pass
Stall run, seeds 1 to 20          5 and 20 fail      5 and 20 fail
Unit bench of the re-sequencer    4 of 4             4 of 4
================================= ================== ==================

Reading the change found a wait that no run reaches and that could stop
the ports: a slide waits for a later first beat of its user, that beat
waits for an older first beat still held in a third port, and that port's
decision stage holds another slide of the user that waits for the first.

3 Layout
========

The strip alone was laid out at four threads. The figures are listed below,
setup at SS, against the strip of run ci_20.

======================= ======================= =========================
Stage                   ci_20                   Trial
======================= ======================= =========================
Synthesized cells       112,692                 113,567
Repair on placement     -5.6 ps, TNS -24.9      -44.4 ps, TNS -2,350
Overflow, first routes  9,565 tracks            10,911 tracks
Global route            -16.9 ps, TNS -1,708    -265.1 ps, TNS -428,116
Routed                  -20.9 ps, TNS -1,593.7  -180.6 ps, TNS -332,386.9
======================= ======================= =========================

On the global routes the worst path runs from ``u_window.snapshot[0][55]``
to ``u_window.discard_reason[2]`` through two nets of 32 and 26 fF, the
second of fan-out one with a slew of 418 ps, which the router took round
the crowded loop.

4 Decision
==========

Not taken in this form, since the strip would miss its one-cycle release
decision by nine times the figure of run ci_20. Run held_long_02 mends the
wait cycle and is taken.
