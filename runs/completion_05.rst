.. ============================================================================
.. completion_05.rst : completion interface, fifth attempt, budgets from the top
.. ============================================================================

=====================================================
Completion interface: budgets from the top's view
=====================================================

The top missed its completion interface on the layouts of the last revision
(setup -23.4 ps at SS on the completion data inputs into the re-sequencer,
hold -3.9 ps at FF on ``completion0_valid``), and flat timing read the same
paths. Four attempts had changed budgets and the top's clock tree. This one
reads the strip's own view of the same paths beside the top's.

1 Diagnosis
===========

Run base_01 rebuilt every level from the checkout of commit 154b063 on this
machine. The GDS of every level has the checksum of the last revision (slice
5ef42605d0c7, re-sequencer 5150e73b3bd6, top 4607c9d3d5a9). Timed in a
session of its own, the strip read the input path that the top missed
worst as follows:

====================================== ================ ================
Path                                   Strip's view     Top's view
====================================== ================ ================
``completion1_data[82]``, setup at SS  +4.7 ps          -23.4 ps
``completion1_data[82]``, hold at FF   +43.0 ps         (met)
``completion0_valid``, hold at FF      +16.6 ps         -3.9 ps
====================================== ================ ================

The data input passed six RVT hold buffers (182 ps at SS) and still had
43 ps of hold to spare at FF. Two causes stand out:

* The strip's budgets (557 ps in, 0 ps hold) leave out the 5% derates of the
  clock path that the top's reference and the strip's pin do not share, so
  the top reads every input 28.1 ps worse in setup and 20.5 ps worse in hold
  than the strip.
* The hold buffers that the clock tree stage inserts on these inputs end
  with tens of picoseconds to spare after routing, and they use RVT cells,
  whose fast-corner delay costs the most slow-corner delay.

2 Changes and trials
====================

The port paths are now repaired for hold in SLVT buffers (1.67 times the
FF delay at SS for BUFx2, against 1.90 in RVT), and the strip's completion
budgets are set from the top's view. The trials, each a layout of the strip and the top, are listed below, in ps
(setup at SS, hold at FF). The first three ran on the RTL of 154b063, the
last two on the repaired RTL of this revision (run repair_01). The strip's
figures are its worst completion input paths in a session of its own,
except for the third trial, whose figures are the strip's worst paths of
any kind.

================================= =============== ============ =============== ===============
Strip budgets (in, hold, ready),  Strip inputs,   Strip ready  Top completion  Top completion
hold buffers                      setup / hold    out          setup           hold
================================= =============== ============ =============== ===============
557, 0, 557, RVT (base_01)        +4.7 / +16.6    met          -23.4           -3.9
585, -20, 557, RVT                -12.0 / 0.0     met          -28.6           +9.9
585, -10, 557, SLVT               +0.4 / +6.4     met          -34.3 (global   not reached
                                                               route, stopped)
585, -10, 557, SLVT, repaired RTL +0.1 / +36.4    +27.1        -15.9 ready,    +9.1
                                                               -11.1 inputs
610, -10, 600, SLVT, repaired RTL -6.1 / +7.2     met          +0.2            +12.5
================================= =============== ============ =============== ===============

The third trial stopped at the top's global route on one overflowing gcell
edge, which the later trials did not repeat.

The ready output misses at the top by the top's port buffer (32.6 ps at SS)
and the derates, 43 ps beyond the strip's view, so its budget went to 600 ps.
A tighter input budget left the clock tree stage fewer hold buffers to
insert, which routing would have left in excess. With 610, -10 and 600 ps
every completion path met at the top.

3 Result
========

The layouts of run ci_15 (the test command's build of commit ed1b605) carry
the budgets of the last trial. The top's timing in the router's extraction,
flat timing and the sign-off's slack check read them as listed below.

=============================== ============== ============== ======================
Check                           Setup at SS    Hold at FF     Run
=============================== ============== ============== ======================
Top, completion inputs          +0.5 ps        +12.6 ps       ci_15
Top, ``completion*_ready``      +0.5 ps        met            ci_15
Flat timing, whole block        -13.0 ps       +6.7 ps        flat_timing_03
Sign-off slack check, top       -2.1 ps        +12.2 ps       top_signoff_04
=============================== ============== ============== ======================

Every failing path of flat timing lies inside the re-sequencer's release
decision, the miss of run repair_01, and no completion path is among its ten
worst. The lines of the top's final timing report read::

    slow completion0_data[64]  u_resequencer      0.5 slack (MET)
    slow u_resequencer         completion1_ready  0.5 slack (MET)
    fast completion3_tag[12]   u_resequencer     12.6 slack (MET)

The sign-off's own slack check on the same layouts (run top_signoff_04)
reads the completion inputs 2.6 ps slower than the router's extraction:
setup -2.1 ps at SS on 92 endpoints (-78.0 ps in all), the worst of them
completion inputs, with hold +12.2 ps. That miss is listed, and the window
of the integration notes gives it. The hold buffers on the strip's data
inputs use SLVT cells now, and the strip's SLVT share is 25.2% (28%
allowed).
