.. ============================================================================
.. take_order_01.rst : last beats that wait, ordered against later first beats
.. ============================================================================

=======================================================
Last beats that wait, ordered against later first beats
=======================================================

A first beat is held back only by first beats taken before it. Nothing
makes it wait for a last beat of its user that another port took in an
earlier cycle, so when that last beat waits in its decision stage, for its
lane (``clash`` in ``group_ok``) or for a distance after a synchronizing
move (``stale_wait``), both are decided in one group as if taken in one
cycle. A copy taken just after such a head then finds its position held and
is counted DUPLICATE where the interface description's section 3.1 gives
WINDOW (cases copy_after_lane_clash and multi_beat_sync_copy).

1 Change tried
==============

The ports flag the last beats in their skid and input registers, and the
window counts, for each undecided first beat, the undecided last beats of
other ports taken in an earlier cycle, exactly and without saturation. A
first beat waits while another port still holds such a last beat of its
user whose codeword is being stored, except where the other decision stage
holds a slide, which the slide rules order, and for one-beat codewords,
which the existing order rules cover. The patch against commit 03f6d18 is
kept as ``runs/take_order_01.patch``, outside the build.

2 Results
=========

The testbench and synthesis of the re-sequencer gave the following. The
change was not laid out.

================================ ==================== ====================
Figure                           03f6d18              Change
================================ ==================== ====================
Twelve bench runs                pass                 pass
multi_beat_sync_copy             fails (delay 3)      passes
copy_after_lane_clash            fails                passes
Other open cases, R5 at seed 3   as listed            the same
Stall run, seeds 1 to 20         5 and 20 fail        10, 18 and 20 fail
Synthesized cells                115,524              114,033
Synthesis's layout estimate      117 ps short         162 ps short
================================ ==================== ====================

In seed 10 the new wait is never asserted. The change shifts the traffic by
a few cycles, which exposes the listed slide-order fault (a slide waits for
first beats taken two or more cycles after it): the reference discards
indices 112, 116 and 120 as WINDOW and the RTL stores them. Seed 18 was not
traced.

3 Decision
==========

Not taken: it breaks two stall seeds that passed and costs the release
decision about 45 ps in synthesis's estimate. The slide-order repair has to
come first, and the wait would have to be registered a cycle ahead.
repair_sync_copy and repair_copy_after_lane_clash stay listed.
