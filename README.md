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

**The design is not signed off.** The slice is signed off: its whole sign-off
run gives SIGNOFF PASS in both modes on the current checkout (run
slice_signoff_05). The re-sequencer's whole run (run reseq_signoff_04) passes
23 checks on its current layout, slack, electrical, IR drop, DRC, LVS,
coverage, gate simulation, equivalence and mutants among them, but its timing
audit, which the clocks, sdc, constrained and exceptions checks read, needs
8 to 9 hours at this size and was stopped, also when tried alone on a
replaced machine (run reseq_audit_01; a tool item, and in its place the
same audit passes on the placed DEF in every CI run, and the own check
layout_metrics gives the routed tree's skew and insertion delay). The top's
whole run (run top_signoff_02) passes 28 checks, slack, IR drop with its
partitions' power, DRC, LVS and mutants among them, and leaves only its levels
check open on the re-sequencer's audit. The static IR drop of the top and the
worst partition adds to 2.78% on VDD and 2.73% on VSS against 3% (own check
ir_split). Every level runs at full size from synthesis through the clock
tree, routing, fill and GDS, with no router violation and no unrouted net. A
clean clone rebuilds every layout with the same GDS checksums, and each final
netlist is proved equal to its RTL. Every testbench run passes at every level
in both simulators, and the ingress throughput meets its goal. The RTL is
frozen at commit 54335ce, and the outline at the figures of run outline_02.

Open items, each with its figure in [signoff/pending](signoff/pending), are
the re-sequencer's timing audit (a tool item, which also keeps the top's
levels check open), flat timing across the levels on the completion interface
(-14.1 ps setup, -4.9 ps hold; three attempts in run flat_timing_01 missed),
and the re-sequencer's placed setup and the top's routed setup on the router's
own extraction (the sign-off reads both levels met after routing). The mutant bars were met at
every level in run mutants_04, where each survivor has a test or a reason. On the shortened
testbench of run bench_time_01 the top catches 25 of 30 against 26.
The twelve testbench runs take 28 to 34 s together in the bench check on the
replaced machine, against 40 s (run bench_time_01). The figures below come
from commit 8979865, the testbench figures from commit 2292fbb and run
bench_time_01, and the runs named with them.

## Targets and results

The figures come from the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). Setup is at SS
with 5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 851 ps | routed: slice +10.9 ps, re-sequencer +1.0 ps, top -3.8 ps; placed: +28.9, -15.4, +35.5 ps; sign-off: slice +15.0 ps, re-sequencer +0.7 ps, top +0.5 ps | ci_05, slice_signoff_05, reseq_signoff_04, top_signoff_02 |
| Re-sequencer decision loop | one cycle, placed WNS within 5% | -15.4 ps placed, +1.0 ps routed | reseq_timing_03 |
| Hold at FF | met | routed: slice +3.9 ps, re-sequencer +5.0 ps, top +5.1 ps; sign-off: slice +6.1 ps, re-sequencer +5.0 ps, top +2.3 ps | ci_05, slice_signoff_05, reseq_signoff_04, top_signoff_02 |
| Cells (about 280,000 planned) | 54,000 x 4 + 40,000 + 22,000 | 53,504 x 4 + 105,477 + 31,366 = 350,859 synthesized | ci_05 |
| Utilization | 62% slices, 64% re-sequencer | 62.3%, 66.1% | floorplan check in ci_05, outline_02 |
| SLVT share | at most 28% per level | 6.4% slice, 20.6% re-sequencer, 10.6% top | own check layout_metrics on the layouts of ci_05 |
| Ingress throughput | at least 3.96 beats per cycle | 3.995 | testbench +test=workload, slice_signoff_05 |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (slice 0 to banks of slices 3 and 1) | own check latency on the layouts of ci_05 |
| Scan chains | at most 1,500 flip-flops, one clock each | longest 1,026 slice, 1,478 re-sequencer, 1,428 top | floorplan check in ci_05 |
| Router violations, unrouted nets | none | none at every level | ci_05 |
| Static IR drop | 0.8% partitions, 2.2% top, 3% in all | slice 0.787% and 0.793%, re-sequencer 0.621% and 0.775%, top 1.997% and 1.934% (VDD and VSS, sign-off); sums 2.784% and 2.728% | slice_signoff_05, reseq_signoff_04, top_signoff_02, own check ir_split |
| Equivalence, final netlist to RTL | proved | proved at every level | ci_05 |
| Testbench on the RTL | every run passes | 12 of 12 at every level, in both simulators | sign-off bench check, bench_time_01 |
| Testbench run time | twelve runs under 40 s together | 27.9 to 33.7 s in the bench check on the replaced machine (2.0 GHz) beside other jobs, where the testbench before took 38.4 to 40.1 s the same day and 45 to 48 s in run mutants_04 | bench_time_01, mutants_04 |
| Coverage | 90% of lines and branches | slice 100% of lines and branches; re-sequencer 100% and 99.78%; top 99.93% and 99.57% | slice_signoff_05, reseq_signoff_04, top_signoff_02 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 and 18; re-sequencer 26 and 18; top 25 and 18 (26 and 19 in mutants_04) | bench_time_01, mutants_04 |
| DRC, LVS | clean | pass at every level on the current GDS | slice_signoff_05, reseq_signoff_04, top_signoff_02 |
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
GDS, netlists, SPEF, SDC, partition budgets and farthest-bank reports in
`build/handoff`, with a manifest), `make budgets` (the partitions' budget table
of the integration notes, from their constraints), `make signoff` (a clean rebuild of
every level, the sign-off command one level at a time, then the project's
own checks), `make own-checks` (scan shift through every chain, unknown
outputs after reset, layout figures, read latency, flat timing and the
IR-drop sum across the levels), `make model` (protocol models, outside CI)
and `make pictures`. The sign-off command measures neither flat timing nor
the read latency; the own checks do, as the specification's section 11
describes.

Open items with their figures are listed in [signoff/pending](signoff/pending).
