.. ============================================================================
.. slice_signoff_01.rst : first sign-off checks on the routed slice
.. ============================================================================

===================================
Sign-off checks on the routed slice
===================================

The routed slice of run slice_route_01 (60,720 cells, detailed route with no
router violation) was given to the sign-off command before a fill and GDS
stage existed. The routed DEF stood in for the final one, and every check
that reads the layout but not its GDS was run, in two parts: ``--only
slack,electrical`` and ``--only clocks,sdc,constrained,exceptions,crossings,
structure,placement,routing,antenna,grid,ir,power,corners,parasitics,macros``.
The checks on the RTL and the bench, gate-level simulation, equivalence, DRC
and LVS were not run here. The verdict is FAIL on four checks.

1 Results
=========

The checks and their verdicts are listed in the following table.

=============== ======= ====================================================
Check           Verdict Item that fails
=============== ======= ====================================================
slack           FAIL    hold, request_credit[1] input, -12.1 ps at SS,
                        -4.9 ps at FF, 2 of 25,506 endpoints
electrical      FAIL    slew at 9 scan-enable pins, 0.358 ns (limit 0.32)
structure       FAIL    12 scan_out nets with drivers that can fight
ir              FAIL    2.41 % on VDD, 2.37 % on VSS (limit 0.8 %)
clocks          PASS
sdc             PASS
constrained     PASS
exceptions      PASS
crossings       PASS
placement       PASS
routing         PASS
grid            PASS
power           PASS    54.5 mW (workload run)
corners         PASS
parasitics      PASS
macros          PASS
antenna         N/A     the kit has no antenna rules
=============== ======= ====================================================

Setup holds 19.0 ps on the sign-off's own extraction, against 9.2 ps in the
router's.

2 Diagnosis
===========

Hold. The two request_credit inputs miss hold at every corner, the slow one
worst, so a hold margin at the fast corner alone does not cover them. The
port's input register sits at the pin with no wire to spare against a zero
minimum budget.

Slew. The nine pins are SE pins of bank registers (read_source and the
descriptor table) at the end of the scan-enable net, which repair left with
too little buffering.

Structure. The RTL ties each scan_out low through a buffer. Stitching moves
the port to the chain's last flip-flop but leaves the buffer and its net,
named scan_out[i], in the layout. Read flat, that net and the port share a
name, so the port has two drivers. The stitch must remove the loadless
buffers with their net.

IR drop. The report reads::

    fail drop/VDD: 2.4096 % (at most 0.8), 16.9 mV at sram_clock_buffer_2 (72.09, 120.96)
    note: static, with ideal supplies: VDD at the 99 points of power.sources

The average drop is 3.6 mV, and most of the block drops 5 to 9 mV, so the
fault is the grid as a whole and not one spot. The worst points lie along
the north edge, above the last M6 strap at y = 111.2 um. The rails reach the
M5 straps only every 10.8 um, through a single stack from M2 to M5. The grid
needs lower resistance from the rails up, not only more feed points.

3 Not checked
=============

No GDS was written, so DRC and LVS did not run. Lock, design, bench,
coverage, mutants, gate-level simulation, size, equivalence, the RTL check
and the level checks were left out of these two runs.
