.. ============================================================================
.. mutants_05.rst : testbench cases for the rules behind surviving mutants
.. ============================================================================

================================================
Testbench cases for the rules behind survivors
================================================

The re-sequencer's mutant check caught 23 of 30 and the top's 25 of 30 on
the last revision (run ci_16), against a bar of 26. Each survivor was read
for the rule its term serves, and a directed case of that rule was written
where a port shows it. Each case was first seen to pass on the RTL and to
fail on a copy of the RTL with the one fault applied by hand, then run in
the sign-off's own mutant check (run ci_18).

1 Cases
=======

The cases below are in the rules file of the testbench and run inside the
runs named in the second column.

===================== =========== ============================================ ===================
Case                  Run         Rule                                         In the sign-off
===================== =========== ============================================ ===================
tentative_keepalive   tentative   a window kept by first beats less than       caught (write_hit)
                                  2,019 cycles apart never expires (interface
                                  description, section 3.3)
lost_positions        errors      a lost entry cuts the open MPDU with the     caught
                                  error flag, at every position, lane and      (group_action)
                                  sliding port (section 4.6)
bind_sets             contexts    binds of one cycle count in the next         not caught (rank
                                  cycle's slice ranking (specification,        by binds)
                                  section 2.5)
behind_before_slide   review      a codeword 1,024 behind is WINDOW and is     not caught (lookup
                                  decided before a later slide (section 3.1)   distance)
held_order            repair,     the older first beat of an unsynchronized    fails on the RTL,
                      open only   user goes first (sections 3.1 and 3.3)       listed
===================== =========== ============================================ ===================

The hand-made copies of the binding's and the lookup's faults failed these
cases, but the sign-off's insertion survived them, so the copies did not
match the faults that it inserts. held_order fails on the RTL in all 30 of
its port and delay combinations (DISCARD_WINDOW reads 0 where 30 are
expected) and runs only with ``+open_findings`` (pending row
repair_held_order). The ten R5 draws under ``+open_findings`` now extend
the review run's watchdog by the cycles they take, since the new review
case had pushed the run past it.

2 Result
========

The sign-off's mutant check in run ci_18 gave the following.

================= ================== ==================
Level             ci_16              ci_18
================= ================== ==================
deagg_resequencer 23 of 30, 15 of 20 25 of 30, 15 of 20
deagg_top         25 of 30, 16 of 20 25 of 30, 16 of 20
deagg_slice       27 of 30, 18 of 20 27 of 30, 18 of 20
================= ================== ==================

No case was found for the top's five survivors: a copy with each fault
passes every run, and the faults are a reset value that the following
flags hide, a term that rewrites an empty order slot, an arbiter's
fairness, a live count that aligned segments never reach, and a clock
gate's enable. Two cases for the re-sequencer's control survivors (the
oldest beat and the reset of the PSDU-end count) passed on the RTL but did
not fail on their faults and were left out. The twelve runs take 22.0 s
together on this revision (make -f sim/sim.mk sim).

3 Not checked
=============

The sign-off's exact netlist faults were not reproduced one by one, so the
survivors of the binding and the lookup are not shown to be caught by any
case.
