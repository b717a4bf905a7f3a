.. ============================================================================
.. backlog_01.rst : a release backlog in the lane lists, not taken
.. ============================================================================

=========================================
Release backlog in the lane lists
=========================================

Back-to-back completions of one bound user hold the ports (pending row
repair_emitter_backlog). Each lane's emitter walks one window position a
cycle into the lane lists, whose node table links one entry a cycle in all,
so a one-beat stream of one user at four codewords a cycle outruns it after
about two windows, and the window's group waits for its emitter. The lane
parses one word a cycle, so such a stream leaves about 120 slot numbers
waiting in index order, and the node table (one node per slot) is the only
structure of that size. This run records a design that widens both stages
and why it was not taken.

1 Design tried
==============

* The emitter gives out a group of up to four consecutive window positions
  of its head job per cycle. A group stops at a slot still being read from
  a pointer copy, at a lost or empty position and at the end of the job.
  Lost entries and the freed slots of a dropped job still leave one a
  cycle, so the slot returns keep their width. What the window sees of the
  emitter (ready, busy and the join terms) keeps its meaning, and the
  window is unchanged.
* The lane lists hold groups in their buffer and send stage. A lane whose
  list is empty sends its codewords straight to the lane, one a cycle. A
  full group with another group behind it is linked as a chain from the
  list's tail. The node table has four link ports, one per bank, each
  writing only the nodes of its bank, so each node's link register keeps a
  single source. One lane links a cycle, and its chain stops before a
  second write to one bank.

2 Results
=========

The testbench runs and synthesis of the re-sequencer gave the following.

=================================== ========================= ===========================
Run                                 This revision             Design tried
=================================== ========================= ===========================
Twelve bench runs                   pass                      pass
one_user_burst                      ready low in 392 port     ready never low, 40 cycles
                                    cycles, 138 cycles
R5, ten draws (+open_findings)      draw 9 fails (3.49        every draw fails (2.55 to
                                    beats per cycle)          3.65), wrong data at draws
                                                              8 and 9
Stall run, seeds 1 to 20            5 and 20 fail             1, 5, 6, 10 to 14, 19 and 20
                                                              fail
One lane per slice, unit bench      pass                      pass
Synthesized cells                   109,616                   121,593 (+11,977)
=================================== ========================= ===========================

The burst case passes, but the review case R5 gets slower and sends wrong
data, and the stall run fails at eight more seeds with the same kind of
error as before (a short or zeroed MPDU of user 20 on egress0). The likely
cause of the slowdown, not proven, is that lists now form on several lanes
at once and drain by one pop a cycle in all, with a lane picked again only
every other cycle. About 8,000 of the added cells come from the lane
lists' descriptor reads (the beat count and PSDU end of each lane's next
codeword), which synthesis built far larger than before. The unit bench of
the re-sequencer showed neither regression.

3 Decision
==========

The design is not taken: it breaks runs that passed and exceeds the room
left in the strip, whose sign-off fits about 110,000 synthesized cells. A
backlog needs, beside the chained links, a pop of more than one lane a
cycle from the node table and descriptor reads that do not grow with the
group width. repair_emitter_backlog and review_r5 stay listed.

4 Not checked
=============

The cause of the wrong data at R5 draws 8 and 9 was not traced, and the
design was not laid out.
