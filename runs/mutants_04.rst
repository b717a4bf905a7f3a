.. ============================================================================
.. mutants_04.rst : tests for the survivors of run ci_10
.. ============================================================================

=====================================
Tests for the survivors of run ci_10
=====================================

The mutant checks of run ci_10 left four survivors of 30 and two or three
of 20 in control at every level. Each survivor was studied from its line in
the check's list, the RTL and the check's own mutated design, and was
either given a test or an argument for why no port can show it. The RTL is
unchanged.

1 New tests
===========

Four directed phases were added to the testbench, each written from the
specification and the interface description.

* Bad delimiter in every word (parser run). Users 0 to 7 send PSDUs in
  which every 16-byte word holds a corrupted delimiter, a good one and an
  8-byte MPDU. Their heads arrive together, so both lanes of each slice
  report delimiter events in the same cycles and the slice's event backlog
  grows. The delimiter counters must match the reference.
* Error flags under stalls (stall run). For 900 cycles every PSDU carries a
  bad delimiter, a bad FCS or a truncation, and the egress ports take about
  one word in five, so flagged and clean MPDUs wait behind each other in
  full egress queues. Every tuser error flag is compared.
* A cut PSDU keeps its lane (contexts run). After a core reset user 8 binds
  alone to lane 0 of slice 0, and its lost codeword 3 is the fourth entry of
  that lane's queue. The PSDU stays open until the next first codeword, so
  the user must keep its lane (specification section 2.5), and its next
  PSDU must leave on the same egress port while a new binding would go to
  slice 1.
* Store of an unsynchronized user behind a waiting synchronization (errors
  run). Users 41 to 43 start unsynchronized. A five-beat codeword 1 is held,
  a one-codeword PSDU at index 3 synchronizes the user and waits for the
  last beat of 1, and port 3 takes index 2 during the wait. By the interface
  description's section 3.3, 2 is discarded as WINDOW and 1 as UNSYNCED.
  The synchronizing beat is taken on ports 0, 1 and 2 in turn.

2 Survivors given a test
========================

Each mutant below was run on the check's own mutated design, rebuilt with
the new testbench. With no mutant selected every run passes.

=============== ==================================== ==========================================
Mutant          Change                               First error with the new test
=============== ==================================== ==========================================
slice ctrl 95   event merge: arrivals equal to the   parser: delimiter counters sum to 380,
                count taken as false                 expected 384
slice 10        lane queue entry 3, bit 23 stuck     contexts: user 8 moved from egress0 to
                at 1 (the entry's end-of-PSDU mark)  egress1 with its first PSDU still open
top ctrl 105    realign: flush error condition       stall: egress0 user 42 MPDU 15, tuser 2a
                stuck at 1                           where aa is expected
=============== ==================================== ==========================================

The phase of the errors run catches a hand-applied copy of re-sequencer 29
in which every older port reads the wrong snapshot (UNSYNCED count 2 where
1 is expected), but not the check's own mutant 29, for the reason given
below.

3 Survivors without a test
==========================

The survivors below cannot be seen at the ports, for the reasons given.
The reasons come from reading the RTL and the mutated design, and from
simulation where stated. No proof was run.

* Slice 9: the mutant changes the bypass into record 9 of the lane's word
  buffer, which is used only when a reservation goes into the record whose
  read returns next. The read latency is far longer than a cycle, so the
  freed slot always comes from the record as written.
* Slice 24: the aligner's bit count becomes 32 only in cycles with neither
  a flush nor a head, when its valid flag is low, and no stage reads the
  count without that flag.
* Slice 12: bit 3 of the PSDU-cut backlog is never reached. Each cut needs
  a lost entry of an open PSDU, after which the user drops data until its
  next first codeword, so a lane gives at most one cut in two cycles and
  the backlog stays near 3.
* Slice ctrl 104: bank macro 3 is also enabled in idle cycles, with its
  write enable low and address 0, so it only reloads its read register,
  which a port captures only in the cycle after a granted read of macro 3.
* Slice ctrl 109: the carry arbiter's turn mask stays 0, which gives lane 0
  fixed priority on the carry memory. A reload is at most four requests,
  so lane 1 is delayed by a few cycles and never starved, and no data
  changes. The specification fixes neither egress timing nor the order of
  users on a port, so only a cycle-exact model could flag it. The round
  robin of specification section 2.5 is therefore not tested.
* Re-sequencer 7: port 1's decision valid is taken as 1 in the bank write
  select, but the write enable still carries it. An idle port 1 then drives
  its stale fields onto the bus of its own bank, which no other port writes
  in that cycle because ports hold distinct banks.
* Re-sequencer 15: the distance test differs only for a first beat exactly
  1,039 from the expected index with a pending advance of exactly 15, and
  the pending advance at lookup is at most 12. A first phase aimed at it
  was removed, since the four-state simulator showed that its beat was
  decided with no advance.
* Re-sequencer 17: lane 1 stops sending at exactly two credits, and the next
  credit return restarts it. Order, slots and unbinding are unchanged, and
  the specification gives no per-lane rate to check against.
* Re-sequencer 29: the changed read serves only port 3 with an older move on
  port 2. Both snapshots then name the same user, loaded from the same
  state and updated by the same commit, so they cannot differ. This was
  also run: the new phase passes with the check's mutant 29.
* Re-sequencer ctrl 100: the ended count is not reset, but the outstanding
  count is, and a stale ended count is subtracted from zero and saturates
  at zero, which is the reset value.
* Re-sequencer ctrl 103: group 3's pending mask also loads during reset,
  where its condition is false from the second reset cycle on and loads
  zero. The specification gives every core flip-flop at least two reset
  cycles.
* Top ctrl 95: the extra claim makes a higher group with a release wait one
  cycle longer. The user's state, the order of room and the selected job
  are unchanged.
* Top 0, 3, 17 and 28 are argued in run mutants_03.

4 Results
=========

The mutant checks were run on the new testbench at every level with the
targets that CI runs (make deagg_slice-function and the like: lock, design,
bench and mutants). The counts are listed in the following table against
run ci_10.

============== ================ ================ ================ ==========
Level          All, ci_10       All, now         Control, now     Bar
============== ================ ================ ================ ==========
slice          26 of 30         27 of 30         18 of 20         26, 14
re-sequencer   26 of 30         26 of 30         18 of 20         26, 14
top            26 of 30         26 of 30         19 of 20         26, 14
============== ================ ================ ================ ==========

The top's check reports these survivors, each argued above or in run
mutants_03::

    note: survivor 0 (all): rtl/slice/lane_descrambler.sv:167: ...
    note: survivor 3 (all): rtl/resequencer/resequencer_window.sv:738: ...
    note: survivor 17 (all): rtl/slice/lane_realign.sv:146: ...
    note: survivor 28 (all): rtl/top/top_return_station.sv:48: ...
    note: survivor 95 (control): rtl/resequencer/resequencer_window.sv:1145: ...

The bench check passes at every level with the new testbench (15, 15 and 16
items). The sign-off reports 45 to 48 s for the twelve runs together on this
machine, against the 40 s limit of the testbench, where run ci_10 reported
46 s for the testbench before these phases. Run one after another beside two
other jobs, the twelve runs took 47.0 s before the new phases and 49.9 s
after them. The earlier machine ran the older testbench in 24.5 to 25.5 s
(run slide_wait_01), so the miss follows the replaced machine's slower cores
and stands in the pending list (bench_time). The twelve runs also pass in
the four-state simulator (make -f sim/sim.mk sim-four-state). Coverage and
the gate-level runs were not rerun.
