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
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)). The layouts are
those of run ci_23, which the test command builds from commit 55b8c92 with
two sessions of four threads; later commits change no layout input. Its
slice is the slice of runs ci_18 to ci_21 (the same GDS). Setup is at SS
with 5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice: SIGNOFF PASS (whole run, GDS unchanged); re-sequencer and top: not signed off (listed) | slice_signoff_09 |
| Core clock, setup | 851 ps | routed: slice +10.0 ps, re-sequencer +0.7 ps, top +0.9 ps; placed: +23.0, -38.9 (listed), +34.6 ps | ci_23 |
| Hold at FF | met | routed: slice +5.7 ps, re-sequencer +6.7 ps, top +6.3 ps | ci_23 |
| Sign-off timing | every mode and corner | slice setup +25.4 ps, hold +6.3 ps; re-sequencer setup +5.0 ps, hold +4.2 ps (every item met); top every item met (setup +12.4 ps, hold +5.6 ps, the strip's minimum period +0.7 ps); electrical passes at the slice and the top | slice_signoff_09, reseq_signoff_27, top_signoff_16 |
| Completion interface at the top | 553 ps in and out | sign-off: inputs setup at least +12.4 ps and hold at least +5.6 ps, ready outputs setup at least +58.5 ps | top_signoff_16 |
| One-cycle release decision | one cycle | met: +0.7 ps routed, +0.7 ps flat; -38.9 ps placed (listed) | wait_cycle_01, own check flat_timing on ci_23 |
| Cells (about 280,000 estimated) | 54,000 x 4 + 40,000 + 22,000 | 53,520 x 4 + 114,229 + 31,395 = 359,704 synthesized | ci_23 |
| Utilization | 62% slices, 64% re-sequencer | 62.07% (listed: 0.01% farther than the step narrower) and 63.85% (the strip's width step nearest 64%, 92.88 um) | ci_23, outline_05 |
| Die area (locked goal) | at most 171,074 um2 | 171,073 um2 | outline_03 |
| Plain channels | at most 12 um | 10.08 and 11.664 um | outline_03 |
| SLVT share | at most 28% per level | final: 5.0% slice, 23.9% re-sequencer, 6.8% top | own check layout_metrics on ci_23 |
| Clock arrival across the levels | port registers within 5% of the period | the slices' mean arrival within 5.9 ps of the die's mean at SS (flat); each level's port registers within 15.2 ps of its level's mean at SS, TT and FF | own checks flat_timing and clock_ports on ci_23 |
| Ingress throughput | at least 3.96 beats per cycle | 3.995 | ci_24 |
| Review case R5, four users a cycle | ready never low | every draw at seed 3; 68 of 70 draws over seeds 1 to 7 (seed 5 draw 6 3.55, seed 7 draw 8 3.65 beats per cycle; listed) | wait_cycle_01 |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (worst +33.0 ps) | own check latency on ci_23 |
| Scan chains | at most 1,500 flip-flops, one clock each | 71 chains; longest 1,026 slice, 1,417 re-sequencer, 1,428 top; shift passes through every chain | floorplan check and own check scan_shift, ci_23 |
| Router violations, unrouted nets | none | none at every level | ci_23 |
| Equivalence of every final netlist | proved | proved at every level (exit 0) | ci_23 |
| Testbench on the RTL | every run passes | 12 of 12 at every level; the open findings fail with +open_findings (listed) | ci_24 |
| Testbench run time | twelve runs under 40 s together | 35.3 s in the sign-off's build of the slice, beside other runs | ci_24 |
| Coverage | 90% of lines and branches | slice 100% and 100%, re-sequencer 100% and 99.47%, top 99.94% and 99.43% (lines and branches) | ci_24 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 and 18 (pass); re-sequencer 24 and 16 and top 25 and 16 (both listed; the re-sequencer's mutants changed with the window's RTL) | ci_24 |
| Flat timing | same targets | setup -0.3 ps at SS on one input path, egress3_tready into the top (listed); the release decision met (+0.7 ps); hold +6.7 ps at FF; shift met | own check flat_timing on ci_23 |
| No unknown control output after reset | none | none; STATUS reads 256 after reset | own check xcheck on ci_23 |
| Static IR drop | 0.8% partitions, 2.2% top, 3% in all | slice 0.724% on its delivered layout; strip 1.163% on that of ci_23, over its share (listed); top 2.046%; 3.21% in all (listed) | slice_signoff_09, reseq_signoff_29, top_signoff_19 |
| DRC and LVS | no error beyond a stock block's | slice, strip and top LVS pass on the delivered layouts, and the slice's and the strip's DRC; the top's DRC was not run on the layouts of ci_23 (it passed on the top of run ci_20) | slice_signoff_09, reseq_signoff_28, top_signoff_18, top_signoff_08 |

## State

**The design is not signed off.** The slice's whole sign-off run says
SIGNOFF PASS on its delivered layout, which is unchanged. This revision
mends a wait cycle across two users in the re-sequencer's release rules,
with the wait read from registers so that the one-cycle release decision
still meets setup after routing and in flat timing, and widens the strip to
the width step nearest its 64% utilization. The strip now meets every item
of its sign-off slack and electrical checks, the hold of its scan link
mended by a hold margin in its repair on the routed wires. The top meets
every item of its sign-off slack check, and its layout checks and LVS pass
on this layout. The wider strip's static IR drop, 1.163% against its
share of 0.8%, fails, and with it the sum across the levels. Flat timing
reads one egress input 0.3 ps short.

Open items, each with its figure and cause in
[signoff/pending](signoff/pending): the strip's IR drop and the sum across
the levels; the strip's placed setup; flat timing on
one egress input; the slice's utilization, 0.01% off its nearest step;
review case R5 at two draws of seventy; the repaired rules that still fail
their directed cases (back-to-back completions of one user, slides behind a
full emitter, slide order, a copy just after a multi-beat synchronizing head
and a copy just after a head that waited for its lane), which run with
`+open_findings`; the stall run at seeds 5 and 20 of 20, where a slide waits
for first beats taken after it; what the testbench's model of window expiry
rests on; the re-sequencer's timing audit in the sign-off command, which
needs 8 to 9 hours a mode (a tool item, with the own check clock_ports and
the early run standing in), and with it the top's levels check; the
mutant bars of the re-sequencer (24 of 30) and the top (25 of 30); and the sign-off groups that were not run on this layout, listed
in the table above.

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

It runs the reference model's self-tests and the check that the IR
analysis's feed points follow the grid settings, and then three streams side
by side: the full-size flow of every level through detailed routing, fill
and GDS, with the early sign-off on each placed DEF and the floorplan and
scan check, then the equivalence of each final netlist with its RTL and the
slack gate; the sign-off command's lock, design and testbench checks with
the slice's mutants, then the coverage of every level; and the mutant checks
of the re-sequencer and the top. The slack gate fails on a router violation,
an unrouted net or negative placed or routed slack that the pending list
does not name, and on a row of the pending list whose slack is met. The
misses that CI reads as open stand in the pending list.

The testbench's open findings, cases that fail on this RTL and are listed,
run with `make -f sim/sim.mk sim-open`, and the one-lane build of the
package with `make -f sim/sim.mk sim-one-lane`; neither is part of CI.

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

RTL changes that were tried and not taken stay in runs/ beside their
records, outside the build and CI: `runs/held_long_01.patch` applies with
`git am` on commit 8b6f745, and `runs/take_order_01.patch` with `git apply`
on commit 03f6d18.

Open items with their figures are listed in [signoff/pending](signoff/pending).
