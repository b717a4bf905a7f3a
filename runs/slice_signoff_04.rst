.. ============================================================================
.. slice_signoff_04.rst : whole sign-off run of the slice, passed
.. ============================================================================

=======================================
Whole sign-off run of the slice, passed
=======================================

The whole sign-off command was run on the slice, in both modes, with four
jobs, on the checkout of commit 294a0e8 and the slice's final layout of that
commit. The slice's layout is the one of run slice_signoff_03: the flow
rebuilt it after the outline change and gave the same netlist and DEF, and
the GDS differs only in the time stamps that the merge no longer writes. It
took 42 minutes. The verdict was SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, goals and faults not applicable. The
excerpt of its report is runs/reports/slice_signoff_04.txt.

1 Results
=========

The main figures are listed in the following table.

=============== ===================================================================
Check           Figure or item
=============== ===================================================================
slack           36 of 36, setup +15.0 ps at SS, hold +6.1 ps at FF (func and shift)
bench           15 of 15, ingress 3.992 beats per cycle
coverage        lines 895 of 895, branches 368 of 368 (three points excluded with
                their reasons)
mutants         26 of 30 (86.7%), control 17 of 20 (85%)
gatesim         24 of 24
drc, lvs        3 of 3 and 7 of 7
power           57.3 mW
ir              0.777% VDD and 0.782% VSS against 0.8%, at clkbuf_leaf_189_core_clk
record          15 of 15, figures within 2% of runs/signoff.csv
=============== ===================================================================

2 Notes
=======

The two items that failed in slice_signoff_03 pass: the IR analysis has
the feed points of the top's second VDD strap, and the record row names the
other levels only. The mutant survivors are those of slice_signoff_03,
read one by one in runs/mutants_01.rst. The DRC deck ran on 52 of the die's
260 windows, as the command chooses, and 22,751 markers in 10 rules that
stock blocks break too were not judged. The macros' power and IR drop rest
on their Liberty views and the specification's macro power, so those two
figures are estimates.
