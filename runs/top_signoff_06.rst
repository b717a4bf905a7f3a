.. ============================================================================
.. top_signoff_06.rst : top DRC, LVS, power and IR on the layout of ci_18
.. ============================================================================

=================================================
Top DRC, LVS, power and IR on the layout of ci_18
=================================================

The top's slack and electrical checks passed on the layouts of run ci_18,
open only on the strip's minimum period (run top_signoff_05). This run adds
the top's DRC, LVS, power and IR checks on the same layout
(``--only drc,lvs,ir,power``), on the checkout of commit acbe564, in 48
minutes beside a whole run of the slice.

1 Result
========

All four checks pass. The figures are listed below.

=================== =========================================================
Check               Result
=================== =========================================================
LVS                 7 of 7 items; the partitions traced to their pins
DRC                 0 judged violations on 347 of 1,734 windows; 505,153
                    markers in 17 rules that stock blocks break too
Power (workload,    24.9 mW for the top's own cells
TT)
Static IR drop      VDD 2.022% at ``hold21930`` (509.0, 213.0 um), VSS
                    1.134%, against the top's share of 2.2%
=================== =========================================================

With the partitions' own drops of at most 0.8% (slice 0.72%, run
slice_signoff_09), the worst rail of the die stays within the
specification's 3%. The strip's own drop on this layout was not measured.

2 Not checked
=============

The top's function, timing and structure checks were not part of this run;
its slack and electrical checks are those of run top_signoff_05.
