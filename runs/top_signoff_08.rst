.. ============================================================================
.. top_signoff_08.rst : top DRC, LVS, power and IR on the layouts of ci_20
.. ============================================================================

==================================================
Top DRC, LVS, power and IR on the layouts of ci_20
==================================================

The top's slack and electrical checks on the layouts of run ci_20 are those
of run top_signoff_07. This run makes the top's DRC, LVS, power and IR
checks (``--only drc,lvs,power,ir``, three jobs) on the same layouts (top
GDS checksum 7ab7735426a5), on the checkout of commit e71020e, in 98
minutes beside the strip's run reseq_signoff_12.

1 Result
========

All four checks pass. The figures are listed below.

=================== =========================================================
Check               Result
=================== =========================================================
DRC                 0 judged violations on 347 of 1,734 windows; 500,338
                    markers in 17 rules that stock blocks break too
LVS                 7 of 7 items; 0 opens of 50,105 nets, 0 shorts, every
                    one of 2,076 ports labelled on its pin; the partitions
                    traced to their pins
Power (workload,    262.1 mW for the die, each slice counted with the
TT)                 59.4 mW of its own run
Static IR drop      VDD 2.055% at ``u_slice3`` (399.5, 61.2 um), VSS 1.969%
                    at ``u_slice1`` (399.5, 274.3 um), against the top's
                    share of 2.2%
=================== =========================================================

The report's lines::

    PASS  lvs          7 of 7 items passed, 782 s
    PASS  power        4 of 4 items passed, 3040 s
    PASS  ir           2 of 2 items passed, 3435 s
    PASS  drc          3 of 3 items passed, 5866 s
    SIGNOFF PARTIAL deagg_top (not signed off): 4 passed

The own check ir_split added the top's drop to the worst partition's per
rail, from this run's report, the slice's whole run (slice_signoff_09) and
the strip's run reseq_signoff_12::

    rail  top     worst partition       sum     limit
    VDD   2.055%  0.653% (deagg_slice)  2.708%  3%
    VSS   1.969%  0.724% (deagg_slice)  2.694%  3%
    PASS

so every rail of the die stays within the specification's 3%. The power and IR
figures are estimates, because the strip's pointer macros and the slices'
bank macros have only typical or per-macro figures.

2 Not checked
=============

The top's function checks, which CI runs, and its timing audit. The other
layout and equivalence checks on these layouts are run top_signoff_09.
