.. ============================================================================
.. stall_trace_01.rst : stall run failures at seeds 5 and 20 traced
.. ============================================================================

=========================================
Stall run failures at seeds 5 and 20
=========================================

The stall run's phase of many PSDUs outstanding (user 20, 80 one-codeword
PSDUs behind egress0 stalled for 1,500 cycles) fails at seeds 5 and 20 of 1
to 20. At seed 5 egress0 carries an MPDU of four zero bytes as user 20's
MPDU 9, and the later MPDUs come one place late. The failures were traced
in a copy of the testbench and RTL with print statements only, which
reproduces both messages and passes the other 18 seeds with every codeword
of user 20 decided as the bench's reference decides it.

1 Cause
=======

The RTL is at fault, not the reference. The interface description, section
3.1, lets a slide's first beats of the same user on other ports go first
only when they were taken no later than the cycle after the slide's own
first beat, and checks later ones against the moved window. The decision
stage of the window keeps which of two first beats of a user came first,
but not how many cycles apart they were taken. A slide therefore waits for
every first beat of its user that another port holds, and no later first
beat waits behind an older slide that is not yet decided.

Cycles below are the bench's. A beat taken in cycle N reaches its decision
stage in cycle N + 2 at the earliest.

* Seed 5, user 20 with e = 1588. Port 2 takes slides 1598, 1602, 1606 and
  1610 in cycles 13961 to 13964, and port 0 takes 1588 in 13963 and 1592 in
  13964. The slide of 1597 on port 1 and two cycles of stale distance after
  it hold port 2 back, so 1602 reaches its decision stage in 13967. In 13968
  it still waits for 1592 and 1595, both taken in 13964, two cycles after
  it. 1592 is stored, and 1602 then fits the window without a slide. The
  reference slides 1602 in 13963 and discards 1592 as WINDOW. The same
  happens to 1606 and 1610, and 1592, 1596, 1600 and 1601 leave as four
  extra one-codeword PSDUs. 1592 carries a four-byte MPDU, which is the
  MPDU of zero bytes seen at egress.
* Seed 20, e = 872. Ports 1 to 3 take slides 881 to 883 in 14206 and 885 to
  887 in 14207, and port 0 takes 872 in 14208 and 876 in 14209. User 20's
  lane emitter is full in 14206 to 14207 and 14210 to 14215, which lines the
  beats up in their decision stages. The slides wait for 872 and 876, which
  are stored where the reference discards them as WINDOW. Two extra MPDUs
  leave, the first difference at MPDU 22.

No slot was given out while in use or returned twice, no codeword was
released twice, and no lost entry went out as data.

2 Repair
========

The repair belongs to the same decision term as the open case
order_behind_slides (pending row repair_slide_order). Each undecided first
beat needs the count of first beats of its user on other ports taken no
later than the next cycle, carried from the ports, and a first beat of a
synchronized user must wait while another port holds an undecided first
beat of the user taken two or more cycles earlier. A trial in a scratch copy
with 16-bit take-cycle stamps carried through the ports gave the
reference's outcome for every codeword of user 20 at seeds 1 to 20, and
seeds 1 to 19 passed, but seed 20 then ended with the completion ports never
idle, which was not traced. The repair adds terms to the one-cycle release
decision, which misses by 12.9 ps after routing (run clock_tree_01), and is
not part of this revision.

3 Not checked
=============

The trial was not synthesized, and its hang at seed 20 was not traced.
