=======================================================
Uplink OFDMA Receive De-aggregator: Interface
=======================================================

The de-aggregator has four completion ports on its west edge, four
AXI4-Stream egress ports on its east edge, and an APB3 register interface
with one interrupt on its south edge, beside the clock, reset and test pins.
Resets and timing are given in the specification, sections 3 and 6.


1 Ports
=======

1.1 West edge
-------------

The four completion ports come from the decoder pool's output arbiter. They
are on ``core_clk`` with 553 ps of external delay in and out. Port *p* is 0
to 3.

======================= ========= ======= ==================================================
Port                    Dir       Width   Function
======================= ========= ======= ==================================================
``completion<p>_valid`` in        1       a beat is offered
``completion<p>_ready`` out       1       the port takes the offered beat, from a register
``completion<p>_data``  in        128     beat data, bit 0 first in time
``completion<p>_tag``   in        32      codeword tag (section 2.2)
======================= ========= ======= ==================================================

1.2 East edge
-------------

The four egress ports go to the MAC receive DMA as AXI4-Stream masters. They
are on ``core_clk`` with 340 ps of external delay in and out. Port *s*
carries the MPDUs parsed in slice *s*.

======================= ========= ======= ==================================================
Port                    Dir       Width   Function
======================= ========= ======= ==================================================
``egress<s>_tvalid``    out       1       a word is offered
``egress<s>_tready``    in        1       the DMA takes the word
``egress<s>_tdata``     out       256     MPDU bytes
``egress<s>_tkeep``     out       32      valid bytes
``egress<s>_tlast``     out       1       last word of an MPDU
``egress<s>_tuser``     out       8       user, FCS result and error flag
======================= ========= ======= ==================================================

1.3 South edge
--------------

The register interface is APB3 on ``apb_clk`` with 2.5 ns of external delay
in and out. The clock, reset and test pins share the edge.

======================= ========= ======= =========== ======================================
Port                    Dir       Width   Clock       Function
======================= ========= ======= =========== ======================================
``apb_psel``            in        1       apb_clk     APB select
``apb_penable``         in        1       apb_clk     APB enable
``apb_pwrite``          in        1       apb_clk     1 for a write
``apb_paddr``           in        12      apb_clk     byte address
``apb_pwdata``          in        32      apb_clk     write data
``apb_prdata``          out       32      apb_clk     read data
``apb_pready``          out       1       apb_clk     access complete
``apb_pslverr``         out       1       apb_clk     access failed, valid with ready
``interrupt``           out       1       apb_clk     level, active high (section 6.4)
``core_clk``            in        1                   core clock, 851 ps
``core_reset_n``        in        1                   core reset, active low, asynchronous
``apb_clk``             in        1                   APB clock, 5 ns
``apb_reset_n``         in        1                   APB reset, active low, asynchronous
``test_mode``           in        1                   1 in shift and capture, else 0
``scan_enable``         in        1                   1 in shift, else 0
``scan_in``             in        71      shift       scan chain inputs, 5 ns budget
``scan_out``            out       71      shift       scan chain outputs, 5 ns budget
======================= ========= ======= =========== ======================================

The width of ``scan_in`` and ``scan_out`` is the package constant
``SCAN_CHAINS``.


2 Completion ports
==================

2.1 Handshake
-------------

A beat is taken at a rising ``core_clk`` edge at which ``completion<p>_valid``
and ``completion<p>_ready`` are both high. Ready comes from a register, and
the decoder pool uses it in the same cycle. A port that shows ready takes the
beat offered in that cycle. The pool need not keep a beat offered until it is
taken, and may withdraw it and offer it again later. The block takes exactly
the beats that are present while ready is high. Ready falls during a core
reset and when a beat waits in the port's decision stage long enough to fill
the two-entry skid buffer. A beat waits there for a slot (section 3.4), near
the slot limit for the first beats that the ports took before it, for a bank
that another port is writing (the specification, section 2.1), for a slide
or synchronization (sections 3.1 and 3.3), and for a cycle at a time while
the release loop cannot take its codeword. Out-of-window and duplicate
codewords never wait.

2.2 Tag
-------

Each beat carries the tag of its codeword, laid out as follows.

======= ================== ==================================================================
Bits    Field              Meaning
======= ================== ==================================================================
5:0     ``user``           user, 0 to 63
16:6    ``index``          codeword index, counted per user modulo 2048 across PSDUs
17      ``format_eht``     PPDU format of the PSDU, 0 HE, 1 EHT, which selects the scrambler
21:18   ``beat``           beat index within the codeword, 0 to 12
22      ``beat_last``      last beat of the codeword
23      ``psdu_first``     first codeword of a PSDU
24      ``psdu_last``      last codeword of a PSDU
31:25   ``valid_bits_m1``  valid bits in this beat minus one
======= ================== ==================================================================

2.3 Codewords
-------------

A codeword has 1 to 13 beats, sent in order on one port with no beat of
another codeword between them. Idle cycles between beats are allowed.
``beat`` counts from 0, and ``beat_last`` is set on the last beat only. A beat
other than the last carries 128 valid bits (``valid_bits_m1`` = 127). The
valid bits of a beat are ``data[valid_bits_m1:0]``, bit 0 first in time.
``user``, ``index``, ``format_eht``, ``psdu_first`` and ``psdu_last`` are the
same on all beats of a codeword. A one-codeword PSDU has both ``psdu_first``
and ``psdu_last``. Only a beat with ``beat`` = 0 starts a codeword. A beat
with another ``beat`` value on a port that has no codeword in progress, such
as the rest of a codeword cut by a core reset, is taken with ready high,
nothing of it is written, and it is not counted. The typical codewords are
listed below.

========================== ============== ======= ==================
Codeword                   Payload bits   Beats   Last beat
========================== ============== ======= ==================
1,944 bits, rate 5/6       1,620          13      84 valid bits
648 bits, rate 5/6         540            5       28 valid bits
========================== ============== ======= ==================

A stream that breaks these rules gives undefined data for the codewords
concerned.


3 Codeword acceptance
=====================

3.1 Window of a synchronized user
---------------------------------

The block keeps for each user an expected index *e* and a window of eight
positions, *e* to *e* + 7, with position = index mod 8. Index arithmetic is
modulo 2048. A position is free, stored (its codeword is being received or
is complete in its slot) or lost. At the first beat of a codeword with index
*i*, the distance *d* = (*i* - *e*) mod 2048 decides the outcome, as listed
below.

========================= ============================================================ ================
Case                      Outcome                                                      Counted as
========================= ============================================================ ================
*d* < 8, position free    stored                                                       not counted
*d* < 8, position taken   accepted and discarded                                       ``DUPLICATE``
8 <= *d* < 1024 (ahead)   the window slides to *e* = *i* - 7, then *i* is stored       not counted
*d* >= 1024 (behind)      accepted and discarded                                       ``WINDOW``
========================= ============================================================ ================

When the window slides, the positions of the old window that leave it are
released in index order, a complete codeword as data and a free or lost
position as a lost entry. Indices between the old window and the new one
were never in the window and give no entry. Position *e* is never complete
while the window waits, so a slide always gives the lane at least one lost
entry. A slide waits while a codeword in a leaving position is still being
received, and the sliding codeword's port holds its beat until that
codeword's last beat has been taken. The waiting codeword is then released
as data.

Storing a codeword needs a slot (section 3.4). A first beat is checked
against the window and the expected index as they stood at the start of the
cycle in which its port took it, together with the outcomes of the lower
ports' first beats of that cycle. Codewords whose last beat is taken in the
cycle, one-beat codewords included, count as complete before the first beats
are checked, but a run that they end is released, and *e* advances, only
from the next cycle on. For example, with *e* = 100 and codeword 101 stored, a
one-beat codeword 100 on port 0 together with codeword 101 on port 1 makes
101 a duplicate, and codeword 1,124 on port 1 in that cycle is behind the
window, although *e* is 102 from the next cycle on.

First beats of one user in one cycle are taken in port order, port 0 first,
so that of two equal indices the lower port's codeword is stored and the
other is a duplicate. A slide lets the first beats of its user on other
ports go first when they are taken no later than the cycle after its own
first beat. A slide that waits for a codeword still being received goes on
in the cycle after that codeword's last beat is taken, so the first beats of
its user that other ports take up to that cycle also go first. First beats
of the user taken later are checked after the slide, against the moved
window. Of two slides that wait for each other the lower port's goes first.
This also holds for slides of two users whose ports each hold a first beat
of the other's user behind the slide. A first beat held behind the higher
port's slide is then checked against the window that the lower port's slide
moved, and it is discarded as ``WINDOW`` when that slide passed its index. A
first beat behind a slide on the slide's own port waits behind it, and a
slide never waits for such a beat. A first beat of the user that another
port still holds ahead of its check, taken two or more cycles before a
later first beat of the user, is checked first, and the later beat waits
for it, unless the port that holds the older beat holds a slide of the user
in its check. The older beat is then checked after that slide, and the
later beat does not wait for it. Section 3.3 gives the order for an
unsynchronized user, whose older first beat goes first. Where a slide and
such a wait for an older first beat meet, the wait is kept and the slide
gives way, because the older beat may be held behind the slide. A slide does
not wait for a first beat that waits for an older first beat of its own
user, nor for the first beats that a port holds behind such a beat. The
waiting beat can be of the slide's user or of another user. Of two slides of
one user, the higher port's goes first when the lower port's slide is the one
that waits. The beats that a slide does not wait for are checked after it,
against the moved window. For the beats behind a waiting beat, the wait is
taken as it stood in the previous cycle, so a slide can go before them in
the cycle in which that wait ends. A first beat that waits is checked again
in a later cycle, against the window as it then stands.

3.2 Release
-----------

Whenever position *e* holds a complete codeword or is lost, it is released
and *e* advances by one, and this repeats along the run. The release follows
a few cycles after the last beat that completes the run is taken. A stored
codeword of a synchronized user is therefore released once, in index order,
and an index that is skipped is released as a lost entry. Releases of
different users are independent of each other. A released codeword reaches
a lane only if it belongs to an open PSDU (the specification, section 2.5).
Otherwise it is dropped in the block, without a count.

3.3 Unsynchronized user
-----------------------

Each user is unsynchronized after a core reset. An unsynchronized user's
codewords are held in a tentative window of eight positions, *e* to *e* + 7,
and *e* is 0 for every user after a core reset. The window is empty while it
holds no codeword and no lost mark. At the first beat of a codeword with
index *i*, the distance *d* = (*i* - *e*) mod 2048 decides the outcome, as
listed below.

=================================== =============================================================== ================
Case                                Outcome                                                         Counted as
=================================== =============================================================== ================
``psdu_first``, window empty        the user synchronizes with *e* = *i*, and *i* is stored         not counted
``psdu_first``, *d* < 8, taken      position *i* is held or lost: the user synchronizes with        ``DUPLICATE``, the
                                    *e* = *i*, held codewords before *i* are freed and those from   freed ones as
                                    *i* on kept, and *i* is discarded                               ``UNSYNCED``
``psdu_first``, other *d* < 1024    the user synchronizes with *e* = *i*; held codewords before     the freed ones
                                    *i* are freed and those after *i* kept; *i* is stored           as ``UNSYNCED``
``psdu_first``, *d* >= 1024         accepted and discarded                                          ``UNSYNCED``
other, window empty, *d* < 8        held                                                            not counted
other, window empty, *d* >= 8       the window moves to end at *i* (*e* = *i* - 7); *i* is held     not counted
other, *d* < 8, position free       held                                                            not counted
other, *d* < 8, position taken      accepted and discarded                                          ``DUPLICATE``
other, 8 <= *d* < 1024              the window slides to end at *i*, and held codewords that        the freed ones
                                    leave it are freed; *i* is held                                 as ``UNSYNCED``
other, *d* >= 1024                  accepted and discarded                                          ``UNSYNCED``
=================================== =============================================================== ================

A held codeword is released only if its user synchronizes while the codeword
is in the tentative window. If position *i* of a synchronizing
``psdu_first`` holds a codeword, that codeword is the new head and is
released at once. A synchronization or a move of the tentative window treats
lost marks like held codewords. Those before the new *e* are cleared without
an entry or a count, and those from *e* on are kept, since they still name
the same indices. Like a slide, a synchronization waits while a codeword
that it would free is still being received. Of two first beats of an
unsynchronized user in one cycle where one of them moves the window or
synchronizes the user, the one that its port took first is taken first, the
lower port first if both were taken in one cycle. The codeword that
synchronizes its user is the user's head and takes a slot whenever its
port's bank has one. Two examples after a core reset follow, each codeword
arriving complete before the next:

* User 3 receives 1,236, then 1,234 with ``psdu_first``, then 1,235. The
  window moves to 1,229 to 1,236 and holds 1,236. 1,234 synchronizes the user
  and 1,236 is kept, and 1,235 completes the run. 1,234, 1,235 and 1,236 are
  released in order and nothing is counted.
* User 4 receives 1,234, then 1,236, then 1,237 with ``psdu_first``, then
  1,235. 1,234 and 1,236 are held in the window 1,229 to 1,236. 1,237
  synchronizes the user, frees both held codewords (``UNSYNCED`` twice) and
  is released. 1,235 is then behind the window (``WINDOW``).

A tentative window that holds codewords or lost marks, none of them still
being received, expires once its user has had no first beat decided for a
while: its held codewords are freed and counted as ``UNSYNCED``, its lost
marks are cleared, and the user is again as after a core reset. The window
expires 2,019 to 4,066 ``core_clk`` cycles after the user's last first beat
leaves the decision stage, and 2,048 cycles later for each visit of the user
that finds its lane or pointer copy busy. A synchronization decided within
2,019 cycles of the user's previous first beat therefore always finds the
window as that beat left it, and ``STATUS`` returns to 256 once every held
tentative codeword has expired.

3.4 Slots and reservation
-------------------------

A user whose head position is free while later positions are stored holds
one reserved slot. The head is *e* for a synchronized user and the first
position of the tentative window for an unsynchronized one. The head codeword
of a synchronized user, and the codeword that synchronizes a user, take a
slot whenever the port's bank has one. Any other codeword of a synchronized
user needs a free slot beyond the reserved ones, and the first later
codeword of a user whose head is free needs two. A codeword held in a
tentative window needs one free slot more than a codeword of a synchronized
user at the same position, and at the head of the tentative window it needs
two free slots beyond the reservations of the other users. Codewords that
need room are decided in the order in which the ports took their first
beats, the lower port first within a cycle. A codeword that lacks that room
has one of two outcomes:

* If the slot of a released codeword has not yet come back from its lane,
  the head of a synchronized user is still being received or is taken by a
  lower port in the same cycle, or a codeword of the same user completes in
  that cycle, the port holds the beat with ready low until there is room.
  The codeword takes effect only when the wait ends.
* Otherwise the codeword is accepted and discarded and counted as
  ``NO_SLOT``, and its position is marked lost, so release goes on.

Nothing is discarded for lack of a slot while at most 32 synchronized users
each hold seven codewords ahead of a missing head and no tentative window
holds a codeword, which expiry ensures (section 3.3). A head of another user
takes a slot beyond these 256 only while it is received, and it is then
released, so the ports hold meanwhile. Tentative windows keep at least one
slot free beyond the reservations, so a synchronizing codeword is never
refused for good. ``STATUS`` shows the number of free slots, which is
256 when the block is idle and drained. ``STATUS`` counts a slot at most 16
``core_clk`` cycles after its lane frees it or the block drops its
codeword.

3.5 Discards
------------

A discarded codeword is accepted beat by beat with ready high, and nothing of
it reaches a lane. An accepted codeword is either released once or counted
once, in one of the four discard counters.


4 PSDU bit stream
=================

4.1 Bit stream
--------------

A PSDU's bit stream is the concatenation of the valid bits of its codewords
in index order, from the codeword with ``psdu_first`` to the one with
``psdu_last``, bit 0 of each beat first. The received bits are *r*\ [*n*],
with *n* >= 0 counted from the start of the PSDU. The PSDU ends at the last
valid bit of its ``psdu_last`` codeword.

4.2 Descrambler
---------------

*K* is 7 for HE (``format_eht`` = 0) and 11 for EHT. The scrambler sequence
is *s*\ [*n*] = *r*\ [*n*] for *n* < *K*, and for *n* >= *K*:

* HE (x^7 + x^4 + 1): *s*\ [*n*] = *s*\ [*n* - 7] xor *s*\ [*n* - 4]
* EHT (x^11 + x^9 + 1): *s*\ [*n*] = *s*\ [*n* - 11] xor *s*\ [*n* - 9]

The data bit is *d*\ [*n*] = *r*\ [*n*] xor *s*\ [*n*], which makes
*d*\ [*n*] = 0 for *n* < *K*. The first 16 data bits are the SERVICE field
and are discarded. Byte *j* of the A-MPDU is *d*\ [16 + 8 *j*] to
*d*\ [16 + 8 *j* + 7], least significant bit first.

4.3 Delimiters
--------------

Subframes start at byte offsets of the A-MPDU that are multiples of 4, the
first at byte 0. A delimiter is 4 bytes, read as a little-endian 32-bit word
*D* with the fields below.

======== ===================================================
Bits     Field
======== ===================================================
0        EOF, ignored
1        reserved, ignored
15:2     MPDU length in bytes, 0 for a padding delimiter
23:16    CRC-8
31:24    signature, 0x4E
======== ===================================================

The CRC-8 covers *D*\ [15:0], bit 0 first::

    c = 0xFF
    for i in 0 .. 15:
        fb = c[7] xor D[i]
        c  = (c << 1) and 0xFF
        if fb: c = c xor 0x07
    crc = (not c) and 0xFF
    D[16 + k] = crc[7 - k] for k = 0 .. 7

A delimiter is valid when its CRC-8 and its signature match. A valid padding
delimiter is skipped, and the next subframe starts 4 bytes later. Some valid
delimiters are listed below, as 32-bit words and as bytes in stream order.

========= ============== ================
Length    *D*            Bytes
========= ============== ================
0         0x4E140000     00 00 14 4E
4         0x4E010010     10 00 01 4E
60        0x4ED700F0     F0 00 D7 4E
100       0x4E380190     90 01 38 4E
1,500     0x4E161770     70 17 16 4E
========= ============== ================

After an invalid delimiter the lane searches at 4-byte steps for the next
valid delimiter with a nonzero length. Padding delimiters on the way are
skipped and do not end the search. A search counts one delimiter event
however many positions it tries, and the MPDU that it finds carries the
error flag. A search ends with its PSDU at the latest, and the user's next
PSDU starts without the error flag.

4.4 MPDUs and FCS
-----------------

An MPDU is the *length* bytes after its delimiter, and the next subframe
starts at the next multiple of 4 after it. The FCS is the MPDU's last 4
bytes. It is good when the CRC-32 of the first *length* - 4 bytes equals the
last 4 bytes read as a little-endian word. The CRC-32 is that of IEEE 802.3:
reflected, polynomial 0x04C11DB7, initial value 0xFFFFFFFF and final
inversion, as computed by Python's ``zlib.crc32`` (0xCBF43926 for the ASCII
bytes "123456789"). An MPDU shorter than 4 bytes has a bad FCS. The MPDU is
sent with its FCS bytes, and delimiters and padding are not sent. An MPDU
that ends in the last, partial beat of a codeword leaves when the lane takes
the user's next entry or the PSDU ends.

4.5 End of the PSDU
-------------------

A PSDU also ends when the next codeword that its lane takes for the user
has ``psdu_first``, at the last bit received before it. Bits after the last
whole subframe of a PSDU are discarded. An MPDU cut by
the PSDU end is sent as far as it goes, with the error flag. An MPDU counts as
started once its first byte has been parsed, and an MPDU cut before that
sends nothing.

4.6 Lost and dropped codewords
------------------------------

When a lane receives a lost entry for a user whose PSDU is open, it ends that
user's started MPDU (the bytes so far, with ``tlast`` and the error flag) and
counts one PSDU cut event. It then drops that user's data until a codeword
with ``psdu_first``. The PSDU is closed once the lane knows that it ended,
from ``psdu_last`` on a dropped codeword or from the next ``psdu_first``,
since a lost entry never carries ``psdu_last``. Further lost entries of a dropped PSDU count nothing. A
codeword that reaches a lane without ``psdu_first`` while its user has no
PSDU open, such as the first codewords after a reset, is dropped in the same
way and counts nothing.


5 Egress stream
===============

5.1 Words
---------

Each egress port follows AXI4-Stream. A word is taken at a rising
``core_clk`` edge at which ``tvalid`` and ``tready`` are both high. Once
``tvalid`` is high it stays high with the word unchanged until the word is
taken, unless a core reset removes it. An MPDU starts at byte 0 of a word,
and MPDU byte *k* is in word *k* / 32 at byte *k* mod 32. Byte *b* of a word
is ``tdata[8b+7:8b]``. The other fields are listed below.

================== =================================================================================
Field              Value
================== =================================================================================
``tkeep``          all ones, except on the ``tlast`` word, where bits 0 to *m* - 1 are set, *m* =
                   ((*L* - 1) mod 32) + 1 for an MPDU of *L* bytes sent
``tlast``          last word of the MPDU
``tuser[5:0]``     user, on each word
``tuser[6]``       1 if the FCS is good, on the ``tlast`` word only, 0 on other words and on a cut
                   MPDU
``tuser[7]``       error, on the ``tlast`` word only, 0 on other words
================== =================================================================================

The error flag is set for an MPDU cut short, by a lost codeword or by the
PSDU end, and for the MPDU that a delimiter search finds. The FCS result of
that MPDU is still given.

5.2 Order
---------

Words of different users may interleave on one port, and the order between
the two lanes of a slice is free. One user's MPDUs leave in order and do not
interleave with each other. A user's MPDUs leave on one port while any PSDU
of it is open, and its next PSDU can move to another port only after the
last word of the previous one has been taken.


6 Registers
===========

6.1 Access
----------

The registers are reached over APB3 with byte addresses, word aligned. An
access starts when ``apb_psel`` and ``apb_penable`` are both high. It
completes with ``apb_pready`` high after a number of wait states that is
free, while the access crosses to the core clock and back. A read returns the
register value taken in one ``core_clk`` cycle, and no read has a side
effect. Unused register bits read 0 and ignore writes. A write to ``ID`` or
``STATUS`` has no effect and completes without error. An access to an
address that is not in the map, an unaligned one included, completes with
``apb_pslverr`` = 1, read data 0 and no effect. During a core reset an
access to a register other than ``ID`` completes with ``apb_pslverr`` = 1,
within the bounds given in the specification, section 3.2.

6.2 Register map
----------------

The register map is listed below. The counters are 32 bits wide and wrap, and
any write to a counter clears it, whatever the data.

============ ====================== ====== ========== =========================================================
Address      Name                   Access Reset      Content
============ ====================== ====== ========== =========================================================
0x000        ``ID``                 RO     0x44454147 block identifier
0x004        ``STATUS``             RO     0x00000100 [8:0] free slots, 0 to 256
0x008        ``IRQ_STATUS``         RW1C   0x00000000 [0] discard, [1] FCS error, [2] delimiter, [3] PSDU cut
0x00C        ``IRQ_ENABLE``         RW     0x00000000 [3:0] enable of each ``IRQ_STATUS`` bit
0x010        ``DISCARD_WINDOW``     RO, WC 0x00000000 codewords discarded as ``WINDOW``
0x014        ``DISCARD_DUPLICATE``  RO, WC 0x00000000 codewords discarded as ``DUPLICATE``
0x018        ``DISCARD_UNSYNCED``   RO, WC 0x00000000 codewords discarded or freed as ``UNSYNCED``
0x01C        ``DISCARD_NO_SLOT``    RO, WC 0x00000000 codewords discarded as ``NO_SLOT``
0x020 + 16 s ``SLICE<s>_MPDU``      RO, WC 0x00000000 MPDUs sent by slice *s* with ``tlast``, cut ones included,
                                                       counted when the lane queues the ``tlast`` word, which the
                                                       port may take later
0x024 + 16 s ``SLICE<s>_FCS_ERROR`` RO, WC 0x00000000 MPDUs sent by slice *s* with ``tuser[6]`` = 0, cut ones included
0x028 + 16 s ``SLICE<s>_DELIMITER`` RO, WC 0x00000000 delimiter searches started in slice *s*
0x02C + 16 s ``SLICE<s>_PSDU_CUT``  RO, WC 0x00000000 PSDUs cut by a lost entry in slice *s*
============ ====================== ====== ========== =========================================================

*s* is 0 to 3, and the slice counters occupy 0x020 to 0x05C. RO is read
only, RW read and write, RW1C read and write 1 to clear, and WC cleared by
any write. The reset values are those after a core reset. An APB reset
changes no register.

6.3 Events
----------

A counter adds all the events of a cycle, up to four discards in one cycle.
A slice event takes place when its lane queues the word, or parses the data,
that shows it. A counter and its ``IRQ_STATUS`` bit include an event at most
16 ``core_clk`` cycles after it, with two exceptions. A first beat that
waits in its port behind an earlier beat is counted at most 16 ``core_clk``
cycles after it leaves the port's decision stage. Codewords freed from a
tentative window are counted as ``UNSYNCED`` one per cycle, in a cycle in
which some port reports no other discard, so their count can lag further
while all ports discard.

``IRQ_STATUS`` bit 0 is set by every count of a discard counter, freed
codewords included. Bit 1 is set by each FCS error event, bit 2 by each
delimiter event and bit 3 by each PSDU cut event, of any slice. A bit stays
set until a 1 is written to it.

6.4 Interrupt
-------------

``interrupt`` is high when ``IRQ_STATUS`` AND ``IRQ_ENABLE`` has any bit set.
It is driven from an ``apb_clk`` register and follows a change of either
register within 4 ``apb_clk`` cycles.


7 Requests that meet
====================

The outcome where two requests meet on one address or resource, or where the
order is free, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports start codewords of one user in one cycle
     - Checked in port order, port 0 first. With equal indices the lower
       port's codeword is stored and the other is a duplicate. A first beat
       of the user that a higher port takes in the cycle of its
       synchronization is checked with the synchronizing codeword stored, so
       an equal index is a ``DUPLICATE``. A slide of a synchronized user
       lets the first beats of that user that other ports take up to the
       cycle after its own first beat go first, or up to the cycle after the
       last beat of a codeword that it waits for (section 3.1). Of two such
       slides the lower port's goes on, unless it waits for an older first
       beat of its user. A slide does not wait for a first beat that waits
       for an older first beat of its own user, nor for the first beats that
       a port holds behind such a beat.
   * - A first beat of an unsynchronized user while another port still
       holds an older first beat of that user ahead of its check
     - The later beat waits, with its port held, until the older one has
       been checked (section 3.3). The wait lasts as long as the other port
       holds its beat. A slide does not wait for the later beat, nor for the
       first beats that its port holds behind it (section 3.1).
   * - A first beat of a synchronized user while another port still holds
       a first beat of that user taken two or more cycles earlier ahead of
       its check
     - The later beat waits, with its port held, until the older one has
       been checked, except while the port that holds the older beat holds
       a slide of the user in its check (section 3.1). A slide does not wait
       for the later beat, nor for the first beats that its port holds
       behind it.
   * - Two ports complete codewords of one user in one cycle
     - Merged in the release loop and released in index order. The ports do
       not stall.
   * - A last beat, and a first beat that slides the window past it, in one
       cycle
     - The completing codeword counts as complete first and is released as
       data.
   * - A duplicate index
     - Discarded as ``DUPLICATE`` while its position is stored or lost, and
       as ``WINDOW`` once the window has passed it.
   * - An index behind the window
     - Discarded as ``WINDOW``, never held.
   * - An index ahead of the window
     - The window slides (section 3.1). The beat waits at least one cycle,
       and longer while a codeword in a leaving position is still being
       received or while first beats on other ports go first.
   * - Slots exhausted
     - Held while released slots wait to be freed, else discarded as
       ``NO_SLOT`` (section 3.4).
   * - Several ports held for slots
     - Room beyond the reserved slots goes to the codewords in the order in
       which the ports took their first beats, the lower port first within a
       cycle.
   * - A write and a read on one macro in one cycle
     - Never granted together. The write goes first and the read is granted
       in a later cycle. A word is never read and written in one cycle,
       because a slot is written only before its release and read only after
       it.
   * - More than two reads of one bank in one cycle
     - Two are granted, on different macros, in round robin. Each lane's
       reads stay in order.
   * - Both lanes of a slice with a word ready
     - One word per cycle leaves on the port. The order between the lanes is
       free.
   * - A PSDU end while egress is stalled
     - The end waits behind the PSDU's words. The user stays on its lane and
       its next PSDU queues behind on the same lane. Once released slots wait
       to be freed, the ports hold instead of discarding, and nothing is
       lost.
   * - An APB write and a counter event on one counter in one cycle
     - The write clears first and the events of that cycle are kept, so the
       counter holds the number of events of that cycle.
   * - A write of 1 to an ``IRQ_STATUS`` bit and an event of that bit in one
       cycle
     - The event wins and the bit stays set.
   * - A read and an event on one register in one cycle
     - No register clears on a read. The read returns the value before or
       after the event, which one is free, and the event is counted.
   * - An APB access that starts during a core reset
     - ``apb_pslverr`` = 1, read data 0 and no effect, except that ``ID``
       reads normally. The specification, section 3.2, gives the bounds.
   * - A core reset during an APB access
     - The access completes normally or with ``apb_pslverr`` = 1 and no
       effect, which one is free.
   * - An APB reset during an APB access
     - A write takes full effect or none, which one is free. A read has no
       effect.
   * - A core reset during an MPDU on egress
     - The MPDU is abandoned without ``tlast``.
