.. ============================================================================
.. full_place_01.rst : every level placed at full size
.. ============================================================================

===============================
Every level placed at full size
===============================

The three levels were synthesized from the RTL as it stood at 09:40 and
placed on the designed floorplan, the top with the partitions' views of
their own placements (ideal clocks, so the views are estimates). Placed
timing at SS, with 5% derates and 20 ps of setup uncertainty, is listed in
the following table.

================== ========= ========= ======== ========== ======== ======== =======
Level              Synth     Placed    WNS (ps) TNS (ps)   Hold(ps) Util.    SLVT
                   cells     cells
================== ========= ========= ======== ========== ======== ======== =======
deagg_slice        53,504    57,978    34.9     0.0        18.6     62.3%    4.7%
deagg_resequencer  112,273   129,443   -86.8    -26,224    18.7     63.4%    14.0%
deagg_top          31,594    40,799    27.5     0.0        19.5     --       2.8%
================== ========= ========= ======== ========== ======== ======== =======

Global routing overflowed nowhere. The floorplan check passed at every
level, with the longest chains at 1,026 (slice), 1,356 (re-sequencer) and
1,428 (top) flip-flops.

The re-sequencer misses in its own logic, about forty cell levels from the
window state to the emitters::

    Startpoint: u_window.snapshot[1][57]$_DFFE_PP_
    Endpoint: g_emitter[3].u_emitter.current_action[1]$_DFFE_PP_
    -86.8   slack (VIOLATED)

Synthesized, the design holds 4 x 53,504 + 112,273 + 31,594 = 357,883
cells, against about 280,000 planned; the re-sequencer alone is nearly three
times its estimate. Clock trees, hold repair and routing were not run.
