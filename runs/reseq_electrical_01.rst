.. ============================================================================
.. reseq_electrical_01.rst : slew of the re-sequencer's scan enable tree
.. ============================================================================

===========================================
Slew of the re-sequencer's scan enable tree
===========================================

The whole run reseq_signoff_03 failed the electrical check on one net: nine
inputs behind the inverter ``rebuffer7`` (INVx1, driving eight inverters on
17 to 22 fF) read up to 0.3308 ns at SS in both modes, against the
library's 0.32 ns.

1 Cause
=======

The net belongs to the scan enable tree, which the functional and shift
constraints hold constant by case analysis. The timer gives a constant net
no slew, so the routed repair counted no pin over a limit, and the flow's
own check on the routed wires found the worst slew at 0.245 ns on another
net. The tree was last sized after the clock tree, on estimated wires, with
a 15% margin. The routed wire of this net took the margin and more. The
sign-off's electrical check judges every net, constant or not.

2 Fix
=====

The detailed routing stage now takes one more round of routed repair on
the nets of the ports that the level names in ``repair_case_ports``: their
case analysis is lifted, their paths are set false, the design's slew limit
is held at 0.29 ns, and the round mends slew and load alone, with no hold
repair. The constraints are set back afterwards. The round read 26 pins at
or over 0.29 ns and mended them all. Only the strip sets it, by
``routed_case_port_slew``. Every other stage gave the same layout as before,
so the top's DEF is unchanged.

3 Results
=========

The sign-off's electrical and slack checks were run alone on the new
layout (commit e21dd45, three jobs), and DRC and LVS alone afterwards.

=================================== ==================== ====================
Item                                reseq_signoff_03     this run
=================================== ==================== ====================
Slew, SS, worst                     0.3308 ns, 9 over    0.2623 ns, 0 over
Capacitance, worst                  met                  11.96 fF of 23.04 fF
Slack check (sign-off)              36 of 36             36 of 36
Setup at SS, hold at FF (sign-off)  not noted            +0.72 ps, +5.0 ps
Flow, routed setup / hold           +1.0 / +5.0 ps       +1.0 / +5.0 ps
Cells                               127,504              127,505
LVS                                 pass                 pass, 7 of 7
=================================== ==================== ====================

::

    PASS  slack        36 of 36 items passed, 1014 s
    pass slew/func/SS 0 pins over; worst g_port[0].u_port.input_data[49]$_DFF_P_/SE 0.2623 ns (at most 0.32)
    fail pending/* nothing fails under the pending row deagg_resequencer:electrical: remove the row

The row was removed. The top's slack and electrical checks on the new view
pass as before (setup +0.5 ps, hold +2.3 ps, 13 of 13 electrical items).
