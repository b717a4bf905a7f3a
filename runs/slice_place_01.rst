.. ============================================================================
.. slice_place_01.rst : first slice placements at full size
.. ============================================================================

==============================
First slice placements
==============================

The slice was synthesized at full size from the RTL as it stood (52,147
cells, 12,106 registers, 8,599 um2 of cells with scan flip-flops) and placed
on the planned outline of 190.08 x 122.85 um with the four bank macros in
facing pairs along the north edge and the carry macro in the north-east
corner. The floorplan check read 62.0% utilization against the planned 62%,
so the outline of the plan holds for this cell count.

With the first budgets the slice met timing at placement by 20.6 ps. Once
the budgets were derived again at 0.8 ps/um of wire (see the run record of
the first top placement), and a buffer was put behind every pin, the slice
missed by 47.8 ps, all on scan chain ends::

    Startpoint: g_lane[1].u_lane.u_fcs.shadow[4]$_DFFE_PP_
    Endpoint: scan_out[11] (output port clocked by core_clk)
    -47.8   slack (VIOLATED)

The chains are stitched as a serpentine over the whole block, so a chain
starts and ends wherever its band lies, far from the scan pins on the south
edge. In functional mode these ports carry nothing, so their budget now
follows from the top's: a tenth of the period outside the die plus the far
wire to the slice, 421 ps. The slice then missed by 27.2 ps on one path
inside a lane (u_fcs to u_egress).

The three runs are compared in the following table.

============== ========= ========= ========= ============================
Run            WNS (ps)  TNS (ps)  Hold (ps) Change
============== ========= ========= ========= ============================
slice_place_01 20.6      0.0       -9.2      first budgets
slice_place_02 -47.8     -124.6    10.9      0.8 ps/um, port buffers
slice_place_03 -27.2     -27.2     20.3      scan budgets from the top's
============== ========= ========= ========= ============================

Clocks were ideal and hold was not repaired; the RTL changed between runs,
so the cell counts differ a little.
