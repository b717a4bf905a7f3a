.. ============================================================================
.. top_signoff_02.rst : whole sign-off run of the top, IR sum across levels
.. ============================================================================

=====================================================
Whole sign-off run of the top and the IR sum
=====================================================

The whole sign-off command was run on the top, in both modes, with four jobs
and --record, on the checkout of commit 89dbca8 and the layouts that a clean
clone rebuilt with the same GDS checksums as the integration build (the
top's layout of run top_route_09). The partitions' whole runs of runs
slice_signoff_05 and reseq_signoff_04 stood beside it in the build's
sign-off folder, on the GDS that the top reads. The pending list of that
checkout no longer held the top's record row. The run took about 85 minutes,
most of it in DRC over 347 windows. The verdict was SIGNOFF OPEN, with 28
checks passed and levels open on its pending row. The excerpt of the report
is runs/reports/top_signoff_02.txt.

1 Results
=========

The checks and their figures are listed in the following table.

=============== ===================================================================
Check           Figure or item
=============== ===================================================================
slack           pass, 48 of 48; setup +0.48 ps at SS (completion3_data[72] into
                the re-sequencer's pin), hold +2.3 ps at FF (completion1_valid)
electrical      pass, 13 of 13; worst slew 0.2383 ns against 0.32 ns
clocks          pass, 16 of 16; port skew 12.3 ps against 42.6 ps
power           pass; 325.3 mW, each slice with the 58.28 mW of its own run and
                the re-sequencer with the 67.67 mW of its own
ir              pass; 1.997% VDD and 1.934% VSS against the top's 2.2%
coverage        pass; 99.93% of lines, 99.57% of branches
mutants         pass; 26 of 30, control 18 of 20
bench, gatesim  pass; 16 of 16 and 24 of 24
drc, lvs        pass; 3 of 3 and 7 of 7
size            pass; 31,351 cells against the bound of 66,000
levels          open; the slice's run says PASS, the re-sequencer's FAIL
record          not applicable; 14 figures written to runs/signoff.csv
=============== ===================================================================

The levels check needs each partition's whole run to say PASS. The
re-sequencer's says FAIL only because its timing audit, which needs about
nine hours at that size, was stopped (run reseq_signoff_04). The item stays
in the pending list on that tool item.

2 IR drop across the levels
===========================

The own check ir_split was run on the three reports. It adds the top's drop
to the worst partition's per rail, as listed in the following table.

==== ======= ======================= ======= =======
Rail Top     Worst partition         Sum     Limit
==== ======= ======================= ======= =======
VDD  1.997%  0.787% (deagg_slice)    2.784%  3%
VSS  1.934%  0.793% (deagg_slice)    2.728%  3%
==== ======= ======================= ======= =======

Each level is within its share (2.2% at the top, 0.8% in each partition),
and the sum is within the 3% of the specification on both rails. The check
passes, so its pending row is removed. Before the top's run it failed on the
missing top report.

3 Not covered
=============

Flat timing across the levels was not rerun, since no layout changed after
run flat_timing_01. The IR analysis takes the partitions' currents at their
power pins, as each level's own analysis does, so a drop that both levels
cause at one spot is added as the worst of each rather than solved together.
