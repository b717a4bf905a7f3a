.. ============================================================================
.. reseq_signoff_08.rst : re-sequencer sign-off checks beside the timing
.. ============================================================================

===============================================
Re-sequencer sign-off checks beside the timing
===============================================

The strip of runs ci_15 and ci_18 (GDS ec68ba82384e) had its slack and
electrical checks on record (run reseq_signoff_07), and its timing audit
needs 8 to 9 hours a mode (pending row deagg_resequencer:clocks). The other
layout and equivalence checks were run on it with ``--only``, in two runs
of three and four jobs.

1 Result
========

The first run ended with the eight checks below passed, before the machine
ran out of memory with two CI streams beside it and stopped it (exit 137)
in its later checks:

::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed

The second run took the checks that the first had not reached. Its
parasitics check passed (3 of 3 items); DRC, antennas, power and IR drop
had not ended when this record was written, because the power check
compiles the testbench for its activity, which takes over half an hour
here.

2 Not checked
=============

The strip's DRC, antennas, power and IR drop on this layout, its timing
audit (clocks, sdc, constrained and exceptions), and the rtl, corners and
routing checks, which the first run did not reach.
