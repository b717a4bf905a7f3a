.. ============================================================================
.. mutants_02.rst : the top's mutant check after the APB drive fix
.. ============================================================================

==================================================
The top's mutant check after the APB drive fix
==================================================

Since the re-sequencer's clock-gated RTL, the top's mutant check had no
verdict: with no mutant on, run stall seed 4 failed on the design as Yosys
writes it back (egress 0, user 20, MPDU 6 ending with tkeep 0x1f where 0xff
was expected), while it passed on the RTL.

1 Cause
=======

The failure was reproduced with the check's own build command. It failed
as well on a plain write-back of the design without the mutant selector, so
the mutants played no part. The selector value 150 turns no mutant on.

The testbench's APB master drove with nonblocking assignments from an
initial block, right after the rising edge of apb_clk. The simulator runs
such an assignment as a blocking one (its INITIALDLY warnings), so the drive
raced the APB slave's registers. The two builds resolved the race
differently. At 90,048 ps the RTL build's slave answered at the edge where
the bench raised psel, the read-back build's one edge later. Every later
stimulus then shifted, and the first completion was taken in core cycle 166
in one build and 154 in the other.

The read-back run's port inputs were recorded and replayed into the RTL. At
every core_clk edge all 15,698 named signals common to both models agreed,
the failing egress stream included, apart from two bits that synthesis
drops because nothing reads them and the one apb_pready cycle of the race.
Neither the gated clocks nor the initial values are involved. The
simulator of the project, with its standard scheduling, failed both builds
in the same way on the old bench.

2 Fix
=====

The master now drives with blocking assignments 0.5 ns after the rising
edge, and checks the APB reset again after that delay, so that it never
drives during a reset (commit a47cadc). With it, both builds agree at every
step, and the read-back bench passes each of the twelve runs.

3 Results
=========

The check was run with two jobs on the fixed testbench (the RTL of commit
a22d7ab). The bench check of the top and of the re-sequencer passed on the
same tree (16 of 16 and 15 of 15 items, ingress 3.995 beats per cycle).

========================= ============ ============ ===========
Mutants                   Caught       Bar          Verdict
========================= ============ ============ ===========
all                       25 of 30     26           missed
control                   18 of 20     14           met
========================= ============ ============ ===========

The survivors are a constant in the descrambler's reset branch, the
window's arrival flag of port 2 stuck at 1 in the lookahead count, the
aligner's started flag stuck at 0, bit 0 of the realigner's live count, and
the enable of a return station's clock gate stuck at 1. The last one only
keeps the gate open, which no port can see.

4 Open
======

The stall run now passes because the stimulus timeline moved, not because a
known disagreement was mended. In that run's old timeline the testbench's
reference took first beats in port order and let index 1666 slide user
20's window while port 1 still held the first beat of index 1657, which the
block, by the slide rule of the specification's section 2.4, waits for. The
block's output matched what was sent. The same family of cases is listed as
same_cycle_head. The power-on release of core_reset_n falls exactly on a
core_clk edge, and the reset pulses can draw a zero delay, so the same kind
of race remains possible there; both builds resolve it alike today.
Coverage was not rerun after the change of the APB timing.
