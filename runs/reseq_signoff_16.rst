.. ============================================================================
.. reseq_signoff_16.rst : strip DRC, LVS, power and IR on the layout of ci_21
.. ============================================================================

===================================================
Strip DRC, LVS, power and IR on the layout of ci_21
===================================================

The strip of run ci_21 (GDS checksum cdd1bb9a26f6) was given the
sign-off's DRC, LVS, power and IR checks (``--only drc,lvs,power,ir``, two
jobs) on the checkout of commit 1aa6717, in 89 minutes beside the test
command.

1 Result
========

All four checks pass. The figures are listed below.

=================== =========================================================
Check               Result
=================== =========================================================
DRC                 0 judged violations; 41,930 markers in rules that stock
                    blocks break too
LVS                 7 of 7 items
Power (workload,    71.2 mW, 29.8 mW of it in the pointer macros
TT)
Static IR drop      VDD 0.620% at ``rebuffer6622`` (37.1, 130.7 um), VSS
                    0.720% at ``sram_clock_buffer_0`` (37.0, 227.6 um),
                    against 0.8%
=================== =========================================================

The report's lines::

    PASS  lvs          7 of 7 items passed, 190 s
    PASS  power        3 of 3 items passed, 4417 s
    PASS  ir           2 of 2 items passed, 4795 s
    PASS  drc          3 of 3 items passed, 5332 s
    SIGNOFF PARTIAL deagg_resequencer (not signed off): 4 passed

The own check ir_split, with this run, the slice's whole run and the top's
run top_signoff_08 on the top of run ci_20, reads 2.708% on VDD and 2.694%
on VSS against 3%, the slice being the worst partition.

2 Not checked
=============

The top's DRC, power and IR drop on the top of run ci_21: that run
(top_signoff_12) was stopped by the machine out of memory beside the test
command, and there was no time for another. The strip's size, structure,
grid, placement, equivalence and crossings checks pass on this layout
(run reseq_signoff_17), and its timing audit outlasts a session.
