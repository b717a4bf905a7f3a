.. ============================================================================
.. top_place_01.rst : first top placement and the partition budgets
.. ============================================================================

==================================
First top placement and budgets
==================================

The top was placed with the four slices as hardened blocks, from the slice
views of its first full-size placement. The re-sequencer RTL did not yet
reach its size, so its view came from a placeholder with the real ports and
the four pointer macros. Figures that cross the re-sequencer are therefore
not final.

Placed timing at SS missed by 135 ps. Three causes showed in the report.
First, the scan ports, which carry nothing in functional mode, had half the
period outside, and the wire from the south-west scan pins to slice 1 took
400 ps through twelve repeaters::

    425.0  425.0 v input external delay
     31.0  744.8 v rebuffer9716/Y (BUFx6f_ASAP7_75t_SL)
   -118.3  712.7   library setup time
   -134.9   slack (VIOLATED)

Second, that chain showed the real cost of a buffered wire at SS, a BUFx6f
every 37 um at about 31 ps, or 0.8 ps/um, against the 0.25 ps/um that the
first budgets had assumed. Third, the slice drove its scan_out pin straight
from the chain's last flip-flop, with a 288 ps slew into the top's wire.

The partition budgets were derived again at 0.8 ps/um, every partition port
got a buffer behind its pin, and the functional scan budget became a tenth
of the period at the top, with the partitions' scan budgets following from
it. The top then met timing at placement, but its trial global route
overflowed at the strip's west edge (263% at 2.3, 148.2 um): the completion
pins had been placed along the edge by wire length, not in line with the
strip's pins, so 648 wires jogged in a 1.7 um gap. The pin script now
places each completion pin at the height and on the layer of its strip pin,
and the top leaves those 648 nets unbuffered, because the strip buffers
them behind its pins.

The results of the three top runs are compared in the following table.

============ ========= ========== ========= =========================
Run          WNS (ps)  TNS (ps)   Overflow  Change
============ ========= ========== ========= =========================
top_place_01 -134.9    -5230.1    not run   first budgets
top_place_02 8.2       0.0        1401      budgets at 0.8 ps/um
top_place_03 24.5      0.0        0         completion pins in line
============ ========= ========== ========= =========================

The clocks were ideal in all three runs, and hold was not repaired.
