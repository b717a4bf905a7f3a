.. ============================================================================
.. top_signoff_01.rst : first whole sign-off run of the top
.. ============================================================================

===================================
First whole sign-off run of the top
===================================

The whole sign-off command was run once on the top, in both modes, on a copy
of the final top of about 17:44 (layout of the flow before the scan_out and
fill changes of run flow_round_02, netlist synthesized from RTL that did not
yet gate tlast) with the partitions' GDS and views of the same time. The
testbench held the working tree's RTL, in which the re-sequencer was being
changed. The run took 82 minutes on four threads, most of them in DRC. The
verdict was FAIL.

1 Results
=========

The failing checks are listed in the following table. Lock, size, design,
bench (14 of 14), coverage, gatesim (20 of 20), equiv, placement, grid,
routing, parasitics, corners, clocks (16 of 16), sdc, constrained,
exceptions, macros, power (24.3 mW without the partitions) and ir (2 of 2)
passed.

=========== ==================================================================
Check       Item that fails
=========== ==================================================================
structure   28 unread apb_pwdata inputs not listed
crossings   3 crossings from the register file to the APB slave not listed
lvs, drc    u_slice2 and u_slice3 are not at their places in the merged GDS
rtl         egress*_tlast differ from the RTL (netlist older than the RTL)
electrical  14 scan-enable pins in the egress stations over 0.32 ns; 648
            completion inputs meet the re-sequencer with no buffer at the port
slack       -71.3 ps at SS on completion1_valid into the re-sequencer; the
            re-sequencer's minimum period from its view, -218.5 ps
mutants     error: every run fails on the re-sequencer as Yosys writes it back
levels      no run of the partitions has judged their GDS
record      no row in runs/signoff.csv
=========== ==================================================================

2 Diagnosis and what followed
=============================

The unread inputs are write data bits 31 to 4, which no register holds, and
the three crossings are the core-running and interrupt levels through
two-flop synchronizers and the read data, held while the acknowledge is up.
Both are now listed with their reasons, and the two checks pass on the same
layout (structure 7 of 7, crossings 10 of 10).

The mirrored slices (orientation FS) land at the placement point without
their height in the GDS merge, which reads the DEF before the partitions'
GDS and so takes their outline as empty. This is open.

The mutants error was traced to two part-select writes at a computed offset
in the re-sequencer's window, which Yosys writes back in a form that
Verilator reads differently (run reseq_timing_01). The RTL now writes them
at constant offsets. The rtl item follows from the old netlist and is gone
once the top is synthesized again. The port-buffer item asks for a buffer at
every completion input, which the flow had kept free of buffers to save the
interface's budget. This is open, as are the completion timing and the
scan-enable slew in the egress stations.
