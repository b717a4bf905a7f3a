.. ============================================================================
.. price_01.rst : the release decision from placement to global routes
.. ============================================================================

====================================================
The release decision from placement to global routes
====================================================

On the strip of run ci_20 the release decision meets setup after the
repair behind the clock tree (+4.4 ps) and misses by 53.5 ps on the first
global routes, and the repair on those routes ends at -16.9 ps. This run
finds where the delay comes from and tries a higher price for the repair
on the routes.

1 Diagnosis
===========

The database behind the tree's repair was global-routed again in the
router's timer, the three worst paths were taken on the routes, and the
same paths were timed again on the placement's estimate. The figures are
listed below.

====== ================ ================
Path   Global routes    Estimate
====== ================ ================
1      -53.5 ps         +44.5 ps
2      -50.8 ps         +10.2 ps
3      -48.5 ps         +58.2 ps
====== ================ ================

On path 1 (``u_window.snapshot[0][59]`` to ``u_window.snapshot[2][46]``)
the launch register's output comes 49.4 ps later on the routes (clock
arrival and clock to output together). One net of fan-out one inside a box
of 13.3 um, driven by ``remap109702``, takes 30.6 ps more, and five other
nets 6 to 9 ps more each, while the other 40 stages differ by under a
picosecond. The loop thus loses most on a few nets that the global router
takes round the crowded loop, and on its own clock arrival.

The repair on the global routes reported, on the strip of run ci_20::

    Room was not short (5985 um^2 free, 28.9 % of the cells): further steps gained less than they cost (rows marked x). At this slack 1 % of the period is worth 3.0 % of area.

2 Trial
=======

The strip's price of setup repair on the placement (20% of area for 1% of
period) was also set for the repairs on the global and detailed routes.
The figures are listed below, setup at SS on the global routes.

======================= ================== ==================
Netlist                 Default price      Price of 20
======================= ================== ==================
ci_20                   -53.5 to -16.9 ps  -53.5 to -53.3 ps,
                                           TNS -7,772
Highest effort          -81.0 to -37.6 ps  -81.0 to -41.7 ps,
(run effort_01)                            TNS -16,679
======================= ================== ==================

At the higher price the repair on the routes gained almost nothing. Both
runs were stopped before detailed routing.

3 Room for clock skew
=====================

On the routed strip of run ci_20 each of the 229 failing endpoints was
timed for the worst setup slack of the paths that its register launches
and for its hold slack. 72 of them also launch failing paths, so the loop
closes on itself. A clock delay at a single register can at best split its
two slacks evenly, which leaves ``u_window.shift[1][15]`` at -16.3 ps
(-16.1 ps in, -16.4 ps out). A skew ECO on the routed database therefore
could not close the release decision, and it was not written.

4 Decision
==========

Not taken. The repairs on the routes keep the default price.
