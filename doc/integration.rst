===================================================
Uplink OFDMA Receive De-aggregator: Integration
===================================================

The de-aggregator is delivered as one hard block, ``deagg_top``, with the
re-sequencer and the four slices hardened inside it. The chip provides two
clocks, two resets, the scan controls, power at the bumps and a rectangular
slot in its floorplan. The ports are described in the interface description
and the budgets in the specification, section 6.


1 Clocks
========

The block needs the two clocks listed below. They have no phase relation, and
every crossing between them is inside the block.

=========== ==================== ========= ===============================================
Clock       Functional           Shift     Used by
=========== ==================== ========= ===============================================
core_clk    1.175 GHz (851 ps)   100 MHz   re-sequencer, slices, spine, register file
apb_clk     200 MHz (5 ns)       100 MHz   APB slave and ``interrupt`` only
=========== ==================== ========= ===============================================

The block's timing assumes 20 ps of setup and 8 ps of hold uncertainty on
``core_clk``, and the chip's jitter and skew at the block's clock pin must fit
in them. Port budgets count from the mean clock arrival at the
block's port registers. The block's Liberty view gives the insertion delay
from the clock pin to those registers, and the chip's tree balances against
it.


2 Resets
========

``core_reset_n`` and ``apb_reset_n`` are active low and may be asserted
asynchronously. Each is released through a synchronizer inside the block, so
its release needs no timing at the chip. Each reset must be held low for its
minimum length with its clock running, because every register behind the
synchronizers takes a synchronous reset.

============== ==================================== =========================================================
Reset          Minimum low time                     First access after release
============== ==================================== =========================================================
core_reset_n   16 core_clk cycles (13.6 ns)         Completion beats are taken once ``completion*_ready`` is
                                                    high, within 32 core_clk cycles. APB accesses complete
                                                    normally from 5 apb_clk cycles on.
apb_reset_n    4 apb_clk cycles (20 ns)             An APB access may start in the first apb_clk cycle. It is
                                                    held with ``apb_pready`` low for up to 5 cycles.
============== ==================================== =========================================================

The two resets are independent. They may be asserted and released in any
order, and either may be applied alone while the other domain runs. A core
reset alone loses the data in flight and leaves every user unsynchronized,
so the decoder pool needs no reset of its own indices. At power-up both are
asserted together, and the clocks must run for the minimum lengths before
release. The specification, section 3, gives what each reset does at every
port.


3 Scan
======

The block has full scan with ``SCAN_CHAINS`` chains, a constant of the
package ``deagg_pkg`` that is 70 for the planned size (12 chains in each
slice, 14 in the re-sequencer and 8 in the top). Every chain holds at most
1,500 flip-flops of one clock domain, and the ``apb_clk`` flip-flops take one
of the top's chains of their own. The chains are stitched by location in the
layout, and the final netlist of the hand-off gives their order.

The test controls are set as listed below.

============== ============ =========== ===========
Mode           test_mode    scan_enable Clocks
============== ============ =========== ===========
Functional     0            0           functional
Shift          1            1           10 ns
Capture        1            0           10 ns
============== ============ =========== ===========

``test_mode`` holds both internal resets inactive and connects the reset
pins straight to the asynchronous resets of the synchronizers, so the tester
controls those through ``core_reset_n`` and ``apb_reset_n``. ``scan_in*`` and ``scan_out*`` have 5 ns budgets in
shift. The few flip-flops of the clock-domain synchronizers have asynchronous
resets and are not on the chains.


4 Floorplan and pins
====================

The block is one rectangle of 506.736 x 335.88 um, wider east to west. The
outline was fixed at RTL freeze (commit 54335ce). The block uses M1 to
M7 for signals and M7 to M9 for its power grid, and no chip wiring may cross
it. The pins are placed by edge as listed below. The block should sit with its
west edge toward the decoder pool and its east edge toward the MAC receive
DMA.

======== ================================================ =============================================
Edge     Pins                                             Placement
======== ================================================ =============================================
West     ``completion*`` (648)                            M4 and M6, one quarter of the edge per port,
                                                          port 0 northmost
East     ``egress*`` (1,196)                              M4 and M6
South    clocks, resets, APB, ``test_mode`` and           M3 and M5, about 286 to 298 um from the
         ``interrupt`` (87)                               west edge
South    ``scan_enable``, ``scan_in*``, ``scan_out*``     M3 and M5, about 86 to 95 um from the west
         (137)                                            edge
======== ================================================ =============================================

The completion ports leave the block 278 ps of the period. The decoder
pool's output arbiter must deliver ``valid``, ``data`` and ``tag`` at the
block's pins within 553 ps of the clock, and may take up to 553 ps from the
block's ``ready`` pin to its own registers. The egress ports allow 340 ps
outside the block and the APB ports 2.5 ns.

The block's sign-off meets these budgets with the partitions read by their
timing views. Flat timing of the whole block, which counts the budgets from
a slice register, still reads ``completion3_ready`` 14.1 ps short of setup
at SS and ten completion inputs 4.9 ps short of hold at FF. Until that is
closed, chip timing should take the completion ports from the flat netlists
and parasitics of every level, or allow the decoder pool 14.1 ps less after
``ready`` and hold its completion outputs 4.9 ps past the clock.


5 Power
=======

The block has one supply, VDD, and ground, VSS, at 0.63 V at the slow corner.
Both connect to the chip's bumps on M9, and the block's M8 and M9 grid is fed
only there. The block's static IR drop of at most 3% of the supply is
measured from the bumps, and the chip's package and bump drop come on top of
it. The block's IR analysis places its sources on M9 at an assumed 50 um bump
pitch, which the chip's bump map replaces once it is known. For IR analysis the 24
macros draw 56 mW, and the cells' power comes from the workload run.


6 Hand-off views
================

The hand-off target of the Makefile builds every level from a clean checkout
and collects the views listed below.

================== ================================================================================
View               Content
================== ================================================================================
GDS                the merged layout of ``deagg_top`` with both partitions and all macros
LEF                the abstract of ``deagg_top`` (outline, pins, obstructions), and those of the
                   partitions
Liberty            timing models of ``deagg_top`` and of the partitions at the slow, typical
                   and fast corners, functional mode
Netlist            the final Verilog netlist of every level, with the scan chains stitched
SPEF               the parasitics of every level at each corner
SDC                the constraints of ``deagg_top`` for ``func`` and ``shift``, and the partition
                   budgets
Reports            the timing and latency reports of the farthest-bank read paths
================== ================================================================================

The views are built from a clean checkout with the commands listed below.
``make handoff`` collects them under ``build/handoff``, one folder per kind
of view. Each Liberty view is written in a session of its own corner,
from constraints without their ``set_driving_cell`` lines, so that the
arcs do not carry the port driver's delay. The SPEF is extracted once per
level with the kit's one set of resistance and capacitance figures.

=================== ===============================================================================
Command             Result
=================== ===============================================================================
``make final``      every level to GDS, with its final DEF, netlist and SPEF under ``build/LEVEL``
``make views``      the LEF and Liberty of every level, one corner in each session
``make handoff``    the views above with the GDS, netlists, SPEF, SDC and reports in ``build/handoff``
``make signoff``    a clean rebuild of every level, the sign-off command on each, and the own checks
``make own-checks`` the latency report of the farthest-bank paths and the flat timing
=================== ===============================================================================
