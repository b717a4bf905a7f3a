.. ============================================================================
.. slice_signoff_05.rst : whole sign-off run of the slice on the current checkout
.. ============================================================================

=========================================================
Whole sign-off run of the slice on the current checkout
=========================================================

The whole sign-off command was run on the slice, in both modes, with three
jobs and --record, on the checkout of commit 9e41d29 (the testbench with the
slide-wait phase) and the slice's final layout, rebuilt by a clean clone with
the same GDS checksum as in run slice_signoff_04. Its report stands under
the build's sign-off folder, where the top's levels and IR checks read it.
It took 58 minutes, with a function check of another checkout beside it.
The verdict was SIGNOFF PASS, with 27 checks passed and frozen, antenna,
rebuilt, levels, goals, faults and record not applicable. The excerpt of its
report is runs/reports/slice_signoff_05.txt.

1 Results
=========

The main figures are listed in the following table, against run
slice_signoff_04.

=============== ================================ ================================
Check           slice_signoff_04                 slice_signoff_05
=============== ================================ ================================
slack           +15.0 ps setup, +6.1 ps hold     +15.0 ps setup, +6.1 ps hold
bench           15 of 15, 3.992 beats per cycle  15 of 15, 3.995 beats per cycle
coverage        lines and branches 100%          lines and branches 100%
mutants         26 of 30, control 17 of 20       26 of 30, control 17 of 20
power           57.3 mW                          58.28 mW
ir              0.777% VDD, 0.782% VSS           0.787% VDD, 0.793% VSS
clocks          pass                             pass, port skew 14.5 ps of 42.6 ps
=============== ================================ ================================

2 Notes
=======

The throughput and power figures follow the testbench, whose workload run
changed after run slice_signoff_04, and the IR drop follows the power. The
new figures are written to runs/signoff.csv. The drop stays within the
slice's share of 0.8% by 0.007 percentage points, at the same leaf clock
buffer.
