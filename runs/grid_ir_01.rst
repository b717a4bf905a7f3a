.. ============================================================================
.. grid_ir_01.rst : partition grid against the static IR-drop limit
.. ============================================================================

===============================================
Partition grid against the static IR-drop limit
===============================================

Run slice_signoff_01 found 2.41% of static drop on the slice's VDD against
the partition's 0.8%. The grid was reworked from the drop map and each step
judged by the sign-off command's ir check on a routed copy of the block
(``--only ir``). The ir check does not run on a placed DEF, since its
extraction needs routed nets.

1 Where the drop was
====================

The drop of the old grid was read from the sign-off's voltage and current
files. Over the bank macros each M5 to M6 crossing had two V5 cuts (5.9 ohm)
and carried up to 1.05 mA, about 6.2 mV in one via. The 0.288 um M6 straps
at 10.8 um, fed every 21.6 um, added about 2.8 mV, and M5 between the M6
straps about 2 mV. The last M6 pair stood at y = 111 um, so the rows above
it hung on M5 stubs about 10 um long, which gave the peaks of 17 mV along the
north edge. The rails and the M2 to M5 via stacks were each under 1 mV.

2 Change
========

The grid before and after is compared in the following table.

============================== ============================ ===============================
Item                           Before                       After
============================== ============================ ===============================
M5 straps                      0.12 um at 10.8 um           0.12 um at 5.4 um
M6 straps (supply pins)        0.288 um at 10.8 um, 11      0.288 um at 5.4 um, 23 pairs
                               pairs on the slice           from edge to edge
Register files                 as the core                  M5 at 1.35 um over each macro
Feed points (slice)            99 per rail                  207 per rail
============================== ============================ ===============================

Widths and via types are unchanged. Each register file draws about
45 uA/um2 in this analysis, seven times a bank macro, so its straps stand
four times as close to share the current among more cuts.

3 Results
=========

The runs are compared in the following table. The slice drew about 57 mW in
these runs and 54.5 mW in run slice_signoff_01.

================================ =========== =========== =================
Block and grid                   VDD drop    VSS drop    Verdict (0.8 %)
================================ =========== =========== =================
Slice, old grid                  2.41 %      2.37 %      FAIL
Slice, 5.4 um, M6 offset 1.5     0.807 %     0.78 %      FAIL
Slice, M5 at 2.7 um              0.52 %      0.47 %      PASS
Slice, final grid                0.715 %     0.727 %     PASS
Re-sequencer, first try          1.61 %      1.62 %      FAIL
Re-sequencer, final grid         1.12 %      0.93 %      FAIL
================================ =========== =========== =================

Placement and global routing stayed without overflow and detailed routing
without violations in every variant. On the slice the final grid takes
1.6% of the M3 and M4 resource, 3.5% of M5 and 9% of M6. M5 at 2.7 um gives
0.3 % more margin but takes 5% of M3 and M4, and was not kept.

4 Open
======

The re-sequencer still misses. The top's VSS strap on M7 lands 0.5 um west
of the block's M6 straps, so the west 21 um of the block is unfed
(11.4 mV). Moving the top's M7 pair 0.8 um east fed it in a trial (1.12%
above), but that change was not kept because it was not checked against the
slice's east feed column. The block's east 16.6 um beyond its last M7
column reaches about 6.5 mV, and the register files about 7.8 mV. Each
register file draws 6.5 mW from its Liberty view in this analysis, on top of
the 1 mW of the specification that the configuration adds, because the
sign-off adds the configured macro power to the Liberty power. The kit's DRC
deck was not run on these variants.
