.. ============================================================================
.. extraction_01.rst : flow extraction against the sign-off's
.. ============================================================================

=======================================
Flow extraction against the sign-off's
=======================================

The flow read the routed top at -3.8 ps of setup where the sign-off read
+0.5 ps on the same layout. The two extractions and the two timing
sessions were compared on the top's routed layout of run ci_11 (the same
GDS as run top_route_09), at SS in the functional mode.

1 Extraction
============

Both extractions use the kit's one rule set (``rcx_patterns.rules``). The
sign-off sets the cut layers' resistance in its database before it
extracts (17.2 ohm per cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
V7, 6.3 on V8 and V9), because the technology LEF gives none. The same
figures were set in a session of the router before its extraction, and in
the open timer on the same DEF. The resistances that each SPEF holds are
summed in the following table.

======================================== ============ =============== ======================
Extraction                               Resistors    Sum (kohm)      SPEF
======================================== ============ =============== ======================
router, database as written              750,054      27,676          reference
router, kit's cut resistances set        750,054      27,676          identical, byte for byte
open timer, no cut resistance            389,794      19,325
open timer, kit's cut resistances set    512,371      28,013          as the sign-off's
======================================== ============ =============== ======================

The router's extractor prices its vias itself and does not read the cut
layers' resistance, so its SPEF does not change. It already lies within
1.2% of the sign-off's in total resistance. No setting of the flow was
changed for extraction.

2 Ten worst setup paths
=======================

The ten worst setup endpoints of the sign-off's slack check (run
top_slack_a, ``signoff run --only slack``) are compared below with a
session of the router on its own extraction, which read the constraints
after the parasitics as the flow does, and with the flow's final report.
Slack is in ps.

========================== =========== =============== ==============
Endpoint (input port)      Sign-off    Router session  Flow report
========================== =========== =============== ==============
completion3_data[72]       +0.5        -0.1            -3.8
completion0_data[110]      +0.8        +0.2
completion0_data[51]       +0.8        +0.2
completion0_data[112]      +1.1        +0.3
completion2_data[88]       +1.2        +0.7
completion0_data[54]       +1.2        +0.5
completion3_data[6]        +1.2        +0.6
completion0_data[113]      +1.3        +0.7
completion3_data[62]       +1.3        +0.7
completion0_tag[9]         +1.3        +0.8
========================== =========== =============== ==============

The router's session and the sign-off agree within 0.6 ps on every path,
in the same order. The flow's final report read -3.8 ps in the session
that had made the final stage's Vt swaps. That session had read the
constraints on the wires of the routed repair, before the swaps, and its
port budgets counted from ``u_spine.slice_release_entry[86]`` (546.0 ps),
where the sign-off counts from a register of the register file. A fresh
session on the final database, which reads the constraints on the final
extraction, reads -0.1 ps on the same path.

3 Change
========

The final stage now writes its timing report and summary in a session of
its own, which loads the final database and reads the constraints on its
own extraction, as the sign-off does (``flow/scripts/final_timing.tcl``).
The figures of the new layouts are in the run table under the runs that
made them.

4 Not run
=========

The hold paths at FF were not compared path by path. The re-sequencer's
placed figure is an estimate before the tree and is not an extraction.
