.. ============================================================================
.. slice_signoff_06.rst : slice sign-off on the outline at 62%
.. ============================================================================

=====================================
Slice sign-off on the outline at 62%
=====================================

The slice was laid out again on the outline of 190.512 x 122.85 um, the
width step nearest 62% (run outline_03), and its whole sign-off run was
made with three jobs and ``--record`` on the layout of run slice_route_06,
with the testbench of the shortened runs and the review phases.

1 Fixes on the way
==================

The first layout on the new outline missed its bank return outputs by
15.0 ps after routing. The bank's return registers sit behind their two
output clock gates, at the end of the tree, 41 ps after the register
nearest the mean arrival from which the output budgets count. The clock
tree stage now moves late port registers up the tree, by their gate where
they sit behind one, and aims them 10 ps ahead of the mean, since the routed
tree comes later than the estimate (-15.0, -2.6, -3.2 and +0.4 ps in turn).
A routed repair of two rounds keeps 2 ps of hold on a scan input (-0.3 ps
before). A first whole run then failed the electrical check: ten buffers of
the scan enable tree saw 0.3249 ns of slew against 0.32 ns in the sign-off's
extraction, where the flow's estimate had kept them under the limit with
the scan enable held by case analysis. The slice now repairs that net
without the case analysis, as the re-sequencer and the top do.

2 Result
========

The run says ``SIGNOFF PASS deagg_slice: 27 passed``. Its main figures are
listed below with those of run slice_signoff_05 on the earlier outline.

============================ ======================= =======================
Figure                       slice_signoff_05        slice_signoff_06
============================ ======================= =======================
Setup, every mode and corner +15.0 ps                +24.1 ps
Hold                         +6.1 ps                 +3.7 ps
Static IR drop, worst rail   0.793%                  0.72%
Power                        58.28 mW                58.17 mW
Wire length                  481,813 um              475,705 um
Ingress throughput           3.995                   3.995
============================ ======================= =======================

The bench check notes 43 s for the twelve runs under the load of the CI run
and two sign-off runs beside it (27.9 to 33.7 s alone, run bench_time_01);
40 s is the pace above which it warns that gate simulation and mutants slow
down. Three mutant survivors are noted as before (run mutants_04).
