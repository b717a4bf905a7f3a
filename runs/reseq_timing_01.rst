.. ============================================================================
.. reseq_timing_01.rst : re-sequencer function, decision loop and size
.. ============================================================================

=============================================
Re-sequencer function, decision loop and size
=============================================

The re-sequencer failed three testbench runs and the protocol model's
liveness, and missed placed setup by 120 ps. Two rounds of RTL changes fixed
the function and then shortened the one-cycle decision loop. Every figure
below is the re-sequencer synthesized and placed alone
(``make deagg_resequencer-place`` in a build folder of its own, four threads).

1 Function
==========

* Review run (R5). One release unit per slice and the pointer-copy checks
  made completion ready fall about 200 times in 100 cycles with one-beat
  codewords of four users. Each lane now has an emitter that holds two jobs,
  and a contiguous job of the same user joins the waiting one. A pointer
  copy counts as a conflict only when the run can reach one of its
  codewords. Ready no longer falls, and the workload figure rose from 3.778
  to 3.992 beats per cycle.
* Exhaustion run (R8). Stores near the slot limit were not decided in
  arrival order, so a later user's reservation took room from an earlier
  one. Each port now keeps, for every undecided first beat, the count of
  older first beats on the other ports, and decides in that order.
* Errors run. A first-of-PSDU codeword on a position held in a tentative
  window now synchronizes the user and is counted DUPLICATE.
* Protocol model. Tentative codewords could fill every slot after a core
  reset and keep every synchronizing codeword out. A codeword held in a
  tentative window now needs one free slot more than a synchronized one. The
  message model's liveness holds (3,829,715 states in 197 s), and the old
  counterexample is the testbench's ``+test=tentative`` run.

2 Decision loop
===============

The worst paths ran from the window state through the classification of
the four ports, the group conflict checks and back to the state. The steps
that paid are listed in the following table.

======================================================== ========= ========= ==========
Change                                                   Cells     WNS (ps)  TNS (ns)
======================================================== ========= ========= ==========
RTL of commit 66bb157                                    122,864   -190.5    -372.4
Kinds before the rules that compare ports, declarations  123,961   -81.8     -112.7
before use, run independent of the relocation
Relocation span from one subtraction, counts a cycle     117,225   -83.3     -121.4
later, one-hot snapshot load, pointer claims on the
first waiting codeword of each copy
A store waits only for other ports' relocations          118,218   -61.2     -83.6
Room looked up ahead for each count of earlier first     118,884   -54.5     -64.4
beats
Run independent of may_release, which a ready head       119,142   -39.0     -42.5
implies
Joined count from the run length                         119,023   -26.7     -19.1
Relocation check on last beats in flight only            118,653   -22.3     -14.8
======================================================== ========= ========= ==========

Two further steps measured worse and were taken back. Results move by
10 to 20 ps between netlists of the same function, so the small steps were
kept for the cells they save. The worst placed endpoints are now the window's
snapshot and shift registers (-22.3 ps) and the emitters' entry registers.
In the routed build of commit b7359ce in a clean clone (run ci_01) the block reads -82.3 ps at
SS and +0.5 ps of hold at FF.

Several rewrites rest on invariants that assertions check in the unit bench
and the four-state runs (one group per user per cycle, no store on a held
position, no relocation by a joining job). The sign-off bench's build runs
without assertions.

3 Size
======

The block has 118,653 synthesized cells against 40,000 planned. The bulk
is the window's four 64-way reads and writes of per-user state and the
lane lists' 256:1 reads. At 18,776 flip-flops the twelve scan chains hold
up to 1,565 each, over the 1,500 limit, and the strip is at 70.6% against
64%.

4 Reading by synthesis
======================

The sign-off command's mutants check reads the RTL with Yosys and simulates
what it writes back. Every run failed there while it passed on the RTL. Two
writes of a part-select at a computed offset (the copy and slot of a
position in the window) were written back as selects with a negative
offset, which Verilator reads differently, so the copy and slot of new
positions were lost. The writes now go through a decoded loop at constant
offsets, and all ten runs pass on the Yosys reading.
