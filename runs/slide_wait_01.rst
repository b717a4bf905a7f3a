.. ============================================================================
.. slide_wait_01.rst : length of a waiting slide, testbench case
.. ============================================================================

=====================================
Length of a waiting slide, test cases
=====================================

The interface description's section 3.1 let a slide wait for first beats of
its user taken in its own cycle or the next, but did not say how long a
slide that waits for a codeword still being received lets later first beats
go first. Both references took the cycle after that codeword's last beat,
and no run checked it. Section 3.1 and the table of section 7 now give that
rule: first beats that other ports take up to the cycle after the slide's
own first beat, or after the last beat of a codeword that it waits for, go
first, and later ones are checked against the moved window.

1 Test
======

The review run gained a phase on user 57. W is a five-beat codeword with two
idle cycles between beats, S a slide taken two cycles after W's first beat,
and P a one-beat codeword on a third port in a free position that S leaves,
taken k cycles after W's last beat, for k = -1 to 3. Each is a one-codeword
PSDU with one MPDU, so the egress words show whether P was stored. Three
layouts of W, P and S and four port arrangements are used, so P's port is
lower than S's in some cases and higher in others. Twelve more cases sweep a
slide that does not wait, with P taken 0 to 3 cycles after S. Each case
checks the offset reached, the reference's outcome against the rule, every
egress word, and the WINDOW, DUPLICATE and free-slot registers.

The Python model gained a self-test with the same fifteen waiting cases.

2 Results
=========

The design agrees with the rule at every offset. The outcomes are listed in
the following table, for each of the 27 cases.

================= ================================ ================================
Offset k          P, by the rule and the design    Egress and counters
================= ================================ ================================
-1, 0, 1          stored, released as data         one more MPDU, no discard
2, 3              behind the window                lost entry, one WINDOW discard
================= ================================ ================================

Each change below was made to a copy of the testbench or the model outside
the repository, and the result is listed.

============================================ ==========================================
Copy                                         Result
============================================ ==========================================
none                                         review run passes in Verilator (4.5 s)
                                             and in the four-state simulator (2.9 s)
waiting slide due two cycles after the beat  fails at offset 2 in the review run
waiting slide due in the cycle of the beat   fails at offset 1, 54 MPDUs against 57
slide that does not wait, due a cycle late   fails at offset 2 of the new sweep
slide that does not wait, due a cycle early  fails at offset 1 of the new sweep
model, waiting slide due two cycles after    model self-test fails at offset 2, three
                                             of fifteen cases
============================================ ==========================================

The sign-off bench check passes at every level on the new testbench (15, 16
and 15 items), with 24.5 to 25.5 s of simulation for the twelve runs
against the 40 s limit. The review run grows by about 6,900 cycles.

3 Not covered
=============

The cases leave out a waited-for codeword whose last beat is taken in the
slide's own cycle or the next, a multi-beat P, which would make the slide
wait again, and other seeds and users. The mutant checks on the new
testbench were run later, in run ci_08 (26 of 30 at every level).
