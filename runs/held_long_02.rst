.. ============================================================================
.. held_long_02.rst : held first beats of synchronized users, taken
.. ============================================================================

=============================================
Held first beats of synchronized users, taken
=============================================

The trial of run held_long_01 makes a first beat of a synchronized user
wait for an older first beat of its user still held in another port. Read
against the window, it also opens a wait cycle, and its strip routed at
-180.6 ps. This run mends the cycle and lays the strip out again.

1 Wait cycle
============

A slide S1 on port B waits for a first beat Y of its user on port C. Y
waits for an older first beat X of the user that port A holds behind a
second slide S2 in its decision stage, and S2 waits for S1 (of two slides
the lower port's goes first). No beat can then move. The directed case
slide_wait_cycle drives this in six rounds (port sets, slide offsets of -1
to +1 cycles, delays of 2 to 4 cycles) and expects every codeword stored,
ten MPDUs and ready low for at most 64 cycles. On the trial RTL of
held_long_01 every round stops::

    ready low for 65 cycles with 1 codewords still to be taken

The case also failed, with two errors a round, when its expectation was
changed to *e* = *E* + 12 and eleven MPDUs, and it passes on the RTL of
commit 8b6f745.

2 Change
========

A first beat now leaves out of its wait any port whose decision stage holds
a slide of the same user. The older beat is then checked after that slide,
against the window as it then stands (interface description, section 3.1).
A new register per port records that its decision beat is a slide of a
synchronized user that stays in its stage, so the loop reads only that
register and the registered same-user terms.

3 Testbench
===========

The testbench was run on the mended RTL with the fast build. The results
are listed below.

================================= ==========================================
Run                               Result
================================= ==========================================
Twelve runs                       12 pass (review run 49.6 s at -O0)
slide_wait_cycle                  passes in the repair run, ready low for at
                                  most 13 cycles
held_order_synchronized           passes in the repair run
Open repair cases                 order_behind_slides,
                                  slide_behind_full_emitter,
                                  counts_behind_full_emitter, one_user_burst
                                  and multi_beat_sync_copy fail as before
Review R5                         every draw at seed 3; 68 of 70 over seeds
                                  1 to 7 (seed 5 draw 6 3.55, seed 7 draw 8
                                  3.65 beats per cycle)
Stall run, seeds 1 to 20          5 and 20 fail, as before
Unit bench of the re-sequencer    passes
================================= ==========================================

4 Layout
========

The strip alone was laid out at four threads. The figures are listed below,
setup at SS.

======================= ================= ================= =================
Stage                   ci_20             held_long_01      This run
======================= ================= ================= =================
Synthesized cells       112,692           113,567           115,524
Repair on placement     -5.6 ps           -44.4 ps          -21.3 ps (place
                                                            report), TNS
                                                            -694.7
After the tree's repair +4.4 ps           -2.9 ps           +5.0 ps
Global route            -16.9 ps          -265.1 ps         -6.5 ps, TNS
                                                            -51.8
Routed                  -20.9 ps,         -180.6 ps         +0.5 ps, TNS 0
                        TNS -1,593.7
Routed hold             +5.8 ps           +3.5 ps           +2.6 ps
======================= ================= ================= =================

The three forms of the window differ by under 3,000 cells, and what decides
the routed figure is how far the global router takes the loop's nets round
the crowded loop (run price_01). One RTL has routed 11 ps apart on two
layouts (run scan_chains_01), so this figure sits at the good end of that
scatter. The strip's GDS checksum is cdd1bb9a26f6.

5 Decision
==========

Taken. The test command lays out every level from it (run ci_21).

6 Not checked
=============

A similar wait cycle across two users, found by reading the window, is not
driven by any case (pending row wait_cycle_two_users).
