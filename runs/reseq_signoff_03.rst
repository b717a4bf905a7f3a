.. ============================================================================
.. reseq_signoff_03.rst : whole sign-off run of the closed re-sequencer
.. ============================================================================

=============================================
Whole sign-off run of the closed re-sequencer
=============================================

The whole sign-off command was run on the re-sequencer, in both modes, with
two jobs and --record, on the checkout of commit 1eec765 and its final
layout (run reseq_timing_03 with the window's duplicate fix: near station
budgets, high layout effort, 127,504 cells). Later commits leave that layout
unchanged (same GDS checksum) and add a testbench phase. The run was started
at 11:42 and stopped at 14:37, in its timing audit. The excerpt of the
report is runs/reports/reseq_signoff_03.txt.

1 Results
=========

The checks and their figures are listed in the following table.

=============== ===================================================================
Check           Figure or item
=============== ===================================================================
lock, size      pass; 105,477 synthesized cells against the bound of 120,000
design, bench   pass; 15 of 15 bench items
structure,      pass
crossings
equiv, rtl      pass
placement,      pass
grid, macros
routing, lvs    pass
coverage        pass
power, ir       pass; 0.62% VDD and 0.77% VSS against 0.8%
corners         pass
slack           pass, 36 of 36 items in both modes at every corner
parasitics      pass
gatesim         pass, 24 of 24
drc             pass, 3 of 3 items
electrical      FAIL, 11 of 13: nine pins 10 ps over the 0.32 ns slew limit at SS
                in both modes (rebuffer390/A 0.3308 ns), all on one net that an
                INVx1 of the setup repair (rebuffer7) drives
mutants         FAIL: 25 of 30 caught against 26, control 17 of 20 (passes)
=============== ===================================================================

2 Diagnosis
===========

The slack check passes where run reseq_signoff_02 failed by 21.9 ps: the
station ports now carry the near budgets that the routed top measures, and
the strip is laid out at high effort (run reseq_timing_03). The IR drop
rises from 0.68% to 0.77% on VSS with the high-effort layout, within its
0.8%. The DRC passes on the register-file strap vias that broke M4.W.3 in
run top_drc_01.

The slew miss lies behind the high-effort setup repair, which left an INVx1
driving nine inverters of its own tree. The flow's repairs judge slew on
their own extraction, which read the net met. The mutant check catches 25 of
30, the same figure as the function check of run ci_05 on the later
testbench. Its survivors are port 1's decide_valid stuck at 1 in the bank
write choice, which only changes the data of an idle write bus, bit 1 of the
lookup distance in a compare that needs 1,039 positions, the lane's send
pause at two credits, which changes timing only, a snapshot address constant
that only a same-user snapshot holding the same state can reach, and bit 2
of the window's read offset, which no test isolates yet. The pending list
of the run's checkout no longer held the mutant row, so the check reads
FAIL rather than OPEN.

3 Not finished
==============

The checks clocks, constrained, exceptions and sdc read one timing audit of
the routed block at SS. After 17 minutes of set-up the audit traced the
paths of the strip's 1,634 ports at about 16 a minute, once before and once
after the exceptions, which puts its end some three and a half hours after
its start. The run was stopped before then, so those four checks and
levels, goals, faults and record gave no verdict, and --record wrote no
row. On the placed DEF the same audit ends in about five minutes, and sdc,
constrained and exceptions pass in the early run of every CI run. The
item stands in the pending list as a tool item.
