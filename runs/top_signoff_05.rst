.. ============================================================================
.. top_signoff_05.rst : slack and electrical checks on the layouts of ci_18
.. ============================================================================

===================================================
Slack and electrical checks on the layouts of ci_18
===================================================

Run ci_18 is the test command's build of commit 6120be6 on a clean clone
with an empty HOME (113 minutes, exit 0). Its slice takes a routed round on
the scan enable tree (run slice_signoff_07), its strip is the one of run
ci_15 (GDS ec68ba82384e), and its top was laid out again on the new slice
views. The sign-off command's slack and electrical checks ran on its slice
and top with three jobs, and the own check of flat timing on every level.

1 Results
=========

The slice passes both checks:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.851 setup_slack_ns=0.025434 hold_slack_ns=0.006304

The top meets every path and fails only the strip's minimum period, which
is the release decision inside the strip:

::

    PASS  electrical   13 of 13 items passed
    OPEN  slack        47 of 48 items passed
          fail min_period/func/SS: -0.01295 ns (at least 0), u_resequencer/core_clk
    figures: period_ns=0.851 setup_slack_ns=0.012177 hold_slack_ns=0.005791

The completion paths of the top read as follows, in ps.

============================== ================== ================== ==================
Completion paths               ci_15, sign-off    ci_18, sign-off    ci_18, router
============================== ================== ================== ==================
Inputs, setup at SS            -2.1               at least +19.7     met
Inputs, hold at FF             +12.2 (any path)   +5.8               +6.9
``completion*_ready``, setup   met                at least +12.2     +7.2
============================== ================== ================== ==================

The worst core-clock paths of the sign-off's report are five, the worst of
them ``egress1_tready`` at +12.2 ps and a completion input at +19.7 ps, so
every other completion path has at least that. Flat timing (run
flat_timing_04) reads -12.9 ps of setup at SS (TNS -583.6 ps), every
failing path inside the re-sequencer's release decision, and +6.7 ps of
hold at FF.

The strip and its budgets are those of run ci_15, so the change at the top
comes from the new layout of the top alone. Between layouts of the same
design the completion window has moved by several picoseconds (run
clock_tree_01), and this layout's margin of 5.8 ps of hold is the figure of
this layout only.

2 Not checked
=============

The strip's own slack and electrical checks were not rerun, since its
layout is unchanged (run reseq_signoff_07). The top's DRC, LVS, IR drop and
power were not rerun on this layout.
