.. ============================================================================
.. equiv_01.rst : placed netlists against the RTL, and the slack gate
.. ============================================================================

=============================================
Placed netlists against the RTL, slack gate
=============================================

The placement flow now writes a netlist beside the placed DEF
(``build/LEVEL/3_place.v``, taps left out), and ``make equiv`` proves it
equal to the RTL at every level. The netlist is the last of the flow, with
the scan flip-flops swapped, the chains stitched and the repair buffers in
place. Scan is compared in functional mode, with scan_enable held low (and
test_mode low at the top), so the scan outputs are left out of both designs.
The top holds the two partitions as black boxes in both designs, which
limits its proof to the top's own logic and its wiring to the partitions'
pins. Registers are matched by behaviour, not one to one. ``make slack``
then fails on any negative placed setup or hold slack that
``signoff/pending`` does not list. Both targets run in ``make ci`` after the
placement.

Because the re-sequencer RTL changed several times during the run, the
working tree was copied at 11:06 and ``make place equiv slack`` ran on the
copy from an empty build folder, with 4 threads. It took 292 s in all. The
results are listed in the following table.

================== ====== ======== ========= ============= =========== ======
Level              Exit   Proof    Compared  Registers     Black boxes Result
                          time (s) points    (RTL, layout) and macros
================== ====== ======== ========= ============= =========== ======
deagg_slice        0      13       1,725     12,394 12,388 5           equal
deagg_resequencer  0      58       1,429     16,271 16,270 4           equal
deagg_top          0      8        4,254     10,084 10,084 5           equal
================== ====== ======== ========= ============= =========== ======

Each level also spends 10 to 60 s on a second synthesis, whose stages
guide the proof. The lines of the run read::

    equiv: deagg_slice: exit 0, equivalent
    equiv: deagg_resequencer: exit 0, equivalent
    equiv: deagg_top: exit 0, equivalent

The excerpts of the checker's own log are kept in ``tools/logs``.

1 Failing inputs
================

The check was run on three bad inputs, and each one failed, as listed in
the following table.

============================================ ====== ===== ================================
Input                                        Exit   Time  First difference
============================================ ====== ===== ================================
slice netlist, gate _071700_ changed from    1      95 s  carry memory write data, bit 41
AND2x2 to OR2x2
slice netlist, proof budget of 3 s           2      11 s  none (no answer, counted a fail)
re-sequencer placed from the RTL of 10:58,   1      272 s completion0_ready
reference from the RTL of 11:01
============================================ ====== ===== ================================

The first two were run through ``make deagg_slice-equiv`` on the copy, the
changed netlist in place of the flow's. Removing it made the flow write it
again. The third was a real stale layout, placed a few minutes before the
RTL was edited.

The slack gate failed on a copy of the reports with one report removed, one
with its slack lines cut, and a pending row for a hold check that is met::

    fail: bad/deagg_slice/reports/place_timing.rpt: no setup path found
    fail: deagg_resequencer_placed_hold: hold slack 19.0 ps is met, so its row in bad/pending must go
    fail: bad/deagg_top/reports/place_timing.rpt is missing

With the worst path taken out of the re-sequencer's report, it failed on
the summary, which still held -86.8 ps against -80.7 ps in the report.

On the copy of 11:06 the gate also failed for a real reason. The new
re-sequencer RTL misses by more, which is listed as pending, and its view
now makes the top miss, which is not listed. The placed slack of the
earlier runs (slice_place_04, reseq_place_01, top_place_04) and of the copy
is listed in the following table.

================== ========= ========= ======== ======== =======
Level              Setup     Setup     Hold     Hold     Gate
                   before    11:06     before   11:06
================== ========= ========= ======== ======== =======
deagg_slice        34.9      34.9      18.6     18.6     pass
deagg_resequencer  -86.8     -199.9    18.7     15.1     open
deagg_top          27.5      -70.7     19.5     15.9     fail
================== ========= ========= ======== ======== =======

2 What went unchecked
=====================

- Scan mode. With scan_enable and test_mode held low, the chain order, the
  scan muxes and the scan outputs are not compared. At the top the
  partitions' scan outputs are left out as well as the top's own.
- Glitches and clock-domain crossings at the top, where two clocks run and
  the guard against them is off.
- The partitions' insides at the top, and the SRAM macros, which are
  compared at their pins only.
- Simulation against synthesis. The reference is the synthesis reading of
  the RTL, so the two places where the re-sequencer window reads kind_move
  and kind_store before the same block writes them (simulation takes the
  old value, the netlist the new one) are not seen.
- Power-up state. Any start state of the layout is taken to act as some
  start state of the RTL, and reset is not proved.
- The clock tree and routing, which are not in this run. The check must
  move to the routed netlist once those stages are in CI.
