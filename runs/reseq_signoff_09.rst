.. ============================================================================
.. reseq_signoff_09.rst : strip DRC, power and IR on the layout of ci_18
.. ============================================================================

================================================
Strip DRC, power and IR on the layout of ci_18
================================================

The strip's DRC, power and IR checks had not ended within the last session
(run reseq_signoff_08). This run makes them alone (``--only drc,power,ir``)
on the strip of run ci_18 (GDS checksum ec68ba82384e), on the checkout of
commit acbe564, in 57 minutes beside other jobs.

1 Result
========

All three checks pass. The figures are listed below.

=================== =========================================================
Check               Result
=================== =========================================================
DRC                 0 judged violations on 62 of 306 windows; 43,685 markers
                    in 12 rules that stock blocks break too
Power (workload,    70.4 mW, 29.8 mW of it in the pointer macros (1 mW each
TT)                 under the specification's IR rule, Liberty elsewhere)
Static IR drop      VDD 0.561% at copy 3 of the pointer macros, VSS 0.708%
                    at a clock buffer of the macros, against 0.8%
=================== =========================================================

On the layout of run ci_18 the strip has now passed DRC, power, IR, size,
structure, grid, placement, LVS, macros, equivalence, crossings, parasitics
(run reseq_signoff_08) and electrical (run reseq_signoff_07), and the
function checks of CI run ci_18 passed its bench and coverage. Slack and
mutants fail and are listed, the timing audit that clocks, sdc, constrained
and exceptions read is a tool item, and rtl, corners, routing and gatesim
were not run on it.
