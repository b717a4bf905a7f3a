.. ============================================================================
.. wait_cycle_01.rst : the wait cycle across two users, mended in the window
.. ============================================================================

====================================================
The wait cycle across two users, mended in the window
====================================================

A slide of user V in one port's decision stage waits for V's first beats
that other ports hold, and a first beat of user U waits while another port
holds an older first beat of U. When V's beat sits behind U's later beat,
and U's older beat behind the slide, the three waits close a cycle and the
ports keep ready low for good (cases held_wait_cycle and wait_cycle_inputs).

1 Mend tried
============

U's wait for its older beat was kept, since it keeps U's PSDUs in order,
and the slide gave way in three places: it no longer waits for the beats
that a port holds behind a decision beat that waited in the last cycle (a
register), nor for a first beat of its user that waits for an older beat,
and of two slides of one user the higher port's no longer waits for a lower
one that waits. Every edge into a waiting beat then comes from a waiting
beat, and each such edge points to a strictly older beat, so no cycle
remains.

2 Results
=========

The testbench runs and a layout of the strip on the outline of run
outline_05 gave the following.

================================ ==================== ====================
Figure                           Before               Mend
================================ ==================== ====================
held_wait_cycle                  2 of 6 rounds stop   pass
wait_cycle_inputs                7 of 7 rounds stop   pass
Twelve bench runs, stall seeds   pass, 5 and 20 fail  the same
Synthesized cells                115,524              112,148
Synthesis's layout estimate      117 ps short         167 ps short
Strip after the tree             -0.5 ps              -8.4 ps, TNS -204
Strip global route               +0.2 ps              -43.4 ps, TNS -32,183
Strip routed                     +1.0 ps              -44.4 ps, TNS -33,498
Utilization, floorplan check     64.15%               63.29% (the nearest step narrower)
================================ ==================== ====================

The worst routed path runs from ``u_window.snapshot[3][59]`` to
``u_window.snapshot[2][67]`` through 35 cells, the window's own loop.

3 Registered form
=================

The two terms that the mend adds to the slides' waits were then read from
registers set a cycle ahead from the next-state values of every register
that the same-cycle term reads, so that the registered wait equals the
present one wherever a slide reads it (an assertion in the window checks
this every cycle, and was seen to fire when its select was taken from the
last cycle's loads). Synthesis's estimate swings by tens of picoseconds
between orderings of the same conditions. The two best orderings were laid
out on the outline of run outline_05.

================================ ==================== ====================
Figure                           Ordering at 123 ps   Ordering at 119 ps
================================ ==================== ====================
Synthesized cells                113,300              114,229
Strip after the tree             -38.9 ps             +0.1 ps
Strip global route               -127.0 ps            -0.1 ps, TNS -0.1
Strip routed                     stopped              +0.7 ps, hold +6.7 ps
Utilization, floorplan check                          63.85%, the nearest step
================================ ==================== ====================

Both orderings pass held_wait_cycle, wait_cycle_inputs and the twelve bench
runs, and fail only stall seeds 5 and 20, as before the mend. On the
ordering taken, review case R5 passes 68 of 70 draws over seeds 1 to 7, with
the same two draws below 4 beats per cycle as before (seed 5 draw 6 at 3.55,
seed 7 draw 8 at 3.65).

4 Decision
==========

The same-cycle form is not taken: the release decision misses the clock by
44 ps. The registered form at 119 ps is taken, since it meets the release
decision after routing. The first ordering's run was stopped after global
routing.
