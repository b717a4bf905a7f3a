.. ============================================================================
.. check_floorplan_01.rst : floorplan check on a damaged layout
.. ============================================================================

================================
Floorplan check on a bad layout
================================

The floorplan check was run once on a copy of the slice's placed DEF in
which the first bank macro had been turned on its side (orientation E) and
the pin egress_data[0] moved to the north edge. The check must fail on both,
and it did, with exit status 1::

    FAIL  macro u_bank.g_macro\[0\].u_memory.u_macro (fakeram_256x128) orientation E, allowed ['FN', 'N']
    FAIL  no cell within 2.0 um of a macro: 2510 found, ...
    FAIL  every pin on its planned edge: 1 off, such as ['egress_data[0]']
    deagg_slice: 3 failed

The halo item failed as well, because the turned macro now covers rows that
hold cells. The same check on the unchanged DEF passed every item.

The check was also seen to fail on real layouts: on the first top placement
the longest of the top's own chains held 1,596 flip-flops against the limit
of 1,500, and on a placeholder slice netlist the utilization read 9% against
62%.
