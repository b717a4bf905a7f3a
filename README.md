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

**The design is not signed off.** Every level runs at full size from
synthesis through the clock tree, routing, fill and GDS, with no router
violation and no unrouted net, and its final netlist is proved equal to its
RTL. Every testbench run passes at every level, and the ingress throughput
meets its goal. Open are the routed setup of every level and the slice's hold, the
re-sequencer's size (118,653 cells against 40,000 planned, too large for one
sign-off run on this machine), the static IR drop of the re-sequencer, the
top's LVS (mirrored slices in the GDS) and port buffers, flat timing and the
mutants of the re-sequencer and the top. A whole sign-off run is on record
for the slice and, in part, for the top. The RTL is not frozen. The figures
below come from commit 5fb21a7 and the runs named with them.

## Targets and results

The figures come from the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). Setup is at SS
with 5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 851 ps | slice -16.9 ps, re-sequencer -82.3 ps, top -7.2 ps (routed); placed: +25.7, -22.3, +49.9 ps | ci_02 |
| Re-sequencer decision loop | one cycle, placed WNS within 5% | -22.3 ps placed | reseq_timing_01 |
| Hold at FF | met | slice -5.1 ps (request_credit), re-sequencer +0.5 ps, top +4.5 ps (routed) | ci_02 |
| Cells (about 280,000 planned) | 54,000 x 4 + 40,000 + 22,000 | 53,356 x 4 + 118,653 + 31,589 = 363,666 synthesized | slice_signoff_02, reseq_timing_01, top_signoff_01 |
| Utilization | 62% slices, 64% re-sequencer | 62.3%, 70.6% | floorplan check in CI |
| SLVT share | at most 28% per level | 4.4% slice, 14.6% re-sequencer, 7.0% top | own check layout_metrics |
| Ingress throughput | at least 3.96 beats per cycle | 3.992 | testbench +test=workload |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (slice 0 to banks of slices 3 and 1) | own check latency, tests/unit/top |
| Scan chains | at most 1,500 flip-flops, one clock each | longest 1,026 slice, 1,565 re-sequencer | floorplan check in CI |
| Router violations, unrouted nets | none | none at every level | ci_02 |
| Static IR drop | 0.8% partitions, 2.2% top | slice 0.72%, re-sequencer 1.12%, top passes | grid_ir_01, top_signoff_01 |
| Equivalence, final netlist to RTL | proved | proved at every level | CI |
| Testbench on the RTL | every run passes | 10 of 10 at every level | sign-off bench check in CI |
| Coverage | 90% of lines and branches | 100% of lines, at least 99.67% of branches | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | slice 25 of 30 and 17 of 20; re-sequencer and top not yet judged | slice_signoff_02 |
| DRC, LVS | clean | slice clean; top LVS fails on the mirrored slices | slice_signoff_02, top_signoff_01 |
| Flat timing | same targets | -133.2 ps setup at SS (re-sequencer decision loop, builds before reseq_timing_01) | own check flat_timing |
| No unknown control output after reset | none | none | own check xcheck |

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

It runs the sign-off command's lock, design and testbench checks at every
level, the reference model's self-tests, the full-size flow of every level
through detailed routing, fill and GDS, the early sign-off on each placed
DEF, the floorplan and scan check, the equivalence of each final netlist
with its RTL, and the slack gate, which fails on a router violation, an
unrouted net, or negative placed or routed slack that the pending list does
not name. The mutants run in CI at the slice, where they miss the bar by one
mutant (a listed item); the re-sequencer's and the top's have not yet
finished a run and are not in CI.

Other targets: `make final` (every level to GDS), `make views` (partition
LEF and Liberty, one corner a session), `make signoff` (a clean rebuild of
every level, the sign-off command one level at a time, then the project's
own checks), `make own-checks` (scan shift through every chain, unknown
outputs after reset, layout figures, read latency, flat timing and the
IR-drop sum across the levels), `make model` (protocol models, outside CI)
and `make pictures`. The sign-off command measures neither flat timing nor
the read latency; the own checks do, as the specification's section 11
describes.

Open items with their figures are listed in [signoff/pending](signoff/pending).
