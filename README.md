# Uplink OFDMA receive de-aggregator

The de-aggregator takes the LDPC codewords that the decoder pool of a Wi-Fi 7
access point returns out of order on four completion ports, stores them in 256
codeword slots, releases each user's codewords in index order to one of eight
parser lanes, and sends every user's MPDUs to the MAC receive DMA on four
AXI4-Stream egress ports. It is built in ASAP7 at 1.175 GHz (851 ps) as one
re-sequencer partition and four slice partitions under a top level, with 24
SRAM macros, in a die of 509.328 x 335.88 um. The specification is
[doc/specification.rst](doc/specification.rst), the port and register
description [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).

![Top level after routing](runs/images/deagg_top_route.png)

## Targets and results

The figures come from the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)), on the layouts of
commit 0d7ae91 and later, which changed no layout input. Setup is at SS with
5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 851 ps | routed: slice +0.5 ps, re-sequencer -0.6 ps, top -23.4 ps; placed: +25.7, -2.3, +54.2 ps | slice_route_06, reseq_route_04, top_route_10 |
| Hold at FF | met | routed: slice +3.6 ps, re-sequencer +6.2 ps, top -3.9 ps | slice_route_06, reseq_route_04, top_route_10 |
| Sign-off timing | every mode and corner | slice setup +24.1 ps, hold +3.7 ps (whole run: SIGNOFF PASS); re-sequencer +3.1 and +5.7 ps; top -23.3 and -3.5 ps on the completion inputs | slice_signoff_06, reseq_signoff_05, top_signoff_03 |
| One-cycle release decision | one cycle | met at placement (-2.3 ps, within 5%), -0.6 ps routed on one path | reseq_route_04 |
| Cells (about 280,000 estimated) | 54,000 x 4 + 40,000 + 22,000 | 53,504 x 4 + 106,050 + 31,366 = 351,432 synthesized | reseq_route_04 |
| Utilization | 62% slices, 64% re-sequencer | 62.05% and 64.09%, each the width step nearest its target | outline_03 |
| Die area (locked goal) | at most 171,074 um2 | 171,073 um2 | outline_03 |
| Plain channels | at most 12 um | 10.08 and 11.664 um | outline_03 |
| SLVT share | at most 28% per level | 5.3% slice, 20.9% re-sequencer, 9.9% top | own check layout_metrics, top_route_10 |
| Clock arrival across the levels | port registers within 5% of the period | every level's mean within 6.7 ps at SS; port registers within 14.2 ps of their level's mean at SS, TT and FF | flat_timing_02, own check clock_ports |
| Ingress throughput | at least 3.96 beats per cycle | 3.995 | bench_time_01 |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (slice 0 to banks of slices 3 and 1) | own check latency, top_route_10 |
| Scan chains | at most 1,500 flip-flops, one clock each | longest 1,026 slice, 1,478 re-sequencer, 1,428 top | floorplan check, top_route_10 |
| Router violations, unrouted nets | none | none at every level | top_route_10 |
| Testbench on the RTL | every run passes | 12 of 12 at every level | bench_time_01 |
| Testbench run time | twelve runs under 40 s together | 27.9 to 33.7 s | bench_time_01 |
| Coverage | 90% of lines and branches | slice 100% and 100%; re-sequencer 100% and 99.78%; top 99.93% and 99.57% | bench_time_01 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 and 18; re-sequencer 26 and 18; top 25 and 18 (listed) | bench_time_01 |
| Flat timing | same targets | setup -28.1 ps at SS and hold -4.3 ps at FF on the completion inputs; every other path met | flat_timing_02 |
| No unknown control output after reset | none | none | own check xcheck |
| Static IR drop | 0.8% partitions, 2.2% top, 3% in all | slice 0.72% (this revision); re-sequencer and top not rerun on the new layouts | slice_signoff_06 |

## State

**The design is not signed off.** Every level was laid out again on the
outline at the utilization targets in this revision (run outline_03). The
slice is signed off: its whole sign-off run on the new layout says SIGNOFF
PASS (run slice_signoff_06). The re-sequencer's sign-off slack and
electrical checks pass on its new layout (run reseq_signoff_05); its other
checks were not rerun on it, and its whole run cannot end (below). The router's own extraction reads the re-sequencer 0.6 ps short on one
path of the one-cycle release decision, whose cells are all SLVT. The top's tree now meets each partition's register mean (run
flat_timing_02), after which flat timing and the top's own view agree, and
both miss on the completion inputs (-28.1 and -23.4 ps of setup, -4.3 and
-3.9 ps of hold): the 5% derates of the clock paths that the top's reference
and the strip's port registers do not share take more than the window that
the specification's 553 ps in and out leave at the strip's pins. That is the
fourth attempt at this interface.

Open items, each with its figure and cause in
[signoff/pending](signoff/pending): flat timing and the top's routed setup
and hold on the completion interface; the re-sequencer's routed setup; the
re-sequencer's timing audit in the sign-off command, which needs 8 to 9 hours
a mode because each port's search walks every stored path of the release
loop (a tool item, run reseq_audit_02, with the own check clock_ports and the
early run standing in), and with it the top's levels check; review finding
N4 (held tentative codewords without a way out), whose directed test fails;
and the top's mutant bar (25 of 30), with a stall-run failure that the
unmodified design shows at some random draws, whose cause is not yet found.
The figures in this file come from the commit named above, and each names its
run.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: package, wrappers (rtl/common), re-sequencer, slice and parser lane, top |
| tb/ | self-checking top-level testbench; tests/unit holds the unit benches |
| model/ | Python reference model and Murphi protocol models |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | layout stages (floorplan, scan, power grid, placement, views) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with versions |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and pictures |

## Building and testing

The project needs the machine's installed tools (see [tools/README.rst](tools/README.rst))
and the sign-off command `signoff`, which is the project's sign-off: only
`SIGNOFF PASS` counts as signed off. Results go to `build/`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, the check that the IR
analysis's feed points follow the grid settings, and then, side by side, the
sign-off command's lock, design, testbench and mutant checks level by level
and the full-size flow of every level through detailed routing, fill and
GDS, with the early sign-off on each placed DEF and the floorplan and scan
check. Then it proves each final netlist equal to its RTL and runs the slack
gate, which fails on a router violation, an unrouted net, negative routed
slack or placed hold slack, or placed setup slack below 5% of the period,
that the pending list does not name. The mutant bars that
are missed stand in the pending list.

Other targets: `make final` (every level to GDS), `make views` (LEF and
Liberty of every level, one corner a session), `make handoff` (the views,
GDS, netlists, SPEF, SDC, partition budgets and farthest-bank reports in
`build/handoff`, with a manifest), `make budgets` (the partitions' budget table
of the integration notes, from their constraints), `make signoff` (a clean rebuild of
every level, the sign-off command one level at a time, then the project's
own checks), `make own-checks` (scan shift through every chain, unknown
outputs after reset, layout figures, clock pin slew and port register skew,
read latency, flat timing with the clock arrival across the levels, and the
IR-drop sum across the levels), `make model` (protocol models, outside CI)
and `make pictures`. The sign-off command measures neither flat timing nor
the read latency; the own checks do, as the specification's section 11
describes.

Open items with their figures are listed in [signoff/pending](signoff/pending).
