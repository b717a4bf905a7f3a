.. ============================================================================
.. reseq_audit_02.rst : what sets the re-sequencer audit's time per port
.. ============================================================================

================================================
What sets the re-sequencer audit's time per port
================================================

The sign-off's timing audit of the routed re-sequencer traces each of its
1,634 ports alone, in each mode, and needs 8 to 9 hours a mode here (run
reseq_audit_01), while the slice's audit ends within its whole run. The
searches that the audit makes were timed in a timing session of the open
timer on the routed strip and on the routed slice (layouts of run ci_11),
at SS in the functional mode with the audit's settings: 5% derates,
propagated clocks, clock reconvergence pessimism removal and gated clock
checks on. The machine carried other jobs, so single times scatter by
about 30%. Each search was made twice.

1 Time per port
===============

Every port of both blocks has its register at the pin, so each port's own
cone is one flip-flop. The times of a path search from or to one port are
listed in the following table.

========= ============================================= ====================== =============
Block     Ports                                         Kind                   Time (s)
========= ============================================= ====================== =============
strip     ``completion0_data[0]``, ``[50]``             completion data in     9.3 to 13.3
strip     ``completion0_tag[0]``                        tag in                 10.8 to 10.9
strip     ``completion0_valid``, ``core_reset``         handshake, reset in    6.9 to 8.1
strip     ``free_slot[0]``, ``release_credit[0]``,      spine inputs           7.6 to 8.4
          ``done_user[0]``
strip     ``scan_in[0]``                                scan in                11.8 to 12.2
strip     ``completion0_ready``, ``write_data[0]``,     outputs                0.02 or less
          ``release_entry[0]``, ``scan_out[0]``
slice     ``write_data[0]``, ``release_entry[0]``,      inputs                 0.56 to 0.73
          ``grant_slot[0]``, ``egress_ready``,
          ``scan_in[0]``
slice     ``egress_data[0]``, ``request_valid[0]``,     outputs                0.01 or less
          ``scan_out[0]``
========= ============================================= ====================== =============

A search to an output port is bounded by its endpoint and costs nothing.
A search from an input port costs about 10 s on the strip whatever the
port reaches, which is the audit's pace of 6 to 7 ports a minute.

2 Cause
=======

Samples of the running timer all lay in its walk over the stored paths of
every endpoint of the block. A search from a port visits the paths of all
43,368 endpoints, and only then keeps those that start at the port. With
reconvergence pessimism removal the timer keeps one clock record for each
launching register, and an endpoint holds one path for each launching
register whose arrival lies within the removal's credit of the worst. The
strip stores 3.96 million endpoint paths and the slice 0.23 million, about
17 times fewer, which is the ratio of their times per port.

The strip's endpoint paths come from the one-cycle release loop of the
window (``group_ok`` and ``decide_advance`` in ``resequencer_window``),
which the specification fixes at one cycle. About 1,600 registers (872
entry and offer registers of the emitter, 475 window registers and the
port stages) reach the enables of the skid, lookup and decide tags, the
free-slot map and the offers: ``skid_tag[1][22]/D`` alone has 1,629
startpoints, and 6,021 endpoints hold more than 100 paths each (80% of the
total). The slice's largest count is 78.

The variants in the following table isolate the suspects, in the same
session.

================================================= ==================== ===========================
Variant                                           Endpoint paths       Time per input port (s)
================================================= ==================== ===========================
as the audit                                      3.96 million         8.4
gated clock checks off                            3.96 million         6.9 to 8.4
the 3,904 per-user state registers cut            -0.5%                unchanged
the 4,864 lane-list node registers cut            -0.5%                unchanged
1,347 release-loop registers cut                  1.27 million         4.3 to 5.1
reconvergence pessimism removal off               0.17 million         0.6 to 0.7
search bounded by the port's own endpoint         3.96 million         0.02
================================================= ==================== ===========================

The 576 clock gates (64 per user state group, 256 and 256 in the node
table) hold 0.9% of the endpoint paths. One gate per group of users would
save nothing, so the gates stay. The cost lies in how the command searches
each port: unbounded by the port's endpoints, with reconvergence pessimism
removal on, for an audit that reads no delay. The only change of the
design that moves it is a release decision taken from a register, which
the specification's one-cycle loop forbids, and which would remove at most
two thirds of the time.

3 What stands in
================

The rows of clocks, sdc, constrained and exceptions of the re-sequencer
stay listed as a fault of the command, with these figures. What those
checks judge on the routed strip is covered as follows.

* Clock pin slew at the typical corner (at most 60 ps) and every port
  register within 5% of the period of the mean clock arrival at the slow,
  typical and fast corners: the own check ``clock_ports`` on the routed
  strip, one session per corner.
* sdc, constrained and exceptions: the early run of every CI run, which
  reads the same constraints on the placed strip and searches its ports
  together, passes all three.

The own check on the routed strip of this session's layouts (run
reseq_audit_02, ``make clock_ports-deagg_resequencer``) gave the figures
below. Arrival is midway between early and late, in ps.

======== ============ ======= =============== ========== ========= ============
Corner   Clock pins   Mean    Port registers  Earliest   Latest    Worst slew
======== ============ ======= =============== ========== ========= ============
SS       20,692       286.3   1,630           -15.5      +12.4     52.7
TT       20,692       211.3   1,630           -10.8      +11.5     40.4
FF       20,692       169.0   1,630           -9.9       +11.7     35.2
======== ============ ======= =============== ========== ========= ============

Every port register lies within 42.5 ps of the mean at every corner, and
the worst clock pin slew at TT is 40.4 ps against 60 ps, so the check
passes. Fed a port register 55.7 ps from the mean, it fails. The shift
mode, the pass after the path exceptions and the corners other than SS
were not timed in the searches of section 1.
