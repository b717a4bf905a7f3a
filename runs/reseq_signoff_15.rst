.. ============================================================================
.. reseq_signoff_15.rst : strip slack and electrical on the layout of ci_21
.. ============================================================================

=================================================
Strip slack and electrical on the layout of ci_21
=================================================

The strip of run held_long_02 (GDS checksum cdd1bb9a26f6), which the test
command rebuilt identically in run ci_21, was given the sign-off's slack
and electrical checks (``--only slack,electrical``, two jobs) beside the
test command, in 26 minutes.

1 Result
========

Electrical passes, and setup is met in every mode and corner. Hold misses
at FF on one endpoint. The report's lines::

    PASS  electrical   13 of 13 items passed, 1580 s
    OPEN  slack        34 of 36 items passed, 1581 s
        fail hold/func/FF: -0.001554 ns (at least 0), write_data[492]$_DFF_P_/QN to u_binding.context_free[0][26]$_SDFF_PP1_/SI; 1 of 43548 endpoints miss
        fail hold/shift/FF: -0.001554 ns (at least 0), write_data[492]$_DFF_P_/QN to u_binding.context_free[0][26]$_SDFF_PP1_/SI; 1 of 43548 endpoints miss
    figures: period_ns=0.851 setup_slack_ns=0.003452 hold_slack_ns=-0.001554

The figures against the strip of run ci_20 are listed below.

=================== ========================= =========================
Figure              ci_20 (reseq_signoff_11)  ci_21 (this run)
=================== ========================= =========================
Setup at SS         -14.4 ps, 85 endpoints    +3.5 ps (done_user[0] to
                    in the release decision   psdu_done_user[0])
Minimum period      met                       met
Hold at FF          +5.5 ps                   -1.6 ps on one scan link
Electrical          pass                      pass
=================== ========================= =========================

The one-cycle release decision meets setup at sign-off.

2 Diagnosis
===========

The failing endpoint is a scan link with no cell on its wire. The launch
register ``write_data[492]`` hangs on leaf buffer ``clkbuf_leaf_191`` at
168.6 ps and the capture register ``u_binding.context_free[0][26]`` on
``clkbuf_leaf_503`` at 208.0 ps, on branches that part at the second level
of the tree. The link's 43 ps of clock to output then misses the
capture's hold by 1.6 ps. The router's extraction read the link at
+2.6 ps, and the repair on the routed wires aims at zero hold
(``routed_repair_hold_margin``).

3 Not done
==========

A hold buffer on that link by ECO on the routed database would mend it. It
was not made in this revision, and the row deagg_resequencer:slack lists
the miss.
