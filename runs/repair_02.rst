.. ============================================================================
.. repair_02.rst : slide order and held first beats in the release decision
.. ============================================================================

==========================================================
Slide order and held first beats in the release decision
==========================================================

Four directed cases fail on the RTL of commit c9e223f, each against a rule
of the interface description, sections 3.1 and 3.3. The testbench gained one
case for each (``+test=repair``), written from the interface description,
and each was seen to fail on c9e223f with the bench's reference giving the
outcome that the rule states. Two of the causes are mended in the window of
the re-sequencer.

1 Cases and mends
=================

The cases, their failure on c9e223f and the state on this revision are
listed below.

=========================== ============================================= ========================================== =========
Case                        Failure on c9e223f                            Mend                                       Now
=========================== ============================================= ========================================== =========
``slides_one_cycle_apart``  two slides of one user taken a cycle apart,   the arrival order also counts, for each    passes
                            the higher port's first: the lower port's     undecided first beat, the first beats of
                            codeword counted WINDOW in all six port       other ports taken two or more cycles
                            pairs (36 errors)                             before it; one registered bit per pair
                                                                          reaches the loop
``held_order_two_users``    1,026 synchronizes user 3 while 1,025 waits   a first beat of an unsynchronized user     passes
                            in its port behind another user's             waits while another port holds an older
                            synchronization; 1,025 lost                   first beat of the user (registered term)
``held_order``              the same for one user, 30 port and delay      as above                                   passes
                            combinations (DISCARD_WINDOW 0 of 30)
``multi_beat_sync_copy``    a copy taken 3 to 5 cycles after a three-beat not mended                                 fails
                            synchronizing head: DUPLICATE, not WINDOW
``held_order_synchronized`` the same held first beat for a synchronized   not mended                                 fails
                            user: the later copy is stored and sent
=========================== ============================================= ========================================== =========

The synchronizing beat of ``multi_beat_sync_copy`` waits two cycles after
its move for a distance measured from the moved window, so its head is
stored three cycles late. Four trial forms that skip that wait for the
beat's own port, with or without a cycle's wait of later first beats behind
the head's last beat, passed the case but failed stall seeds 3 and 4, or 9,
16 and 19, and the one traced form added 14 ps to the synthesis estimate of
the loop. The wait of ``held_order_two_users`` applied to synchronized users
failed stall seed 4. Neither is in this revision.

2 Runs
======

The testbench figures of the fast build (Verilator at -O0) are listed below,
before (window of c9e223f) and after (this revision), on the same testbench.

========================================= ======================= =======================
Run                                       c9e223f                 this revision
========================================= ======================= =======================
Twelve sign-off runs                      pass                    pass (24.1 s at -O1)
Stall run, seeds 1 to 20                  5 and 20 fail           5 and 20 fail
Open cases of ``+test=repair``            nine fail               six fail
Review R5, ten draws                      draw 9 fails (3.49)     draw 9 fails (3.49)
Unit bench of the re-sequencer            4 of 4 seeds            4 of 4 seeds
========================================= ======================= =======================

The strip was laid out alone from this RTL at four threads (trial, not
delivered). Its figures against the strip of run ci_18 are listed below.

=================== ======================= =======================
Stage               ci_18                   this RTL
=================== ======================= =======================
Synthesized cells   109,616                 110,827
Placement           -19.2 ps                -31.8 ps
Clock tree          +4.5 ps                 +2.9 ps
Global route        -13.9 ps                -7.0 ps
Routed              -12.9 ps, TNS -582.8 ps -9.7 ps, TNS -229.5 ps
=================== ======================= =======================

The synthesis estimate of the loop rose from 158 to 181 ps, while the
routed miss fell by 3.2 ps, within the scatter of earlier trial layouts of
one RTL (-21.6 to -25.0 ps, run repair_01). The loop is not back at the
-0.6 ps of run reseq_route_04.
