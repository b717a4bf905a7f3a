# Uplink OFDMA receive de-aggregator

The de-aggregator takes the LDPC codewords that the decoder pool of a Wi-Fi 7
access point returns out of order on four completion ports, stores them in 256
codeword slots, releases each user's codewords in index order to one of eight
parser lanes, and sends every user's MPDUs to the MAC receive DMA on four
AXI4-Stream egress ports. It is built in ASAP7 at 1.175 GHz (851 ps) as one
re-sequencer partition and four slice partitions under a top level, with 24
SRAM macros. The specification is [doc/specification.rst](doc/specification.rst),
the port and register description [doc/interface.rst](doc/interface.rst).

![Top level after placement](runs/images/deagg_top_place.png)

**The design is not signed off.** Every level is synthesized and placed at
full size and proved equal to its RTL after placement. The slice is routed
clean; the re-sequencer stops at global route and the top routes with 117
violations at its edge pins. The re-sequencer misses the clock, is nearly three
times its planned size, and fails three testbench runs. No whole sign-off run,
GDS, IR analysis or flat timing has been made yet. The figures below come from
commit 66049b3 and earlier.

## Targets and results

The figures below come from the runs named in the last column (records in
[runs/](runs/), table in [runs/runs.csv](runs/runs.csv)).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV (setup) | 851 ps | slice +9.2 ps routed and extracted; re-sequencer -144.9 ps at global route; top -78.4 ps at global route | slice_route_01, reseq_route_01, top_route_03 |
| Hold at FF | met | slice -2.4 ps on two request-credit inputs (routed); re-sequencer -1.2 ps, top +3.9 ps (global route) | same |
| Cells (about 280,000 planned) | 54,000 x 4 + 40,000 + 22,000 | 53,504 x 4 + 112,273 + 31,594 = 357,883 synthesized | slice_place_04, reseq_place_01, top_place_04 |
| Utilization | 62% slices, 64% re-sequencer | 62.3%, 63.4% | slice_place_04, reseq_place_01 |
| SLVT share | at most 28% per level | 4.7% slice, 14.0% re-sequencer, 2.8% top (placed) | same |
| Ingress throughput | at least 3.96 beats per cycle | 3.778 | testbench +test=workload |
| Read latency, lane to farthest bank | 8 cycles | 8 for every lane and bank pair (RTL) | tests/unit/top |
| Scan chains | at most 1,500 flip-flops, one clock each | longest 1,026 / 1,356 / 1,428 | floorplan check |
| Router violations | none | slice 0, top 117 | slice_route_01, top_route_03 |
| Equivalence, placed netlist to RTL | proved | proved at every level | equiv_01 |
| Testbench on the RTL | every run passes | 5 of 8 pass (review, exhaustion, errors fail) | sign-off bench check |
| IR drop, DRC, LVS, flat timing, port skew | see specification | not run yet | |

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
level, the reference model's self-tests, the full-size flow of every level as
far as it goes in CI (placement), the early sign-off on each placed DEF, the
floorplan and scan check, the equivalence of each placed netlist with its
RTL, and the slack gate against the pending list. Other targets: `make place`, `make route` (clock tree and routing, outside
CI for now), `make model` (protocol models, outside CI; the message model's
liveness run fails on a known gap), `make pictures`.

Open items with their figures are listed in [signoff/pending](signoff/pending).
