.. ============================================================================
.. effort_01.rst : the strip synthesized at the highest effort
.. ============================================================================

===========================================
The strip synthesized at the highest effort
===========================================

Synthesis reports that the strip's clock is out of reach at the default
effort, and then builds for what is in reach, so the release decision
leaves synthesis far from its period and the layout's repair closes most of
the gap. This trial synthesizes the strip at the highest effort and lays it
out, on the RTL and scripts of commit 8b6f745, at four threads.

1 Synthesis
===========

The synthesis figures are listed below. Slacks are by ideal clocks and
fan-out wires, before any repair, and the estimate of the layout is the
synthesis report's own. The netlist is the same at three and four threads.

======================= ================== ==================
Figure                  Default effort     Highest effort
======================= ================== ==================
Cells                   112,692            109,097
Area                    17,499.4 um2       17,340.6 um2
Worst slack             -413.2 ps          -304.0 ps
Estimate of the layout  155 ps short       1 ps short
Run time                31 s               241 s
======================= ================== ==================

The latest path of the estimate moved from the window's snapshot registers
to an output of the strip.

2 Layout
========

The strip alone was laid out from the new netlist. The figures are listed
below, setup at SS, against the strip of run ci_20.

======================= ======================= =======================
Stage                   ci_20                   Highest effort
======================= ======================= =======================
Repair on placement     -5.6 ps, TNS -24.9      -6.1 ps, TNS -16.3
After the tree's repair +4.4 ps, TNS 0          -7.1 ps, TNS -49.3
Global route, before    -53.5 ps                -81.0 ps
its repair
Global route            -16.9 ps, TNS -1,708    -37.6 ps, TNS -21,169
Routed                  -20.9 ps, TNS -1,593.7  -30.2 ps, TNS -9,405.1
Routed hold             +5.8 ps                 +4.8 ps
Cells                   138,069                 136,978
======================= ======================= =======================

On the global routes the worst paths moved to the binding's rank registers
(``u_binding.unbound_last`` to ``u_binding.rank[2][0]``), and 1,538
endpoints missed. The netlist that synthesis rates better loses more from
the placement's wire estimate to the global routes (run price_01).

3 Decision
==========

Not taken. The strip keeps the default effort.
