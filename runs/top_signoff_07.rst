.. ============================================================================
.. top_signoff_07.rst : top slack and electrical on the layouts of ci_20
.. ============================================================================

================================================
Top slack and electrical on the layouts of ci_20
================================================

The sign-off's slack and electrical checks of the top on the layouts of
run ci_20 (``--only slack,electrical``), with the partitions' Liberty views
of the same run, took two minutes.

1 Result
========

Electrical passes (13 of 13 items). Slack passes 47 of 48 items and fails
only the strip's minimum period, which is the re-sequencer's own release
decision (listed)::

    fail min_period/func/SS: -0.020912 ns (at least 0), u_resequencer/core_clk

Every other path is met, as listed below against run top_signoff_05 on the
layouts of ci_18.

============================ ======================= =======================
Figure                       top_signoff_05 (ci_18)  top_signoff_07 (ci_20)
============================ ======================= =======================
Strip minimum period         -13.0 ps                -20.9 ps
Setup over the rest, SS      +12.2 ps                +0.8 ps (a completion
                                                     input)
Hold, FF                     +5.8 ps                 +11.0 ps
Completion inputs, setup     at least +19.7 ps       +0.8 ps
============================ ======================= =======================

The completion inputs moved by 19 ps of setup and gained hold between two
layouts of the top whose only input change was the strip's view and one
scan pin pair, which is the narrowness of the completion window that the
integration notes describe.
