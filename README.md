# Uplink OFDMA receive de-aggregator

The de-aggregator takes the LDPC codewords that the decoder pool of a Wi-Fi 7
access point returns out of order on four completion ports, stores them in 256
codeword slots, releases each user's codewords in index order to one of eight
parser lanes, and sends every user's MPDUs to the MAC receive DMA on four
AXI4-Stream egress ports. It is built in ASAP7 at 1.175 GHz (851 ps) as one
re-sequencer partition and four slice partitions under a top level, with 24
SRAM macros. The specification is [doc/specification.rst](doc/specification.rst),
the port and register description [doc/interface.rst](doc/interface.rst).

![Top level after routing](runs/images/deagg_top_route.png)

**The design is not signed off.** The slice is signed off: its whole
sign-off run gives SIGNOFF PASS in both modes (run slice_signoff_04), and
later commits rebuild its layout unchanged (same GDS checksum). The
re-sequencer meets setup and hold after the clock tree and after routing,
with station port budgets re-derived from the routed top and its layout at
high effort (run reseq_timing_03). Its whole sign-off run (run
reseq_signoff_03) passed slack, IR drop, DRC, LVS, coverage, gate
simulation and equivalence among 22 checks, failed electrical on the slew
of one scan enable net and the mutant bar, and did not reach the end of its
timing audit. A routed round on its scan enable tree has since mended the
slew: the electrical, slack, DRC and LVS checks pass on the current layout
(run reseq_electrical_01). The top meets the sign-off's slack, electrical,
DRC and LVS checks on its current layout (runs top_route_09 and
top_drc_02). Every level runs at full size from synthesis through the clock
tree, routing, fill and GDS, with no router violation and no unrouted net.
A clean clone rebuilds every layout with the same GDS checksums, and each
final netlist is proved equal to its RTL. Every testbench run passes at
every level in both simulators, and the ingress throughput meets its goal.
The RTL is frozen at commit 54335ce, and the outline at the figures of run
outline_02.

Open items, each with its figure in [signoff/pending](signoff/pending), are
the re-sequencer's timing-audit checks, which the sign-off command
needs hours for at this size (a tool item; the same audit on the placed
DEF and the own layout figures stand in), flat timing across the levels on
the completion interface (-14.1 ps setup, -4.9 ps hold; three attempts in
run flat_timing_01 missed), the re-sequencer's placed setup and the top's
routed setup on the router's own extraction (the sign-off reads the top
met), the whole sign-off runs of the re-sequencer and the top on their
current layouts with their record rows, the IR-drop sum across the levels,
and the length of a slide's wait, which the interface description leaves
open and the testbench's reference takes as two cycles. The mutant bars are
met at every level (run mutants_03). The figures below come from commit e21dd45 and the runs
named with them.

## Targets and results

The figures come from the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). Setup is at SS
with 5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 851 ps | routed: slice +10.9 ps, re-sequencer +1.0 ps, top -3.8 ps; placed: +28.9, -15.4, +35.5 ps; sign-off: slice +15.0 ps, re-sequencer +0.7 ps, top +0.5 ps | ci_05, slice_signoff_04, reseq_electrical_01, top_drc_02 |
| Re-sequencer decision loop | one cycle, placed WNS within 5% | -15.4 ps placed, +1.0 ps routed | reseq_timing_03 |
| Hold at FF | met | routed: slice +3.9 ps, re-sequencer +5.0 ps, top +5.1 ps; sign-off: slice +6.1 ps, re-sequencer +5.0 ps, top +2.3 ps | ci_05, slice_signoff_04, reseq_electrical_01, top_drc_02 |
| Cells (about 280,000 planned) | 54,000 x 4 + 40,000 + 22,000 | 53,504 x 4 + 105,477 + 31,366 = 350,859 synthesized | ci_05 |
| Utilization | 62% slices, 64% re-sequencer | 62.3%, 66.1% | floorplan check in ci_05, outline_02 |
| SLVT share | at most 28% per level | 6.4% slice, 20.6% re-sequencer, 10.6% top | own check layout_metrics on the layouts of ci_05 |
| Ingress throughput | at least 3.96 beats per cycle | 3.995 | testbench +test=workload |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (slice 0 to banks of slices 3 and 1) | own check latency on the layouts of ci_05 |
| Scan chains | at most 1,500 flip-flops, one clock each | longest 1,026 slice, 1,478 re-sequencer, 1,428 top | floorplan check in ci_05 |
| Router violations, unrouted nets | none | none at every level | ci_05 |
| Static IR drop | 0.8% partitions, 2.2% top, 3% in all | slice 0.782% and re-sequencer 0.77% (sign-off); top 1.985% with its partitions' power on the 512.784 um die, not rerun; sums 2.77% and 2.76% | slice_signoff_04, reseq_signoff_03, top_ir_01 |
| Equivalence, final netlist to RTL | proved | proved at every level | ci_05 |
| Testbench on the RTL | every run passes | 12 of 12 at every level, in both simulators | sign-off bench check and the simulator, mutants_03 |
| Coverage | 90% of lines and branches | slice 100% of lines and branches; re-sequencer passes; top 100% of lines and at least 99.67% of branches (ten runs, not rerun) | slice_signoff_04, reseq_signoff_03 |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 and 17; re-sequencer 26 and 18; top 26 and 18 | ci_05, mutants_03 |
| DRC, LVS | clean | pass at every level on the current GDS | slice_signoff_04, reseq_electrical_01, top_drc_02 |
| Flat timing | same targets | setup -14.1 ps at SS and hold -4.9 ps at FF on the completion interface; every other path met; shift met | own check flat_timing on the layouts of commit e21dd45, flat_timing_01 |
| No unknown control output after reset | none | none | own check xcheck |
| Hold buffers (review finding R13) | about 1,000 per slice | 2,610 per slice, none at a macro input | own check layout_metrics |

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
gate, which fails on a router violation, an unrouted net, or negative placed
or routed slack that the pending list does not name. The mutant bars that
are missed stand in the pending list.

Other targets: `make final` (every level to GDS), `make views` (LEF and
Liberty of every level, one corner a session), `make handoff` (the views,
GDS, netlists, SPEF, SDC and farthest-bank reports in `build/handoff`), `make signoff` (a clean rebuild of
every level, the sign-off command one level at a time, then the project's
own checks), `make own-checks` (scan shift through every chain, unknown
outputs after reset, layout figures, read latency, flat timing and the
IR-drop sum across the levels), `make model` (protocol models, outside CI)
and `make pictures`. The sign-off command measures neither flat timing nor
the read latency; the own checks do, as the specification's section 11
describes.

Open items with their figures are listed in [signoff/pending](signoff/pending).
