.. ============================================================================
.. reseq_route_01.rst : re-sequencer clock tree and global route
.. ============================================================================

==================================
Re-sequencer clock tree and route
==================================

The re-sequencer was taken through the clock tree, timing repair and global
routing several times while its RTL was being changed to mend the release
loop. Each run synthesized the block afresh. Global routing ended without
overflow every time, but setup missed by 145 to 174 ps, so the block was
not routed in detail.

Clock tree
==========

The eight clock pins of the four pointer macros (wclk and rclk) are taken
off the net before the tree is built and get a buffer each afterwards, fed
from the tree as in the slice. In the last run the tree has five levels,
253 to 261 ps of latency and 7.5 ps of skew by the tree builder's count,
over 16,306 registers. On 8 threads the tree takes 5 s, its repair 42 s and
global routing 29 s.

Results
=======

The runs are compared in the following table. Setup is at the slow corner,
hold at the fast one; the placement figure is the repair's own, with ideal
clocks.

=================== ============== ========= =========== ========= ========== ========
RTL                 Stage          WNS (ps)  TNS (ps)    Hold (ps) Overflow   Cells
=================== ============== ========= =========== ========= ========== ========
placed earlier      placement      -86.8     -26,224.2   --        0          129,443
first change        clock tree     -146.6    -149,294.7  0.9       --         130,243
first change        global route   -173.7    -188,792.9  -0.3      0          131,325
latest              placement      -109.0    -55,030.4   --        --         --
latest              clock tree     -120.8    -93,851.2   1.0       --         126,651
latest              global route   -144.9    -124,974.4  -1.2      0          127,858
=================== ============== ========= =========== ========= ========== ========

Four versions in between, built only as far as the clock tree for the top's
views, missed by 202 to 216 ps there. The view of the last top run came
from one of them (211.7 ps short behind the tree).

The worst paths of the last run still run through the release loop, from
the window's user comparison and snapshot registers to the emitters'
current action, for example::

    u_window.same_user$_DFF_P_ -> g_emitter[n].u_emitter.current_action$_DFFE_PP_

Synthesis estimated the last RTL 374 ps short of the period, so the layout
stages are not the cause. The tree, the SRAM clock buffers and the repair
behind them need no change for this block; global routing is tightest at
(38, 139) um, where 4.2% of the strip is over what detailed routing can
fill.

Not checked
===========

Detailed routing, extraction and the sign-off command were not run. The
views that the top used were written from this block behind its tree, not
from a routed layout.
