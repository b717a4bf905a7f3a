# =============================================================================
# test_deagg_model.py : self-tests of the reference model
# =============================================================================

import random
import shutil
import zlib
from pathlib import Path

import pytest

import deagg_model as m

CASES = Path(__file__).resolve().parents[1] / "cases"


# -----------------------------------------------------------------------------
# Shared routines
# -----------------------------------------------------------------------------

def beats_of(codewords):
    out = []
    for codeword in codewords:
        out.extend(codeword.beats())
    return out


def run(ports, num_slots=m.NUM_SLOTS, order=None):
    beats = {p: beats_of(ports.get(p, [])) for p in range(m.NUM_PORTS)}
    return m.Block(num_slots).run_ports(beats, order)


def mpdus_of(block, user):
    """Egress words of one user back to (bytes, fcs_ok, error) per MPDU."""
    out = []
    current = bytearray()
    for word in block.lane.words.get(user, []):
        assert word.tuser & 0x3F == user
        count = bin(word.keep).count("1")
        assert word.keep == (1 << count) - 1
        current += word.data.to_bytes(32, "little")[:count]
        if word.last:
            out.append((bytes(current), (word.tuser >> 6) & 1, (word.tuser >> 7) & 1))
            current = bytearray()
        else:
            assert word.keep == 0xFFFFFFFF and word.tuser >> 6 == 0
    assert not current
    return out


def stream(rng, user, index, psdus, eht=0, length=m.SHORT_LENGTH):
    s = m.UserStream(user, next_index=index)
    for sizes in psdus:
        m.add_psdu(rng, s, eht, sizes, codeword_length=length)
    return s


def tag_of(codeword, beat=0):
    return m.unpack_tag(codeword.beats()[beat][0])


# -----------------------------------------------------------------------------
# Known values
# -----------------------------------------------------------------------------

def test_crc8_known_values():
    # Worked by hand from the bit-serial definition: D[15:0] = 0 leaves c = 0xD7,
    # so crc = 0x28, stored reversed as 0x14; length 4 (D[15:0] = 0x0010) leaves
    # c = 0x7F, crc = 0x80, stored as 0x01.
    assert m.crc8_delimiter(0x0000) == 0x14
    assert m.delimiter_bytes(0) == bytes([0x00, 0x00, 0x14, 0x4E])
    assert m.crc8_delimiter(0x0010) == 0x01
    assert m.delimiter_bytes(4) == bytes([0x10, 0x00, 0x01, 0x4E])
    assert m.delimiter_check(m.delimiter_bytes(1234)) == (True, 1234)
    assert m.delimiter_check(bytes([0x10, 0x00, 0x03, 0x4E]))[0] is False
    assert m.delimiter_check(bytes([0x10, 0x00, 0x01, 0x4F]))[0] is False


def test_crc32_known_values():
    # One zero byte, worked by hand with the reflected polynomial 0xEDB88320:
    # 0xFFFFFFFF -> 0x92477CDF -> 0xA49B3D4F -> 0xBFF51D87 -> 0xB2420DE3
    # -> 0xB49985D1 -> 0xB7F441C8 -> 0x5BFA20E4 -> 0x2DFD1072, inverted 0xD202EF8D.
    assert zlib.crc32(b"\x00") == 0xD202EF8D
    assert m.fcs_bytes(b"\x00") == bytes([0x8D, 0xEF, 0x02, 0xD2])
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert m.fcs_ok(b"\x00\x8d\xef\x02\xd2")
    assert not m.fcs_ok(b"\x01\x8d\xef\x02\xd2")
    assert not m.fcs_ok(b"\x8d\xef\x02")
    assert m.fcs_ok(bytes(4)) and not m.fcs_ok(b"\x00\x00\x00\x01")


def test_scrambler_sequences():
    # With all ones loaded, x^7 + x^4 + 1 continues 0000111 0111100 10...
    he = m.scrambler_sequence([1] * 7, 0, 300)
    assert "".join(map(str, he[7:23])) == "0000111011110010"
    assert he[127:254] == he[0:127] and he[1:128] != he[0:127]
    eht = m.scrambler_sequence([1] + [0] * 10, 1, 4200)
    assert eht[2047:4094] == eht[0:2047]
    assert all(eht[2047 + k:2047 + k + 11] != [0] * 11 for k in range(0, 2000, 97))


# -----------------------------------------------------------------------------
# Round trip
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(6))
def test_round_trip(seed):
    rng = random.Random(seed)
    ports = {}
    streams = []
    for port in range(m.NUM_PORTS):
        user = rng.randrange(m.NUM_USERS)
        while user in [s.user for s in streams]:
            user = rng.randrange(m.NUM_USERS)
        s = m.UserStream(user, next_index=rng.randrange(m.INDEX_MOD))
        for _ in range(3):
            sizes = [rng.randint(1, 400) for _ in range(rng.randint(1, 4))]
            length = rng.choice([m.HE_LENGTH, m.SHORT_LENGTH, rng.randint(1, 1664)])
            m.add_psdu(rng, s, rng.getrandbits(1), sizes, codeword_length=length)
        streams.append(s)
        ports[port] = m.shuffle_in_blocks(rng, s.codewords)
    block = run(ports)
    for s in streams:
        got = mpdus_of(block, s.user)
        want = [mpdu for psdu in s.mpdus for mpdu in psdu]
        assert [g[0] for g in got] == want
        assert [g[1] for g in got] == [int(len(w) >= 4) for w in want]
        assert not any(g[2] for g in got)
        assert block.lane.ends[s.user] == len(s.mpdus)
    assert block.resequencer.discards == [0, 0, 0, 0]
    assert len(block.resequencer.free) == m.NUM_SLOTS


def test_port_timing_does_not_change_the_cases():
    rng = random.Random(7)
    for name in sorted(m.CASES):
        ports = m.read_stimulus(CASES / f"{name}.stimulus.txt")
        reference = m.Block().run_ports(ports).expected_lines()
        for _ in range(4):
            order = [rng.randrange(m.NUM_PORTS) for _ in range(rng.randint(3, 9))]
            order += list(range(m.NUM_PORTS))
            assert m.Block().run_ports(ports, order).expected_lines() == reference


def test_egress_word_packing():
    lane = m.ParserLane()
    ctx = lane.context(33)
    for length in (1, 31, 32, 33, 64):
        lane.emit(ctx, bytes(range(length)), True, False)
    words = lane.words[33]
    assert [(w.last, w.keep) for w in words] == [
        (1, 0x1), (1, 0x7FFFFFFF), (1, 0xFFFFFFFF), (0, 0xFFFFFFFF), (1, 0x1),
        (0, 0xFFFFFFFF), (1, 0xFFFFFFFF)]
    assert words[0].tuser == 0x40 | 33 and words[3].tuser == 33
    assert words[0].line() == "33 1 61 00000001 " + "0" * 64
    assert words[2].data & 0xFF == 0 and words[2].data >> 248 == 31


# -----------------------------------------------------------------------------
# Discard reasons
# -----------------------------------------------------------------------------

def test_duplicate_and_window_discards():
    rng = random.Random(11)
    s = stream(rng, 4, 100, [[300, 300]])
    c = s.codewords
    block = run({0: [c[0], c[2], c[2], c[1]] + c[3:] + [c[1]]})
    assert block.resequencer.discards == [1, 1, 0, 0]
    assert [g[0] for g in mpdus_of(block, 4)] == s.mpdus[0]


def test_unsynced_discards():
    rng = random.Random(12)
    s = stream(rng, 5, 2045, [[200, 200], [40]])
    last = s.codewords[-1]
    assert last.psdu_first and last.psdu_last
    held = s.codewords[1:-1]
    # non-first codewords are held, then freed when the next PSDU synchronizes
    block = run({1: held + [last]})
    assert block.resequencer.discards == [0, 0, len(held), 0]
    assert [g[0] for g in mpdus_of(block, 5)] == s.mpdus[1]
    assert len(block.resequencer.free) == m.NUM_SLOTS
    # a first-of-PSDU codeword behind the tentative window
    reseq = m.Resequencer()
    far = m.Codeword(5, 600, 0, 0, 0, [0])
    assert reseq.first_beat(0, tag_of(far), far) == "store"
    reseq.last_beat(0)
    old = m.Codeword(5, 100, 0, 1, 1, [0])
    assert reseq.first_beat(0, tag_of(old), old) == "discard"
    assert reseq.discards[m.REASON_UNSYNCED] == 1


def test_tentative_window_slides():
    reseq = m.Resequencer()
    for index in (10, 12, 19):
        codeword = m.Codeword(6, index, 0, 0, 0, [1])
        assert reseq.first_beat(0, tag_of(codeword), codeword) == "store"
        reseq.last_beat(0)
    # 19 moves the tentative window to 12..19, so 10 is freed
    assert reseq.discards[m.REASON_UNSYNCED] == 1
    assert len(reseq.free) == m.NUM_SLOTS - 2
    start = m.Codeword(6, 13, 0, 1, 0, [1])
    assert reseq.first_beat(0, tag_of(start), start) == "store"
    reseq.last_beat(0)
    # 12 is before the start and freed, 13 released, 19 waits for 14..18
    assert reseq.discards[m.REASON_UNSYNCED] == 2
    assert [r.index for r in reseq.releases] == [13]


def offer_all(reseq, codewords, port=0):
    """Whole codewords in turn on one port, each complete before the next."""
    decisions = []
    for codeword in codewords:
        decision = reseq.first_beat(port, tag_of(codeword), codeword)
        decisions.append(decision)
        if decision == "store":
            reseq.last_beat(port)
    return decisions


def test_tentative_window_after_reset():
    # worked examples after a core reset
    reseq = m.Resequencer()
    offer_all(reseq, [m.Codeword(3, 1236, 0, 0, 0, [1]), m.Codeword(3, 1234, 0, 1, 0, [1]),
                      m.Codeword(3, 1235, 0, 0, 0, [1])])
    assert [(r.index, r.lost) for r in reseq.releases] == [(1234, False), (1235, False), (1236, False)]
    assert reseq.discards == [0, 0, 0, 0]
    reseq = m.Resequencer()
    offer_all(reseq, [m.Codeword(4, 1234, 0, 0, 0, [1]), m.Codeword(4, 1236, 0, 0, 0, [1]),
                      m.Codeword(4, 1237, 0, 1, 0, [1]), m.Codeword(4, 1235, 0, 0, 0, [1])])
    assert [r.index for r in reseq.releases] == [1237]
    assert reseq.discards == [1, 0, 2, 0]
    # The window starts at 0. With 1 held there, 2047 and 2044 are behind it.
    reseq = m.Resequencer()
    decisions = offer_all(reseq, [m.Codeword(9, 1, 0, 0, 0, [1]), m.Codeword(9, 2047, 0, 0, 0, [1]),
                                  m.Codeword(9, 2044, 0, 1, 0, [1])])
    assert decisions == ["store", "discard", "discard"]
    assert reseq.discards == [0, 0, 2, 0]
    assert not reseq.users[9].synced and reseq.users[9].expected == 0
    assert len(reseq.free) == m.NUM_SLOTS - 1


def test_out_of_order_case_starts_behind_the_tentative_window():
    block = m.expect_from_stimulus(CASES / "out_of_order.stimulus.txt")
    window = block.resequencer.users[9]
    assert block.resequencer.discards == [0, 0, 4, 0]
    assert block.lane.events["mpdu"] == 16
    assert not window.synced and sorted(window.positions) == [0, 1, 2]
    assert len(block.resequencer.free) == m.NUM_SLOTS - 3


def test_tentative_move_waits_for_a_codeword_in_flight():
    reseq = m.Resequencer()
    slow = m.Codeword(6, 2, 0, 0, 0, [1] * 300)
    assert reseq.first_beat(1, tag_of(slow), slow) == "store"
    ahead = m.Codeword(6, 12, 0, 0, 0, [1])
    assert reseq.first_beat(2, tag_of(ahead), ahead) == "wait"
    reseq.last_beat(1)
    assert reseq.first_beat(2, tag_of(ahead), ahead) == "store"
    assert reseq.discards[m.REASON_UNSYNCED] == 1
    # a synchronization that would free a codeword still arriving waits too
    slow = m.Codeword(6, 7, 0, 0, 0, [1] * 300)
    assert reseq.first_beat(1, tag_of(slow), slow) == "store"
    start = m.Codeword(6, 9, 0, 1, 0, [1])
    assert reseq.first_beat(2, tag_of(start), start) == "wait"
    reseq.last_beat(1)
    assert reseq.first_beat(2, tag_of(start), start) == "store"
    reseq.last_beat(2)
    assert reseq.discards[m.REASON_UNSYNCED] == 2
    assert [r.index for r in reseq.releases] == [9]
    assert len(reseq.free) == m.NUM_SLOTS - 2


def test_tentative_window_keeps_lost_marks():
    reseq = m.Resequencer(num_slots=1)
    # user 1 holds its tentative head in the only slot
    assert offer_all(reseq, [m.Codeword(1, 0, 0, 0, 0, [1])]) == ["store"]
    # 3 of user 2 finds no slot and is marked lost, so a copy is a duplicate
    lost = m.Codeword(2, 3, 0, 0, 0, [1])
    assert offer_all(reseq, [lost, lost]) == ["discard", "discard"]
    assert reseq.discards == [0, 1, 0, 1]
    # 1 synchronizes the user and the lost mark after it stays
    assert offer_all(reseq, [m.Codeword(2, 1, 0, 1, 0, [1]), m.Codeword(2, 2, 0, 0, 0, [1])]) == [
        "discard", "discard"]
    assert [(r.index, r.lost) for r in reseq.releases] == [(1, True), (2, True), (3, True)]
    assert reseq.discards == [0, 1, 0, 3]


def test_lost_entry_carries_no_psdu_last():
    reseq = m.Resequencer(num_slots=1)
    offer_all(reseq, [m.Codeword(1, 0, 0, 1, 0, [1])])
    reseq.lane_free(reseq.releases[0].slot)
    # the last codeword of the PSDU needs two slots and finds one
    assert offer_all(reseq, [m.Codeword(1, 2, 0, 0, 1, [1])]) == ["discard"]
    assert offer_all(reseq, [m.Codeword(1, 1, 0, 0, 0, [1])]) == ["store"]
    assert [(r.index, r.lost, r.psdu_last) for r in reseq.releases] == [
        (0, False, 0), (1, False, 0), (2, True, 0)]


def test_reservation_of_an_unsynchronized_user():
    reseq = m.Resequencer(num_slots=3)
    # 5 is held ahead of the tentative head 0, so user 1 reserves a slot
    assert offer_all(reseq, [m.Codeword(1, 5, 0, 0, 0, [1])]) == ["store"]
    assert reseq.reservations() == 1
    # two free, one reserved: user 2 would need a reservation of its own
    assert offer_all(reseq, [m.Codeword(2, 4, 0, 0, 0, [1])]) == ["discard"]
    assert reseq.discards[m.REASON_NO_SLOT] == 1
    assert offer_all(reseq, [m.Codeword(1, 0, 0, 0, 0, [1])]) == ["store"]


def test_head_takes_a_reserved_slot():
    reseq = m.Resequencer(num_slots=2)
    offer_all(reseq, [m.Codeword(1, 0, 0, 1, 0, [1])])
    reseq.lane_free(reseq.releases[0].slot)
    assert offer_all(reseq, [m.Codeword(1, 3, 0, 0, 0, [1])]) == ["store"]
    assert len(reseq.free) == 1 and reseq.reservations() == 1
    # a head takes a slot whenever there is one, the reserved one included
    assert offer_all(reseq, [m.Codeword(2, 7, 0, 1, 0, [1])]) == ["store"]
    reseq.lane_free(reseq.releases[-1].slot)
    assert offer_all(reseq, [m.Codeword(1, 1, 0, 0, 0, [1])]) == ["store"]


def test_no_slot_discard_marks_lost():
    rng = random.Random(13)
    a = stream(rng, 1, 0, [[100, 100, 100]])
    b = stream(rng, 2, 0, [[100, 100, 100]])
    reseq = m.Resequencer(num_slots=4)
    log = []

    def offer(port, codeword):
        decision = reseq.first_beat(port, tag_of(codeword), codeword)
        log.append((codeword.user, codeword.index, decision))
        if decision == "store":
            reseq.last_beat(port)
        return decision

    # synchronize both users with their first codewords, read at once
    for s in (a, b):
        offer(0, s.codewords[0])
    for release in reseq.releases:
        reseq.lane_free(release.slot)
    # user 1 stores 2 and 3 ahead of its head 1 and holds a reservation
    assert offer(0, a.codewords[2]) == "store"
    assert offer(0, a.codewords[3]) == "store"
    # two free, one reserved: a non-head of user 2 would need a second reservation
    assert offer(1, b.codewords[2]) == "discard"
    assert reseq.discards[m.REASON_NO_SLOT] == 1
    # the head of user 1 still finds its slot
    assert offer(0, a.codewords[1]) == "store"
    assert [r.index for r in reseq.releases if r.user == 1] == [0, 1, 2, 3]
    # user 2's head 1 releases, then its lost position 2 goes out as a lost entry
    assert offer(1, b.codewords[1]) == "store"
    user2 = [(r.index, r.lost) for r in reseq.releases if r.user == 2]
    assert user2 == [(0, False), (1, False), (2, True)]


def test_hold_while_a_released_slot_is_unread():
    reseq = m.Resequencer(num_slots=2)
    first = m.Codeword(3, 0, 0, 1, 0, [1])
    reseq.first_beat(0, tag_of(first), first)
    reseq.last_beat(0)
    ahead = m.Codeword(3, 2, 0, 0, 0, [1])
    assert reseq.first_beat(0, tag_of(ahead), ahead) == "hold"
    reseq.lane_free(reseq.releases[0].slot)
    assert reseq.first_beat(0, tag_of(ahead), ahead) == "store"


def test_literal_reservation_rule_loses_a_head():
    # One free slot, no reservation and nothing released: the literal rule stores
    # a non-head there, which leaves its own head nowhere to go.
    results = {}
    for literal in (True, False):
        reseq = m.Resequencer(num_slots=2, literal_reservation=literal)
        held = m.Codeword(8, 0, 0, 0, 0, [1])
        reseq.first_beat(1, tag_of(held), held)
        reseq.last_beat(1)
        start = m.Codeword(9, 0, 0, 1, 0, [1])
        reseq.first_beat(0, tag_of(start), start)
        reseq.last_beat(0)
        reseq.lane_free(reseq.releases[0].slot)
        ahead = m.Codeword(9, 2, 0, 0, 0, [1])
        first_decision = reseq.first_beat(0, tag_of(ahead), ahead)
        reseq.last_beat(0)
        head = m.Codeword(9, 1, 0, 0, 0, [1])
        results[literal] = (first_decision, reseq.first_beat(0, tag_of(head), head))
    assert results[True] == ("store", "discard")
    assert results[False] == ("discard", "store")


# -----------------------------------------------------------------------------
# Slide and lost codewords
# -----------------------------------------------------------------------------

def test_slide_releases_lost_and_lane_cuts():
    rng = random.Random(21)
    s = stream(rng, 7, 2043, [[150, 150, 150], [40], [40], [40], [40]])
    assert len(s.codewords) >= 10
    missing = s.codewords[1]
    block = run({2: [c for c in s.codewords if c is not missing]})
    releases = [r for r in block.resequencer.releases if r.user == 7]
    assert [r.index for r in releases] == [(2043 + k) % 2048 for k in range(len(s.codewords))]
    assert [r.lost for r in releases].count(True) == 1 and releases[1].lost
    got = mpdus_of(block, 7)
    # the first MPDU is cut at the lost codeword, the rest of that PSDU is dropped
    assert got[0][2] == 1 and got[0][1] == 0
    assert s.mpdus[0][0].startswith(got[0][0]) and len(got[0][0]) < 150
    assert [g[0] for g in got[1:]] == [x for psdu in s.mpdus[1:] for x in psdu]
    assert block.lane.events["psdu_cut"] == 1
    assert block.lane.ends[7] == len(s.mpdus)


def test_slide_waits_for_a_codeword_in_flight():
    reseq = m.Resequencer()
    start = m.Codeword(2, 0, 0, 1, 0, [1])
    reseq.first_beat(0, tag_of(start), start)
    reseq.last_beat(0)
    slow = m.Codeword(2, 2, 0, 0, 0, [1] * 300)
    assert reseq.first_beat(1, tag_of(slow), slow) == "store"
    far = m.Codeword(2, 10, 0, 0, 0, [1])
    # 1 and 2 leave the window while 2 is still arriving, so the slide waits
    assert reseq.first_beat(2, tag_of(far), far) == "wait"
    assert [(r.index, r.lost) for r in reseq.releases] == [(0, False)]
    reseq.last_beat(1)
    assert reseq.first_beat(2, tag_of(far), far) == "store"
    assert [(r.index, r.lost) for r in reseq.releases] == [(0, False), (1, True), (2, False)]
    assert reseq.discards == [0, 0, 0, 0]
    assert reseq.users[2].expected == 3


def test_slide_lets_first_beats_of_its_cycle_and_the_next_go_first():
    # 108 and 109 slide in one cycle on ports 1 and 2. 100, the expected index,
    # is stored when it is taken in that cycle or the next, and is behind the
    # window two cycles later.
    for delay, window_discards in ((0, 0), (1, 0), (2, 1)):
        reseq = m.Resequencer()
        start = m.Codeword(3, 99, 0, 1, 0, [1])
        assert reseq.cycle(first_beats=[(0, tag_of(start), start)]) == {0: "store"}
        far = [m.Codeword(3, 108, 0, 0, 0, [1]), m.Codeword(3, 109, 0, 0, 0, [1])]
        stale = m.Codeword(3, 100, 0, 0, 0, [1])
        beats = [(1, tag_of(far[0]), far[0]), (2, tag_of(far[1]), far[1])]
        if delay == 0:
            beats.append((3, tag_of(stale), stale))
        decisions = reseq.cycle(first_beats=beats)
        assert decisions[1] == decisions[2] == "slide"
        for k in (1, 2):
            if k == delay:
                decisions = reseq.cycle(first_beats=[(0, tag_of(stale), stale)])
            else:
                reseq.cycle()
        assert not reseq.slides
        releases = [(r.index, r.lost) for r in reseq.releases]
        assert releases == [(99, False), (100, window_discards == 1), (101, True)]
        assert reseq.discards == [window_discards, 0, 0, 0]
        assert reseq.users[3].expected == 102
        assert sorted(reseq.users[3].positions) == [108, 109]



@pytest.mark.parametrize("layout", [(0, 1, 9), (1, 0, 9), (1, 2, 10)])
@pytest.mark.parametrize("offset", [-1, 0, 1, 2, 3])
def test_waiting_slide_lets_first_beats_up_to_the_cycle_after_the_last_beat_go_first(layout, offset):
    # W (E + layout[0]) arrives from cycle 0 to 12 and S (E + layout[2]) is
    # taken in cycle 2, so S waits for W. P (E + layout[1]) is taken in cycle
    # 12 + offset, and goes first up to cycle 13.
    expected = 100
    reseq = m.Resequencer()
    start = m.Codeword(3, expected - 1, 0, 1, 0, [1])
    assert reseq.cycle(first_beats=[(0, tag_of(start), start)]) == {0: "store"}
    waited = m.Codeword(3, expected + layout[0], 0, 0, 0, [1] * 540)
    probe = m.Codeword(3, expected + layout[1], 0, 0, 0, [1])
    slide = m.Codeword(3, expected + layout[2], 0, 0, 0, [1])
    last = 12
    decision = None
    for now in range(20):
        beats = []
        if now == 0:
            beats.append((0, tag_of(waited), waited))
        if now == 2:
            beats.append((1, tag_of(slide), slide))
        if now == last + offset:
            beats.append((2, tag_of(probe), probe))
        decisions = reseq.cycle(last_ports=[0] if now == last else [], first_beats=beats)
        if now == last + offset:
            decision = decisions.get(2)
    assert not reseq.slides
    released = {r.index: r.lost for r in reseq.releases}
    if offset <= 1:
        assert decision == "store"
        assert released[probe.index] is False
        assert reseq.discards[0] == 0
    else:
        assert decision == "discard"
        assert released[probe.index] is True
        assert reseq.discards[0] == 1
    assert released[waited.index] is False

def test_lane_lost_entries():
    lane = m.ParserLane()
    rng = random.Random(5)
    s = stream(rng, 11, 0, [[300], [50]])
    c = s.codewords
    assert not c[0].psdu_last and c[-2].psdu_last and c[-1].psdu_first
    lane.accept(m.Release(11, False, c[0].psdu_last, 0, 0, c[0]))
    lane.accept(m.Release(11, True, 0, 1))
    assert lane.ends[11] == 0 and lane.contexts[11].state == "cut"
    # a further lost entry of the dropped PSDU raises no event
    lane.accept(m.Release(11, True, 0, 2))
    assert lane.events["psdu_cut"] == 1
    for codeword in c[3:-1]:
        lane.accept(m.Release(11, False, codeword.psdu_last, codeword.index, 0, codeword))
    # the dropped codeword with psdu_last closes the PSDU
    assert lane.ends[11] == 1 and lane.contexts[11].state == "closed"
    lane.accept(m.Release(11, False, c[-1].psdu_last, c[-1].index, 0, c[-1]))
    assert lane.ends[11] == 2
    got = mpdus_of_lane(lane, 11)
    assert got[0][2] == 1 and s.mpdus[0][0].startswith(got[0][0])
    # the rest of PSDU 0 after the lost codeword is dropped; PSDU 1 parses
    assert [g[0] for g in got[1:]] == s.mpdus[1]


def mpdus_of_lane(lane, user):
    block = m.Block()
    block.lane = lane
    return mpdus_of(block, user)


def test_delimiter_search_flags_next_mpdu():
    rng = random.Random(31)
    s = m.UserStream(20, next_index=0)
    m.add_psdu(rng, s, 0, [80, 90, 70], codeword_length=m.HE_LENGTH, corrupt="delimiter")
    block = run({0: s.codewords})
    got = mpdus_of(block, 20)
    assert block.lane.events["delimiter"] == 1
    assert [g[0] for g in got] == s.mpdus[0][1:]
    assert [g[2] for g in got] == [1, 0]
    assert [g[1] for g in got] == [1, 1]


def test_first_codeword_ends_an_open_psdu_without_a_cut_event():
    rng = random.Random(33)
    s = stream(rng, 22, 0, [[400], [40]])
    first_of_next = next(c for c in s.codewords[1:] if c.psdu_first)
    lane = m.ParserLane()
    lane.accept(m.Release(22, False, 0, 0, 0, s.codewords[0]))
    lane.accept(m.Release(22, False, 1, first_of_next.index, 0, first_of_next))
    got = mpdus_of_lane(lane, 22)
    assert got[0][1:] == (0, 1) and s.mpdus[0][0].startswith(got[0][0])
    assert [g[0] for g in got[1:]] == s.mpdus[1]
    assert lane.events["psdu_cut"] == 0 and lane.events["fcs_error"] == 1


def test_padding_delimiter_does_not_end_a_search():
    rng = random.Random(34)
    bad = bytearray(m.delimiter_bytes(60))
    bad[2] ^= 0x01
    mpdu = m.make_mpdu(rng, 60)
    ampdu = bytes(bad) + m.delimiter_bytes(0) + bytes(bad) + m.build_ampdu([mpdu, mpdu])
    seed = [1] + [0] * 6
    bits, lengths = m.build_psdu_bits(ampdu, 0, seed, codeword_length=m.SHORT_LENGTH)
    codewords = m.split_codewords(23, 0, 0, bits, lengths)
    block = run({0: codewords})
    assert block.lane.events["delimiter"] == 1
    assert mpdus_of(block, 23) == [(mpdu, 1, 1), (mpdu, 1, 0)]


def test_mpdu_cut_by_psdu_end():
    rng = random.Random(32)
    s = m.UserStream(21, next_index=0)
    m.add_psdu(rng, s, 1, [60, 200], codeword_length=m.SHORT_LENGTH, truncate_bits=600)
    got = mpdus_of(run({0: s.codewords}), 21)
    assert got[0] == (s.mpdus[0][0], 1, 0)
    assert got[1][1:] == (0, 1) and s.mpdus[0][1].startswith(got[1][0])


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

def test_cases_are_current(tmp_path):
    for name, (_, seed) in m.CASES.items():
        m.write_case(tmp_path, name, seed)
        for kind in ("stimulus", "expected"):
            fresh = (tmp_path / f"{name}.{kind}.txt").read_text()
            stored = (CASES / f"{name}.{kind}.txt").read_text()
            assert fresh == stored, f"{name}.{kind}.txt differs from the generator"
            assert fresh.startswith(f"# generated by model/deagg_model.py vectors, seed {seed}\n")


def test_cases_are_small():
    for path in CASES.glob("*.txt"):
        assert len(path.read_text().splitlines()) < 400, path.name


def test_check_fails_on_a_corrupted_case(tmp_path):
    for name in ("he_basic", "errors"):
        for kind in ("stimulus", "expected"):
            shutil.copy(CASES / f"{name}.{kind}.txt", tmp_path)
    assert m.main(["check", "--cases", str(tmp_path)]) == 0
    path = tmp_path / "he_basic.stimulus.txt"
    lines = path.read_text().splitlines()
    port, tag, data = lines[40].split()
    lines[40] = f"{port} {tag} {int(data, 16) ^ (1 << 77):032x}"
    path.write_text("\n".join(lines) + "\n")
    assert not m.check_case(tmp_path, "he_basic")
    assert m.main(["check", "--cases", str(tmp_path)]) == 1


def test_malformed_stimulus_is_refused():
    codeword = m.Codeword(1, 0, 0, 1, 1, [1] * 300)
    beats = codeword.beats()
    with pytest.raises(ValueError):
        m.gather_codewords(beats[1:])
    with pytest.raises(ValueError):
        m.gather_codewords(beats[:-1])
    with pytest.raises(ValueError):
        m.gather_codewords([beats[0], beats[2], beats[1]])
