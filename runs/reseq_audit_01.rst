.. ============================================================================
.. reseq_audit_01.rst : re-sequencer timing audit, run on its own
.. ============================================================================

=========================================
Re-sequencer timing audit, run on its own
=========================================

The checks clocks, sdc, constrained and exceptions of the re-sequencer read
one timing audit of the routed block per mode, which the whole run
reseq_signoff_04 could not finish. The audit was tried again on a replaced
machine (15 cores at 2.0 GHz), on its own, to see whether it can end within
a session when no other check runs beside it.

1 Run
=====

The command was the sign-off's own, on the layout that the clean clone of
run ci_10 rebuilt from commit 7cc965c (GDS checksum 7dee9d73e201, the same
as in reseq_signoff_04), with sign-off 1.6d, patience 20 and four jobs::

    signoff run signoff/deagg_resequencer.toml \
        --only clocks,sdc,constrained,exceptions -j 4 --out AUDIT

The extraction and the six timing sessions (three corners in each mode)
took 35 minutes, beside the CI run. The audits of both modes then started
side by side, one process each. Each first searches the paths between
clocks and inside each clock, and only then traces the ports, each alone.

2 Progress
==========

The progress was read from the audit's own output, which names each port
that it has traced (the file is written in blocks, so the counts are low by
one block at most). The counts are listed in the following table.

=========== ================ ================ =======================
Time (UTC)  func, ports      shift, ports     Note
=========== ================ ================ =======================
04:14       0                0                audits start
04:54       87               74               first ports seen
05:34       308              328
06:13       561              611              stopped
=========== ================ ================ =======================

Between 04:54 and 06:13 the functional audit traced 6.0 ports a minute and
the shift audit 6.8. Each audit traces its 1,634 ports twice, once before
and once after the path exceptions, so one audit needs 8 to 9 hours after
its first 40 minutes. The two modes run side by side, so a run of these
checks alone would take about 9.5 hours, and a whole run longer. Run
reseq_signoff_04 had read 12 ports a minute with the functional audit
alone on another machine. Neither rate lets the audit end within a session,
so the run was stopped after two hours of audit, and no verdict was given.

3 Result
========

The tool item stays open in the pending list with these figures
(deagg_resequencer:clocks and the three rows that read the same audit).
The re-sequencer's patience is raised to 30, so that a run long enough to
end is not cut off by the time-out of 20 minutes times the patience. What
stands in is unchanged: the same audit on the placed DEF passes sdc,
constrained and exceptions in the early run of every CI run, and the own
check layout_metrics gives the routed tree's skew and insertion delay.
