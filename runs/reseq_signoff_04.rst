.. ============================================================================
.. reseq_signoff_04.rst : whole sign-off run of the re-sequencer
.. ============================================================================

========================================
Whole sign-off run of the re-sequencer
========================================

The whole sign-off command was run on the re-sequencer, in both modes, with
three jobs and --record, on the checkout of commit ecc9217 and its final
layout (run reseq_electrical_01, 127,505 cells), rebuilt by a clean clone
with the same GDS checksum. The pending list of that checkout no longer held
the re-sequencer's record and clocks rows. Patience was raised from 8 to 10
for the timing audit. Every check but the audit had ended after about 90
minutes. The excerpt of the report is runs/reports/reseq_signoff_04.txt.

1 Results
=========

The checks and their figures are listed in the following table. 23 checks
pass, four give no verdict because their audit was stopped, and the rest
are not applicable.

=============== ===================================================================
Check           Figure or item
=============== ===================================================================
lock, size      pass; 104,940 cells against the bound of 120,000
design, bench   pass; 15 of 15 bench items, 3.995 beats per cycle
structure,      pass
crossings
equiv, rtl      pass; 20,684 registers proved equal to the synthesized netlist
placement,      pass
grid, macros
routing, lvs    pass; no open among 129,152 nets, no short
coverage        pass; 100% of lines, 99.78% of branches
power, ir       pass; 67.67 mW; 0.621% VDD and 0.775% VSS against 0.8%
corners,        pass
parasitics
slack           pass, 36 of 36; setup +0.72 ps at SS (completion2_data[88]),
                hold +5.0 ps at FF
electrical      pass, 13 of 13; worst slew 0.2623 ns against 0.32 ns
gatesim         pass, 24 of 24
drc             pass, 3 of 3 items
mutants         pass; 26 of 30, control 18 of 20
clocks, sdc,    error: the timing audit that they read was stopped (section 2)
constrained,
exceptions
record          not applicable; ten figures written to runs/signoff.csv
=============== ===================================================================

2 Timing audit
==============

The checks clocks, sdc, constrained and exceptions read one timing audit
of the routed block per mode. The audit of a whole run searches the paths
from each of the strip's 1,634 ports alone, once before and once after the
path exceptions. Only in an early run are the bits of a bus that the SDC
treats alike searched together, which is why the same audit on the placed
DEF ends in about five minutes. The functional audit started 40 minutes
into the run and traced about 8 ports a minute while other checks ran
beside it, and 12 a minute alone (624 ports of its first pass after 52
minutes). At that rate one mode needs about 4.5 hours and both modes about
9 hours, against a time-out of 200 minutes for each at patience 10, and more
than a session lasts. The audit was therefore stopped once every other check
had ended, so the four checks report an error (openroad exited with -15)
rather than a time-out three hours later. The item stays in the pending list
as a tool item, and sdc, constrained and exceptions pass on the placed DEF
in the early run of every CI run.

3 Effect on the top
===================

The top's levels check needs a whole run of each partition that says PASS
on the GDS that the top reads. The re-sequencer's cannot, while its audit
outlasts a session, so the top's levels check stays open on this tool item.
The run's report now gives the top the strip's power (67.67 mW) for its IR
analysis.
