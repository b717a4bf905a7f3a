.. ============================================================================
.. scan_chains_01.rst : the strip's chains after the window's mends
.. ============================================================================

==========================================
The strip's scan chains after the mends
==========================================

The mends of run repair_02 add order registers to the re-sequencer's
window, 316 flip-flops in all. The test command on a clean clone of commit
d80c234 (run ci_19) stopped at the strip's floorplan check::

    FAIL  longest chain 1512 flip-flops, limit 1500

The strip's 21,163 scan flip-flops no longer fit 14 chains of at most
1,500, so the strip now has 15 chains, and the die 71 (commit e71020e,
``RESEQ_SCAN_CHAINS`` in the package and the strip's settings). The chains
are stitched by location and their ports are found by query, so no script
changed. The test command on a clean clone of commit e71020e (run ci_20)
passed the floorplan check at every level, and the scan shift through
every chain passes on its build.

1 Layouts
=========

The figures are listed below, setup at SS and hold at FF on the router's
extraction. The slice's GDS is the same in both runs and in run ci_18
(855d2c61c5e4).

=================== ======================= =======================
Figure              ci_19 (14 chains)       ci_20 (15 chains)
=================== ======================= =======================
Longest strip chain 1,512 (fails)           1,411
Strip placed        -31.8 ps                -13.2 ps
Strip routed        -9.7 ps, TNS -229.5 ps  -20.9 ps, TNS -1,593.7 ps
Strip hold          +6.2 ps                 +5.8 ps
Strip utilization   66.77%                  67.34%
Top routed          +1.1 ps / +9.7 ps       +1.9 ps / +11.5 ps
Top placed          +51.3 ps / +33.1 ps     +36.2 ps / +32.4 ps
=================== ======================= =======================

One window RTL thus routed 11 ps apart in two layouts whose only change
was the chain count. On the strip of ci_19 the sign-off's slack check read
-1.9 ps (10 endpoints, -10.9 ps in all, run reseq_signoff_10), against
-7.9 ps on the strip of ci_18. The layouts of ci_20 are the ones delivered.
