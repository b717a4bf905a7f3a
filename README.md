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
those of run ci_21, which the test command builds from commit 1aa6717 with
two sessions of four threads; later commits change no layout input. Its
slice is the slice of runs ci_18 to ci_20 (the same GDS). Setup is at SS
with 5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice: SIGNOFF PASS (whole run); re-sequencer and top: not signed off (listed) | slice_signoff_09 |
| Core clock, setup | 851 ps | routed: slice +10.0 ps, re-sequencer +0.5 ps, top +0.1 ps; placed: +23.0, -21.3 (listed), +60.9 ps | ci_21 |
| Hold at FF | met | routed: slice +5.7 ps, re-sequencer +2.6 ps, top +12.2 ps | ci_21 |
| Sign-off timing | every mode and corner | slice setup +25.4 ps, hold +6.3 ps; re-sequencer setup +3.5 ps, hold -1.6 ps at FF on one scan link (listed); top every item met (setup +3.0 ps, hold +11.0 ps, the strip's minimum period +0.5 ps); electrical passes at every level | slice_signoff_09, reseq_signoff_15, top_signoff_11 |
| Completion interface at the top | 553 ps in and out | sign-off: setup at least +3.0 ps, hold at least +11.0 ps; router: inputs +25.7 ps, ready +0.1 ps | top_signoff_11, ci_21 |
| One-cycle release decision | one cycle | met: +0.5 ps routed, +3.5 ps or more at sign-off, +0.4 ps flat; -21.3 ps placed (listed) | held_long_02, reseq_signoff_15 |
| Cells (about 280,000 estimated) | 54,000 x 4 + 40,000 + 22,000 | 53,520 x 4 + 115,524 + 31,395 = 360,999 synthesized | ci_21 |
| Utilization | 62% slices, 64% re-sequencer | 62.07% (listed: 0.01% farther than the step narrower) and 64.15% (the strip's width step nearest 64%, 92.88 um) | ci_21, outline_05 |
| Die area (locked goal) | at most 171,074 um2 | 171,073 um2 | outline_03 |
| Plain channels | at most 12 um | 10.08 and 11.664 um | outline_03 |
| SLVT share | at most 28% per level | final: 5.0% slice, 23.2% re-sequencer, 7.9% top | own check layout_metrics on ci_21 |
| Clock arrival across the levels | port registers within 5% of the period | the die's completion and egress port registers within 6.6 ps of the clock's mean at SS (flat); each level's port registers within 18.7 ps of its level's mean at SS, TT and FF; the slices' means up to 16.1 ps from the die's at SS | own checks flat_timing and clock_ports on ci_21 |
| Ingress throughput | at least 3.96 beats per cycle | 3.995 | ci_21 |
| Review case R5, four users a cycle | ready never low | every draw at seed 3; 68 of 70 draws over seeds 1 to 7 (seed 5 draw 6 3.55, seed 7 draw 8 3.65 beats per cycle; listed) | held_long_02 |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (worst +34.4 ps) | own check latency on ci_21 |
| Scan chains | at most 1,500 flip-flops, one clock each | 71 chains; longest 1,026 slice, 1,415 re-sequencer, 1,428 top; shift passes through every chain | floorplan check and own check scan_shift, ci_21 |
| Router violations, unrouted nets | none | none at every level | ci_21 |
| Equivalence of every final netlist | proved | proved at every level (exit 0) | ci_21 |
| Testbench on the RTL | every run passes | 12 of 12 at every level; the open findings fail with +open_findings (listed) | ci_21 |
| Testbench run time | twelve runs under 40 s together | 32.6 s in the sign-off's build of the top | ci_21 |
| Coverage | 90% of lines and branches | slice 100% and 100%, re-sequencer 100% and 99.47%, top 99.94% and 99.43% (lines and branches) | ci_21 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 and 18, re-sequencer 26 and 16 (both pass); top 25 and 16 (listed) | ci_21 |
| Flat timing | same targets | setup -1.3 ps at SS on the ready outputs of completion ports 2 and 0 only (listed), the release decision met (+0.4 ps); hold +2.6 ps at FF; shift met | own check flat_timing on ci_21 |
| No unknown control output after reset | none | none; STATUS reads 256 after reset | own check xcheck on ci_21 |
| Static IR drop | 0.8% partitions, 2.2% top, 3% in all | slice 0.724% and strip 0.720% on their delivered layouts; top 2.055% on the top of run ci_20, not measured on that of ci_21 (the run was stopped out of memory) | slice_signoff_09, reseq_signoff_16, top_signoff_08 |
| DRC and LVS | no error beyond a stock block's | slice and strip pass on their delivered layouts; the top's LVS passes on that of ci_21, its DRC passed on the top of run ci_20 and was not rerun on that of ci_21 | slice_signoff_09, reseq_signoff_16, top_signoff_08, top_signoff_14 |

## State

**The design is not signed off.** The slice's whole sign-off run says
SIGNOFF PASS on its delivered layout. This revision mends a third release
rule of the re-sequencer (first beats of a synchronized user held in their
ports), with a wait cycle of that mend closed, and its layout meets the
one-cycle release decision after routing, at sign-off and in flat timing.
Every level meets setup after routing, and the top meets every item of its
sign-off slack check. The strip misses hold at sign-off by 1.6 ps on one
scan link, which an ECO on the routed database would mend, and flat timing
reads two completion ready outputs up to 1.3 ps short.

Open items, each with its figure and cause in
[signoff/pending](signoff/pending): the strip's hold on one scan link and
its placed setup; flat timing on two ready outputs; the utilization of the
strip (and the slice's, 0.01% off its nearest step); review case R5 at two
draws of seventy; a wait cycle across two users that stops the ports in two
rounds of the directed case held_wait_cycle; the repaired rules that still
fail their directed cases (back-to-back completions of one user, slides
behind a full emitter, slide order and a copy just after a multi-beat
synchronizing head), which run with `+open_findings`; the stall run at
seeds 5 and 20 of 20, where a slide waits for first beats taken after it;
what the testbench's model of window expiry rests on; the re-sequencer's
timing audit in the sign-off command, which needs 8 to 9 hours a mode (a
tool item, with the own check clock_ports and the early run standing in),
and with it the top's levels check; and the top's mutant bar (25 of 30).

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

Open items with their figures are listed in [signoff/pending](signoff/pending).
