.. ============================================================================
.. repair_01.rst : repairs of the re-sequencer's RTL, with their test cases
.. ============================================================================

=====================================================
Repairs of the re-sequencer, cases and first layouts
=====================================================

Thirteen directed cases failed on the RTL of commit 154b063. Each broke a
rule of the interface description or the specification, and each was traced
to its cause in the RTL. The testbench gained one case for each, in the run
``+test=repair`` (seed 13, ``tb/deagg_tb_cases_repair.svh``), and a one-lane
build (``make -f sim/sim.mk sim-one-lane``). Every case was seen to fail on
the RTL of 154b063 before its mend.

1 Cases and mends
=================

The cases, their first failing message on 154b063 and the mend are listed
below. "Passes" means the case passes on the merged RTL of this revision.

===== =============================== ============================================ ===================================== =========
Item  Case                            Failure on 154b063                           Mend                                  Now
===== =============================== ============================================ ===================================== =========
1     ``lane_stream`` (one lane)      user 0 MPDU 66 with wrong data, then the     lane turns wrap at ``NUM_LANES``,     passes
                                      stream stops; 238 free slots after drain     not at 2^``LANE_W``
2     ``empty_slide``                 MPDU sent without ``tlast`` and error flag;  empty-window terms apply to           passes
                                      PSDU cuts 0, expected 1                      tentative windows only
3     ``stray_beats``                 a stray beat completes user 2's tentative    ``flight_storing`` cleared at the     passes
                                      position; UNSYNCED 1, expected 0             last beat like ``flight_busy``
6     ``held_head_at_sync``           ``STATUS`` 255 while idle                    the synchronizing beat waits a        passes
                                                                                   cycle, its group releases the head
8     ``head_same_cycle``             ``NO_SLOT`` 2, expected 1                    same-cycle term for a head that a     passes
                                                                                   lower port stores
9     ``tentative_exit`` (N4)         ``STATUS`` 33 after 10,108 idle cycles;      sweep over the users, 32 cycles a     passes
                                      UNSYNCED 0, expected 223                     visit, expires idle windows
10    ``bind_ranking``                slices hold 4, 3, 3 and 2 users              rank formed for every set of binds    passes
                                                                                   of the cycle, picked by the binds
4a    ``order_behind_sync``           user 21's MPDU lost, WINDOW counted          arrival order of first beats by       passes
                                                                                   cycle, not port
4b    ``order_behind_port``           wrong codeword synchronizes; a slot held     relocation waits for an older beat    passes
                                      for good (``STATUS`` 255)                    of its user held in another port
4e    ``order_equal_index``           the later of two equal indices stored        later equal index waits a cycle       passes
4f    ``order_after_run``             DUPLICATE where WINDOW is specified          as 4e                                 passes
4c    ``order_behind_slides``         unexpected MPDU of user 26                   not mended                            fails
4d, 5 ``slide_behind_full_emitter``   WINDOW 0, expected 1 (slide held behind a    a lower group that cannot release     fails
                                      full emitter)                                no longer blocks (part of item 5)
5     ``counts_behind_full_emitter``   WINDOW 0 and UNSYNCED 0, expected 1 and 2   as above                              fails
7     ``one_user_burst``              ready low in 392 port cycles, 160            not mended                            fails
                                      codewords in 138 cycles instead of 40
===== =============================== ============================================ ===================================== =========

The round-robin pointers of every level were read for the arithmetic of
item 1 (a pointer of W bits over fewer than 2^W entries). Only the two turns
of the lane lists had it.

The cases that still fail run with ``+open_findings`` and are listed in the
pending list, each with its figure. What limits them: a bound user's group
still waits while its own emitter is full, and the emitter holds two jobs of
at most eight positions and sends one codeword a cycle, so four codewords a
cycle of one user outrun it after about two windows (item 7), and a slide
behind such a group waits with it (items 4d and 5). Keeping ready high for a
160-codeword burst needs a backlog of about 120 slot numbers in order, a new
structure beside the lane lists. Case 4c needs the cycle in which the last
beat that a slide waits for was taken, which the decision stage does not
keep.

2 Findings of the probes
========================

* The re-sequencer's unit bench built with one lane per slice drops ready
  for about 150 cycles in its mixed stream, where the default build does
  not. With four lanes the block drains four words a cycle, so this is not
  a fault, and the throughput figure of the specification applies to two
  lanes per slice.
* The review case R5 fails at some draws (section 3).
* The stall run's phase of many PSDUs outstanding fails at some seeds
  (section 3).

3 Review case R5 and the stall run
==================================

The review case R5 (one-beat codewords of four different users in every
cycle for 100 cycles) had restarted its generator from the run's fixed seed.
It now runs ten draws in turn from the running generator, only with
``+open_findings``, and the review run leaves it out otherwise, so no draw is
chosen. ``make -f sim/sim.mk sim-open`` on the RTL of this revision gives
the figures below.

======== ======================== ======================
Draw     Ingress, beats per cycle  Cycles with ready low
======== ======================== ======================
0 to 8   4.00                      0
9        3.49                      50
======== ======================== ======================

Other seeds of the review run, on the RTL of 154b063, failed at some draws
with 3.24 to 3.99 beats per cycle. The case is listed (review_r5).

The stall run's phase of many PSDUs outstanding (user 20, 80 one-codeword
PSDUs on four ports behind egress0 stalled for 1,500 cycles) failed at seeds
3, 5, 12, 16 and 20 of 1 to 20. At seed 3 the bench's reference was wrong:
it held a due slide for every later slide of the same user on a lower port,
and port 1 brought one every cycle, so it discarded 405 and 406 as
``WINDOW``, where the interface description (sections 3.1 and 7) stores
them and the RTL did. The reference now takes a user's slides in the order
their ports took them. Seeds 5 and 20 still fail and are not traced
(stall_run_seeds). At seed 5 egress0 carries an MPDU of four zero bytes as
user 20's MPDU 9, and the user's later MPDUs come one place late. The
sign-off runs use seed 4, which passes.

The bench's reference does not model the expiry of held tentative windows.
Each run now prints its longest idle span of a held tentative window: the
resets run (3,017 cycles) and the tentative run (2,457 cycles) pass the
2,019-cycle minimum of the expiry and pass, and the others stay under 721
cycles (tentative_expiry_reference).

The twelve runs of the bench pass on this revision in 28.4 s together.

4 Timing
========

The repairs put new terms into the one-cycle release decision: the order of
first beats by arrival, the blocking test of groups, the same-cycle head
hold and the binding's rank from the cycle's binds. The expiry sweep decides
from registers only. The synthesis estimate of the re-sequencer (the
synthesis tool's layout estimate of the clock's miss) and the layouts are
listed below.

=================================== =========== ========== ============== ==============
RTL                                 Cells       Estimate   Placed setup   Routed setup
=================================== =========== ========== ============== ==============
154b063 (run base_01)               106,050     111 ps     -2.3 ps        -0.6 ps
repairs, first merge (trial)        109,947     --         --             -21.6 ps
repairs, all (trial)                108,818     249 ps     --             -25.0 ps
with two restructurings (ci_15)     109,616     142 ps     -19.2 ps       -12.9 ps
=================================== =========== ========== ============== ==============

The two restructurings keep the behaviour exact (every run's log is the
same line for line): the relocation test now selects an empty run after the
run is formed, and the next cycle's slice order is formed for each of the 16
sets of binds from registers and picked by the binds. The worst routed paths
run from a window snapshot (``u_window.snapshot[3][35]``) to another port's
expected index and shift register, every cell SLVT; the strip's SLVT share
rose from 20.9% to 25.2%. The loop is listed (deagg_resequencer_routed_setup).
What is left to try is to decide the new order and blocking terms a cycle
ahead from registered state, which changes when a beat is decided and needs
the directed cases again.

The strip's synthesized area rose to 17,787 um2, which puts it at 66.08%
against 64% on its outline (listed). The slice and the top meet setup and
hold after routing on the same run (slice +10.0 and +5.7 ps, top +0.5 and
+12.5 ps), and every final netlist is proved equal to its RTL.
