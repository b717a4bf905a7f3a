.. ============================================================================
.. mutants_03.rst : tests for the surviving mutants, slide wait
.. ============================================================================

==================================================
Tests for the surviving mutants and the slide wait
==================================================

After run ci_05 the re-sequencer and the top each caught 25 of 30 mutants,
one short of the bar. Two survivors could be seen at the ports and had no
test: bit 2 of the window's read offset (re-sequencer 13) and the aligner's
started flag (top 8). The testbench gained a phase for each. Its reference
model, and the Python model, also gained the slide wait of the interface
description's section 3.1, which they lacked.

1 New tests
===========

* Shared pointer copy (review run). Two users bind in different slices and
  each holds the codeword after its head at the same window position, taken
  by one port. The heads then arrive together, so both releases need that
  port's pointer copy at the same byte. The 64 cases cover every copy and
  head position, with the lower head on port 0 and on port 1 or 2. A release
  that reads the other user's pointer word emits and frees the other user's
  slot, which the egress words show.
* First codewords that end open PSDUs (contexts run). Sixteen users bind
  two to a lane by the binding rules, and each first PSDU has no psdu_last
  and is ended by the first codeword of the next. The codewords of all users
  go out in turn, so on every lane such a first codeword replaces a user
  that is inside a PSDU. MPDUs of 4 to 8 bytes and egress ports that take a
  word in about one cycle of seven stall the lanes often, also in the cycle
  after such a codeword.
* Stale beat behind two slides (review run). The phase gained five cases in
  which E is taken in the same cycle as E+8 and E+9 or in the next one. The
  slides then let E go first, so E is stored and leaves as data, and no
  WINDOW discard is counted.

2 Proof on the mutated RTL
==========================

Each survivor was applied by hand to a copy of the RTL outside the
repository, in the instance that the check names, and the twelve runs were
made with the simulator of the bench check. The results are listed in the
following table. The copy with no mutant on passed all twelve runs, as did
the RTL itself.

================== =================================== ============================
Mutant             Change in the copy                  Runs
================== =================================== ============================
re-sequencer 13    bit 2 of j - start inverted for     review fails (egress0 user
                   j = 3, k = 6, group 0, copy 2       59 MPDU 29); 11 pass
top 8              started cleared in every cycle      contexts fails (egress3
                   without a head, slice 3, lane 1     user 7 MPDU 37); 11 pass
top 3              arrived[2] taken as 1 in the        12 pass
                   arrival-order write
top 17             live_count[0] taken as 0 for byte   12 pass
                   28, slice 1, lane 0
top 0              out_valid reset to 1, slice 3,      12 pass
                   lane 1
================== =================================== ============================

Top 8 was also run on the check's own mutated design, built with the new
testbench: the contexts run fails with the same first error, and passes
with no mutant on. The check's mutant keeps started at 0 wherever the
register holds its value, so started is lost when the lane stalls in the
cycle after a first codeword has ended an open PSDU, and the head is then
exchanged twice. A first version of the phase, with three users per lane
and no stall, caught a stronger change (started written as 0 by every
head) but not the check's.

A first version of the shared-copy phase kept the two heads at different
positions. Both releases then read copy 2 in one cycle under mutant 13, but
the byte that the lower release took held a stale slot of the other user
that the bank had since given to the lower user's codeword, so nothing
differed. With both heads at one position the byte holds the other user's
live slot.

3 Results
=========

The mutant checks were run with one job on the new testbench. The counts
are listed in the following table against run ci_05. With no mutant on,
every run passed on the design as Yosys writes it back.

============== ================ ================ ================ ==========
Level          All, ci_05       All, now         Control, now     Bar
============== ================ ================ ================ ==========
re-sequencer   25 of 30         26 of 30         18 of 20         26, 14
top            25 of 30         26 of 30         18 of 20         26, 14
============== ================ ================ ================ ==========

Re-sequencer 13 is caught by the review run, and so is its control 92
(the order wait between ports), which survived in run ci_05. Top 8 is
caught by the contexts run. A first re-sequencer check, on the testbench
before the contexts phase took its final form, gave the same counts and
failed only because its pending row was still listed. That row and the
top's are removed, and both checks pass on the final testbench. The bench
checks of all three levels pass there too (15, 16 and 15 items).

4 Survivors
===========

The survivors below cannot be seen at the ports, for the reasons given.

* Top 3: the stuck flag writes the other ports' counts into entry
  ahead_count - decided_last of port 2's arrival order in every cycle. That
  entry is one past the last valid one, and it becomes valid only in a
  cycle where a first beat arrives, when the correct design writes the same
  value there. Only entry 0 is read, and only while the count is not zero
  and no decision of port 2 was made in the last cycle, when that entry
  is valid.
* Top 17: the compare differs only at a live count of 29. A segment is
  taken only with a count that is a multiple of 4, because MPDUs start on
  4-byte subframe boundaries, words hold 16 bytes from the start of the
  A-MPDU, and only an MPDU's last segment ends elsewhere. A count that is
  not a multiple of 4 exists only while a flush waits, and then no segment
  is taken and no exchange is made.
* Top 0: the stray word after a core reset has zero bits, no end, no lost
  mark and no exchange, because the aligner and the descrambler output
  registers are loaded with such a word in every cycle of the reset. The
  walker takes it as an empty segment, which gives no delimiter candidate,
  no word and no event.
* Top 28: the return station's clock gate stays open, which no port sees.
* Top control 95 and 105, and re-sequencer 7, 15, 17 and 29 with control
  100 and 103, are the survivors of run ci_05 and were not studied again.

No proof was run for these. The argument for top 0 holds only for a core
reset of at least three cycles at the lane, which the specification's
minimum length gives.

5 Slide wait in the references
==============================

A slide of a synchronized user now waits in both references. The first
beats of its user taken in its own cycle, on any port, and in the next
cycle go first, against the window without the slide. The slide is then
checked against the window as it stands, the lower port first among the
slides of its user. A slide that would pass a codeword still arriving is
checked a cycle after that codeword's last beat. The case files are
unchanged by the Python model's change, and its self-tests pass, the new
one included. That test fails on the old model, and with the bench's old
reference the five new cases of the stale-beat phase fail.

6 Open
======

The interface description gives the slide wait for first beats "such as
one taken in the same cycle or in the next". It does not say how long a
slide that waited for a codeword still arriving lets later first beats go
first. The references take the same two cycles from that codeword's last
beat, and no run checks that case. The twelve runs also pass in the
four-state simulator, and there the hand-applied re-sequencer 13 and top
8 fail as well.
Coverage and the gate-level runs were not rerun.
