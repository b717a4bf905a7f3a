.. ============================================================================
.. handoff_01.rst : first hand-off build with manifest and budget table
.. ============================================================================

=====================================
First hand-off build
=====================================

``make handoff`` was run with four threads on the checkout of commit dbb7cbd
with the hand-off changes not yet committed, in a build folder copied from
the integration build. That build holds the layouts of run ci_11, whose GDS
checksums equal those of run ci_10. The top's own views were written first
by ``make views``, one corner a session, in about 30 s each. The hand-off
then took 8 min 51 s and wrote 31 files and its manifest to
``build/handoff``. The first lines of the manifest read::

    Hand-off of deagg_top (make handoff)
    source commit  dbb7cbdca7f7e3021b71aadda7c4d2db30f35cd1
    tree           dirty, these paths differ from the commit:
                    M Makefile
                    ...
    SPEF           one file per level serves every corner: the kit has one extraction rule set,
                   which the layout and the sign-off use for the slow, typical and fast corners

    file                                       level              view          generator
    gds/deagg_slice.gds                        deagg_slice        -             flow/scripts/gds_merge.py
    lib/deagg_slice_slow.lib                   deagg_slice        slow          flow/scripts/abstract.tcl

The three GDS files of the hand-off have the checksums of run ci_10
(13564775f835, 50c674b35054 and bfa56eb9f43d for the slice, the
re-sequencer and the top), and the partitions' Liberty views are the same
bytes as that run's. The latency report of the farthest-bank reads passes
(run latency_01).

1 Clock insertion of the views
==============================

Each Liberty view carries the insertion delay from its clock pin as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. Their values at
20 ps of transition at the pin are listed below in ps, with the
constraints' 5% derates.

================= ================ ================ ================
Level             SS               TT               FF
================= ================ ================ ================
deagg_slice       190.9 to 278.0   147.0 to 209.9   121.5 to 171.0
deagg_resequencer 192.4 to 299.5   145.7 to 228.3   118.6 to 187.4
deagg_top         385.2 to 512.3   295.3 to 382.5   243.0 to 313.8
deagg_top apb_clk 62.5 to 65.9     48.2 to 50.9     39.4 to 41.7
================= ================ ================ ================

The top's LEF places ``core_clk`` at x = 290.124 um and ``apb_clk`` at
x = 294.252 um on the south edge, both on M5. The scan pins, 141 of them
with ``scan_enable``, lie between x = 89.9 and 98.3 um, where the
specification's pin table and the former integration notes gave 137 pins at
86 to 95 um.

2 Stages that ran again
=======================

The build was meant to go straight to the hand-off steps, and two kinds of
stage ran again. Each GDS was merged again because ``gds_merge.py`` of the
checkout is newer than the copied GDS, which a file-time rule compares. The
final stage of every level (12, 25 and 18 s) ran again within the same make
call. ``make handoff`` reaches the grouped final targets of a level twice,
once through its DEF for the GDS and once through its database for the
views, and GNU make 4.4.1 remakes a grouped target on the second visit once
its stamp, which depends on FORCE, has been remade in that call (its debug
output says "due to: unknown reasons"). Within ``make final`` alone the
partitions meet the same, through the views that the top's tree reads. The
stage wrote the same bytes as before (database, DEF, netlist and SPEF), so
no stamp downstream changed and no other stage ran. The rule was left as it
is, because it belongs to the flow's stage rules.

3 Checks that must fail
=======================

The hand-off steps were run twice more with ``-o final -o views``, so that
no layout stage was considered. With the top's final timing report moved
aside the copy stopped with "hand-off: build/deagg_top/reports/final_timing.rpt
is missing or empty" and left no manifest. With the top's database named as
a missing file the latency check failed on "no parasitics of every level",
and the hand-off stopped there with exit status 2. A third call with
everything in place rebuilt the folder of section 1.

``make budgets`` wrote ``doc/integration_budgets.rst`` with 25 port groups.
It was run once on copies of the constraints with a fault in each, and it
failed with exit status 1 and wrote no table every time::

    budget_table: .../deagg_slice_func.sdc:84: expected {*}$REFERENCE -max|-min VALUE PORTS: set_input_delay {*}$outside -max $bank_inputs
    budget_table: .../deagg_slice_func.sdc: bank_return_*: -max 600 below the sign-off's 691
    budget_table: .../deagg_slice_func.sdc:130: command not understood in a budget section: set_max_delay 500 -to [get_ports egress_data]

4 Not checked
=============

The hand-off was not built from a clean checkout, which would rebuild every
layout, and the sign-off command did not read the hand-off folder. The
Liberty views were not compared against flat timing.
