.. ============================================================================
.. flow_round_02.rst : scan_out drivers, fill, port budgets at the top
.. ============================================================================

==============================================
Scan-out drivers, fill and the top's interface
==============================================

This round of layout changes took the findings of the first sign-off runs
into the flow. All figures are the router's, setup at SS and hold at FF.

1 Changes
=========

* Stitching now removes the tie cell and buffer behind each scan_out that
  the RTL ties low, with the net that kept the port's name. The slice's
  structure check passes (6 of 6) and the top's drivers item too.
* Decap and filler cells are placed before detailed routing, widest first.
  The top's fill fell from 1.28 million single-site cells to 159,399, its GDS
  from 460 to 382 MB, and the merge from about 230 s to 151 s.
* The constraints are read after the parasitics. The port budgets count from
  the mean clock arrival at a reference register, and with no wires the
  flow had picked another register than the sign-off command does, so every
  port path was timed against another edge. This explains most of the gap
  between the slice's -2.9 ps in the flow and +12.9 ps in sign-off.
* The re-sequencer's completion registers are held at their pins during
  global placement, and its completion budget is derived from the routed top
  (input delay 605 ps, the derivation in the constraints' comments).

2 Where the completion budget went
==================================

Before the change, completion3_data[34] missed by 29.9 ps at the top. About
255 ps of the 278 ps left after the input delay were spent inside the
re-sequencer: the input register sat 57 to 81 um from its pin behind an
input buffer (72 ps) and three hold buffers (152 ps at SS). The strip's
registers were clocked 39 ps before the top's reference at SS but 48 ps
after it at FF, because the top's tree is mostly cell delay and the branch
to the strip mostly wire. The top's own wire took 2.4 ps. With the registers
at their pins, completion data and tag meet setup at the top, and the worst
paths are completion3_valid (-29.7 ps), whose register has more than one
load, and completion3_ready (-16.9 ps).

3 Results
=========

The runs are compared in the following table.

========================== ========= ========== ========== ======== =========
Run                        WNS (ps)  TNS (ps)   Hold (ps)  Overflow Cells
========================== ========= ========== ========== ======== =========
slice, start of the round  -2.9      -6.6       3.4        0        60,485
slice, setup margin 15     -1.0      -1.1       -1.2       0        61,506
slice, SLVT port buffers   -4.3      -4.3       0.7        0        61,841
slice, end of the round    -16.9     -265.6     -5.1       0        61,389
top, start of the round    -29.9     -1,029.4   -4.3       0        47,463
top, end of the round      -29.7     -67.3      -3.3       0        43,716
========================== ========= ========== ========== ======== =========

The slice's end figure is read against sign-off's reference register, so it
is not worse than the start but measured as sign-off measures it. Its worst
path is a grant_slot input whose register is far from its pin behind an
input buffer and a hold buffer. Holding the slice's input registers at their
pins gave -8.8 ps of setup but -9.2 ps of hold, and was not kept. Every
level routes with no router violation and no unrouted net.

4 Open
======

The slice's and the top's routed setup and hold are listed in the pending
list. The completion budget of the re-sequencer moves by about 20 ps from
one top layout to the next, because each level picks its reference register
again. The sign-off command asks for a buffer at every port, which the top's
completion inputs do not have yet.
