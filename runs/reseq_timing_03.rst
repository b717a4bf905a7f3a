.. ============================================================================
.. reseq_timing_03.rst : re-sequencer timing closure on measured budgets
.. ============================================================================

===============================================
Re-sequencer timing closure on measured budgets
===============================================

The routed re-sequencer of run ci_04 missed setup at SS by 33.3 ps, with
a TNS of -24.3 ns over 1,857 endpoints. The router's path breakdown put
the loss in clock skew rather than logic: every port path lost 33 to 48 ps
between its register and the register nearest the mean clock arrival, to
which the budgets count, because the two share only the root of a 300 ps
tree and the 5% derates act on the rest. The window's shift and snapshot
paths and the emitters' offer registers lost 17 to 47 ps the same way.
Figures are at SS for setup and FF for hold, WNS in ps and TNS in ns. Every
run routed with no router violation, no unrouted net and no overflow.

1 Runs
======

The runs are compared in the following table. Each was made with the
Makefile's six threads from the placement or synthesis on, so that the
kept layout equals a rebuild.

=============== ================================================= ================ ==================
Run             Change                                            Routed           Hold
=============== ================================================= ================ ==================
ci_04           as in commit 0e5c24a                              -33.3 / -24.35   +1.7
t1              station registers held at their pins while        -43.0 / -44.10   +0.8
                placing (gated inputs and outputs)
t2              near budgets for the station ports                -7.9 / -0.145    +6.1
t3              t2 and up to 40 ps of useful skew in the tree     -7.9 / -0.145    +6.1
t4              t2 and up to ten rounds of routed repair          -7.7 / -0.130    +6.1
reseq_timing_03 t4 at high layout effort                          +0.4 / 0         +6.2
=============== ================================================= ================ ==================

Run t1 was taken back: the output registers were held at their pins during
global placement, but repair and legalization moved them 40 to 60 um away
again, and the other paths lost more. In t3 the tree builder tried the
useful skew and kept none of it, since it did not pay at the repair's
price of area; the layout equals t2's.

2 Changes kept
==============

* The station ports (``release_credit``, ``free_*``, ``done_*`` in,
  ``write_*``, ``release_*``, ``discard_*``, ``free_slot_count`` out) were
  budgeted as far ports, 699 ps in and 691 ps out, for a wire of 420 um to
  a slice's station. The routed top registers them in its stations beside
  the strip instead, and measures at most 454 ps outside the strip for an
  input and 422 ps for an output, counted from the strip's reference
  register (strip clock pin 224.2 ps, reference 301.2 ps behind it). The
  near budgets of 571 and 537 ps cover those with over 110 ps to spare.
  With them every port path of the strip meets setup.
* Repair on the routed wires may take up to ten rounds. The fourth still
  gained 1 ps of WNS and 15 ps of TNS; later ones were undone.
* The strip is laid out at high effort, which adds to setup repair and
  places new logic again. The kept layout ends with 128,226 cells
  (131,551 in t4), and the flow of the level took about as long as at the
  normal effort.

The same build gives +10.3 ps placed (TNS 0), utilization 66.1% and a
longest chain of 1,478 flip-flops in the floorplan check, and the final
netlist is proved equal to the RTL. The window's duplicate fix of commit
54335ce, one more condition on a lower port's stale beat, was laid out with
the same settings: +1.0 ps routed setup, +5.0 ps hold, 127,504 cells.

3 Sign-off view
===============

The sign-off command's slack check, run alone on the layouts, read the
following. It reads the window's paths about 6 ps better than the flow's
own extraction.

=============== ============================== ===========================
Layout          Setup at SS (func)             Hold at FF (func)
=============== ============================== ===========================
t2              -1.8 ps                        not read (run stopped)
reseq_timing_03 +2.3 ps                        +5.9 ps
=============== ============================== ===========================

The whole sign-off run of the layout with the duplicate fix is recorded in
run reseq_signoff_03.
