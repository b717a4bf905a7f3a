.. ============================================================================
.. top_signoff_11.rst : top slack and electrical on the layouts of ci_21
.. ============================================================================

================================================
Top slack and electrical on the layouts of ci_21
================================================

The test command's run ci_21 laid out every level from commit 1aa6717 (top
GDS checksum 9d2437497061, strip cdd1bb9a26f6, slice 855d2c61c5e4). This run
gives the top the sign-off's slack and electrical checks (``--only
slack,electrical``, two jobs) on that build, in 5 minutes.

1 Result
========

Every slack item of the top is met, the strip's minimum period included,
and electrical passes. The one failure is the pending row deagg_top:slack,
which had listed the strip's minimum period and now has nothing under it,
so the row is removed. The report's lines::

    PASS  electrical   13 of 13 items passed, 300 s
    FAIL  slack        48 of 49 items passed, 300 s
        fail pending/*: nothing fails under the pending row deagg_top:slack: remove the row
    figures: period_ns=0.851 setup_slack_ns=0.003029 hold_slack_ns=0.011018

The worst items are listed below.

=================== ========= ===================================================
Item                Slack     Path
=================== ========= ===================================================
setup/func/SS       +3.0 ps   u_slice2/bank_return_valid[1] to a return station
                              register
min_period/func/SS  +0.5 ps   u_resequencer/core_clk (the strip's own view)
hold/func/FF        +11.0 ps  completion2_valid to the strip's pin
hold/shift/FF       +11.0 ps  completion2_valid to the strip's pin
=================== ========= ===================================================

The router's extraction had read the ready output of completion port 2 at
+0.1 ps setup, and the sign-off's extraction reads every completion path
at +3.0 ps or more.
