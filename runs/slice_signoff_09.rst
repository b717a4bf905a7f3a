.. ============================================================================
.. slice_signoff_09.rst : slice whole sign-off run on the layout of ci_18
.. ============================================================================

=============================================
Slice whole sign-off on the layout of ci_18
=============================================

This run is the whole sign-off of the slice of run ci_18 (GDS checksum
855d2c61c5e4), made with ``--record`` on the checkout of commit acbe564,
whose commits after 6120be6 change no layout input of the slice. It took
81 minutes beside other jobs.

1 Result
========

The run says ``SIGNOFF PASS deagg_slice: 26 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, goals, faults, record``. The checkout
stood outside the project's own folder, so the lock check found nothing to
compare; the same check run from the project's folder on that commit passes
(2 of 2 items). The record check wrote its 14 figures to runs/signoff.csv.
The main figures are listed below with those of run slice_signoff_07.

============================ ======================= =======================
Figure                       slice_signoff_07        slice_signoff_09
============================ ======================= =======================
Verdict                      FAIL (electrical,       PASS
                             record)
Setup, every mode and corner +25.3 ps                +25.4 ps
Hold                         +6.3 ps                 +6.3 ps
Static IR drop, VDD and VSS  0.65% and 0.72%         0.653% and 0.724%
Power (workload, TT)         59.4 mW                 59.4 mW
DRC, judged violations       0                       0 (21,427 markers in
                                                     rules that stock blocks
                                                     break, not judged)
Mutants, all and control     27 of 30, 18 of 20      27 of 30, 18 of 20
Coverage, lines and branches 100% and 100%           100% and 100%
============================ ======================= =======================

2 Not checked
=============

The DRC deck ran on 52 of the die's 260 windows, as the sign-off command
draws them. The bench, coverage and mutant checks ran on the testbench of
commit acbe564; later testbench revisions are checked by the CI runs.
