.. ============================================================================
.. eco_01.rst : hold margin of the strip's routed repair
.. ============================================================================

=======================================
Hold margin of the strip's routed repair
=======================================

The sign-off's slack check on the strip of run ci_21 read hold 1.6 ps short
at FF, in both modes, on one scan link: ``write_data[492]`` to the SI pin of
``u_binding.context_free[0][26]``, with no cell between the two registers
(run reseq_signoff_15). The router's own extraction read the same link at
+2.6 ps, and the strip's repair on the extracted wires aimed hold at zero.

1 Vt swaps in the final stage
=============================

The final stage's Vt swaps were tried first, with every internal path below
6 ps of hold taken as a target. Three endpoints qualified. The capture
register of the scan link went back to its own Vt, because a faster one
broke the hold of the paths that it launches, and the launching register
had no slower Vt left, so the link stayed at +2.6 ps. Swaps alone cannot
mend a link without a cell on it.

2 Hold margin on the extracted wires
====================================

The strip's repair on the extracted wires was then given a hold margin of
6 ps, and the strip of run ci_21 was routed again from its global route at
four threads. The repair adds delay cells where the margin is missed and
routes them. The figures are listed below, setup at SS and hold at FF.

============================= ================= =================
Figure                        ci_21             Trial
============================= ================= =================
Router setup                  +0.5 ps           +0.9 ps
Router hold                   +2.6 ps           +6.3 ps
Cells                         140,101           140,108
Sign-off setup (func, SS)     +3.5 ps           +2.6 ps
Sign-off hold (func, FF)      -1.6 ps           +5.5 ps
Electrical                    pass              pass
============================= ================= =================

The sign-off's run on the trial (reseq_signoff_20, ``--only
slack,electrical``) reads::

    PASS  electrical   13 of 13 items passed, 700 s
    FAIL  slack        36 of 37 items passed, 701 s
            fail pending/*: nothing fails under the pending row deagg_resequencer:slack: remove the row
    figures: period_ns=0.851 setup_slack_ns=0.00262 hold_slack_ns=0.00554

so every timing item passes, and only the pending row is left to remove.

3 Decision
==========

Taken: the strip's routed repair aims hold at 6 ps. The delivered layout
carries it and is signed off with its own run.
