.. ============================================================================
.. flat_timing_02.rst : clock arrival balanced across the levels
.. ============================================================================

==========================================
Clock arrival balanced across the levels
==========================================

Run flat_timing_01 found that flat timing and the top's sign-off counted
the completion budgets from reference registers 30 ps apart at SS and
14 ps at FF. The flat check now reports the clock arrival at every
register, grouped by level, and at the registers of the die's completion,
egress and APB ports, at SS and FF in both modes, and fails a port register
more than 5% of the period from its clock's mean. The top's tree was then
balanced against each partition's own insertion delay, and the strip's
completion budgets were derived again for a balanced tree. Setup is at SS
and hold at FF, in ps, with the constraints' 5% derates.

1 Balance
=========

The top's clock tree stage now delays each partition's clock pin until the
mean arrival of the partition's registers, which the partition's view stage
writes from its routed tree (``*_slow.insertion``), meets the mean of the
top's own registers. Routing made the top's own tree 17.5 ps faster than
its estimate and the partitions' branches little, so the partitions are
left 12 ps early on the estimated wires, and the final stage trims each
delay buffer by its Vt on the routed wires. The strip then needed no delay
buffer, and the slices one buffer each.

The flat check's arrival table before (layouts of run ci_11, the top of run
top_route_09) and after (layouts of this run) is summarized below, in the
functional mode, as the distance of each group's mean from the mean of
every register of ``core_clk``.

=================== ============ ============ ============ ============
Registers           SS before    SS after     FF before    FF after
=================== ============ ============ ============ ============
top                 +22.0        -3.1         +5.0         -7.1
re-sequencer        +5.3         +3.6         +6.2         +5.6
slices 0 to 3       -8.9 to -4.4 -2.7 to +0.6 -5.9 to -2.2 -7.1 to +4.9
completion ports    +5.4         +7.0         +7.4         +7.8
egress ports        +17.2        -8.0         +4.3         -8.0
APB ports           +0.0         +0.1         +0.0         +0.1
=================== ============ ============ ============ ============

Every port register lies within 42.5 ps of its clock's mean at both
corners and in both modes, before and after. The means of the levels now
agree within 6.7 ps at SS and 12.7 ps at FF, where the top stood 22 ps
late at SS before. The shift mode gives the same table.

2 Budgets and slack
===================

With the means balanced, the strip's completion budgets were set to the
specification's 553 ps plus the top's 3.7 ps of wire: 557 ps in, 0 ps
earliest, 557 ps for the ready outputs (before 605, 0 and 561). The
figures on the same layouts are listed below.

=========================== =================== ================== ==================
Path                        Flat, before         Flat, after        Top, flow, after
=========================== =================== ================== ==================
completion data in, setup   +23.5               -28.1              -23.4
completion valid in, hold   -4.9                -4.3               -3.9
completion ready out, setup -14.1               not in worst ten   not in worst ten
=========================== =================== ================== ==================

The ready outputs are not among the ten worst paths of either view after
the change, and their own figures were not read. The two views now
agree within 5 ps, as their references do (the top's
at 517.8 ps at SS, the mean of all registers at 522.5 ps). A timing session
of the strip alone on the same layout reads the worst completion data
input at +4.7 ps of setup and +8.3 ps of hold, and ``completion0_valid`` at
+16.6 ps of hold, where flat timing reads -28.1 and -4.3 ps.

3 Diagnosis
===========

Balancing the means removed the offset between the references, but not the
difference between the views. Flat timing launches the completion inputs
from the top's reference register on its late clock (522 ps at SS) and
captures them at the strip's port registers on their early clock (465 ps),
and the two clock paths share only the root of the tree, so the 5% derates
take about 55 ps of setup from the window. The strip's own view shares most
of its tree between its reference and its port registers, and the removal
of reconvergence pessimism gives that back. Flat timing is thus 33 ps more
pessimistic on the worst input's setup and 21 ps on hold than the strip's
own view, where setup and hold leave 13 ps together. With the budgets of
557 ps the strip built input paths of up to five hold buffers (229 ps at SS
on ``completion1_data[82]``), which the flat window cannot take.

4 Result
========

This is the fourth attempt at the completion interface, after the three of
run flat_timing_01, and it misses too. What limits it is the derates on
the clock paths that the two levels do not share, about 500 ps at SS and
280 ps at FF from the root to each side, against a window at the strip's
pins that the specification's 553 ps in and out leave a few picoseconds
wide. A budget that carried the difference (about 590 ps in and -21 ps
earliest) would leave the strip's inputs about 40 ps short of a window in
its own view. Closing it would take a shorter clock path into the strip's
port registers, which was not tried. The landed layouts are those of this
run, and flat timing and the top's routed setup and hold stand in the
pending list with these figures.

5 Not run
=========

The top's sign-off on these layouts is in its own record. Flat timing in
shift mode meets setup, and its hold figure equals the functional one.
