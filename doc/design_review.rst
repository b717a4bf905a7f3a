===================================================
Uplink OFDMA Receive De-aggregator: Design Review
===================================================

The architecture plan was reviewed against the requirements by working
concrete cases through it. Findings R1 to R14 come from the first review of
the plan and S1 to S5 from the second. N1 to N5 come from the review of the
changed architecture (release arbitration, lane lists, slot reservation,
tentative windows and pointer reads after release), which read only the
requirements, the specification and the interface description. Each row gives
the failing case, its severity, the fix that the specification now states or
the reason for none, and the testbench run, unit test or flow run that covers
it. Testbench runs are named by their plusargs, unit tests by their folder,
and "planned" marks a run that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - An EHT PSDU is scrambled with x^11 + x^9 + 1 seeded by 11 SERVICE
       bits. A lane with only x^7 + x^4 + 1 loses every delimiter.
     - Serious
     - Both generators, selected per PSDU by tag bit 17. The codeword index
       is narrowed to 11 bits.
     - ``+test=review``, HE and EHT PSDUs through every slice, and
       ``+test=random``
   * - R2
     - The capture register and the registered read port select did not
       both fit between edges 4 and 6, and the read took nine cycles.
     - Serious
     - Stage table with the capture register at edge 5 and the slice input
       register as the lane input register at edge 8.
     - ``tests/unit/top/``, round trip of 8 for every lane and bank pair,
       and the own check ``latency`` on the routed top, lanes 0 and 1 of
       slice 0 to the banks of slices 3 and 1
   * - R3
     - A user switched out mid-MPDU leaves about 270 to 320 bits of state
       against one 256-bit carry entry.
     - Serious
     - Two entries per context and at most 32 bound users per slice.
     - ``+test=review``, two users alternating on one lane with MPDU
       lengths off the word size
   * - R4
     - With egress0 stalled at the end of user 5's PSDU, the next PSDU binds
       to another lane and leaves first, or interleaves under one user.
     - Serious
     - A user is rebound only after the port has taken the last word of its
       previous PSDU, reported back by the egress station.
     - ``+test=stall``, back-to-back PSDUs of user 5 with its port stalled
       across them
   * - R5
     - Back-to-back 3-beat codewords of different users on four ports cap
       ingress near 3.0 beats per cycle with a one-user release loop.
     - Serious
     - One completion per port per cycle for up to four users, slot of the
       completing codeword from the allocation register, queued pointer
       reads, beat count in the lane entry.
     - ``+test=workload`` (figure at least 3.96) and ``+test=review
       +open_findings``, one-beat codewords of four different users in every
       cycle over ten draws. Every draw of seed 3 passes. Open: over seeds 1
       to 7, draw 6 of seed 5 falls to 3.55 beats per cycle and draw 8 of
       seed 7 to 3.65, because a bound user's group waits while its emitter
       is full (pending row review_r5)
   * - R6
     - With word *w* in macro *w* mod 4, every first word is in macro 0, and
       one-beat codewords starve at about 2.0 beats per cycle.
     - Serious
     - Word *w* of slot *s* in macro (*w* + *s*) mod 4, allocation rotating
       over slot mod 4, and round-robin read arbitration in each bank.
     - ``+test=review``, two-beat codewords over 16 users
   * - R7
     - A per-user register behind a closed clock gate misses the
       synchronous reset and later names slots given to other users.
     - Serious
     - Clock gates held open during their local reset, and leaf reset pulses
       of at least two cycles.
     - ``+test=resets``, and the own check ``xcheck``, both resets at their
       minimum length from an unknown start
   * - R8
     - 36 users seven ahead and one four ahead fill all 256 slots with every
       head missing, and ready stays low for good.
     - Serious
     - One reserved slot per user with a missing head, and a non-head
       codeword without a slot discarded and marked lost.
     - ``+test=exhaustion``, the 37-user case and its heads, the protocol
       model (``make model``) for deadlock, and ``+test=tentative``, its
       counterexample with tentative codewords in every slot after a core
       reset
   * - R9
     - After a core reset alone the block expects index 0 while the pool is
       at 1,235, and every codeword falls out of the window.
     - Serious
     - Every user is unsynchronized after a core reset and synchronizes on
       its next first codeword of a PSDU (tentative window, see S1).
     - ``+test=resets``, core reset in mid-traffic with the pool counting
       on
   * - R10
     - The heads of users 3 and 7 complete together while both users'
       waiting codewords came through port 0, and both need copy 0.
     - Minor
     - Folded into R5.
     - ``+test=review`` and ``tests/unit/resequencer/``, four heads in one
       cycle with all waiting codewords from port 0, and two heads at one
       window position whose next codewords came through one port
   * - R11
     - Index 102 of user 2 arrives twice, both copies get slots, and the
       first is never released.
     - Minor
     - The first-beat check rejects a taken position as a duplicate,
       accepted, discarded and counted.
     - ``+test=review`` and ``tests/unit/resequencer/``, duplicates in
       separate cycles and in one cycle
   * - R12
     - A late head on port 0 exhausts bank 0 while 190 slots are free
       elsewhere, because a starting port finds only its own bank eligible.
     - Minor
     - A port whose bank has no free slot exchanges banks, one cycle later,
       with the lowest port that is between codewords and has a free slot in
       its bank.
     - ``+test=workload``, with a late start on port 0
   * - R13
     - The macros' 50 ps hold against a 39 ps clock to output at FF leaves
       about 800 macro inputs per slice 20 ps short.
     - Minor
     - Macros clocked about 30 ps early, about 1,000 hold cells per slice in
       the estimate, and a wider halo on the carry macro's pin side.
     - hold at FF after routing in runs slice_route_04, slice_signoff_01
       and slice_route_05. The own check layout_metrics counts the hold
       buffers: the routed slice of commit 74e83cf holds 2,610, above the
       allowance of about 1,000, but no string of them ends at a macro
       input. 1,034 strings end at scan inputs and 586 at data inputs, so
       the macro hold is met by the early macro clock and the allowance was
       spent on the scan chains and the port registers instead
   * - R14
     - A six-stage tree puts about 300 ps of latency on the ready registers
       against a 278 ps budget.
     - Rejected
     - Port budgets count from the mean clock arrival at the registers, so
       latency cancels. The interface registers are kept within 30 ps of
       their mean.
     - post-tree port timing at SS and FF in the sign-off's slack check,
       and the port skew items of its clocks check (run slice_signoff_01
       for the slice; the top is open)
   * - S1
     - Codewords discarded before synchronization, or ahead of the window,
       leave a gap that stalls the user.
     - Serious
     - A codeword ahead of the window slides it and releases the skipped
       positions, as lost where empty. Before synchronization codewords wait
       in a tentative window.
     - ``+test=resets`` (codeword 1 of the first PSDU before codeword 0)
       and ``tests/unit/resequencer/`` for the tentative window
   * - S2
     - Slot reservation discards good data when slots are only waiting to
       be drained by the lanes.
     - Serious
     - Discard only when no released slot is waiting to be drained, and
       otherwise hold the port.
     - ``+test=stall``, one user's long codewords on four ports behind a
       long stall
   * - S3
     - A read delayed by bank arbitration collides with the lane's next
       read at the return crossbar.
     - Serious
     - Central in-order arbitration at the request station with credited
       per-lane queues, and fixed latency after the grant.
     - ``tests/unit/top/``, every lane keeping its station queue full on
       one bank
   * - S4
     - A new codeword can overwrite a slot pointer before its queued read.
     - Serious
     - The release reads all pointer bytes of the user in the cycle after
       the release, before any write of a new codeword in a released
       position can reach the macro. The RTL has no hold buffer.
     - ``+test=review`` and ``tests/unit/resequencer/``, a new codeword in
       the same position and copy at several distances from the old read
   * - S5
     - Release never waits, but a lane queue can be sent all 256 slots and
       has no depth or credit.
     - Serious
     - Per-lane linked lists in a 256-entry node table in the
       re-sequencer, and lane queues of eight entries behind release
       credits. A lost entry waits until its lane's list is empty.
     - ``+test=stall``, one user stalled while the other users go on
   * - N1
     - The core reset falls while port 0 has taken beats 0 to 5 of the
       13-beat codeword 307, and the pool then sends beats 6 to 12. No rule
       said how a first beat is recognized, so the tail could be held in a
       tentative window and its unwritten words 0 to 5 later read.
     - Serious
     - Only a beat with ``beat`` = 0 starts a codeword. Any other beat on a
       port with no codeword in progress is taken, not written and not
       counted, so 307 stays free and is released as a lost entry (interface
       description, section 2.3). The RTL already behaves so.
     - ``+test=review``, phase reset mid-codeword: the tail after the reset,
       then 305 to 313 without 307 and a PSDU that slides past it. No
       discard, one PSDU cut, egress as the reference
   * - N2
     - After a core reset user 40 holds 201 in the tentative window 194 to
       201 and 199 finds no room (``NO_SLOT``). The first codeword at 203
       synchronizes the user, and a lost mark kept at position 7 would stand
       for 207 and cut the PSDU.
     - Serious
     - A synchronization or a move of a tentative window clears the lost
       marks before the new *e* like held codewords and keeps those from *e*
       on (interface description, section 3.3). The RTL already behaves so.
     - ``+test=review``, phase tentative lost mark: 203 to 211 delivered
       uncut, ``NO_SLOT`` and ``UNSYNCED`` once each, no ``DUPLICATE``
   * - N3
     - Users 1 to 31 hold seven codewords ahead of a missing head and user
       32 six, which leaves a room of 1. The 13-beat head of user 33 takes
       that slot, and user 32's seventh codeword three cycles later was
       discarded as ``NO_SLOT`` within the stated guarantee.
     - Serious
     - A head of a synchronized user that is still being received makes the
       port hold, like a released slot that has not come back
       (specification, section 2.3). The RTL registers, at each first beat,
       whether it is such a head (``head_arriving`` in
       ``resequencer_window.sv``), and a port whose codeword took a slot with
       that flag set blocks the discard. The port's ``flight_busy`` now also
       reaches the window. The testbench's reference holds such a codeword
       too.
     - ``+test=review``, phase head near the limit: no ``NO_SLOT`` and no
       PSDU cut. It failed on the RTL before the change
   * - N4
     - After a core reset users 0 to 31 send only the tails of their PSDUs,
       which are held in tentative windows until the room is 1, and then go
       quiet. The tails are never freed or counted, ``STATUS`` stays at 33
       while idle, and the next out-of-order PSDU of another user is cut by
       a ``NO_SLOT`` discard.
     - Serious
     - A sweep visits every user for 32 cycles in turn and empties a
       tentative window that its user has left alone for a whole round:
       the held codewords are freed as ``UNSYNCED`` and ``STATUS`` returns to
       256 (interface description, section 3.3). The sweep decides from
       registers, outside the one-cycle release decision.
     - ``+test=repair``, case tentative exit: 256 free slots 3,945 cycles
       after the last tail, 223 ``UNSYNCED``, and no ``NO_SLOT``. It failed
       on the RTL before the change
   * - N5
     - U:100 and V:200 arrive on ports 2 and 3. The slides U:110 on port 0
       and V:210 on port 1 wait for them, and the ports then take V:201 and
       U:101 behind the slides. Each slide waits for a beat behind the
       other, which deadlocks or breaks the order rule.
     - Serious
     - The lower port's slide goes on, also for slides of two users, and the
       first beat behind the higher port's slide is checked against the
       moved window (interface description, section 3.1), so U:101 is
       discarded as ``WINDOW``. The RTL let the higher port's slide go on
       and is changed to the lower port's, the exemption of
       ``serial_block`` in ``resequencer_window.sv``.
     - ``+test=review``, phase slides across users: one ``WINDOW`` discard,
       V:201 delivered, both ports take beats again. It failed on the RTL
       before the change
   * - IR split
     - The split of the 3% IR-drop limit into 2.2% at the top and 0.8% in
       each partition could not be checked, because the technology LEF
       carries no resistance data.
     - Not checked
     - The first grid analysis at each level must show it.
     - the sign-off's ir check at each level (the slice read 2.41% in run
       slice_signoff_01 and 0.72% with the finer partition grid of run
       grid_ir_01) and the own check ``ir_split`` for the sum across the
       levels (2.78% on VDD and 2.73% on VSS in run top_signoff_02)
