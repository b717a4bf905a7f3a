.. ============================================================================
.. slice_signoff_07.rst : slice whole sign-off run on the layout of ci_15
.. ============================================================================

===========================================
Slice whole sign-off on the layout of ci_15
===========================================

The slice's last whole sign-off run had passed on the layout of commit
1f4dcb6 (run slice_signoff_06), before the macros' check derates changed
its constraints. This run is the whole sign-off of the slice of run ci_15,
made with three jobs and without ``--record``, on the checkout of commit
6beeb66, whose later commits changed no layout input of the slice.

1 Result
========

The run says ``SIGNOFF FAIL deagg_slice (not signed off): 25 passed;
failed: electrical, record``. Every check of function, layout and timing
passed but these two:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst rebuffer7478/A 0.3221 ns (at most 0.32)
          fail slew/shift/SS: 6 pins over; worst rebuffer7478/A 0.3221 ns (at most 0.32)
    FAIL  record       12 of 15 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_tentative_idle_cycles
          fail power_mw: 59.4, recorded as 58.168 (within 1.16)
          fail wire_length_um: 4.6609e+05, recorded as 4.757e+05 (within 9.51e+03)

The six pins are inverters of the scan enable tree behind one INVx2 that
drives twelve of them. The repairs before routing had sized the tree
without the case analysis, and the flow's routed rounds never see it,
because the timer gives a net under case analysis no slew. The record check
compares the run's figures with runs/signoff.csv, which still holds the
figures of run slice_signoff_06; a run with ``--record`` writes them anew.

The main figures are listed below with those of run slice_signoff_06.

============================ ======================= =======================
Figure                       slice_signoff_06        slice_signoff_07
============================ ======================= =======================
Setup, every mode and corner +24.1 ps                +25.3 ps
Hold                         +3.7 ps                 +6.3 ps
Static IR drop, worst rail   0.72%                   0.72% (VSS), 0.65% (VDD)
Power                        58.17 mW                59.4 mW
Wire length                  475,705 um              466,090 um
Ingress throughput           3.995                   3.995
Mutants, all and control     not on record           27 of 30, 18 of 20
============================ ======================= =======================

2 Fix
=====

The slice now takes one routed round on slew and load with the scan enable
free and the limit held at 0.29 ns, as the strip does (settings of the
slice, commit 6120be6). On the slice of run ci_18 it repaired twelve nets,
and the sign-off's slack and electrical checks pass there (run
slice_signoff_08: 13 of 13 and 36 of 36, setup +25.4 ps, hold +6.3 ps).

3 Not checked
=============

No whole run was made on the slice of run ci_18, so its DRC, LVS, IR drop
and power stand on the layout of run ci_15, whose placement and grid it
keeps with twelve buffers added and twelve cells resized, and the record
check stays to be run with ``--record``.
