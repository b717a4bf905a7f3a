.. ============================================================================
.. reseq_signoff_12.rst : strip DRC, LVS, power and IR on the layout of ci_20
.. ============================================================================

===================================================
Strip DRC, LVS, power and IR on the layout of ci_20
===================================================

The strip of run ci_20 (GDS checksum 1dba0db5e714) had its slack and
electrical checks on record (run reseq_signoff_11). This run makes its DRC,
LVS, power and IR checks (``--only drc,lvs,power,ir``, three jobs) on the
checkout of commit e71020e, in 74 minutes beside other jobs.

1 Result
========

All four checks pass. The figures are listed below.

=================== =========================================================
Check               Result
=================== =========================================================
DRC                 0 judged violations on 62 of 306 windows; 43,637 markers
                    in 11 rules that stock blocks break too
LVS                 7 of 7 items; 0 opens of 139,686 nets, 0 shorts, every
                    one of 1,640 ports labelled on its pin
Power (workload,    70.8 mW, 29.8 mW of it in the pointer macros (1 mW each
TT)                 under the specification's IR rule, Liberty elsewhere)
Static IR drop      VDD 0.605% at ``clkbuf_leaf_133_core_clk`` (5.1, 252.7
                    um), VSS 0.629% at copy 1 of the pointer macros, against
                    0.8%
=================== =========================================================

The report's lines::

    PASS  lvs          7 of 7 items passed, 199 s
    PASS  power        3 of 3 items passed, 4043 s
    PASS  ir           2 of 2 items passed, 4372 s
    PASS  drc          3 of 3 items passed, 4440 s
    SIGNOFF PARTIAL deagg_resequencer (not signed off): 4 passed

The power and IR figures are estimates, because the pointer macros have
only what their Liberty and the specification's per-macro figure give.

2 Not checked
=============

The strip's timing audit (clocks, sdc, constrained and exceptions, pending
row deagg_resequencer:clocks) and its function checks, which CI runs. The
other layout and equivalence checks on this layout are run
reseq_signoff_13.
