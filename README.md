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
those of run ci_20, which the test command builds from commit e71020e with
two sessions of four threads; later commits change no layout input. Its
slice is the slice of runs ci_18 and ci_19 (the same GDS). Setup is at SS
with 5% OCV, hold at FF, on the router's extraction unless a sign-off run is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | slice: SIGNOFF PASS (whole run); re-sequencer and top: not signed off (listed) | slice_signoff_09 |
| Core clock, setup | 851 ps | routed: slice +10.0 ps, re-sequencer -20.9 ps (listed), top +1.9 ps; placed: +23.0, -13.2 (listed), +36.2 ps | ci_20 |
| Hold at FF | met | routed: slice +5.7 ps, re-sequencer +5.8 ps, top +11.5 ps | ci_20 |
| Sign-off timing | every mode and corner | slice setup +25.4 ps, hold +6.3 ps; re-sequencer setup -14.4 ps in the release decision (listed), hold +5.5 ps; top every path met (setup +0.8 ps, hold +11.0 ps) but the strip's minimum period -20.9 ps (listed); electrical passes at every level | slice_signoff_09, reseq_signoff_11, top_signoff_07 |
| Completion interface at the top | 553 ps in and out | sign-off: inputs setup at least +0.8 ps, hold at least +11.0 ps; the ready outputs are not among the worst paths reported | top_signoff_07 |
| One-cycle release decision | one cycle | -20.9 ps routed, -13.2 ps placed (listed; the same RTL routed at -9.7 ps on 14 chains; seven attempts on record, none reached it) | repair_02, scan_chains_01, macro_01, clock_tree_01, outline_04, effort_01, price_01 |
| Cells (about 280,000 estimated) | 54,000 x 4 + 40,000 + 22,000 | 53,520 x 4 + 110,827 + 31,366 = 356,273 synthesized | ci_20 |
| Utilization | 62% slices, 64% re-sequencer | 62.07% and 67.34% (both listed: the slice 0.01% farther than the step narrower, the strip grown by the repairs; the strip's step nearest 64% gave 63.92% but cost the release decision 10 ps) | ci_20, outline_04 |
| Die area (locked goal) | at most 171,074 um2 | 171,073 um2 | outline_03 |
| Plain channels | at most 12 um | 10.08 and 11.664 um | outline_03 |
| SLVT share | at most 28% per level | final: 5.0% slice, 24.3% re-sequencer, 8.4% top | own check layout_metrics on ci_20 |
| Clock arrival across the levels | port registers within 5% of the period | every level's mean within 4.9 ps of the clock's at SS and 4.3 ps at FF, the die's port registers within 4.9 ps (flat); port registers within 16.6 ps of their level's mean at SS, TT and FF | own checks flat_timing and clock_ports on ci_20 |
| Ingress throughput | at least 3.96 beats per cycle | 3.995 | ci_20 |
| Review case R5, four users a cycle | ready never low | 9 of 10 draws; draw 9 3.49 beats per cycle, ready low 50 of 100 cycles (listed) | repair_02 |
| Read latency, lane to farthest bank | 8 cycles | 8, every hop met at SS (worst +7.3 ps) | own check latency on ci_20 |
| Scan chains | at most 1,500 flip-flops, one clock each | 71 chains; longest 1,026 slice, 1,411 re-sequencer, 1,428 top; shift passes through every chain | floorplan check and own check scan_shift, ci_20 |
| Router violations, unrouted nets | none | none at every level | ci_20 |
| Equivalence of every final netlist | proved | proved at every level (exit 0) | ci_20 |
| Testbench on the RTL | every run passes | 12 of 12 at every level; the open findings fail with +open_findings (listed) | ci_20 |
| Testbench run time | twelve runs under 40 s together | 24.1 s | make -f sim/sim.mk sim, this revision |
| Coverage | 90% of lines and branches | slice 100% and 100%, re-sequencer 100% and 99.64%, top 99.93% and 99.52% (lines and branches) | ci_20 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 and 18, re-sequencer 26 and 17 (both pass); top 25 and 16 (listed) | ci_20 |
| Flat timing | same targets | setup -20.9 ps at SS, every failing path inside the re-sequencer's release decision (listed); hold +5.8 ps at FF; shift met | own check flat_timing on ci_20 |
| No unknown control output after reset | none | none; STATUS reads 256 after reset | own check xcheck on ci_20 |
| Static IR drop | 0.8% partitions, 2.2% top, 3% in all | slice 0.724%, strip 0.629%, top 2.055%; 2.708% per rail from the bumps to a partition cell (own check ir_split) | slice_signoff_09, reseq_signoff_12, top_signoff_08 |
| DRC and LVS | no error beyond a stock block's | pass at every level on the delivered layouts | slice_signoff_09, reseq_signoff_12, top_signoff_08 |

## State

**The design is not signed off.** The slice's whole sign-off run says
SIGNOFF PASS on its delivered layout. This revision mends two release rules
of the re-sequencer (two slides of one user taken a cycle apart, and first
beats of an unsynchronized user held in their ports), adds the testbench
cases of four rules, models the expiry of tentative windows in the
testbench's reference, and gives the strip a fifteenth scan chain for the
flip-flops that the mends add. The slice and the top meet setup and hold
after routing and at sign-off. The re-sequencer's one-cycle release
decision misses by 20.9 ps after routing on this layout (the same RTL
routed at -9.7 ps on 14 chains), and its strip sits above the utilization
target.

Open items, each with its figure and cause in
[signoff/pending](signoff/pending): the re-sequencer's release decision and
its utilization (and the slice's, 0.01% off its nearest step); review case
R5 at one draw of ten; the repaired rules that still fail their directed
cases (back-to-back completions of one user, slides behind a full emitter,
slide order, a copy just after a multi-beat synchronizing head, and first
beats of a synchronized user held in their ports), which run with
`+open_findings`; the stall run at seeds 5 and 20 of 20, where a slide
waits for first beats taken after it; what the testbench's model of window
expiry rests on; the re-sequencer's timing audit in the sign-off command,
which needs 8 to 9 hours a mode (a tool item, with the own check
clock_ports and the early run standing in), and with it the top's levels
check; flat timing, which fails only inside the release decision; and the top's
mutant bar (25 of 30). The strip's and the top's DRC, LVS, power and IR
drop pass on the delivered layouts.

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
