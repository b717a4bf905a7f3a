#!/usr/bin/env python3
# =============================================================================
# deagg_model.py : reference model of the de-aggregator
# =============================================================================

import argparse
import random
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

NUM_PORTS = 4
NUM_USERS = 64
NUM_SLOTS = 256
WINDOW = 8
INDEX_MOD = 2048
BEAT_BITS = 128
MAX_BEATS = 13
WORD_BYTES = 32
SERVICE_BITS = 16
SIGNATURE = 0x4E

REASON_WINDOW = 0
REASON_DUPLICATE = 1
REASON_UNSYNCED = 2
REASON_NO_SLOT = 3
REASON_NAMES = ("window", "duplicate", "unsynced", "no_slot")

EVENT_NAMES = ("mpdu", "fcs_error", "delimiter", "psdu_cut")

HE_LENGTH = 1620
SHORT_LENGTH = 540


# -----------------------------------------------------------------------------
# Delimiter and FCS
# -----------------------------------------------------------------------------

def crc8_delimiter(value):
    """CRC-8 of delimiter bits 15:0, bit 0 first, as the byte stored in D[23:16]."""
    c = 0xFF
    for i in range(16):
        feedback = ((c >> 7) ^ (value >> i)) & 1
        c = (c << 1) & 0xFF
        if feedback:
            c ^= 0x07
    crc = ~c & 0xFF
    stored = 0
    for k in range(8):
        stored |= ((crc >> (7 - k)) & 1) << k
    return stored


def delimiter_word(length, eof=0):
    low = ((length & 0x3FFF) << 2) | (eof & 1)
    return low | (crc8_delimiter(low) << 16) | (SIGNATURE << 24)


def delimiter_bytes(length, eof=0):
    return delimiter_word(length, eof).to_bytes(4, "little")


def delimiter_check(raw):
    word = int.from_bytes(raw, "little")
    low = word & 0xFFFF
    valid = (word >> 24) == SIGNATURE and ((word >> 16) & 0xFF) == crc8_delimiter(low)
    return valid, (low >> 2) & 0x3FFF


def fcs_bytes(body):
    return zlib.crc32(body).to_bytes(4, "little")


def fcs_ok(mpdu):
    if len(mpdu) < 4:
        return False
    return fcs_bytes(bytes(mpdu[:-4])) == bytes(mpdu[-4:])


def make_mpdu(rng, length):
    if length < 4:
        return bytes(rng.getrandbits(8) for _ in range(length))
    body = bytes(rng.getrandbits(8) for _ in range(length - 4))
    return body + fcs_bytes(body)


# -----------------------------------------------------------------------------
# Scrambler
# -----------------------------------------------------------------------------

def scrambler_order(eht):
    return 11 if eht else 7


def scrambler_next(history, eht):
    # history bit i holds s[n-1-i]
    if eht:
        return ((history >> 10) ^ (history >> 8)) & 1
    return ((history >> 6) ^ (history >> 3)) & 1


def scrambler_sequence(seed_bits, eht, count):
    order = scrambler_order(eht)
    assert len(seed_bits) == order
    sequence = []
    history = 0
    for n in range(count):
        bit = seed_bits[n] if n < order else scrambler_next(history, eht)
        sequence.append(bit)
        history = ((history << 1) | bit) & 0x7FF
    return sequence


# -----------------------------------------------------------------------------
# A-MPDU and PSDU construction
# -----------------------------------------------------------------------------

def build_ampdu(mpdus, leading_pads=0):
    out = bytearray()
    for _ in range(leading_pads):
        out += delimiter_bytes(0)
    for mpdu in mpdus:
        out += delimiter_bytes(len(mpdu))
        out += mpdu
        while len(out) % 4:
            out.append(0)
    return bytes(out)


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend((byte >> k) & 1 for k in range(8))
    return bits


def codeword_lengths_for(total_bits, length):
    count = max(1, -(-total_bits // length))
    return [length] * count


def build_psdu_bits(ampdu, eht, seed_bits, lengths=None, codeword_length=HE_LENGTH,
                    service_reserved=0, pad_fill=0):
    """Scrambled PSDU bits and codeword lengths. Padding delimiters fill the
    space after the A-MPDU while a whole delimiter fits, then PHY pad bits."""
    needed = SERVICE_BITS + 8 * len(ampdu)
    if lengths is None:
        lengths = codeword_lengths_for(needed, codeword_length)
    total = sum(lengths)
    assert total >= needed, "codewords too short for the A-MPDU"
    data = bytearray(ampdu)
    while SERVICE_BITS + 8 * (len(data) + 4) <= total:
        data += delimiter_bytes(0)
    order = scrambler_order(eht)
    service = [0] * order + [(service_reserved >> k) & 1 for k in range(SERVICE_BITS - order)]
    bits = service + bytes_to_bits(data)
    bits += [(pad_fill >> (k % 32)) & 1 for k in range(total - len(bits))]
    sequence = scrambler_sequence(seed_bits, eht, total)
    return [b ^ s for b, s in zip(bits, sequence)], lengths


# -----------------------------------------------------------------------------
# Tags, codewords and beats
# -----------------------------------------------------------------------------

def pack_tag(user, index, eht, beat, beat_last, psdu_first, psdu_last, valid_bits):
    return ((user & 0x3F)
            | ((index % INDEX_MOD) << 6)
            | ((eht & 1) << 17)
            | ((beat & 0xF) << 18)
            | ((beat_last & 1) << 22)
            | ((psdu_first & 1) << 23)
            | ((psdu_last & 1) << 24)
            | (((valid_bits - 1) & 0x7F) << 25))


def unpack_tag(tag):
    return {
        "user": tag & 0x3F,
        "index": (tag >> 6) & 0x7FF,
        "eht": (tag >> 17) & 1,
        "beat": (tag >> 18) & 0xF,
        "beat_last": (tag >> 22) & 1,
        "psdu_first": (tag >> 23) & 1,
        "psdu_last": (tag >> 24) & 1,
        "valid_bits": ((tag >> 25) & 0x7F) + 1,
    }


@dataclass
class Codeword:
    user: int
    index: int
    eht: int
    psdu_first: int
    psdu_last: int
    bits: list
    garbage: bool = False

    def beats(self, rng=None):
        count = max(1, -(-len(self.bits) // BEAT_BITS))
        assert count <= MAX_BEATS, "codeword longer than 13 beats"
        out = []
        for b in range(count):
            chunk = self.bits[b * BEAT_BITS:(b + 1) * BEAT_BITS]
            value = 0
            for k, bit in enumerate(chunk):
                value |= bit << k
            if self.garbage and rng is not None and len(chunk) < BEAT_BITS:
                value |= rng.getrandbits(BEAT_BITS - len(chunk)) << len(chunk)
            tag = pack_tag(self.user, self.index, self.eht, b, b == count - 1,
                           self.psdu_first, self.psdu_last, len(chunk))
            out.append((tag, value))
        return out


def split_codewords(user, first_index, eht, bits, lengths):
    codewords = []
    position = 0
    for k, length in enumerate(lengths):
        codewords.append(Codeword(user, (first_index + k) % INDEX_MOD, eht,
                                  int(k == 0), int(k == len(lengths) - 1),
                                  bits[position:position + length]))
        position += length
    return codewords


# -----------------------------------------------------------------------------
# Re-sequencer, codeword level
# -----------------------------------------------------------------------------

FREE, ALLOCATED, READY, LOST = "free", "allocated", "ready", "lost"
HALF = INDEX_MOD // 2


@dataclass
class Release:
    user: int
    lost: bool
    psdu_last: int
    index: int
    slot: int = None
    codeword: Codeword = None


@dataclass
class Position:
    state: str
    slot: int = None
    codeword: Codeword = None


@dataclass
class UserWindow:
    synced: bool = False
    expected: int = 0
    positions: dict = field(default_factory=dict)


@dataclass
class Slide:
    """First beat of a slide that waits for the other first beats of its user."""
    port: int
    tag: dict
    codeword: Codeword
    due: int
    complete: bool
    blocked: bool = False


class Resequencer:
    """Accept, discard, slide, sync and reservation rules, one codeword at a time.
    first_beat() decides at the first beat, last_beat() completes and releases."""

    def __init__(self, num_slots=NUM_SLOTS, literal_reservation=False):
        self.literal_reservation = literal_reservation
        self.free = list(range(num_slots))
        self.users = {u: UserWindow() for u in range(NUM_USERS)}
        self.releases = []
        self.discards = [0, 0, 0, 0]
        self.discard_log = []
        self.pending = set()
        self.in_flight = {}
        self.slides = []
        self.now = 0

    # window arithmetic
    @staticmethod
    def distance(index, base):
        return (index - base) % INDEX_MOD

    def leaving(self, window, new_expected):
        """Indices of the current window that a move to new_expected passes."""
        span = min(self.distance(new_expected, window.expected), WINDOW)
        return [(window.expected + k) % INDEX_MOD for k in range(span)]

    def in_flight_among(self, window, indices):
        return any(window.positions.get(i, Position(FREE)).state == ALLOCATED for i in indices)

    # reservations, synchronized and tentative windows alike
    def reservations(self, exclude=None):
        return sum(self.needs_reservation(window) for user, window in self.users.items()
                   if user != exclude)

    @staticmethod
    def head_free(window):
        return window.expected not in window.positions

    @classmethod
    def needs_reservation(cls, window):
        return cls.head_free(window) and any(p.state in (ALLOCATED, READY)
                                             for p in window.positions.values())

    def discard(self, port, reason, tag):
        self.discards[reason] += 1
        self.discard_log.append((port, REASON_NAMES[reason], tag["user"], tag["index"]))
        return "discard"

    # slot admission
    def admit(self, user, window, index):
        """A head takes any free slot. Any other codeword needs one beyond the
        reservations, its own included, or two if it starts the user's reservation.
        The literal rule leaves out the reservation that a codeword creates."""
        if index == window.expected:
            enough = len(self.free) >= 1
        elif self.literal_reservation:
            enough = len(self.free) > self.reservations()
        else:
            need = 1 + self.reservations(exclude=user) + int(self.head_free(window))
            enough = len(self.free) >= need
        if enough:
            return "store"
        if self.pending:
            return "hold"
        return "no_slot"

    def store(self, port, tag, window, codeword):
        user, index = tag["user"], tag["index"]
        decision = self.admit(user, window, index)
        if decision == "hold":
            return "hold"
        if decision == "no_slot":
            self.discard(port, REASON_NO_SLOT, tag)
            window.positions[index] = Position(LOST)
            if window.synced:
                self.run(user)
            return "discard"
        slot = self.free.pop(0)
        self.in_flight[port] = (user, index, slot)
        window.positions[index] = Position(ALLOCATED, slot, codeword)
        return "store"

    # release
    def release_position(self, user, index, position):
        if position.state == READY:
            self.releases.append(Release(user, False, position.codeword.psdu_last, index,
                                         position.slot, position.codeword))
            self.pending.add(position.slot)
        else:
            assert position.state != ALLOCATED, "release of a codeword still arriving"
            self.releases.append(Release(user, True, 0, index))

    def run(self, user):
        window = self.users[user]
        while True:
            position = window.positions.get(window.expected)
            if position is None or position.state not in (READY, LOST):
                return
            self.release_position(user, window.expected, position)
            del window.positions[window.expected]
            window.expected = (window.expected + 1) % INDEX_MOD

    def slide(self, user, new_expected):
        window = self.users[user]
        for index in self.leaving(window, new_expected):
            self.release_position(user, index, window.positions.pop(index, Position(FREE)))
        window.expected = new_expected
        self.run(user)

    def free_held(self, window, new_expected):
        """Tentative window: codewords that a move passes are freed, lost marks cleared."""
        for index in self.leaving(window, new_expected):
            position = window.positions.pop(index, None)
            if position is not None and position.state == READY:
                self.discards[REASON_UNSYNCED] += 1
                self.free.append(position.slot)
        window.expected = new_expected

    # first beat
    def first_beat(self, port, tag, codeword=None):
        """Returns 'store', 'discard', 'hold' (no slot yet) or 'wait' (a move
        waits for a codeword that it would pass). Both leave the beat to be offered again."""
        user, index = tag["user"], tag["index"]
        window = self.users[user]
        d = self.distance(index, window.expected)
        ahead = (index - (WINDOW - 1)) % INDEX_MOD

        if window.synced:
            if d >= HALF:
                return self.discard(port, REASON_WINDOW, tag)
            if d < WINDOW and index in window.positions:
                return self.discard(port, REASON_DUPLICATE, tag)
            if d >= WINDOW:
                if self.in_flight_among(window, self.leaving(window, ahead)):
                    return "wait"
                self.slide(user, ahead)
            return self.store(port, tag, window, codeword)

        empty = not window.positions
        if tag["psdu_first"]:
            if not empty:
                if d >= HALF:
                    return self.discard(port, REASON_UNSYNCED, tag)
                if self.in_flight_among(window, self.leaving(window, index)):
                    return "wait"
                self.free_held(window, index)
            window.synced = True
            window.expected = index
            if index in window.positions:
                return self.discard(port, REASON_DUPLICATE, tag)
            return self.store(port, tag, window, codeword)

        if empty:
            if d >= WINDOW:
                window.expected = ahead
        elif d >= HALF:
            return self.discard(port, REASON_UNSYNCED, tag)
        elif d >= WINDOW:
            if self.in_flight_among(window, self.leaving(window, ahead)):
                return "wait"
            self.free_held(window, ahead)
        elif index in window.positions:
            return self.discard(port, REASON_DUPLICATE, tag)
        return self.store(port, tag, window, codeword)

    def last_beat(self, port, release=True):
        """Completes the codeword in flight on the port. Without release the
        run that it ends is left for cycle() to release. The last beat of a
        waiting slide marks it complete."""
        entry = self.in_flight.pop(port, None)
        if entry is None:
            for slide in self.slides:
                if slide.port == port and not slide.complete:
                    slide.complete = True
                    break
            return None
        user, index, slot = entry
        window = self.users[user]
        window.positions[index].state = READY
        if release and window.synced:
            self.run(user)
        return user

    def cycle(self, last_ports=(), first_beats=()):
        """One clock cycle. The last beats of codewords in flight count as
        complete first, then the first beats (port, tag, codeword) are checked
        in port order against the windows as they stood at the start of the
        cycle, and only then are the runs that the cycle's completions end
        released. A one-beat codeword completes with its first beat. A slide
        of a synchronized user waits: its decision is 'slide', and it is
        checked by check_slides() at the end of the next cycle. Returns the
        decision of each port's first beat."""
        self.now += 1
        finished = [self.last_beat(port, release=False) for port in last_ports]
        decisions = {}
        for port, tag, codeword in sorted(first_beats, key=lambda beat: beat[0]):
            window = self.users[tag["user"]]
            if window.synced and WINDOW <= self.distance(tag["index"], window.expected) < HALF:
                self.slides.append(Slide(port, tag, codeword, self.now + 1, bool(tag["beat_last"])))
                decisions[port] = "slide"
                continue
            decisions[port] = self.first_beat(port, tag, codeword)
            if decisions[port] == "store" and tag["beat_last"]:
                finished.append(self.last_beat(port, release=False))
        for user in dict.fromkeys(finished):
            if user is not None and self.users[user].synced:
                self.run(user)
        self.check_slides()
        return decisions

    def check_slides(self):
        """A slide lets the first beats of its user taken in its own cycle and
        the next go first. It is then checked against the window as it stands,
        the lower port first among the slides of its user, which go together
        once each of them is due. A slide that would pass a codeword still
        arriving waits for its last beat and is due a cycle after it."""
        for user in sorted({slide.tag["user"] for slide in self.slides}):
            window = self.users[user]
            waiting = [slide for slide in self.slides if slide.tag["user"] == user]
            for slide in waiting:
                ahead = (slide.tag["index"] - (WINDOW - 1)) % INDEX_MOD
                if slide.blocked and not self.in_flight_among(window, self.leaving(window, ahead)):
                    slide.blocked = False
                    slide.due = self.now + 1
            if any(slide.blocked or slide.due > self.now for slide in waiting):
                continue
            for slide in sorted(waiting, key=lambda item: item.port):
                decision = self.first_beat(slide.port, slide.tag, slide.codeword)
                if decision in ("wait", "hold"):
                    slide.blocked = decision == "wait"
                    break
                self.slides.remove(slide)
                if decision == "store" and slide.complete:
                    self.last_beat(slide.port)

    def lane_free(self, slot):
        self.pending.discard(slot)
        self.free.append(slot)


# -----------------------------------------------------------------------------
# Parser lane, one context per user
# -----------------------------------------------------------------------------

@dataclass
class EgressWord:
    user: int
    last: int
    tuser: int
    keep: int
    data: int

    def line(self):
        return f"{self.user} {self.last} {self.tuser:02x} {self.keep:08x} {self.data:064x}"


class UserContext:
    def __init__(self, user):
        self.user = user
        self.state = "closed"
        self.reset_psdu(0)

    def reset_psdu(self, eht):
        self.eht = eht
        self.bit_count = 0
        self.history = 0
        self.byte_value = 0
        self.byte_bits = 0
        self.offset = 0
        self.mode = "delimiter"
        self.collect = bytearray()
        self.length = 0
        self.search = False
        self.error_next = False


class ParserLane:
    """Descrambles, strips SERVICE, walks delimiters, checks FCS and forms egress words."""

    def __init__(self):
        self.contexts = {}
        self.words = {}
        self.ends = {}
        self.events = dict.fromkeys(EVENT_NAMES, 0)

    def context(self, user):
        if user not in self.contexts:
            self.contexts[user] = UserContext(user)
            self.words.setdefault(user, [])
            self.ends.setdefault(user, 0)
        return self.contexts[user]

    # egress
    def emit(self, ctx, mpdu, ok, error):
        self.events["mpdu"] += 1
        if not ok:
            self.events["fcs_error"] += 1
        chunks = [mpdu[k:k + WORD_BYTES] for k in range(0, len(mpdu), WORD_BYTES)]
        for k, chunk in enumerate(chunks):
            last = k == len(chunks) - 1
            tuser = ctx.user | ((int(ok) << 6) | (int(error) << 7) if last else 0)
            keep = (1 << len(chunk)) - 1
            self.words[ctx.user].append(EgressWord(ctx.user, int(last), tuser, keep,
                                                   int.from_bytes(chunk, "little")))

    def end_mark(self, ctx):
        self.ends[ctx.user] += 1
        ctx.state = "closed"

    def cut(self, ctx):
        if ctx.mode == "mpdu" and ctx.collect:
            self.emit(ctx, bytes(ctx.collect), False, True)
        ctx.collect = bytearray()
        ctx.mode = "delimiter"

    # bytes after SERVICE
    def parse_byte(self, ctx, byte):
        ctx.offset += 1
        if ctx.mode == "delimiter":
            ctx.collect.append(byte)
            if len(ctx.collect) < 4:
                return
            valid, length = delimiter_check(bytes(ctx.collect))
            ctx.collect = bytearray()
            if not valid:
                if not ctx.search:
                    self.events["delimiter"] += 1
                ctx.search = True
                return
            # A padding delimiter does not end a search.
            if length:
                ctx.error_next = ctx.search
                ctx.search = False
                ctx.mode = "mpdu"
                ctx.length = length
        elif ctx.mode == "mpdu":
            ctx.collect.append(byte)
            if len(ctx.collect) < ctx.length:
                return
            mpdu = bytes(ctx.collect)
            self.emit(ctx, mpdu, fcs_ok(mpdu), ctx.error_next)
            ctx.error_next = False
            ctx.collect = bytearray()
            ctx.mode = "pad" if ctx.offset % 4 else "delimiter"
        else:
            if ctx.offset % 4 == 0:
                ctx.mode = "delimiter"

    def parse_bits(self, ctx, bits):
        order = scrambler_order(ctx.eht)
        for r in bits:
            n = ctx.bit_count
            s = r if n < order else scrambler_next(ctx.history, ctx.eht)
            ctx.history = ((ctx.history << 1) | s) & 0x7FF
            ctx.bit_count += 1
            if n < SERVICE_BITS:
                continue
            ctx.byte_value |= (r ^ s) << ctx.byte_bits
            ctx.byte_bits += 1
            if ctx.byte_bits == 8:
                self.parse_byte(ctx, ctx.byte_value)
                ctx.byte_value = 0
                ctx.byte_bits = 0

    def finish_psdu(self, ctx):
        self.cut(ctx)
        self.end_mark(ctx)

    # release entries
    def accept(self, release):
        ctx = self.context(release.user)
        if release.lost:
            if ctx.state == "open":
                self.cut(ctx)
                self.events["psdu_cut"] += 1
                ctx.state = "cut"
            return

        # A first codeword ends an open PSDU without a cut event.
        codeword = release.codeword
        if codeword.psdu_first:
            if ctx.state == "open":
                self.cut(ctx)
            if ctx.state != "closed":
                self.end_mark(ctx)
            ctx.reset_psdu(codeword.eht)
            ctx.state = "open"
        elif ctx.state != "open":
            if ctx.state == "cut" and codeword.psdu_last:
                self.end_mark(ctx)
            return

        self.parse_bits(ctx, codeword.bits)
        if codeword.psdu_last:
            self.finish_psdu(ctx)


# -----------------------------------------------------------------------------
# Stimulus files and the whole block
# -----------------------------------------------------------------------------

def read_stimulus(path):
    ports = {p: [] for p in range(NUM_PORTS)}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        port, tag, data = text.split()
        ports[int(port)].append((int(tag, 16), int(data, 16)))
    return ports


def gather_codewords(beats):
    """Group one port's beats into codewords and check the tag rules."""
    codewords = []
    current = None
    for tag_value, data in beats:
        tag = unpack_tag(tag_value)
        if current is None:
            if tag["beat"] != 0:
                raise ValueError(f"codeword of user {tag['user']} starts at beat {tag['beat']}")
            current = (tag, [])
        first, parts = current
        for key in ("user", "index", "eht", "psdu_first", "psdu_last"):
            if tag[key] != first[key]:
                raise ValueError(f"tag field {key} changes inside a codeword")
        if tag["beat"] != len(parts):
            raise ValueError("beats out of order inside a codeword")
        if not tag["beat_last"] and tag["valid_bits"] != BEAT_BITS:
            raise ValueError("partial beat before the last beat")
        parts.append((tag, data))
        if tag["beat_last"]:
            codewords.append(current)
            current = None
    if current is not None:
        raise ValueError("codeword without a last beat")
    return codewords


def beats_to_codeword(tag, parts):
    bits = []
    for beat_tag, data in parts:
        bits.extend((data >> k) & 1 for k in range(beat_tag["valid_bits"]))
    return Codeword(tag["user"], tag["index"], tag["eht"], tag["psdu_first"],
                    tag["psdu_last"], bits)


class Block:
    """Re-sequencer and lanes together. The lanes read each released slot at once."""

    def __init__(self, num_slots=NUM_SLOTS):
        self.resequencer = Resequencer(num_slots)
        self.lane = ParserLane()
        self.delivered = 0

    def drain(self):
        releases = self.resequencer.releases
        while self.delivered < len(releases):
            release = releases[self.delivered]
            self.delivered += 1
            self.lane.accept(release)
            if not release.lost:
                self.resequencer.lane_free(release.slot)

    def run_ports(self, ports, order=None):
        """Feed whole codewords, port by port in round-robin (or in the given port order).
        Every codeword ends before the next starts, so no move waits for a
        codeword still arriving, and every released slot is read at once, so
        nothing holds. A slide still lets the next codeword's first beat go
        first, and the last cycle lets a slide at the end go on."""
        queues = {p: gather_codewords(beats) for p, beats in ports.items()}
        positions = dict.fromkeys(queues, 0)
        schedule = order or []
        step = 0
        while any(positions[p] < len(queues[p]) for p in queues):
            if schedule:
                port = schedule[step % len(schedule)]
            else:
                port = step % NUM_PORTS
            step += 1
            if positions[port] >= len(queues[port]):
                continue
            tag, parts = queues[port][positions[port]]
            positions[port] += 1
            codeword = beats_to_codeword(tag, parts)
            decision = self.resequencer.cycle(first_beats=[(port, tag, codeword)])[port]
            assert decision in ("store", "discard", "slide")
            self.drain()
            if decision in ("store", "slide") and not tag["beat_last"]:
                self.resequencer.cycle(last_ports=[port])
            self.drain()
        self.resequencer.cycle()
        self.drain()
        assert not self.resequencer.slides, "a slide never went on"
        return self

    def expected_lines(self):
        lines = []
        for user in sorted(self.lane.words):
            lines.extend(word.line() for word in self.lane.words[user])
        return lines

    def summary_lines(self):
        discards = " ".join(f"{name} {count}" for name, count in
                            zip(REASON_NAMES, self.resequencer.discards))
        events = " ".join(f"{name} {count}" for name, count in self.lane.events.items())
        return [f"# discards {discards}", f"# events {events}"]


def expect_from_stimulus(path):
    return Block().run_ports(read_stimulus(path))


# -----------------------------------------------------------------------------
# Traffic generation
# -----------------------------------------------------------------------------

@dataclass
class UserStream:
    user: int
    codewords: list = field(default_factory=list)
    mpdus: list = field(default_factory=list)
    next_index: int = 0


def add_psdu(rng, stream, eht, mpdu_lengths, codeword_length=HE_LENGTH, lengths=None,
             corrupt=None, truncate_bits=0, service_reserved=0, pad_fill=0):
    """Append one PSDU to a user's stream. corrupt names one fault to put in it."""
    mpdus = [make_mpdu(rng, n) for n in mpdu_lengths]
    ampdu = bytearray(build_ampdu(mpdus, leading_pads=rng.randint(0, 1)))
    expected = list(mpdus)
    if corrupt == "fcs":
        offset = len(ampdu) - len(mpdus[-1]) - (-len(mpdus[-1]) % 4) + 1
        ampdu[offset] ^= 0x10
    elif corrupt == "delimiter":
        offset = ampdu.index(delimiter_bytes(len(mpdus[0])))
        ampdu[offset + 2] ^= 0x01
    elif corrupt == "search":
        bad = bytearray(delimiter_bytes(len(mpdus[0])))
        bad[2] ^= 0x01
        ampdu[0:0] = bad + delimiter_bytes(0) + bad
    seed = [rng.getrandbits(1) for _ in range(scrambler_order(eht))]
    seed[rng.randrange(len(seed))] = 1
    bits, lengths = build_psdu_bits(bytes(ampdu), eht, seed, lengths, codeword_length,
                                    service_reserved, pad_fill)
    if truncate_bits:
        keep = sum(lengths) - truncate_bits
        cut = []
        for length in lengths:
            if keep <= 0:
                break
            cut.append(min(length, keep))
            keep -= length
        lengths = cut
        bits = bits[:sum(lengths)]
    codewords = split_codewords(stream.user, stream.next_index, eht, bits, lengths)
    stream.next_index = (stream.next_index + len(codewords)) % INDEX_MOD
    stream.codewords.extend(codewords)
    stream.mpdus.append(expected)
    return codewords


def shuffle_in_blocks(rng, items):
    """Reorder within consecutive blocks of at most eight, so that every codeword
    eight or more places back has already been sent on the same port. The first
    codeword stays first, because it synchronizes the user after reset."""
    out = items[:1]
    k = 1
    while k < len(items):
        size = rng.randint(2, WINDOW)
        block = items[k:k + size]
        rng.shuffle(block)
        out.extend(block)
        k += size
    return out


def interleave(rng, queues):
    """Merge per-user queues of one port, keeping each queue's order."""
    queues = [list(q) for q in queues if q]
    out = []
    while queues:
        q = rng.choice(queues)
        out.append(q.pop(0))
        if not q:
            queues.remove(q)
    return out


def write_stimulus(path, seed, ports, rng):
    lines = [f"# generated by model/deagg_model.py vectors, seed {seed}"]
    for port in range(NUM_PORTS):
        for codeword in ports[port]:
            for tag, data in codeword.beats(rng):
                lines.append(f"{port} {tag:08x} {data:032x}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_expected(path, seed, block):
    lines = [f"# generated by model/deagg_model.py vectors, seed {seed}"]
    lines += block.summary_lines()
    lines += block.expected_lines()
    Path(path).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_he_basic(rng):
    ports = {p: [] for p in range(NUM_PORTS)}
    for port, user in enumerate((1, 17, 34, 63)):
        stream = UserStream(user, next_index=rng.randrange(INDEX_MOD))
        for _ in range(2):
            add_psdu(rng, stream, 0, [rng.randint(40, 120) for _ in range(rng.randint(1, 3))])
        ports[port] = list(stream.codewords)
    return ports


def case_eht_basic(rng):
    ports = {p: [] for p in range(NUM_PORTS)}
    for port in range(NUM_PORTS):
        queues = []
        for user in (port * 2 + 3, port * 2 + 40):
            stream = UserStream(user, next_index=rng.randrange(INDEX_MOD))
            for _ in range(2):
                add_psdu(rng, stream, 1, [rng.randint(20, 90) for _ in range(rng.randint(1, 3))],
                         codeword_length=SHORT_LENGTH)
            queues.append(stream.codewords)
        ports[port] = interleave(rng, queues)
    return ports


def case_out_of_order(rng):
    per_port = {p: [] for p in range(NUM_PORTS)}

    # One user spread over all four ports, wrapping the index. Whichever codeword
    # comes first sets the tentative window, which can leave the PSDU start behind it.
    stream = UserStream(9, next_index=2044)
    add_psdu(rng, stream, 1, [150, 60, 200], codeword_length=SHORT_LENGTH)
    assert len(stream.codewords) <= WINDOW
    for codeword in stream.codewords:
        per_port[rng.randrange(NUM_PORTS)].append([codeword])

    # users reordered within blocks on their own port
    for port, user in enumerate((0, 22, 45, 60)):
        stream = UserStream(user, next_index=rng.randrange(INDEX_MOD))
        for _ in range(2):
            add_psdu(rng, stream, port % 2, [rng.randint(30, 100) for _ in range(2)],
                     codeword_length=SHORT_LENGTH)
        per_port[port].append(shuffle_in_blocks(rng, stream.codewords))

    ports = {}
    for port, queues in per_port.items():
        rng.shuffle(queues)
        ports[port] = interleave(rng, queues)
    return ports


def case_mixed_lengths(rng):
    ports = {p: [] for p in range(NUM_PORTS)}
    plans = [
        (5, 0, [HE_LENGTH, SHORT_LENGTH, 1]),
        (6, 1, [128, 129, 256, 40]),
        (7, 0, [300, 1664, 97]),
        (8, 1, [SHORT_LENGTH, SHORT_LENGTH, 7, 1000]),
    ]
    for port, (user, eht, lengths) in enumerate(plans):
        stream = UserStream(user, next_index=rng.randrange(INDEX_MOD))
        capacity = (sum(lengths) - SERVICE_BITS) // 8
        mpdus = []
        while capacity - sum(n + 8 for n in mpdus) > 40:
            mpdus.append(rng.randint(4, min(160, capacity - sum(n + 8 for n in mpdus) - 8)))
        add_psdu(rng, stream, eht, mpdus, lengths=lengths,
                 service_reserved=rng.getrandbits(9), pad_fill=rng.getrandbits(32))
        add_psdu(rng, stream, 1 - eht, [1, 2, 3, 4, 33, 64, 65], codeword_length=SHORT_LENGTH)
        for codeword in stream.codewords:
            codeword.garbage = True
        ports[port] = shuffle_in_blocks(rng, stream.codewords)
    return ports


def case_errors(rng):
    ports = {p: [] for p in range(NUM_PORTS)}

    # port 0: a user joined mid-PSDU, then a duplicate and a stale codeword
    stream = UserStream(12, next_index=300)
    tail = add_psdu(rng, stream, 0, [100, 100, 100], codeword_length=SHORT_LENGTH)
    second = add_psdu(rng, stream, 0, [60, 70], codeword_length=SHORT_LENGTH)
    add_psdu(rng, stream, 0, [50], codeword_length=SHORT_LENGTH)
    order = tail[-2:] + [second[0], second[2], second[2], second[1]] + second[3:]
    order += stream.codewords[len(tail) + len(second):] + [second[0]]
    ports[0] = order

    # port 1: a missing codeword, pushed out by the window
    stream = UserStream(13, next_index=2040)
    first = add_psdu(rng, stream, 1, [100, 120, 140, 90], codeword_length=SHORT_LENGTH)
    for _ in range(3):
        add_psdu(rng, stream, 1, [rng.randint(30, 90)], codeword_length=SHORT_LENGTH)
    missing = first[1]
    ports[1] = [c for c in stream.codewords if c is not missing]

    # port 2: a bad delimiter and a bad FCS
    stream = UserStream(14, next_index=5)
    add_psdu(rng, stream, 0, [80, 90, 70], codeword_length=SHORT_LENGTH, corrupt="delimiter")
    add_psdu(rng, stream, 1, [40, 50], codeword_length=SHORT_LENGTH, corrupt="fcs")
    ports[2] = shuffle_in_blocks(rng, stream.codewords)

    # port 3: an MPDU cut by the PSDU end, then a normal PSDU
    stream = UserStream(15, next_index=1023)
    add_psdu(rng, stream, 0, [60, 200], codeword_length=SHORT_LENGTH, truncate_bits=600)
    add_psdu(rng, stream, 0, [44], codeword_length=SHORT_LENGTH)
    ports[3] = list(stream.codewords)

    # port 2 again: a search past a padding delimiter, then a PSDU that only
    # the next first codeword ends
    stream = UserStream(16, next_index=700)
    add_psdu(rng, stream, 1, [70, 80], codeword_length=SHORT_LENGTH, corrupt="search")
    unfinished = add_psdu(rng, stream, 0, [60, 150], codeword_length=SHORT_LENGTH,
                          truncate_bits=500)
    unfinished[-1].psdu_last = 0
    add_psdu(rng, stream, 0, [40], codeword_length=SHORT_LENGTH)
    ports[2] += stream.codewords
    return ports


CASES = {
    "he_basic": (case_he_basic, 101),
    "eht_basic": (case_eht_basic, 102),
    "out_of_order": (case_out_of_order, 103),
    "mixed_lengths": (case_mixed_lengths, 104),
    "errors": (case_errors, 105),
}


def write_case(out, name, seed):
    generator, _ = CASES[name]
    rng = random.Random(seed)
    ports = generator(rng)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = out / f"{name}.stimulus.txt"
    write_stimulus(stimulus, seed, ports, rng)
    block = expect_from_stimulus(stimulus)
    write_expected(out / f"{name}.expected.txt", seed, block)
    return block


def data_lines(path):
    return [t for t in Path(path).read_text().splitlines() if t.strip() and not t.startswith("#")]


def check_case(directory, name):
    directory = Path(directory)
    block = expect_from_stimulus(directory / f"{name}.stimulus.txt")
    return block.expected_lines() == data_lines(directory / f"{name}.expected.txt")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(prog="deagg_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write the test cases")
    vectors.add_argument("--out", default="tests/cases")
    vectors.add_argument("--case", action="append", choices=sorted(CASES))

    expect = commands.add_parser("expect", help="egress words for a stimulus file")
    expect.add_argument("stimulus")

    check = commands.add_parser("check", help="compare cases with the model")
    check.add_argument("--cases", default="tests/cases")

    args = parser.parse_args(argv)

    if args.command == "vectors":
        for name in args.case or CASES:
            block = write_case(args.out, name, CASES[name][1])
            print(f"{name}: {len(block.expected_lines())} egress words")
        return 0

    if args.command == "expect":
        block = expect_from_stimulus(args.stimulus)
        print("\n".join(block.summary_lines() + block.expected_lines()))
        return 0

    failed = 0
    directory = Path(args.cases)
    names = sorted(p.name[:-len(".stimulus.txt")] for p in directory.glob("*.stimulus.txt"))
    if not names:
        print(f"no cases in {directory}")
        return 1
    for name in names:
        ok = check_case(directory, name)
        failed += not ok
        print(f"{name}: {'pass' if ok else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
