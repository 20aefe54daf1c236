#!/usr/bin/env python3

import argparse
import random
import sys
from pathlib import Path

# GEOMETRY
STRIPS = 8
POSITIONS = 32
LINES = 512
BEATS = 64
BAND_LINES = 16
TILE_COUNTS = 1024
CONTEXTS = 32
STATE_WORDS = 8
ERROR_LIMIT = 255
WORD_MASK = 0xFFFFFFFF
FULL_MASK = (1 << POSITIONS) - 1

EVENT_KINDS = ("clear", "bist", "reset", "error_clear")

# MQ PROBABILITY TABLE
# ITU-T T.800 (JPEG 2000 image coding system: core coding system), Annex C, Table C.2.
# Row = (Qe, NMPS, NLPS, SWITCH)
QE_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)


class ModelError(Exception):
    pass


def initial_states():
    return [[0, 0] for _ in range(CONTEXTS)]


# MQ ENCODER
# ITU-T T.800, Annex C, clause C.2
class MqEncoder:

    def __init__(self, states, table=QE_TABLE):
        self.states = states
        self.table = table
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        self.b = 0
        self.holding_first = True
        self.data = bytearray()
        self.final_ff_dropped = False
        self.decisions = 0

    def _emit(self):
        # The byte that INITENC holds is never sent. It stays 0 because C cannot
        # carry into it before the first BYTEOUT.
        if self.holding_first:
            if self.b != 0:
                raise ModelError("carry into the byte held by INITENC")
            self.holding_first = False
        else:
            self.data.append(self.b)

    def _byte_out(self):
        if self.c >> 28:
            raise ModelError("C exceeds 28 bits")
        if self.b == 0xFF:
            self._emit()
            self.b = self.c >> 20
            self.c &= 0xFFFFF
            self.ct = 7
        elif self.c < 0x8000000:
            self._emit()
            self.b = self.c >> 19
            self.c &= 0x7FFFF
            self.ct = 8
        else:
            self.b += 1
            if self.b == 0xFF:
                self.c &= 0x7FFFFFF
                self._emit()
                self.b = self.c >> 20
                self.c &= 0xFFFFF
                self.ct = 7
            else:
                self._emit()
                # B is a byte register, so the carry in bit 27, already added
                # to the previous byte, is dropped here.
                self.b = (self.c >> 19) & 0xFF
                self.c &= 0x7FFFF
                self.ct = 8

    def _renormalize(self):
        while True:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self._byte_out()
            if self.a & 0x8000:
                break

    def encode(self, context, decision):
        state = self.states[context]
        qe, next_mps, next_lps, switch = self.table[state[0]]
        self.decisions += 1
        self.a -= qe

        # CODEMPS
        if decision == state[1]:
            if self.a & 0x8000:
                self.c += qe
                return
            if self.a < qe:
                self.a = qe
            else:
                self.c += qe
            state[0] = next_mps
            self._renormalize()
            return

        # CODELPS
        if self.a < qe:
            self.c += qe
        else:
            self.a = qe
        if switch:
            state[1] ^= 1
        state[0] = next_lps
        self._renormalize()

    def flush(self):
        # SETBITS
        bound = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= bound:
            self.c -= 0x8000

        self.c <<= self.ct
        self._byte_out()
        self.c <<= self.ct
        self._byte_out()

        if self.b == 0xFF:
            self.final_ff_dropped = True
        else:
            self._emit()
        return bytes(self.data)


# MQ DECODER
# ITU-T T.800, Annex C, clause C.3. Bytes past the end read as 0xFF, as after a
# dropped final 0xFF and in the padding of the last word.
class MqDecoder:

    def __init__(self, data, states, table=QE_TABLE):
        self.data = bytes(data)
        self.states = states
        self.table = table
        self.position = 0

        # INITDEC
        self.c = self._byte(0) << 16
        self.ct = 0
        self._byte_in()
        self.c <<= 7
        self.ct -= 7
        self.a = 0x8000

    def _byte(self, position):
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def _byte_in(self):
        if self._byte(self.position) == 0xFF:
            if self._byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self._byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self._byte(self.position) << 8
            self.ct = 8
        self.c &= WORD_MASK

    def _renormalize(self):
        while True:
            if self.ct == 0:
                self._byte_in()
            self.a <<= 1
            self.c = (self.c << 1) & WORD_MASK
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        state = self.states[context]
        qe, next_mps, next_lps, switch = self.table[state[0]]
        self.a -= qe

        # LPS_EXCHANGE
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = state[1]
                state[0] = next_mps
            else:
                decision = 1 - state[1]
                if switch:
                    state[1] ^= 1
                state[0] = next_lps
            self.a = qe
            self._renormalize()
            return decision

        self.c -= qe << 16
        if self.a & 0x8000:
            return state[1]

        # MPS_EXCHANGE
        if self.a < qe:
            decision = 1 - state[1]
            if switch:
                state[1] ^= 1
            state[0] = next_lps
        else:
            decision = state[1]
            state[0] = next_mps
        self._renormalize()
        return decision


# BINARIZATION
AMPLITUDE_CONTEXT = {2: 29, 3: 30, 4: 31}


def size_context_base(run):
    # runs of 0, 1 to 3 and 4 or more
    if run == 0:
        return 19
    if run <= 3:
        return 22
    return 25


def last_nonzero(counts):
    for index in range(len(counts) - 1, -1, -1):
        if counts[index]:
            return index
    return -1


def tile_decisions(counts):
    """(context, decision) pairs of one tile, in coding order."""
    if len(counts) != TILE_COUNTS:
        raise ModelError("a tile holds %d counts, not %d" % (len(counts), TILE_COUNTS))
    decisions = []
    first = True
    previous_zrl = False
    run = 0

    for index in range(last_nonzero(counts) + 1):
        value = counts[index]
        if not 0 <= value <= 15:
            raise ModelError("count %r at index %d is not 4 bits" % (value, index))
        if value == 0:
            run += 1
            continue

        # zero run lengths
        while run >= 16:
            decisions.append((0 if first else 1, 0))
            decisions.append((2 if first else 3 if previous_zrl else 4, 1))
            first = False
            previous_zrl = True
            run -= 16

        # end and ZRL flags
        decisions.append((0 if first else 1, 0))
        decisions.append((2 if first else 3 if previous_zrl else 4, 0))

        # run tree
        node = 1
        for bit_position in (3, 2, 1, 0):
            bit = (run >> bit_position) & 1
            decisions.append((4 + node, bit))
            node = 2 * node + bit

        # size, unary
        size = value.bit_length()
        size_base = size_context_base(run)
        for step in (1, 2, 3):
            decisions.append((size_base + step, int(size > step)))
            if size <= step:
                break

        # amplitude, MSB first, one context per size
        for bit_index in range(size - 1):
            bit = (value >> (size - 2 - bit_index)) & 1
            decisions.append((AMPLITUDE_CONTEXT[size], bit))

        first = False
        previous_zrl = False
        run = 0

    # EOT
    decisions.append((0 if first else 1, 1))
    return decisions


def decisions_per_count(counts):
    return len(tile_decisions(counts)) / TILE_COUNTS


def decode_tile(data, states, table=QE_TABLE):
    """Counts of one tile decoded from its kept bytes or padded word bytes."""
    decoder = MqDecoder(data, states, table)
    counts = [0] * TILE_COUNTS
    index = 0
    first = True
    previous_zrl = False

    while True:
        if decoder.decode(0 if first else 1):
            return counts
        if decoder.decode(2 if first else 3 if previous_zrl else 4):
            index += 16
            if index >= TILE_COUNTS:
                raise ModelError("ZRL runs past the end of the tile")
            first = False
            previous_zrl = True
            continue

        node = 1
        for _ in range(4):
            node = 2 * node + decoder.decode(4 + node)
        run = node - 16

        size = 1
        size_base = size_context_base(run)
        for step in (1, 2, 3):
            if not decoder.decode(size_base + step):
                break
            size = step + 1

        value = 1
        for _ in range(size - 1):
            value = 2 * value + decoder.decode(AMPLITUDE_CONTEXT[size])

        index += run
        if index >= TILE_COUNTS:
            raise ModelError("symbol runs past the end of the tile")
        counts[index] = value
        index += 1
        first = False
        previous_zrl = False


# TILE CODING
def pack_words(data):
    words = []
    for start in range(0, len(data), 4):
        chunk = bytes(data[start:start + 4]).ljust(4, b"\xff")
        words.append(int.from_bytes(chunk, "big"))
    return words


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


class CodedTile:

    def __init__(self, frame, position, counts, kept, final_ff_dropped, decisions, cleared):
        self.frame = frame
        self.position = position
        self.counts = counts
        self.kept = kept
        self.final_ff_dropped = final_ff_dropped
        self.decisions = decisions
        self.cleared = cleared
        self.words = pack_words(kept)

    def output(self):
        """(word, last) pairs as they leave on the output stream."""
        last_index = len(self.words) - 1
        return [(word, index == last_index) for index, word in enumerate(self.words)]


def code_tile(counts, states, frame=0, position=0, cleared=False, table=QE_TABLE):
    """Code one tile from the given context states, which are updated in place."""
    encoder = MqEncoder(states, table)
    for context, decision in tile_decisions(counts):
        encoder.encode(context, decision)
    kept = encoder.flush()
    if not kept:
        raise ModelError("tile with no kept byte")
    return CodedTile(frame, position, list(counts), kept, encoder.final_ff_dropped,
                     encoder.decisions, cleared)


# STATE MEMORY FORMAT
def pack_states(states):
    words = []
    for word_index in range(STATE_WORDS):
        word = 0
        for slot in range(4):
            index, mps = states[4 * word_index + slot]
            word |= (index | (mps << 6)) << (8 * slot)
        words.append(word)
    return words


def unpack_states(words):
    states = []
    for word in words:
        for slot in range(4):
            field = (word >> (8 * slot)) & 0xFF
            index = field & 0x3F
            if index >= len(QE_TABLE):
                raise ModelError("restored state index %d is outside the table" % index)
            states.append([index, (field >> 6) & 1])
    return states


# STRIP
class Strip:

    def __init__(self, number):
        self.number = number
        self.memory = [0] * (POSITIONS * STATE_WORDS)
        self.mask = FULL_MASK
        self.tiles = []

    def reset(self):
        # The core reset sets the mask only. The memory keeps its contents.
        self.mask = FULL_MASK

    def code(self, frame, position, counts, clear):
        if clear:
            self.mask = FULL_MASK

        # restore
        bit = 1 << position
        if self.mask & bit:
            states = initial_states()
            restarted = True
            self.mask &= ~bit
        else:
            base = position * STATE_WORDS
            states = unpack_states(self.memory[base:base + STATE_WORDS])
            restarted = False

        tile = code_tile(counts, states, frame, position, restarted)

        # save
        base = position * STATE_WORDS
        self.memory[base:base + STATE_WORDS] = pack_states(states)
        self.tiles.append(tile)
        return tile


# DISTRIBUTOR AND CORE
class Result:

    def __init__(self, model):
        self.tiles = [list(strip.tiles) for strip in model.strips]
        self.strips = [[tile.output() for tile in tiles] for tiles in self.tiles]
        self.short_lines = model.short_lines
        self.long_lines = model.long_lines
        self.cut_frames = model.cut_frames
        self.outside_runs = model.outside_runs
        self.frame_count = model.frame_count
        self.clear_frame = model.clear_frame
        self.error_count = (self.short_lines
                            | self.long_lines << 8
                            | self.cut_frames << 16
                            | self.outside_runs << 24)
        self.state_memory = [list(strip.memory) for strip in model.strips]
        self.masks = [strip.mask for strip in model.strips]

    def output_words(self):
        """(strip, last, word) triples, strip by strip."""
        words = []
        for strip_number, tiles in enumerate(self.strips):
            for tile in tiles:
                for word, last in tile:
                    words.append((strip_number, last, word))
        return words


class MastheadEnc:

    def __init__(self):
        self.strips = [Strip(number) for number in range(STRIPS)]
        self.reset()

    def reset(self):
        for strip in self.strips:
            strip.reset()
        self.frame_open = False
        self.line = 0
        self.beat = 0
        self.dropping = False
        self.long_counted = False
        self.outside_run = False
        self.committed_bands = 0
        self.band = self._empty_band()
        self.frame_number = 0
        self.frame_clear = False
        self.clear_pending = False
        self.frame_count = 0
        self.clear_frame = 0
        self.clear_errors()

    def clear_errors(self):
        self.short_lines = 0
        self.long_lines = 0
        self.cut_frames = 0
        self.outside_runs = 0

    @staticmethod
    def _empty_band():
        return [[0] * TILE_COUNTS for _ in range(STRIPS)]

    def event(self, kind):
        if kind == "clear":
            self.clear_pending = True
        elif kind == "bist":
            # The BIST runs only between frames, and its end restarts the statistics.
            if self.frame_open:
                raise ModelError("a BIST cannot complete while a frame is open")
            self.clear_pending = True
        elif kind == "reset":
            self.reset()
        elif kind == "error_clear":
            self.clear_errors()
        else:
            raise ModelError("unknown event %r" % (kind,))

    # error counters saturate
    def _count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, ERROR_LIMIT))

    def _commit_band(self):
        position = self.committed_bands
        clear = position == 0 and self.frame_clear
        for strip, counts in zip(self.strips, self.band):
            strip.code(self.frame_number, position, counts, clear)
        self.band = self._empty_band()
        self.committed_bands += 1

    def _start_frame(self):
        self.frame_number = self.frame_count
        self.frame_count = (self.frame_count + 1) & WORD_MASK
        self.frame_clear = self.clear_pending
        if self.clear_pending:
            self.clear_frame = self.frame_number
            self.clear_pending = False
        self.frame_open = True
        self.line = 0
        self.beat = 0
        self.dropping = False
        self.committed_bands = 0
        self.outside_run = False

    def _end_line(self):
        if self.line % BAND_LINES == BAND_LINES - 1:
            self._commit_band()
        self.line += 1
        self.beat = 0
        self.dropping = False
        if self.line == LINES:
            self.frame_open = False

    def _cut_frame(self):
        # The band in progress keeps what was written, later bands are empty.
        while self.committed_bands < POSITIONS:
            self._commit_band()
        self._count("cut_frames")
        self.frame_open = False

    def accept(self, tdata, tuser, tlast):
        if not 0 <= tdata <= WORD_MASK:
            raise ModelError("tdata %r is not 32 bits" % (tdata,))

        # start of frame
        if tuser:
            if self.frame_open:
                self._cut_frame()
            self._start_frame()

        # outside a frame
        if not self.frame_open:
            if not self.outside_run:
                self._count("outside_runs")
                self.outside_run = True
            return

        # tail of a long line
        if self.dropping:
            if not self.long_counted:
                self._count("long_lines")
                self.long_counted = True
            if tlast:
                self._end_line()
            return

        # write
        strip_counts = self.band[self.beat // 8]
        base = (self.line % BAND_LINES) * 64 + (self.beat % 8) * 8
        for k in range(8):
            strip_counts[base + k] = (tdata >> (4 * k)) & 0xF

        # line end
        if tlast:
            if self.beat < BEATS - 1:
                self._count("short_lines")
            self._end_line()
        elif self.beat == BEATS - 1:
            self.dropping = True
            self.long_counted = False
        else:
            self.beat += 1

    def result(self):
        return Result(self)


def run(beats, events=()):
    """Run a beat stream of (tdata, tuser, tlast) from a core reset.

    events holds (beat_index, kind) pairs, kind one of EVENT_KINDS, each applied
    before the beat of that index (len(beats) for after the last beat).
    """
    pending = sorted(((index, order, kind) for order, (index, kind) in enumerate(events)))
    for index, _, kind in pending:
        if not 0 <= index <= len(beats):
            raise ModelError("event %r at beat %d is outside the stream" % (kind, index))
        if kind not in EVENT_KINDS:
            raise ModelError("unknown event %r" % (kind,))

    model = MastheadEnc()
    event_index = 0
    for beat_index, (tdata, tuser, tlast) in enumerate(beats):
        while event_index < len(pending) and pending[event_index][0] == beat_index:
            model.event(pending[event_index][2])
            event_index += 1
        model.accept(tdata, bool(tuser), bool(tlast))
    for _, _, kind in pending[event_index:]:
        model.event(kind)
    return model.result()


# STIMULUS FUNCTIONS
def random_tile(rng, density, large_fraction=0.25):
    """A tile with round(density * 1024) non-zero counts at random places.

    A fraction large_fraction of them take a value from 2 to 15, the rest are 1.
    """
    counts = [0] * TILE_COUNTS
    nonzero = min(TILE_COUNTS, max(0, round(density * TILE_COUNTS)))
    for index in rng.sample(range(TILE_COUNTS), nonzero):
        counts[index] = rng.randint(2, 15) if rng.random() < large_fraction else 1
    return counts


def empty_frame_tiles():
    return [[[0] * TILE_COUNTS for _ in range(POSITIONS)] for _ in range(STRIPS)]


def frame_beats(tiles):
    """Well-formed beats of one frame from tiles[strip][position] counts."""
    beats = []
    for line in range(LINES):
        position = line // BAND_LINES
        row = (line % BAND_LINES) * 64
        for beat in range(BEATS):
            counts = tiles[beat // 8][position]
            base = row + (beat % 8) * 8
            tdata = 0
            for k in range(8):
                tdata |= counts[base + k] << (4 * k)
            beats.append((tdata, line == 0 and beat == 0, beat == BEATS - 1))
    return beats


# VECTOR FILES
def format_input(beats):
    return ["%09x" % ((int(bool(tuser)) << 33) | (int(bool(tlast)) << 32) | tdata)
            for tdata, tuser, tlast in beats]


def format_output(result):
    return ["%09x" % ((strip << 33) | (int(last) << 32) | word)
            for strip, last, word in result.output_words()]


def format_meta(beat_count, result):
    values = (beat_count, len(result.output_words()), result.short_lines, result.long_lines,
              result.cut_frames, result.outside_runs, result.frame_count, result.clear_frame)
    return ["%08x" % value for value in values]


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()
            if not line or line.startswith("//"):
                continue
            if len(line) != digits:
                raise ModelError("%s:%d: expected %d hex digits, got %r"
                                 % (path, number, digits, line))
            try:
                values.append(int(line, 16))
            except ValueError:
                raise ModelError("%s:%d: not hexadecimal: %r" % (path, number, line)) from None
    return values


def read_input(path):
    beats = []
    for value in read_hex(path, 9):
        if value >> 34:
            raise ModelError("%s: bits 35:34 of %09x are not 0" % (path, value))
        beats.append((value & WORD_MASK, (value >> 33) & 1, (value >> 32) & 1))
    return beats


# SELF-TEST
FIXTURE_DIR = Path(__file__).resolve().parent.parent / "tests" / "fixtures"


def read_fixture(name):
    fields = {}
    path = FIXTURE_DIR / name
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            line = text.strip()
            if not line or line.startswith("#"):
                continue
            key, separator, value = line.partition(":")
            if not separator:
                raise ModelError("%s:%d: unparsed line %r" % (path, number, line))
            fields.setdefault(key.strip(), []).extend(value.split())
    return fields


def check_reference_sequence(table, failures):
    """Check one-context coding of the fixture's published test sequence."""
    fields = read_fixture("mq_test_sequence.txt")
    try:
        source = bytes(int(item, 16) for item in fields["input"])
        expected = bytes(int(item, 16) for item in fields["output"])
        trailer = bytes(int(item, 16) for item in fields["trailer"])
    except (KeyError, ValueError) as error:
        raise ModelError("mq_test_sequence.txt: %s" % error) from None

    states = initial_states()
    encoder = MqEncoder(states, table)
    for byte in source:
        for shift in range(7, -1, -1):
            encoder.encode(0, (byte >> shift) & 1)
    coded = encoder.flush()

    # The published stream ends with a marker, whose 0xFF takes the place of a
    # dropped final 0xFF.
    coded += trailer
    if coded != expected:
        failures.append("reference sequence: got %s, expected %s" % (coded.hex(), expected.hex()))

    states = initial_states()
    decoder = MqDecoder(expected, states, table)
    decoded = bytearray()
    for _ in source:
        byte = 0
        for _ in range(8):
            byte = 2 * byte + decoder.decode(0)
        decoded.append(byte)
    if bytes(decoded) != source:
        failures.append("reference sequence: decoder gives %s" % bytes(decoded).hex())


def check_table(table, failures):
    if len(table) != 47:
        failures.append("table has %d rows" % len(table))
    for index, (qe, next_mps, next_lps, switch) in enumerate(table):
        in_range = 0 < qe < 0x8000 and next_mps < 47 and next_lps < 47 and switch in (0, 1)
        if not in_range or min(next_mps, next_lps) < 0:
            failures.append("table row %d is out of range" % index)
    switches = [index for index, row in enumerate(table) if row[3]]
    if switches != [0, 6, 14]:
        failures.append("SWITCH set on rows %s" % switches)

    # Qe falls along every MPS chain down to row 45, and row 46 holds.
    for start in (0, 6, 14):
        index = start
        while index != 45:
            following = table[index][1]
            if following == index or table[following][0] >= table[index][0]:
                failures.append("MPS chain breaks at row %d" % index)
                break
            index = following
    if table[46][1:3] != (46, 46) or table[45][1] != 45:
        failures.append("rows 45 and 46 do not hold their state")


def check_round_trip(counts, states, table, failures, label):
    """Code a tile, decode its words back and compare counts and final states."""
    encoder_states = [list(state) for state in states]
    decoder_states = [list(state) for state in states]
    try:
        tile = code_tile(counts, encoder_states, table=table)
        if tile.decisions != len(tile_decisions(counts)):
            failures.append("%s: decision count mismatch" % label)
        padded = words_to_bytes(tile.words)
        if padded[:len(tile.kept)] != tile.kept or set(padded[len(tile.kept):]) - {0xFF}:
            failures.append("%s: word packing mismatch" % label)
        if tile.kept[-1] == 0xFF:
            failures.append("%s: last kept byte is 0xFF" % label)
        decoded = decode_tile(padded, decoder_states, table)
        if decoded != counts:
            failures.append("%s: decoded counts differ" % label)
        if decoder_states != encoder_states:
            failures.append("%s: decoder states differ" % label)
        return tile
    except (ModelError, IndexError, KeyError) as error:
        failures.append("%s: %s" % (label, error))
        return None


def check_tiles(table, failures):
    rng = random.Random(20250101)
    summary = {"tiles": 0, "flush_ff": 0, "flush_ff_aligned": 0}

    def trial(counts, states, label):
        tile = check_round_trip(counts, states, table, failures, label)
        summary["tiles"] += 1
        if tile is not None and tile.final_ff_dropped:
            summary["flush_ff"] += 1
            if len(tile.kept) % 4 == 0:
                summary["flush_ff_aligned"] += 1
        return tile

    # fixed tiles
    trial([0] * TILE_COUNTS, initial_states(), "all zero")
    trial([15] * TILE_COUNTS, initial_states(), "all fifteen")
    trial([1] * TILE_COUNTS, initial_states(), "all one")
    last_only = [0] * TILE_COUNTS
    last_only[-1] = 9
    trial(last_only, initial_states(), "last count only")

    # random densities, from initial and from random states
    densities = [0.0, 0.001, 0.005, 0.01, 0.02, 0.04, 0.06, 0.096, 0.15, 0.3, 0.6, 1.0]
    for number in range(360):
        density = densities[number % len(densities)]
        counts = random_tile(rng, density, large_fraction=rng.random())
        if number % 3 == 0:
            states = [[rng.randrange(47), rng.randrange(2)] for _ in range(CONTEXTS)]
        else:
            states = initial_states()
        trial(counts, states, "random tile %d, density %.3f" % (number, density))

    # flush that drops a final 0xFF with a word-aligned byte count
    found = 0
    for number in range(20000):
        if found >= 12:
            break
        counts = random_tile(rng, rng.choice((0.002, 0.01, 0.03)), large_fraction=0.2)
        states = initial_states()
        tile = code_tile(counts, states, table=table)
        if tile.final_ff_dropped and len(tile.kept) % 4 == 0:
            trial(counts, initial_states(), "aligned flush tile %d" % number)
            found += 1
    if found < 12:
        failures.append("found only %d tiles with an aligned dropped 0xFF" % found)
    return summary


def check_statistics(failures):
    """Decode four frames with a cut, a clear and a reset, carrying decoder states."""
    rng = random.Random(7)
    frames = []
    for _ in range(4):
        tiles = [[random_tile(rng, rng.choice((0.0, 0.02, 0.05))) for _ in range(POSITIONS)]
                 for _ in range(STRIPS)]
        frames.append(tiles)

    # frame 1 is cut in band 4 after a clear in its band 1, frame 3 follows a reset
    beats = frame_beats(frames[0])
    clear_at = len(beats) + BAND_LINES * BEATS + 7
    beats += frame_beats(frames[1])[:(4 * BAND_LINES + 3) * BEATS + 20]
    beats += frame_beats(frames[2])
    reset_at = len(beats)
    beats += frame_beats(frames[3])
    result = run(beats, [(clear_at, "clear"), (reset_at, "reset")])

    expected_frames = [frames[0], [[list(tile) for tile in strip] for strip in frames[1]],
                       frames[2], frames[3]]
    cut_line = 4 * BAND_LINES + 3
    for strip in range(STRIPS):
        tiles = expected_frames[1][strip]
        for position in range(POSITIONS):
            for index in range(TILE_COUNTS):
                line = position * BAND_LINES + index // 64
                beat = strip * 8 + (index % 64) // 8
                if line > cut_line or (line == cut_line and beat >= 20):
                    tiles[position][index] = 0

    for strip in range(STRIPS):
        tiles = result.tiles[strip]
        if len(tiles) != 4 * POSITIONS:
            failures.append("statistics: strip %d has %d tiles" % (strip, len(tiles)))
            continue
        saved = [initial_states() for _ in range(POSITIONS)]
        for number, tile in enumerate(tiles):
            frame, position = divmod(number, POSITIONS)
            if frame >= 2 and position == 0:
                saved = [initial_states() for _ in range(POSITIONS)]
            try:
                decoded = decode_tile(words_to_bytes(tile.words), saved[position])
            except ModelError as error:
                failures.append("statistics: strip %d tile %d: %s" % (strip, number, error))
                continue
            if decoded != expected_frames[frame][strip][position]:
                failures.append("statistics: strip %d frame %d position %d differs"
                                % (strip, frame, position))

    counters = (result.short_lines, result.long_lines, result.cut_frames, result.outside_runs,
                result.frame_count, result.clear_frame)
    if counters != (0, 0, 0, 0, 1, 0):
        failures.append("statistics: counters %s" % (counters,))


def check_frame_rules(failures):
    """Counters and tile counts of small malformed streams."""
    zero_line = [(0, False, False)] * 63 + [(0, False, True)]
    cases = []

    # short line, then the frame is cut at line 2
    beats = [(0, True, False)] + [(0, False, False)] * 9 + [(0x10, False, True)]
    beats += zero_line + [(0, False, False)] * 5 + [(0, True, False)]
    cases.append(("short and cut", beats, [], (1, 0, 1, 0, 2, 0), 32))

    # long line, outside runs broken by a frame
    beats = [(1, False, False)] * 3 + [(0, True, False)] + [(0, False, False)] * 70
    beats += [(0, False, True), (0, True, False)]
    cases.append(("long line", beats, [], (0, 1, 1, 1, 2, 0), 32))

    # clear, error clear and reset
    beats = [(0, True, False)] + [(0, False, False)] * 10 + [(0, True, False)]
    cases.append(("clear takes effect", beats, [(5, "clear")], (0, 0, 1, 0, 2, 1), 32))
    cases.append(("reset", beats, [(11, "reset")], (0, 0, 0, 0, 1, 0), 0))
    beats = [(1, False, False)] * 2 + [(0, True, False)]
    cases.append(("error clear in a run", beats, [(1, "error_clear")], (0, 0, 0, 0, 1, 0), 0))

    # beats after line 511
    beats = frame_beats(empty_frame_tiles()) + [(5, False, False), (0, False, True)]
    cases.append(("after a frame", beats, [], (0, 0, 0, 1, 1, 0), 32))

    for label, stream, events, expected, tile_count in cases:
        result = run(stream, events)
        counters = (result.short_lines, result.long_lines, result.cut_frames, result.outside_runs,
                    result.frame_count, result.clear_frame)
        if counters != expected:
            failures.append("%s: counters %s, expected %s" % (label, counters, expected))
        for strip in range(STRIPS):
            if len(result.tiles[strip]) != tile_count:
                failures.append("%s: strip %d has %d tiles"
                                % (label, strip, len(result.tiles[strip])))

    # the short line keeps its written count and is completed with zeros
    result = run(cases[0][1])
    expected = [0] * TILE_COUNTS
    expected[(10 % 8) * 8 + 1] = 1
    if decode_tile(words_to_bytes(result.tiles[1][0].words), initial_states()) != expected:
        failures.append("short and cut: strip 1 tile 0 decodes wrongly")

    # a BIST cannot end inside a frame
    try:
        run([(0, True, False)], [(1, "bist")])
        failures.append("BIST inside a frame was accepted")
    except ModelError:
        pass


def self_test(table=QE_TABLE):
    failures = []
    summary = {"tiles": 0, "flush_ff": 0, "flush_ff_aligned": 0}
    checks = [
        ("table", lambda: check_table(table, failures)),
        ("reference sequence", lambda: check_reference_sequence(table, failures)),
        ("tiles", lambda: summary.update(check_tiles(table, failures))),
        ("statistics", lambda: check_statistics(failures)),
        ("frame rules", lambda: check_frame_rules(failures)),
    ]

    # A check that stops on an exception counts as failed.
    for name, check in checks:
        try:
            check()
        except Exception as error:
            failures.append("%s stopped: %s: %s" % (name, type(error).__name__, error))

    print("round trips: %d tiles, %d with a dropped final 0xFF, %d of them word aligned"
          % (summary["tiles"], summary["flush_ff"], summary["flush_ff_aligned"]))
    for failure in failures:
        print("FAIL " + failure)
    print("self-test: %s, %d failures" % ("FAILED" if failures else "passed", len(failures)))
    return not failures


# COMMAND LINE
def parse_event(text):
    kind, separator, index = text.partition("@")
    if not separator or kind not in EVENT_KINDS or not index.isdigit():
        raise argparse.ArgumentTypeError("expected KIND@BEAT with KIND one of %s"
                                         % ", ".join(EVENT_KINDS))
    return int(index), kind


def compare(label, actual, expected):
    if actual == expected:
        return 0
    for number, (got, want) in enumerate(zip(actual, expected)):
        if got != want:
            print("%s: entry %d is %s, expected %s" % (label, number + 1, got, want))
            break
    if len(actual) != len(expected):
        print("%s: %d entries, expected %d" % (label, len(actual), len(expected)))
    return 1


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the Masthead-ENC entropy encoder. "
                    "Reads NAME.in.hex and prints the expected NAME.out.hex lines.")
    parser.add_argument("input", nargs="?", help="input beats, NAME.in.hex")
    parser.add_argument("--event", action="append", type=parse_event, default=[],
                        metavar="KIND@BEAT",
                        help="clear, bist, reset or error_clear before the beat of that index")
    parser.add_argument("--check", action="store_true",
                        help="compare with NAME.out.hex and NAME.meta.hex beside the input")
    parser.add_argument("--out", help="write the output words to this file")
    parser.add_argument("--meta", help="write the counters to this file")
    parser.add_argument("--self-test", action="store_true", help="run the self-test")
    options = parser.parse_args(argv)

    if options.self_test:
        return 0 if self_test() else 1
    if not options.input:
        parser.error("an input file or --self-test is required")

    try:
        beats = read_input(options.input)
        result = run(beats, options.event)
    except (OSError, ModelError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2
    output = format_output(result)
    meta = format_meta(len(beats), result)

    if options.check:
        if not options.input.endswith(".in.hex"):
            print("error: --check needs an input named NAME.in.hex", file=sys.stderr)
            return 2
        stem = options.input[:-len(".in.hex")]
        try:
            expected_output = ["%09x" % value for value in read_hex(stem + ".out.hex", 9)]
            expected_meta = ["%08x" % value for value in read_hex(stem + ".meta.hex", 8)]
        except (OSError, ModelError) as error:
            print("error: %s" % error, file=sys.stderr)
            return 2
        mismatches = (compare("output", output, expected_output)
                      + compare("meta", meta, expected_meta))
        verdict = "mismatch" if mismatches else "match"
        print("%s: %d output words, %s" % (stem, len(output), verdict))
        return 1 if mismatches else 0

    if options.out:
        Path(options.out).write_text("\n".join(output) + "\n")
    if options.meta:
        Path(options.meta).write_text("\n".join(meta) + "\n")
    if not options.out:
        print("\n".join(output))
    if not options.meta:
        print("short %d, long %d, cut %d, outside runs %d, FRAME_COUNT %d, CLEAR_FRAME %d"
              % (result.short_lines, result.long_lines, result.cut_frames, result.outside_runs,
                 result.frame_count, result.clear_frame), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
