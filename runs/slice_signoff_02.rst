.. ============================================================================
.. slice_signoff_02.rst : first whole sign-off run of the slice
.. ============================================================================

=====================================
First whole sign-off run of the slice
=====================================

The whole sign-off command was run once on the slice, in both modes, on the
final layout of run slice_route_04 (fill and GDS written, the partition grid
at 10.8 um) and on the working tree's RTL of about 16:20. The verdict was
FAIL, on six checks. The re-sequencer's RTL, which the testbench holds as
the rest of the design, was being changed while the run went on, so the
bench figures of this run are not those of any one commit.

1 Results
=========

The checks and their verdicts are listed in the following table.

=========== ======= ===========================================================
Check       Verdict Item that fails, or figure
=========== ======= ===========================================================
lock        PASS
size        PASS    53,356 cells against the locked 108,000
design      PASS
bench       PASS    13 of 13, ingress 3.992 beats per cycle
coverage    PASS    lines and branches above 90%
mutants     FAIL    25 of 30 caught, the bar is 26; control logic 17 of 20
gatesim     FAIL    +test=review on the synthesized and final netlists: ready
                    fell once in 100 cycles, from every start state
equiv       PASS    final netlist equal to the RTL with scan_enable low
rtl         PASS
structure   FAIL    12 scan_out nets with drivers that can fight
crossings   PASS
placement   PASS
grid        PASS
routing     PASS
parasitics  PASS
corners     PASS
electrical  PASS    scan-enable slew repaired after the tree
slack       FAIL    hold -0.1 ps at SS on request_credit[0]; setup +7 ps
clocks      PASS
sdc         PASS
constrained PASS
exceptions  PASS
macros      PASS
power       PASS    57.2 mW
ir          FAIL    1.36 % on VDD, 1.30 % on VSS (limit 0.8 %)
drc         PASS
lvs         PASS    metal and vias traced to the cells' pins
record      ERROR   no row in runs/signoff.csv: the run was not recorded
=========== ======= ===========================================================

2 Diagnosis
===========

The scan_out drivers came from the tie buffers that stitching left behind,
and the stitch now removes them (structure passes on the slice since). The
IR drop read here is that of a grid at 5.4 um on M5 and M6 before the pairs
reached the edges; the committed grid reads 0.72 % (run grid_ir_01). The
credit-port hold miss is that of run slice_route_04 read on sign-off's
extraction.

The gate-level review failure was seen only in this run, whose testbench
held a re-sequencer being edited. The same run passed on the RTL of commit
66bb157 from three random start states. It is not closed until a whole run
on one commit shows it.

The five surviving mutants change nothing that the ports show with the
re-sequencer in front of the slice: the bypass value of the word buffer, the
psdu_last bit of a lane-queue entry (read only for lost entries), bit 3 of
the event backlog (the backlog cannot pass 7), bit 5 of the carry address
(no context above 15 is bound in the benches) and the bit count of an
invalid word.

3 Not done
==========

The run was not recorded with ``--record``, so runs/signoff.csv has no row
for it. Its excerpt is in runs/reports/slice_signoff_02.txt.
