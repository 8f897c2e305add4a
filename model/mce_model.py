#!/usr/bin/env python3
import copy
import sys

import numpy as np

COLUMNS = 128
LINE_DELAY = 14
BANDS = 3
SEGMENTS = 16
COEFFICIENTS_PER_WORD = 4
PIXEL_MAX = 16383
SATURATION = 32767
MAX_STRIPES = 64
TAIL_WORDS = 48                     # the last three L1 rows of a stripe, carried by the next segment

FRAME_FLAG = 1 << 14
STRIPE_FLAG = 1 << 15

STATUS_EARLY_STRIPE = 1
STATUS_OUTSIDE_STRIPE = 2
STATUS_PRIOR_DISCARDED = 4
STATUS_PRIOR_SHORT = 8
STATUS_LINE_GAP = 16
STATUS_LINE_PATTERN = 32
STATUS_MASK = 0x3F

OK = 0
CORE_RESET = 1
NO_REGISTER = 2

ID_VALUE = 0x4D43

TAG_MODULO = 16                     # tags 1 to 15 repeat; 0 marks the first frame after a reset
PING_PONG_WORDS = 256
DISCARD_CYCLES_PER_WORD = 2
DISCARD_MARGIN = 1500

# PORT TIMING
OPEN_DELAY = 3                      # cycles from a stripe's first pixel until it counts as open at the port
GAP_ENTRY_MAX = 15
PERIOD_MAX = 65535
LONG_PAUSE = 2000                   # cycles; a ring access at the index of such a pause is performed inside it
BUFFER_WORDS = 6                    # pin register and input buffer, plus one
CUT_MARGIN = 96                     # steps before a core reset whose output and write-back have surely left

# A ring access is performed before PERFORM_WORDS input words from its start and answered before ANSWER_WORDS.
PERFORM_WORDS = 64
ANSWER_WORDS = 128


class ModelError(Exception):
    """A stimulus whose outcome the specification leaves to timing, or that would hang the block."""


# ARITHMETIC

def seg(value):
    if isinstance(value, (int, np.integer)):
        return min(int(value).bit_length(), 15)
    value = np.asarray(value, dtype=np.int64)
    _, exponent = np.frexp(value.astype(np.float64))
    return np.minimum(np.where(value > 0, exponent, 0), 15).astype(np.int64)


def gain_segment(amplitude):
    amplitude = np.asarray(amplitude, dtype=np.int64)
    return np.where(amplitude < 8192, seg(np.minimum(amplitude, 8191)), np.where(amplitude < 12288, 14, 15))


def mirror(index, size):
    if index < 0:
        index = -index
    if index >= size:
        index = 2 * (size - 1) - index
    return index


def reduce_matrix(size):
    matrix = np.zeros((size // 2, size), dtype=np.int64)
    for row in range(size // 2):
        for offset, weight in zip(range(-2, 3), (1, 4, 6, 4, 1)):
            matrix[row, mirror(2 * row + offset, size)] += weight
    return matrix


def expand_matrix(size):
    matrix = np.zeros((2 * size, size), dtype=np.int64)
    for m in range(size):
        for offset, weight in zip((-1, 0, 1), (1, 6, 1)):
            matrix[2 * m, mirror(m + offset, size)] += weight
        for offset, weight in zip((0, 1), (4, 4)):
            matrix[2 * m + 1, mirror(m + offset, size)] += weight
    return matrix


def reduce(level):
    level = np.asarray(level, dtype=np.int64)
    rows, columns = level.shape
    horizontal = (level @ reduce_matrix(columns).T + 8) >> 4
    return (reduce_matrix(rows) @ horizontal + 8) >> 4


def expand(level):
    level = np.asarray(level, dtype=np.int64)
    rows, columns = level.shape
    return (expand_matrix(rows) @ level @ expand_matrix(columns).T + 32) >> 6


def decompose(g0):
    g1 = reduce(g0)
    g2 = reduce(g1)
    l0 = np.asarray(g0, dtype=np.int64) - expand(g1)
    l1 = g1 - expand(g2)
    return [l0, l1, g2]


def shift_select(weight, threshold_low, threshold_high, shifts):
    if weight < threshold_low:
        return shifts & 15
    if weight < threshold_high:
        return (shifts >> 4) & 15
    return (shifts >> 8) & 15


def temporal_filter(coefficients, priors, has_prior, noise, threshold_low, threshold_high, shifts, used=None):
    """Filters one band of one stripe, row by row. Returns the filtered band."""
    rows, columns = coefficients.shape
    filtered = np.zeros((rows, columns), dtype=np.int64)
    for row in range(rows):
        motion = 0
        for column in range(columns):
            current = int(coefficients[row, column])
            if not has_prior[row, column]:
                filtered[row, column] = current
                motion = 0
                continue
            prior = int(priors[row, column])
            difference = current - prior
            magnitude = min(abs(difference), SATURATION)
            if used is not None and abs(difference) > SATURATION:
                used.add(("difference_saturated", None))
            weight = noise[seg(motion)]
            shift = shift_select(weight, threshold_low, threshold_high, shifts)
            if used is not None:
                used.add(("noise", seg(motion)))
            motion = min(motion - (motion >> shift) + magnitude, SATURATION)
            blend = noise[seg(motion)]
            if used is not None:
                used.add(("noise", seg(motion)))
                used.add(("shifts", None))
            filtered[row, column] = prior + ((blend * difference + 128) >> 8)
    return filtered


def gain(filtered, slope, intercept, used=None):
    filtered = np.asarray(filtered, dtype=np.int64)
    amplitude = np.abs(filtered)
    segment = gain_segment(amplitude)
    slope = np.asarray(slope, dtype=np.int64)
    intercept = np.asarray(intercept, dtype=np.int64)
    magnitude = np.clip(((slope[segment] * amplitude + 128) >> 8) + intercept[segment], 0, SATURATION)
    if used is not None:
        used.update(("gain", int(i)) for i in np.unique(segment))
        if amplitude.size and amplitude.max() > PIXEL_MAX:
            used.add(("amplitude_above_14_bits", None))
    return np.where(filtered < 0, -magnitude, magnitude)


def reconstruct(g0, g1, g2, used=None):
    r1 = g1 + expand(g2)
    if used is not None and (r1.max() > 32767 or r1.min() < -32768):
        used.add(("r1_saturated", None))
    r1 = np.clip(r1, -32768, 32767)
    return np.clip(g0 + expand(r1), 0, PIXEL_MAX)



# FRAME-STORE ORDER

def frame_store_order(height, stripes=1):
    """Stripe, band, row and column of every coefficient of a frame in frame-store order, and its slot."""
    parts = []
    for band, rows, columns, first_line, line_step, column_step, offset in (
            (0, height, COLUMNS, 4, 1, 1, 0),
            (1, height // 2, COLUMNS // 2, 11, 2, 2, 1),
            (2, height // 4, COLUMNS // 4, 7, 4, 4, 3)):
        stripe, row, column = np.meshgrid(np.arange(stripes), np.arange(rows), np.arange(columns), indexing="ij")
        stripe, row, column = stripe.ravel(), row.ravel(), column.ravel()
        slot = COLUMNS * (stripe * height + line_step * row + first_line) + column_step * column + offset
        parts.append((slot, np.full(slot.size, band), stripe, row, column))
    slot, band, stripe, row, column = (np.concatenate([part[i] for part in parts]) for i in range(5))
    order = np.lexsort((band, slot))
    return stripe[order], band[order], row[order], column[order], slot[order]


def segment_words(height, stripes, segment):
    """Words from the mark of a segment to the next mark, or to the frame's end, in a whole frame."""
    words = 42 * height
    if stripes == 1:
        return words
    if segment == 0:
        return words - TAIL_WORDS
    if segment == stripes - 1:
        return words + TAIL_WORDS
    return words


def to_unsigned16(value):
    return int(value) & 0xFFFF


def to_signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_words(sequence):
    words = []
    for start in range(0, len(sequence), COEFFICIENTS_PER_WORD):
        data = 0
        for i, value in enumerate(sequence[start:start + COEFFICIENTS_PER_WORD]):
            data |= to_unsigned16(value) << (16 * i)
        words.append(data)
    return words


def unpack_word(data):
    return [to_signed16(data >> (16 * i)) for i in range(COEFFICIENTS_PER_WORD)]


# REGISTERS

class Registers:
    def __init__(self):
        self.control = 0
        self.height = 1024
        self.status = 0
        self.stripes = 1
        self.noise = [[256] * SEGMENTS for _ in range(BANDS)]
        self.slope = [[256] * SEGMENTS for _ in range(BANDS)]
        self.intercept = [[0] * SEGMENTS for _ in range(BANDS)]
        self.threshold_low = [64] * BANDS
        self.threshold_high = [192] * BANDS
        self.shifts = [0x421] * BANDS

    @staticmethod
    def decode(address):
        """Returns (name, band, index) or None for an address without a register."""
        if address == 0x0000:
            return ("id", None, None)
        if address == 0x0001:
            return ("control", None, None)
        if address == 0x0002:
            return ("height", None, None)
        if address == 0x0003:
            return ("status", None, None)
        if address == 0x0004:
            return ("stripes", None, None)
        band = (address >> 8) - 1
        offset = address & 0xFF
        if 0 <= band < BANDS:
            if offset < 0x10:
                return ("noise", band, offset)
            if offset < 0x20:
                return ("slope", band, offset - 0x10)
            if offset < 0x30:
                return ("intercept", band, offset - 0x20)
            if offset == 0x30:
                return ("threshold_low", band, None)
            if offset == 0x31:
                return ("threshold_high", band, None)
            if offset == 0x32:
                return ("shifts", band, None)
        return None

    def write(self, address, data):
        decoded = self.decode(address)
        if decoded is None:
            return NO_REGISTER
        name, band, index = decoded
        data &= 0xFFFF
        if name == "control":
            self.control = data & 1
        elif name == "height":
            self.height = min(max(data & ~3, 16), 1024)
        elif name == "status":
            self.status &= ~data & STATUS_MASK
        elif name == "stripes":
            self.stripes = min(max(data & 0x7F, 1), MAX_STRIPES)
        elif name == "noise":
            self.noise[band][index] = min(data, 256)
        elif name == "slope":
            self.slope[band][index] = data & 0xFFF
        elif name == "intercept":
            self.intercept[band][index] = to_signed16(data)
        elif name == "threshold_low":
            self.threshold_low[band] = data & 0x1FF
        elif name == "threshold_high":
            self.threshold_high[band] = data & 0x1FF
        elif name == "shifts":
            self.shifts[band] = data & 0xFFF
        return OK

    def read(self, address):
        decoded = self.decode(address)
        if decoded is None:
            return NO_REGISTER, 0
        name, band, index = decoded
        if name == "id":
            return OK, ID_VALUE
        if name in ("control", "height", "status", "stripes"):
            return OK, getattr(self, name)
        value = getattr(self, name)[band]
        if index is not None:
            value = value[index]
        return OK, to_unsigned16(value)

    def entry(self, name, band, index):
        value = getattr(self, name)[band]
        return value if index is None else value[index]


# STREAM

class Frame:
    def __init__(self, number, start_index, registers, after_reset):
        self.number = number
        self.start_index = start_index
        self.end_index = None
        self.height = registers.height
        self.stripe_count = registers.stripes
        self.filter_on = bool(registers.control)
        self.tables = copy.deepcopy(registers)
        self.after_reset = after_reset
        self.stripes = []
        self.lines = []
        self.ended_early = False
        self.continuing = False
        self.tag = None
        self.previous_tag = None
        self.rest_without_priors = False
        self.discards = []
        self.used = [set() for _ in range(BANDS)]

    def stripes_to_come(self):
        return not self.ended_early and len(self.stripes) < self.stripe_count

    def whole(self):
        return not self.ended_early and len(self.stripes) == self.stripe_count and not self.stripes[-1].cut

    def steps(self, first_stripe=0):
        return ((len(self.stripes) - first_stripe) * self.height + LINE_DELAY) * COLUMNS


class Stripe:
    def __init__(self, frame, start_index, frame_first):
        self.frame = frame
        self.start_index = start_index
        self.frame_first = frame_first
        self.pixels = []
        self.early = False
        self.cut = False
        self.prior_count = 0


class Line:
    """A line as the port measures it: gaps and period in cycles in which no pixel waits, each as (cycles, exact),
    where a hold of the source of unknown length makes a figure inexact (cycles is then its least value)."""

    def __init__(self, first):
        self.first = first
        self.gaps = {}
        self.period = None
        self.ended_early = False


def differs(first, second):
    """True or False, or None where a hold of unknown length leaves it open."""
    (first_cycles, first_exact), (second_cycles, second_exact) = first, second
    if first_exact and second_exact:
        return first_cycles != second_cycles
    if first_exact and first_cycles < second_cycles or second_exact and second_cycles < first_cycles:
        return True
    return None


def longer_than(figure, limit):
    cycles, exact = figure
    if cycles > limit:
        return True
    return False if exact else None


class StreamWord:
    def __init__(self, tag, frame_mark, first_mark, data, source):
        self.tag = tag
        self.frame_mark = frame_mark
        self.first_mark = first_mark
        self.data = data
        self.source = source


class Prefetch:
    """Prior-stream alignment of Interface, section Frame store streams, applied to the words that the frame store
    offers, in order. A position past the end of the stream stands for the running frame's own first write-back
    word, which carries prior_frame and the running frame's tag, and which the block holds for the next frame."""

    def __init__(self):
        self.stream = []
        self.position = 0
        self.events = []
        self.own_mark = None

    def event(self, bit, frame, segment):
        self.events.append((bit, frame, segment))

    def at_own(self):
        return self.position >= len(self.stream)

    def discard_to_own(self, frame, steps):
        """The rest of the frame reads no priors, so every word before its own frame mark is discarded while it
        runs. Whether that ends within the frame is checked once the next frame is known."""
        words = self.stream[self.position:]
        if any(word.frame_mark and word.tag == frame.tag for word in words):
            raise ModelError("frame %d meets an older frame mark with its own tag %d: it would be held for the next "
                             "frame" % (frame.number, frame.tag))
        frame.discards.append((len(words), steps))
        self.position = len(self.stream)
        self.own_mark = frame.tag

    def frame_start(self, frame):
        if not frame.filter_on:
            return
        if not frame.continuing:
            self.discard_to_own(frame, frame.steps())
            return
        while not self.at_own():
            word = self.stream[self.position]
            if word.frame_mark and word.tag == frame.previous_tag:
                return
            if word.frame_mark and word.tag == frame.tag:
                raise ModelError("frame %d: a frame mark with its own tag comes before the expected tag %d: hang"
                                 % (frame.number, frame.previous_tag))
            self.position += 1
            self.event(STATUS_PRIOR_DISCARDED, frame, 0)
        raise ModelError("frame %d waits for a frame mark with tag %d that the frame store never offers: hang"
                         % (frame.number, frame.previous_tag))

    def due_mark(self, frame, segment):
        """Checks the word where a later segment's mark is due. Returns whether the segment reads priors."""
        if self.at_own():
            frame.rest_without_priors = True
            self.own_mark = frame.tag
            self.event(STATUS_PRIOR_SHORT, frame, segment)
            return False
        word = self.stream[self.position]
        if word.frame_mark:
            frame.rest_without_priors = True
            self.event(STATUS_PRIOR_SHORT, frame, segment)
            if word.tag != frame.tag:
                self.position += 1
                self.discard_to_own(frame, frame.steps(segment))
            return False
        if not word.first_mark:
            while not self.at_own() and not (self.stream[self.position].first_mark
                                             or self.stream[self.position].frame_mark):
                self.position += 1
                self.event(STATUS_PRIOR_DISCARDED, frame, segment)
            if self.at_own():
                self.own_mark = frame.tag
            return False
        return True

    def frame_priors(self, frame, mark_words, total_words):
        """Prior of every coefficient of the frame in frame-store order, with a flag for those that have one. Each
        segment reads the words that a whole frame of the latched height and stripe count puts between its marks,
        so a frame ended early leaves its last stripe's last three L1 rows without priors."""
        values = np.zeros(total_words * COEFFICIENTS_PER_WORD, dtype=np.int64)
        present = np.zeros(total_words * COEFFICIENTS_PER_WORD, dtype=bool)
        if not frame.filter_on or not frame.continuing:
            return values, present
        for segment in range(len(frame.stripes)):
            if frame.rest_without_priors:
                break
            if segment > 0 and not self.due_mark(frame, segment):
                continue
            first = mark_words[segment]
            for word_number in range(segment_words(frame.height, frame.stripe_count, segment)):
                if self.at_own():
                    if segment == 0 and word_number < PING_PONG_WORDS:
                        raise ModelError("frame %d: the stored first segment ends before a ping-pong half is full, "
                                         "so the own write-back that would end it never comes: hang" % frame.number)
                    self.own_mark = frame.tag
                    self.event(STATUS_PRIOR_SHORT, frame, segment)
                    break
                word = self.stream[self.position]
                if word_number > 0 and (word.first_mark or word.frame_mark):
                    self.event(STATUS_PRIOR_SHORT, frame, segment)
                    break
                self.position += 1
                position = (first + word_number) * COEFFICIENTS_PER_WORD
                values[position:position + COEFFICIENTS_PER_WORD] = unpack_word(word.data)
                present[position:position + COEFFICIENTS_PER_WORD] = True
        return values, present

    def append(self, words):
        if self.own_mark is not None and self.position == len(self.stream):
            if not words or not (words[0].frame_mark and words[0].tag == self.own_mark):
                raise ModelError("the model took the frame's own first prior word for a frame mark with tag %d"
                                 % self.own_mark)
        self.own_mark = None
        self.stream.extend(words)

    def core_reset(self, cut_frame, cycles_in_cut_frame):
        """After a core reset the frame store drops every frame still queued once it sees tag 0 restart on wb_frame,
        and until then the block discards all but a frame mark with tag 0. So only a tag-0 mark that may still be
        queued, or a restart that the store cannot see, makes the outcome depend on timing."""
        leftover = self.stream[self.position:]
        if any(word.frame_mark and word.tag == 0 for word in leftover):
            raise ModelError("core reset with a tag-0 frame mark queued: the next tag-0 frame may hold it")
        if cut_frame.filter_on and cut_frame.tag == 0:
            discarded = sum(words for words, _ in cut_frame.discards)
            if cut_frame.continuing or DISCARD_CYCLES_PER_WORD * discarded + 1000 > cycles_in_cut_frame:
                raise ModelError("core reset before frame %d (tag 0) can have taken its own frame mark"
                                 % cut_frame.number)
        self.position = len(self.stream)
        self.own_mark = None


def frame_tag(written_frames):
    """Tag of the frame written back after written_frames others since the core reset: 0, then 1 to 15 in turn."""
    if written_frames == 0:
        return 0
    return (written_frames - 1) % (TAG_MODULO - 1) + 1


def process_frame(frame, prefetch):
    """Runs the stripes of one frame through the datapath. Returns each stripe's output words, the frame's
    write-back words and the word number of each stripe's mark."""
    height = frame.height
    tables = frame.tables
    bands = []
    for stripe in frame.stripes:
        image = np.zeros(height * COLUMNS, dtype=np.int64)
        image[:len(stripe.pixels)] = stripe.pixels
        bands.append(decompose(image.reshape(height, COLUMNS)))

    stripe_order, band_order, row_order, column_order, _ = frame_store_order(height, len(frame.stripes))
    marks = np.nonzero((band_order == 0) & (row_order == 0) & (column_order == 0))[0]
    mark_words = [int(mark) // COEFFICIENTS_PER_WORD for mark in marks]
    filtered = bands
    writeback = []
    if frame.filter_on:
        values, present = prefetch.frame_priors(frame, mark_words, len(stripe_order) // COEFFICIENTS_PER_WORD)
        filtered = []
        for number, stripe in enumerate(frame.stripes):
            in_stripe = stripe_order == number
            stripe.prior_count = int(present[in_stripe].sum())
            stripe_filtered = []
            for band in range(BANDS):
                select = np.nonzero(in_stripe & (band_order == band))[0]
                shape = bands[number][band].shape
                priors = np.zeros(shape, dtype=np.int64)
                has_prior = np.zeros(shape, dtype=bool)
                priors[row_order[select], column_order[select]] = values[select]
                has_prior[row_order[select], column_order[select]] = present[select]
                stripe_filtered.append(temporal_filter(bands[number][band], priors, has_prior, tables.noise[band],
                                                       tables.threshold_low[band], tables.threshold_high[band],
                                                       tables.shifts[band], frame.used[band]))
            filtered.append(stripe_filtered)
        sequence = [filtered[s][b][r, c] for s, b, r, c in zip(stripe_order, band_order, row_order, column_order)]
        marked = set(mark_words)
        for word_number, data in enumerate(pack_words(sequence)):
            writeback.append((frame.tag, word_number == 0, word_number in marked, data))

    outputs = []
    for number, stripe in enumerate(frame.stripes):
        gained = [gain(filtered[number][b], tables.slope[b], tables.intercept[b], frame.used[b]) for b in range(BANDS)]
        pixels = reconstruct(*gained, used=frame.used[1]).ravel()
        words = [int(p) for p in pixels]
        words[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe.frame_first else 0)
        outputs.append(words)
    return outputs, writeback, mark_words


def identity_transform(frame_number, words, first_source):
    return [StreamWord(tag, frame_mark, first_mark, data, first_source + i)
            for i, (tag, frame_mark, first_mark, data) in enumerate(words)]


# STATUS TIMELINE
# Word i is accepted at time i. A ring access at index j starts once word j - 1 was accepted and the access before
# it was answered. The source runs on meanwhile, so the access is performed some time before PERFORM_WORDS more
# words, and before the next frame start or core reset, where the source waits for it. An event has the range of
# times in which it may reach STATUS.

class Event:
    def __init__(self, bit, index, low, high, time, sure=True):
        self.bit = bit
        self.index = index
        self.low = low
        self.high = high
        self.time = time
        self.sure = sure

    def name(self):
        if self.bit == "reset":
            return "the core reset at word %d" % self.index
        names = {STATUS_EARLY_STRIPE: "EARLY_STRIPE", STATUS_OUTSIDE_STRIPE: "OUTSIDE_STRIPE",
                 STATUS_PRIOR_DISCARDED: "PRIOR_DISCARDED", STATUS_PRIOR_SHORT: "PRIOR_SHORT",
                 STATUS_LINE_GAP: "LINE_GAP", STATUS_LINE_PATTERN: "LINE_PATTERN"}
        return "%s%s of word %d" % ("" if self.sure else "a possible ", names[self.bit], self.index)


def port_event(bit, index, source, sure=True):
    """Events judged at the port: a pause before the word, or two cycles after it is accepted. Events of the input
    unit come when the word reaches the head of the input buffer."""
    if source == "pause":
        return Event(bit, index, index - 0.99, index - 0.01, index - 0.25, sure)
    if source == "port":
        return Event(bit, index, index + 0.01, index + 2.99, index + 0.1, sure)
    return Event(bit, index, index + 0.01, index + BUFFER_WORDS - 0.01, index + 0.2, sure)


def replay(events, accesses, shifted=None, dropped=None):
    """Responses and the final STATUS with the events and accesses in time order. shifted moves one event to
    another time, dropped leaves one out."""
    entries = []
    for number, event in enumerate(events):
        if number == dropped:
            continue
        time = shifted[1] if shifted is not None and shifted[0] == number else event.time
        entries.append((time, 1, number, event))
    for number, access in enumerate(accesses):
        entries.append((access["time"], 0, number, access))
    entries.sort(key=lambda entry: entry[:3])
    status = 0
    responses = {}
    for _, kind, _, item in entries:
        if kind == 1:
            status = 0 if item.bit == "reset" else status | item.bit
            continue
        state = item["state"]
        state.status = status
        if item["kind"] == "read":
            responses[item["number"]] = state.read(item["address"])
        elif item["kind"] == "write":
            responses[item["number"]] = (state.write(item["address"], item["data"]), item["data"] & 0xFFFF)
            status = state.status
        elif item["kind"] == "cut_core":
            responses[item["number"]] = (CORE_RESET, item["data"] & 0xFFFF)
        else:
            responses[item["number"]] = (None, None)
    return responses, status


def settle_status(events, accesses):
    """Replays the status timeline and refuses a case in which an event that may or may not happen, or an event
    whose order with a STATUS access the case does not fix, changes a response or the final STATUS."""
    baseline = replay(events, accesses)
    for number, event in enumerate(events):
        if not event.sure and replay(events, accesses, dropped=number) != baseline:
            raise ModelError("STATUS depends on %s, which the case does not decide" % event.name())
    for access in accesses:
        if access["address"] != 0x0003 or access["kind"] not in ("read", "write"):
            continue
        for number, event in enumerate(events):
            if event.bit == "reset" or event.low >= access["high"] or event.high <= access["low"]:
                continue
            before = replay(events, accesses, shifted=(number, access["time"] - 1e-6))
            after = replay(events, accesses, shifted=(number, access["time"] + 1e-6))
            if before != after:
                raise ModelError("the STATUS %s at word %d depends on timing that the case does not fix: %s"
                                 % (access["kind"], access["index"], event.name()))
    return baseline


def run_stream(words, accesses=(), resets=(), prior_transform=identity_transform, pauses=(), holds=()):
    """Runs a whole stimulus through the block.

    words: pix_in_data words. accesses: list of (index, kind, address, data) ring accesses performed after input
    word index - 1 was taken (kind "write", "read", "cut_ring" or "cut_core"); the source waits for those at a
    frame start, and for a core reset. resets: input indices at which a core reset is asserted (after that many
    words). prior_transform(frame, words, first_source) gives the prior words that the frame store offers for one
    written-back frame. pauses: (index, cycles) pairs; before input word index the source leaves pix_in_valid low
    for exactly that many cycles, and every other word follows the previous one at once.
    holds: indices before which the source may also wait for an unknown time (a ring reset); the first word of
    every frame is one too.
    """
    pause_of = dict(pauses)
    for index, cycles in pause_of.items():
        if not 0 <= index < len(words) or cycles < 1:
            raise ModelError("pause of %d cycles before word %d, outside the stimulus or shorter than one cycle"
                             % (cycles, index))
    frame_start_words = {i for i, word in enumerate(words) if word & STRIPE_FLAG and word & FRAME_FLAG}
    hold_set = set(holds) | frame_start_words
    pause_sum = np.concatenate([[0], np.cumsum([pause_of.get(i, 0) for i in range(len(words))])])
    hold_sum = np.concatenate([[0], np.cumsum([i in hold_set for i in range(len(words))])])
    reset_set = set(resets)

    registers = Registers()
    frames = []
    events = []
    stripe = None
    frame = None
    after_reset = False
    access_list = sorted(enumerate(accesses), key=lambda item: (item[1][0], item[0]))
    access_pointer = 0
    access_log = []
    table_writes = []

    def apply_accesses(index):
        nonlocal access_pointer
        while access_pointer < len(access_list) and access_list[access_pointer][1][0] <= index:
            number, (access_index, kind, address, data) = access_list[access_pointer]
            access_log.append({"number": number, "index": access_index, "kind": kind, "address": address,
                               "data": data, "state": copy.deepcopy(registers)})
            if kind == "write":
                old = copy.deepcopy(registers)
                registers.write(address, data)
                check_table_write(old, address, access_index)
            access_pointer += 1

    def check_table_write(old, address, access_index):
        decoded = Registers.decode(address)
        if decoded is None or decoded[0] in ("id", "control", "height", "status", "stripes"):
            return
        name, band, index = decoded
        if old.entry(name, band, index) == registers.entry(name, band, index):
            return
        if access_index == 0 or access_index >= len(words) or access_index in frame_start_words:
            return
        table_writes.append((access_index, name, band, index))

    # PORT MEASUREMENT
    def between(first, last):
        """Cycles without a pixel waiting from the cycle that accepts word first to the one that accepts word last."""
        return (last - first + int(pause_sum[last + 1] - pause_sum[first + 1]),
                hold_sum[last + 1] == hold_sum[first + 1])

    def pattern(index, results):
        if True in results:
            events.append(port_event(STATUS_LINE_PATTERN, index, "port"))
        elif None in results:
            events.append(port_event(STATUS_LINE_PATTERN, index, "port", sure=False))

    def start_line(index):
        lines = frame.lines
        if lines:
            previous = lines[-1]
            previous.period = between(previous.first, index)
            if not previous.ended_early:
                results = [longer_than(previous.period, PERIOD_MAX)]
                if len(lines) >= 2 and not lines[-2].ended_early:
                    results.append(differs(previous.period, lines[-2].period))
                pattern(index, results)
        lines.append(Line(index))

    def take_gap(index, column):
        lines = frame.lines
        gap = (pause_of.get(index, 0), index not in hold_set)
        if gap != (0, True):
            lines[-1].gaps[column] = gap
        results = [longer_than(gap, GAP_ENTRY_MAX)]
        if len(lines) >= 2 and not lines[-2].ended_early:
            results.append(differs(gap, lines[-2].gaps.get(column, (0, True))))
        pattern(index, results)

    # INPUT CASES
    for index, word in enumerate(words):
        cycles = pause_of.get(index, 0)
        if index in reset_set:
            if cycles:
                raise ModelError("pause before word %d, where a core reset is asserted: its order with the reset "
                                 "depends on timing" % index)
            if stripe is None:
                raise ModelError("core reset at word %d with no stripe open: the lost words depend on timing" % index)
            stripe.cut = True
            frame.end_index = index
            registers = Registers()
            stripe = None
            frame = None
            after_reset = True
            events.append(Event("reset", index, index - 0.9, index - 0.9, index - 0.9))
        apply_accesses(index)
        if stripe is not None and (cycles or index in hold_set) and len(stripe.pixels) % COLUMNS:
            sure = cycles >= 1 and len(stripe.pixels) + cycles > OPEN_DELAY
            events.append(port_event(STATUS_LINE_GAP, index, "pause", sure))
        if stripe is not None and word & STRIPE_FLAG:
            events.append(port_event(STATUS_EARLY_STRIPE, index, "unit"))
            events.append(port_event(STATUS_LINE_PATTERN, index, "port"))
            stripe.early = True
            frame.lines[-1].ended_early = True
            stripe = None
            if not frame.stripes_to_come():
                frame.end_index = index
        if stripe is None:
            if word & STRIPE_FLAG and word & FRAME_FLAG:
                if frame is not None:
                    if frame.stripes_to_come():
                        frame.ended_early = True
                        frame.end_index = index
                frame = Frame(len(frames), index, registers, after_reset)
                frames.append(frame)
                after_reset = False
            elif not (word & STRIPE_FLAG and frame is not None and frame.stripes_to_come()):
                events.append(port_event(STATUS_OUTSIDE_STRIPE, index, "unit"))
                continue
            stripe = Stripe(frame, index, bool(word & FRAME_FLAG))
            frame.stripes.append(stripe)
            start_line(index)
        elif len(stripe.pixels) % COLUMNS == 0:
            start_line(index)
        else:
            take_gap(index, len(stripe.pixels) % COLUMNS)
        stripe.pixels.append(word & PIXEL_MAX)
        if len(stripe.pixels) == COLUMNS * frame.height:
            stripe = None
            if not frame.stripes_to_come():
                frame.end_index = index + 1
    apply_accesses(1 << 62)
    if stripe is not None:
        raise ModelError("the stimulus ends inside a stripe")
    if frame is not None and frame.stripes_to_come():
        raise ModelError("frame %d ends after %d of its %d stripes: its last lines stay in the block until a frame "
                         "start" % (frame.number, len(frame.stripes), frame.stripe_count))

    # CONTINUITY
    previous = None
    for frame in frames:
        frame.continuing = (frame.filter_on and previous is not None and previous.filter_on and previous.whole()
                            and previous.height == frame.height and previous.stripe_count == frame.stripe_count
                            and not frame.after_reset)
        previous = None if frame.stripes[-1].cut else frame

    # DATAPATH
    prefetch = Prefetch()
    output = []
    writeback = []
    cut_ranges = []
    written_frames = 0
    previous = None
    for frame in frames:
        if frame.filter_on:
            frame.tag = frame_tag(written_frames)
            written_frames += 1
        if frame.continuing:
            frame.previous_tag = previous.tag
        prefetch.frame_start(frame)
        stripe_outputs, frame_writeback, mark_words = process_frame(frame, prefetch)
        output_starts = []
        for words_out in stripe_outputs:
            output_starts.append(len(output))
            output.extend(words_out)
        previous = frame
        if frame.stripes[-1].cut:
            # The reset may lose every word from the first that a step shortly before it makes.
            cut = len(frame.stripes) - 1
            stripe_steps = COLUMNS * frame.height
            steps = stripe_steps * cut + len(frame.stripes[-1].pixels)
            position = steps - CUT_MARGIN
            first_output = min(max((position - COLUMNS * LINE_DELAY) // stripe_steps, 0), cut)
            first_segment = min(max((position - COLUMNS * 4) // stripe_steps, 0), cut)
            output_from = output_starts[first_output]
            writeback_from = len(writeback) + (mark_words[first_segment] if frame_writeback else 0)
            writeback.extend(frame_writeback)
            cut_ranges.append((frame.stripes[-1], output_from, len(output) - output_from, writeback_from,
                               len(writeback) - writeback_from))
            prefetch.core_reset(frame, steps)
            written_frames = 0
            continue
        if frame_writeback:
            prefetch.append(prior_transform(frame.number, frame_writeback, len(writeback)))
        writeback.extend(frame_writeback)

    # a frame that discards must be done before the next frame looks for its frame mark
    for frame, following in zip(frames, frames[1:]):
        if not following.continuing:
            continue
        for count, steps in frame.discards:
            if DISCARD_CYCLES_PER_WORD * count + DISCARD_MARGIN > steps:
                raise ModelError("frame %d discards %d words in %d steps: frame %d may see the rest, so STATUS "
                                 "depends on timing" % (frame.number, count, steps, following.number))

    # table writes during a frame must not change what that frame uses
    for access_index, name, band, index in table_writes:
        for frame in frames:
            last = frame.end_index - 1 if frame.stripes[-1].cut else frame.end_index + 8
            if frame.start_index <= access_index <= last:
                key = ("gain", index) if name in ("slope", "intercept") else (
                    ("noise", index) if name == "noise" else ("shifts", None))
                if key in frame.used[band] or access_index < frame.start_index + 8:
                    raise ModelError("table write at word %d changes %s[%d][%s] while frame %d uses it"
                                     % (access_index, name, band, index, frame.number))

    # PRIOR EVENTS
    # The prefetch reads ahead of the pipeline and discards words as soon as they are offered, so a prior event may
    # come at any time from the previous frame's start to the end of its own frame.
    for bit, frame, segment in prefetch.events:
        index = frame.stripes[segment].start_index
        low = frames[frame.number - 1].start_index if frame.number > 0 else frame.start_index
        events.append(Event(bit, index, low, frame.end_index + 2048, index + 0.3))

    # ACCESS TIMES
    long_pauses = {i for i, c in pause_of.items() if c >= LONG_PAUSE}
    stop_words = sorted(frame_start_words | reset_set | long_pauses)
    previous_low = previous_time = answered = -1.0
    for access in access_log:
        index = access["index"]
        if index >= len(words):
            low = high = time = len(words) + 1.0
        elif index == 0 or index in frame_start_words or index in long_pauses:
            low = high = time = max(index - 0.5, previous_time + 0.001)
        else:
            low = max(index - (0.89 if index in reset_set else 0.99), previous_low)
            cap = len(words) + 0.5
            for stop in stop_words:
                if stop > index:
                    cap = stop - (0.95 if stop in reset_set else 0.6)
                    break
            start = max(index - 1.0, answered)
            high = max(min(start + PERFORM_WORDS, cap), low)
            time = min(max(index - 0.5, previous_time + 1e-6), high)
            answered = min(start + ANSWER_WORDS, cap)
        answered = max(answered, high)
        access.update(low=low, high=high, time=time)
        previous_low, previous_time = low, time

    # a long pause lasts through the accesses at its index, so its gap is seen before and after each of them
    for number, event in enumerate(list(events)):
        inside = [access["time"] for access in access_log if access["index"] == event.index]
        if event.bit == STATUS_LINE_GAP and event.index in long_pauses and event.sure and inside:
            events[number] = Event(STATUS_LINE_GAP, event.index, event.index - 0.75, event.index - 0.75,
                                   event.index - 0.75)
            for time in inside:
                events.append(Event(STATUS_LINE_GAP, event.index, time + 0.0005, time + 0.0005, time + 0.0005))

    # an event of a word before a core reset comes before the reset or not at all
    reset_times = sorted(index - 0.9 for index in reset_set)
    for event in events:
        if event.bit == "reset":
            continue
        for reset_time in reset_times:
            if reset_time > event.low:
                event.high = min(event.high, reset_time - 0.001)
                event.time = min(event.time, event.high)
                break

    responses, status = settle_status(events, access_log)
    registers.status = status

    return {
        "output": output,
        "writeback": writeback,
        "frames": frames,
        "cut_ranges": cut_ranges,
        "registers": registers,
        "responses": [responses[n] for n in sorted(responses)],
        "prior_stream": prefetch.stream,
        "status_events": sorted((e.index, e.bit) for e in events if e.bit != "reset" and e.sure),
    }


# SELF-TEST

def missing_frame_mark_of(frame_number):
    def transform(number, stored_words, first_source):
        stream = identity_transform(number, stored_words, first_source)
        if number == frame_number:
            stream[0].frame_mark = False
        return stream
    return transform


def refusal(words, accesses, resets=(), prior_transform=identity_transform, pauses=(), holds=()):
    """The model's refusal message for a stimulus, or 'accepted'."""
    try:
        run_stream(words, accesses, resets, prior_transform, pauses, holds)
    except ModelError as error:
        message = str(error)
        print("     refused: %s" % message)
        return message
    return "accepted"


def self_test():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        if isinstance(got, list) and isinstance(expected, list):
            equal = [np.asarray(a).tolist() for a in got] == [np.asarray(b).tolist() for b in expected]
        else:
            equal = np.array_equal(np.asarray(got), np.asarray(expected))
        if not equal:
            failures += 1
            print("FAIL %s: got %s expected %s" % (name, got, expected))
        else:
            print("ok   %s" % name)

    # seg
    check("seg", [seg(v) for v in (0, 1, 2, 3, 4, 8191, 8192, 16384, 32767)], [0, 1, 2, 2, 3, 13, 14, 15, 15])
    check("seg array", seg(np.array([0, 1, 7, 8, 32767, 32768])), [0, 1, 3, 4, 15, 15])

    # reduce at the edges, by hand: row 0 16 32 ... 112 (W = 8), every row equal
    ramp = np.tile(np.arange(8) * 16, (8, 1))
    reduced = reduce(ramp)
    # h[0] = (32 + 64 + 0 + 64 + 32 + 8) >> 4 = 12 (mirror: -1 reads 1, -2 reads 2)
    # h[3] = (64 + 4*80 + 6*96 + 4*112 + 96 + 8) >> 4 = 1512 >> 4 = 94 (8 reads 6)
    # vertical on equal rows: (16 h + 8) >> 4 = h
    check("reduce ramp", reduced[0], [12, 32, 64, 94])
    check("reduce rows equal", reduced[3], [12, 32, 64, 94])
    # vertical edge: column value 16 r, r = 0..7 -> same figures by symmetry
    check("reduce vertical", reduce(ramp.T)[:, 0], [12, 32, 64, 94])

    # expand at the edges, by hand: columns 10 20 40 80 (K = 4), rows equal
    coarse = np.tile(np.array([10, 20, 40, 80]), (4, 1))
    expanded = expand(coarse)
    # even 2m: (x[m-1] + 6 x[m] + x[m+1]), odd: 4 x[m] + 4 x[m+1]; rows equal give 8 times that, + 32 >> 6
    # E[0] = (8 * (20 + 60 + 20) + 32) >> 6 = 832 >> 6 = 13
    # E[1] = (8 * (40 + 80) + 32) >> 6 = 992 >> 6 = 15
    # E[6] = (8 * (40 + 480 + 40) + 32) >> 6 = 4512 >> 6 = 70 (4 reads 2)
    # E[7] = (8 * (320 + 160) + 32) >> 6 = 3872 >> 6 = 60 (4 reads 2)
    check("expand edges", expanded[0, [0, 1, 6, 7]], [13, 15, 70, 60])
    # corner of a single -1: weight 6 x 6 on it, (-36 + 32) >> 6 = -1 (floor, not 0)
    check("expand negative floor", expand(np.array([[-1, 0], [0, 0]]))[0, 0], -1)

    # gain
    check("gain unity", gain(np.array([-32768, -5, 0, 7, 32767]), [256] * 16, [0] * 16),
          [-32767, -5, 0, 7, 32767])
    check("gain slope", gain(np.array([-3, 100]), [384] * 16, [-10] * 16), [-(max(((384 * 3 + 128) >> 8) - 10, 0)),
                                                                           ((384 * 100 + 128) >> 8) - 10])

    # temporal filter by hand: noise 128 everywhere, prior 0, c = 10: m = 10, k = 128, f = (1280 + 128) >> 8 = 5
    one = temporal_filter(np.array([[10, -10]]), np.array([[0, 0]]), np.array([[True, True]]), [128] * 16,
                          64, 192, 0x421)
    # second: w = 128 -> shift field 1 = 2, m = 10 - 2 + 10 = 18, f = (128 * -10 + 128) >> 8 = -5 (floor of -4.5)
    check("temporal by hand", one, [[5, -5]])
    # saturation and decay, noise 16 i, shift 2: m = 30000, 32767 (saturated), 24832, 18880, 14416 (segment 14)
    # f = (240 * 30000 + 128) >> 8 = 28125 twice, then (240 * 256 + 128) >> 8 = 240 twice, (224 * 256 + 128) >> 8
    decay = temporal_filter(np.array([[30000, 30000, 256, 256, 256]]), np.zeros((1, 5), dtype=np.int64),
                            np.ones((1, 5), dtype=bool), [16 * i for i in range(16)], 64, 192, 0x222)
    check("motion saturation by hand", decay, [[28125, 28125, 240, 240, 224]])

    # identity: filter off, unity gain gives the input back
    rng = np.random.default_rng(1)
    for height in (16, 32, 64):
        for trial in range(4):
            image = rng.integers(0, PIXEL_MAX + 1, size=(height, COLUMNS))
            if trial == 1:
                image[:, :] = rng.choice([0, PIXEL_MAX], size=image.shape)
            bands = decompose(image)
            unity = [gain(b, [256] * 16, [0] * 16) for b in bands]
            check("identity H=%d trial %d" % (height, trial), reconstruct(*unity), image)
            check("band ranges H=%d trial %d" % (height, trial),
                  [int(np.abs(bands[0]).max()) <= 16383, int(np.abs(bands[1]).max()) <= 16383,
                   int(bands[2].min()) >= 0, int(bands[2].max()) <= 16383], [1, 1, 1, 1])

    # frame-store order
    _, band, row, column, slot = frame_store_order(16)
    check("order size", [len(band), int((band == 0).sum()), int((band == 1).sum()), int((band == 2).sum())],
          [168 * 16, 128 * 16, 64 * 8, 32 * 4])
    check("order first", [band[0], row[0], column[0], band[4]], [0, 0, 0, 0])
    tie = np.nonzero(slot == 128 * 11 + 3)[0]
    check("order tie L0 L1 G2", band[tie], [0, 1, 2])

    # gain segment: octaves up to 8191, the top octave split at 12288
    amplitudes = [0, 1, 2, 4095, 4096, 8191, 8192, 12287, 12288, 16383, 16384, 32767, 32768]
    check("gain segment", gain_segment(np.array(amplitudes)), [0, 1, 2, 12, 13, 13, 14, 14, 15, 15, 15, 15, 15])
    slopes = [256] * 16
    slopes[14] = 512
    slopes[15] = 128
    check("gain segment 14 and 15 tables", gain(np.array([8191, 8192, -12287, 12288, -16383]), slopes, [0] * 16),
          [8191, 16384, -24574, 6144, -8192])

    # clamping applies to the whole 16-bit value written, except for STRIPES, which takes bits 6:0
    state = Registers()
    readings = []
    for address, data in ((0x0002, 0x0900), (0x0002, 0x8010), (0x0002, 5), (0x0002, 1023), (0x0002, 0xFFFF),
                          (0x0105, 0x0200), (0x0105, 0x8040), (0x0105, 255), (0x0105, 0x1FF)):
        state.write(address, data)
        readings.append(state.read(address)[1])
    check("HEIGHT and NOISE clamping", readings, [1024, 1024, 16, 1020, 1024, 256, 256, 255, 256])
    readings = [Registers().read(0x0004)]
    for data in (0, 1, 64, 65, 0x7F, 0x80, 0x85, 0x0105, 0xFFFF, 3):
        state.write(0x0004, data)
        readings.append(state.read(0x0004))
    check("STRIPES reset value and clamping", readings,
          [(OK, 1)] + [(OK, value) for value in (1, 1, 64, 64, 64, 1, 5, 5, 64, 3)])
    state.status = 0x3F
    state.write(0x0003, 0xFFE1)
    check("STATUS bits 5:0 cleared by writing 1", state.read(0x0003), (OK, 0x1E))
    check("addresses 0x0005 and 0x00FF have no register", [state.read(0x0005), state.write(0x00FF, 1)],
          [(NO_REGISTER, 0), NO_REGISTER])

    def stimulus(layout, seed):
        """Frames of random stripes: layout is a list of (stripes, height)."""
        generator = np.random.default_rng(seed)
        words, starts = [], []
        for stripes, height in layout:
            starts.append(len(words))
            for stripe_number in range(stripes):
                stripe_words = [int(p) for p in generator.integers(0, PIXEL_MAX + 1, size=height * COLUMNS)]
                stripe_words[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe_number == 0 else 0)
                words.extend(stripe_words)
        return words, starts

    def shapes(layout, starts):
        """HEIGHT and STRIPES of each frame, written before its first pixel."""
        writes = []
        for (stripes, height), start in zip(layout, starts):
            writes += [(start, "write", 0x0002, height), (start, "write", 0x0004, stripes)]
        return writes

    def pattern_words(result):
        return [index for index, bit in result["status_events"] if bit == STATUS_LINE_PATTERN]

    base = [(0, "write", 0x0001, 1), (0, "write", 0x0002, 16)] + [(0, "write", 0x0100 + i, 100) for i in range(16)]

    def scenario_stream_identity():
        # the whole stream: identity through run_stream, a frame of two stripes and one of one
        words = []
        images = []
        for stripe_number, height in enumerate((16, 16, 32)):
            image = rng.integers(0, PIXEL_MAX + 1, size=height * COLUMNS)
            images.append(image)
        accesses = [(0, "write", 0x0002, 16), (0, "write", 0x0004, 2), (2 * 16 * COLUMNS, "write", 0x0002, 32),
                    (2 * 16 * COLUMNS, "write", 0x0004, 1)]
        for stripe_number, image in enumerate(images):
            stripe_words = [int(p) for p in image]
            stripe_words[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe_number != 1 else 0)
            words.extend(stripe_words)
        result = run_stream(words, accesses)
        check("run_stream identity", result["output"], words)

    def scenario_filter_on_at_weight_256():
        # filter on, unity noise: f = c, so output stays the identity and priors line up
        accesses = [(0, "write", 0x0001, 1), (0, "write", 0x0002, 16), (0, "write", 0x0004, 2)]
        words = []
        for frame in range(3):
            for stripe_number in range(2):
                image = rng.integers(0, PIXEL_MAX + 1, size=16 * COLUMNS)
                stripe_words = [int(p) for p in image]
                stripe_words[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe_number == 0 else 0)
                words.extend(stripe_words)
        result = run_stream(words, accesses)
        check("filter on, weight 256", result["output"], words)
        check("write-back words", len(result["writeback"]), 6 * 42 * 16)
        check("continuity", [f.continuing for f in result["frames"]], [False, True, True])

    def scenario_input_rules():
        # input rules: a misplaced stripe start completes the open stripe with zeros, loose words are dropped
        image = rng.integers(0, PIXEL_MAX + 1, size=16 * COLUMNS)
        words = [int(p) for p in image]
        words[0] |= STRIPE_FLAG | FRAME_FLAG
        second = [int(p) for p in rng.integers(0, PIXEL_MAX + 1, size=16 * COLUMNS)]
        second[0] |= STRIPE_FLAG
        stimulus_words = words[:700] + second + [FRAME_FLAG | 9, 7]
        two = [(0, "write", 0x0002, 16), (0, "write", 0x0004, 2)]
        result = run_stream(stimulus_words, two)
        padded = [w & PIXEL_MAX for w in words[:700]] + [0] * (16 * COLUMNS - 700)
        padded[0] |= STRIPE_FLAG | FRAME_FLAG
        check("early stripe start pads zeros", result["output"], padded + second)
        check("early and outside events", result["registers"].status,
              STATUS_EARLY_STRIPE | STATUS_OUTSIDE_STRIPE | STATUS_LINE_PATTERN)
        check("bit 14 alone is a pixel", run_stream(words[:5] + [FRAME_FLAG | 3] + words[6:2048] + second,
                                                    two)["output"][5], 3)

    def scenario_frame_tags():
        # frame tags: 0 for the first frame written back after the reset, then 1 to 15 in turn, on every word
        words, starts = stimulus([(1, 16)] * 19, 11)
        accesses = base + [(starts[2], "write", 0x0001, 0), (starts[3], "write", 0x0001, 1)]
        result = run_stream(words, accesses)
        tags = [sorted({tag for tag, _, _, _ in result["writeback"][672 * n:672 * (n + 1)]}) for n in range(18)]
        check("frame tags", tags, [[0], [1]] + [[(n - 1) % 15 + 1] for n in range(2, 18)])
        check("frame tags of the frames", [f.tag for f in result["frames"]],
              [0, 1, None] + [(n - 1) % 15 + 1 for n in range(2, 18)])
        check("continuing across tag 15", [f.continuing for f in result["frames"]][15:], [True] * 4)
        check("frame tag marks", [(w[1], w[2]) for w in result["writeback"][::672]], [(True, True)] * 18)

    def scenario_stale_frame_mark():
        # a continuing frame takes only the frame mark with the previous frame's tag
        words, starts = stimulus([(1, 16)] * 3, 12)
        clean = run_stream(words, base)
        stored = {}

        def stale_frame_ahead(frame_number, frame_words, first_source):
            stream = identity_transform(frame_number, frame_words, first_source)
            stored[frame_number] = stream
            if frame_number == 1:
                return [copy.copy(word) for word in stored[0]] + stream
            return stream

        result = run_stream(words, base, prior_transform=stale_frame_ahead)
        check("stale frame mark skipped by its tag", result["output"], clean["output"])
        check("stale frame mark status", result["registers"].status, STATUS_PRIOR_DISCARDED)

    def scenario_older_frame_mark():
        # a frame without priors discards an older frame mark behind other words; the next frame continues it.
        # Frame 1 is ended early after its first stripe, so it leaves the rest of frame 0 in the stream.
        layout = [(2, 16), (1, 16), (2, 20), (2, 20)]
        words, starts = stimulus(layout, 13)
        accesses = base + [(starts[0], "write", 0x0004, 2), (starts[2], "write", 0x0002, 20)]
        result = run_stream(words, accesses)
        check("older frame mark discarded", [[s.prior_count for s in f.stripes] for f in result["frames"]],
              [[0, 0], [168 * 16 - 192], [0, 0], [3360, 3360]])
        check("older frame mark, frame ended early", [f.ended_early for f in result["frames"]],
              [False, True, False, False])
        check("older frame mark status", result["registers"].status, 0)

    def scenario_missing_stripe_mark():
        # a later segment whose first word lacks prior_first runs without priors, the next marked word is held
        layout = [(3, 16), (3, 16)]
        words, starts = stimulus(layout, 14)
        accesses = base + shapes(layout, starts)
        clean = run_stream(words, accesses)

        def missing_stripe_mark(frame_number, stored_words, first_source):
            stream = identity_transform(frame_number, stored_words, first_source)
            stream[42 * 16 - 48].first_mark = False
            return stream

        result = run_stream(words, accesses, prior_transform=missing_stripe_mark)
        check("missing stripe mark", [s.prior_count for s in result["frames"][1].stripes], [2496, 192, 2688])
        check("missing stripe mark status", result["registers"].status, STATUS_PRIOR_DISCARDED)
        check("missing stripe mark, next stripe exact", result["output"][-2048:], clean["output"][-2048:])

    def scenario_short_stored_stripe():
        # a short stored segment: the marked word is held for the next segment
        layout = [(2, 16), (2, 16)]
        words, starts = stimulus(layout, 15)

        def short_first_segment(frame_number, stored_words, first_source):
            stream = identity_transform(frame_number, stored_words, first_source)
            del stream[552:624]
            return stream

        result = run_stream(words, base + shapes(layout, starts), prior_transform=short_first_segment)
        check("short stored stripe", [s.prior_count for s in result["frames"][1].stripes], [2400, 2688])
        check("short stored stripe status", result["registers"].status, STATUS_PRIOR_SHORT)

    def scenario_ping_pong_half():
        # the stored first segment must fill a ping-pong half, or the frame waits for its own write-back
        def stored_words_only(count):
            def transform(frame_number, stored_words, first_source):
                return identity_transform(frame_number, stored_words, first_source)[:count]
            return transform

        words, starts = stimulus([(1, 16), (1, 16)], 16)
        result = run_stream(words, base, prior_transform=stored_words_only(256))
        check("one ping-pong half stored", [s.prior_count for s in result["frames"][1].stripes], [1024])
        words, starts = stimulus([(1, 16)] * 3, 17)
        message = refusal(words, base, (), stored_words_only(255))
        check("half-filled first segment is refused",
              message.startswith("frame 1: the stored first segment ends before a ping-pong half is full"), True)
        message = refusal(words, base, (), missing_frame_mark_of(1))
        check("missing frame mark is refused",
              message.startswith("frame 2 waits for a frame mark with tag 1 that the frame store never offers"), True)

    def scenario_core_reset():
        # input after a core reset: pixels are dropped until a frame start, then the frame runs without priors and
        # a core reset in a continuing frame leaves the next frames exact
        words, starts = stimulus([(2, 16), (2, 16), (2, 16), (1, 16), (1, 16)], 18)
        loose, _ = stimulus([(1, 16)], 19)
        loose[0] &= ~FRAME_FLAG
        cut = starts[2] + 2048 + 1500
        stimulus_words = loose[:300] + words[:cut] + loose + words[starts[3]:]
        shift = 300
        accesses = [(index + shift if index else 0, kind, address, data) for index, kind, address, data in base]
        accesses += [(0, "write", 0x0004, 2)]
        accesses += [(cut + shift, kind, address, data) for _, kind, address, data in base]
        result = run_stream(stimulus_words, accesses, resets=[cut + shift])
        frames = result["frames"]
        check("reset: frames and tags", [(len(f.stripes), f.tag, f.continuing) for f in frames],
              [(2, 0, False), (2, 1, True), (2, 2, True), (1, 0, False), (1, 1, True)])
        after = run_stream(words[starts[3]:], base)
        check("reset: frames after it exact", result["output"][-4096:], after["output"])
        check("reset: write-back after it", result["writeback"][-1344:], after["writeback"])
        check("reset: outside stripe", result["registers"].status, STATUS_OUTSIDE_STRIPE)

        early = starts[0] + 400
        message = refusal(words[:early] + words[starts[3]:],
                          base + [(early, kind, address, data) for _, kind, address, data in base], [early])
        check("reset before a tag-0 frame took its own mark is refused",
              message.startswith("core reset before frame 0 (tag 0) can have taken its own frame mark"), True)

    def scenario_latching_at_the_frame_start():
        # HEIGHT and CONTROL are latched when the frame's first pixel is taken at the port: a write after a misplaced
        # frame start, while the open stripe is completed, applies to the next frame. The misplaced start is inside
        # a line, where the source may wait before a frame start, so it is given a pause.
        words, starts = stimulus([(1, 16), (1, 16), (1, 24)], 20)
        misplaced = starts[1] - 900
        stimulus_words = words[:misplaced] + words[starts[1]:]
        accesses = base + [(misplaced + 1, "write", 0x0002, 24), (misplaced + 2, "write", 0x0001, 0)]
        result = run_stream(stimulus_words, accesses, pauses=[(misplaced, 1)])
        check("latched at the misplaced frame start", [(f.height, f.filter_on) for f in result["frames"]],
              [(16, True), (16, True), (24, False)])
        check("misplaced frame start status", result["registers"].status,
              STATUS_EARLY_STRIPE | STATUS_LINE_GAP | STATUS_LINE_PATTERN)
        message = refusal(stimulus_words, accesses)
        check("misplaced frame start inside a line without a pause is refused",
              message.startswith("STATUS depends on a possible LINE_GAP of word %d" % misplaced), True)

    def scenario_frame_order():
        # the order of a frame is that of one stripe of S H lines, with a mark on each stripe's first word
        stripe, band, row, column, _ = frame_store_order(16, 3)
        single = frame_store_order(48)
        rows_per_stripe = np.array([16, 8, 4])[band]
        check("frame order is the order of one stripe of S H lines",
              [band, row + stripe * rows_per_stripe, column], [single[1], single[2], single[3]])
        marks = np.nonzero((band == 0) & (row == 0) & (column == 0))[0]
        check("stripe marks at 42 H - 48 and 42 H", marks // 4, [0, 624, 1296])
        check("segment lengths", [segment_words(16, 3, s) for s in range(3)] + [segment_words(16, 1, 0)],
              [624, 672, 720, 672])
        tail = np.nonzero((stripe == 0) & (band == 1) & (row >= 5))[0]
        check("the last three L1 rows of a stripe follow the next stripe's mark",
              [len(tail), int(tail.min()) > marks[1], int(np.nonzero(stripe == 0)[0].max()) == int(tail.max())],
              [192, True, True])

        layout = [(3, 16), (1, 16)]
        words, starts = stimulus(layout, 30)
        result = run_stream(words, base + shapes(layout, starts))
        marked = [n for n, word in enumerate(result["writeback"]) if word[2]]
        check("write-back marks over frames of three stripes and one",
              [marked, [n for n, word in enumerate(result["writeback"]) if word[1]], len(result["writeback"])],
              [[0, 624, 1296, 2016], [0, 2016], 2016 + 672])

    def scenario_values_as_in_a_stripe():
        # output and filtered coefficients of frames of several stripes are those of each stripe on its own
        layout = [(3, 16), (3, 16)]
        words, starts = stimulus(layout, 31)
        result = run_stream(words, base + shapes(layout, starts))
        noise = [[100] * 16, [256] * 16, [256] * 16]
        expected_output = []
        expected_writeback = {}
        priors = {}
        for frame in range(2):
            for number in range(3):
                first = starts[frame] + number * 16 * COLUMNS
                image = (np.array(words[first:first + 16 * COLUMNS]) & PIXEL_MAX).reshape(16, COLUMNS)
                bands = decompose(image)
                if frame == 1:
                    bands = [temporal_filter(bands[b], priors[number][b], np.ones(bands[b].shape, dtype=bool),
                                             noise[b], 64, 192, 0x421) for b in range(BANDS)]
                priors[number] = bands
                pixels = [int(p) for p in reconstruct(*[gain(b, [256] * 16, [0] * 16) for b in bands]).ravel()]
                pixels[0] |= STRIPE_FLAG | (FRAME_FLAG if number == 0 else 0)
                expected_output.extend(pixels)
                for b in range(BANDS):
                    for (r, c), value in np.ndenumerate(bands[b]):
                        expected_writeback[(frame, number, b, r, c)] = int(value)
        check("output of frames of three stripes", result["output"], expected_output)
        order = frame_store_order(16, 3)
        coefficients = [value for word in result["writeback"] for value in unpack_word(word[3])]
        got = {}
        for position, key in enumerate(zip(*order[:4])):
            for frame in range(2):
                got[(frame,) + tuple(int(k) for k in key)] = coefficients[frame * 2016 * 4 + position]
        check("write-back of frames of three stripes", got == expected_writeback, True)

    def scenario_stripe_boundaries():
        # stripes back to back and the input cases at a stripe's end, filter on at weight 256
        unity = [(0, "write", 0x0001, 1), (0, "write", 0x0002, 16)]
        layout = [(2, 16), (2, 16)]
        words, starts = stimulus(layout, 32)
        accesses = unity + shapes(layout[:1], [0])
        extra, _ = stimulus([(1, 16)], 33)
        extra[0] &= ~FRAME_FLAG
        result = run_stream(words[:starts[1]] + extra + words[starts[1]:], accesses)
        check("stripe start after the last stripe is dropped",
              [result["output"] == words, result["registers"].status, [f.continuing for f in result["frames"]]],
              [True, STATUS_OUTSIDE_STRIPE, [False, True]])

        middle = 16 * COLUMNS
        waiting = words[:middle] + [1, 2, 3, 4, 5] + words[middle:]
        result = run_stream(waiting, accesses)
        check("a frame waits for its next stripe", [result["output"] == words, result["registers"].status,
                                                    pattern_words(result), result["frames"][0].whole()],
              [True, STATUS_OUTSIDE_STRIPE | STATUS_LINE_PATTERN, [middle + 5, middle + 5 + COLUMNS], True])

        layout = [(3, 16), (3, 16), (3, 16)]
        words, starts = stimulus(layout, 34)
        accesses = unity + shapes(layout[:1], [0])
        shortened = words[:2 * middle] + words[starts[1]:]
        result = run_stream(shortened, accesses)
        frames = result["frames"]
        check("frame start before the last stripe ends the frame early",
              [[len(f.stripes) for f in frames], [f.ended_early for f in frames], [f.continuing for f in frames],
               [n for n, word in enumerate(result["writeback"]) if word[2]][:3], result["registers"].status,
               result["output"] == [w for w in shortened]],
              [[2, 3, 3], [True, False, False], [False, False, True], [0, 624, 1344], 0, True])

        layout = [(2, 16)]
        words, starts = stimulus(layout, 35)
        dropped = [STRIPE_FLAG | 5] + [7] * 599
        result = run_stream(words[:middle + 1000] + dropped, base + shapes(layout, starts))
        check("misplaced stripe start in the last stripe", [result["registers"].status, len(result["output"]),
                                                             result["output"][middle + 1000:] == [0] * 1048],
              [STATUS_EARLY_STRIPE | STATUS_OUTSIDE_STRIPE | STATUS_LINE_PATTERN, 2 * middle, True])

        message = refusal(words[:middle], base + shapes(layout, starts))
        check("a stimulus that ends with stripes to come is refused",
              message.startswith("frame 0 ends after 1 of its 2 stripes"), True)

        layout = [(3, 16), (3, 16)]
        words, starts = stimulus(layout, 36)
        cut = middle + 1000
        result = run_stream(words[:cut] + words[starts[1]:], base + shapes(layout[:1], [0]), pauses=[(cut, 2)])
        frames = result["frames"]
        check("misplaced frame start in a stripe that is not the last",
              [[len(f.stripes) for f in frames], frames[0].ended_early, frames[1].continuing,
               result["registers"].status, len(result["writeback"])],
              [[2, 3], True, False, STATUS_EARLY_STRIPE | STATUS_LINE_GAP | STATUS_LINE_PATTERN, 2 * 672 + 3 * 672])

    def scenario_prior_segments():
        # priors of frames of several stripes, per segment
        layout = [(3, 16)] * 2
        words, starts = stimulus(layout, 40)
        accesses = base + shapes(layout[:1], [0])
        result = run_stream(words, accesses)
        check("priors of a frame of three stripes", [[s.prior_count for s in f.stripes] for f in result["frames"]],
              [[0, 0, 0], [2688] * 3])

        def stored_with(change):
            def transform(frame_number, stored_words, first_source):
                stream = identity_transform(frame_number, stored_words, first_source)
                return change(stream) if frame_number == 0 else stream
            return transform

        def short_middle(stream):
            del stream[1296 - 40:1296]
            return stream

        result = run_stream(words, accesses, prior_transform=stored_with(short_middle))
        check("middle segment cut short", [[s.prior_count for s in result["frames"][1].stripes],
                                           result["registers"].status], [[2688, 2528, 2688], STATUS_PRIOR_SHORT])

        def two_segments(stream):
            return stream[:1296]

        result = run_stream(words, accesses, prior_transform=stored_with(two_segments))
        check("frame mark where a later mark is due", [[s.prior_count for s in result["frames"][1].stripes],
                                                       result["registers"].status],
              [[2688, 2496, 0], STATUS_PRIOR_SHORT])

        def older_mark_for_the_last(stream):
            stale = copy.copy(stream[0])
            stale.tag = 7
            return stream[:1296] + [stale] + stream[1296:]

        result = run_stream(words, accesses, prior_transform=stored_with(older_mark_for_the_last))
        check("older frame mark where a later mark is due",
              [[s.prior_count for s in result["frames"][1].stripes], result["registers"].status,
               result["frames"][1].discards], [[2688, 2496, 0], STATUS_PRIOR_SHORT, [(720, 30 * 128)]])

        layout = [(3, 16)] * 3
        words, starts = stimulus(layout, 41)
        shortened = words[:starts[1] + 2 * 16 * COLUMNS] + words[starts[2]:]
        result = run_stream(shortened + words[starts[2]:], accesses)
        check("a frame ended early reads no priors for its last stripe's tail and gives none",
              [[s.prior_count for s in f.stripes] for f in result["frames"]],
              [[0, 0, 0], [2688, 2496], [0, 0, 0], [2688] * 3])

        layout = [(2, 16), (3, 16), (3, 16)]
        words, starts = stimulus(layout, 42)
        result = run_stream(words, base + shapes(layout, starts))
        check("STRIPES changed between frames (RB-5)",
              [[s.prior_count for s in f.stripes] for f in result["frames"]], [[0, 0], [0, 0, 0], [2688] * 3])

    def scenario_line_gaps():
        # a pause counts inside a line of a stripe open at the port, and a clearing write during a long pause leaves
        # the flag set
        layout = [(2, 16), (1, 16)]
        words, starts = stimulus(layout, 21)
        words = [9, 10] + words
        first, second, third = starts[0] + 2, starts[0] + 2 + 16 * COLUMNS, starts[1] + 2
        height = [(0, "write", 0x0002, 16), (first, "write", 0x0004, 2), (third, "write", 0x0004, 1)]
        inside = first + 3 * COLUMNS + 50
        accesses = height + [(inside + 200, "read", 0x0003, 0), (inside + 300, "write", 0x0003, 0x0F),
                             (inside + 400, "read", 0x0003, 0), (inside + 500, "write", 0x0003, 0x10),
                             (inside + 600, "read", 0x0003, 0)]
        result = run_stream(words, accesses, pauses=[(inside, 1)])
        check("pause inside a line, then 0x0F and 0x10 written",
              [value for _, value in result["responses"][3::2]],
              [STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE | STATUS_LINE_PATTERN, STATUS_LINE_GAP | STATUS_LINE_PATTERN,
               STATUS_LINE_PATTERN])

        outside = [(index, 1) for index in (1, first, first + 4 * COLUMNS, second, second + 15 * COLUMNS, third)]
        result = run_stream(words, height, pauses=outside)
        check("pauses outside stripes and at line starts", result["registers"].status,
              STATUS_OUTSIDE_STRIPE | STATUS_LINE_PATTERN)
        result = run_stream(words, height, pauses=[(index, 1) for index in (1, first, third)])
        check("pauses outside frames", result["registers"].status, STATUS_OUTSIDE_STRIPE)
        for name, index in (("after word 3", third + 4), ("after column 0 of line 1", third + COLUMNS + 1),
                            ("before the last word", third + 16 * COLUMNS - 1),
                            ("in line 5 of a frame's second stripe (RB-4)", second + 5 * COLUMNS + 20)):
            result = run_stream(words, height, pauses=[(index, 1)])
            check("pause %s" % name, result["registers"].status & (STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE),
                  STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE)
        for name, index, cycles in (("of 3 cycles after word 0", third + 1, 3),
                                    ("of 2 cycles after word 1", second + 2, 2)):
            result = run_stream(words, height, pauses=[(index, cycles)])
            check("pause %s of a stripe" % name, result["registers"].status & STATUS_LINE_GAP, STATUS_LINE_GAP)
        message = refusal(words, height, pauses=[(second + 2, 1)])
        check("pause of 1 cycle after word 1 of a stripe is refused",
              message.startswith("STATUS depends on a possible LINE_GAP of word %d" % (second + 2)), True)

        during = [(inside, "write", 0x0003, 0x12), (inside, "read", 0x0003, 0)]
        result = run_stream(words, height + during, pauses=[(inside, LONG_PAUSE)])
        check("clearing write during a long pause", result["responses"][-1], (OK, STATUS_LINE_GAP))
        message = refusal(words, height + during, pauses=[(inside, 1)])
        check("clearing write at a short pause is refused",
              message.startswith("the STATUS write at word %d depends on timing" % inside), True)

        cut = inside + 700
        after_reset = height[:2] + [(inside + 200, "read", 0x0003, 0), (cut, "write", 0x0002, 16),
                                    (cut + 500, "read", 0x0003, 0)]
        result = run_stream(words[:cut] + words[third:], after_reset, resets=[cut], pauses=[(inside, 1)])
        check("core reset clears", [value for _, value in result["responses"][2::2]],
              [STATUS_LINE_GAP | STATUS_OUTSIDE_STRIPE | STATUS_LINE_PATTERN, 0])

        after_misplaced = [STRIPE_FLAG | 3] + [4] * 40
        result = run_stream(words[:second + 1000] + after_misplaced + words[third:],
                            height[:2] + [(second + 1041, "write", 0x0004, 1)], pauses=[(second + 1001 + 20, 1)])
        check("no stripe open after a misplaced stripe start in the last stripe",
              result["registers"].status & STATUS_LINE_GAP, 0)

    def scenario_line_pattern():
        # the line pattern of a frame, measured at the port
        layout = [(2, 16), (2, 16)]
        words, starts = stimulus(layout, 50)
        accesses = [(0, "write", 0x0002, 16), (0, "write", 0x0004, 2)]
        first, second, third = starts[0], starts[0] + 16 * COLUMNS, starts[1]

        def run(pauses, extra=(), resets=()):
            return run_stream(words, accesses + list(extra), resets, pauses=pauses)

        check("burst lines, frames back to back", run([])["registers"].status, 0)
        check("pause between frames", run([(third, 500)])["registers"].status, 0)
        pattern = [(line * COLUMNS + column, 2) for line in range(64) for column in range(16, 128, 16)]
        pattern += [(line * COLUMNS, 3) for line in range(1, 64) if line != 32]
        result = run(pattern)
        check("the same gaps in every line", [result["registers"].status, pattern_words(result)],
              [STATUS_LINE_GAP, []])
        result = run([(second, 300)])
        check("pause between stripes", [result["registers"].status, pattern_words(result)],
              [STATUS_LINE_PATTERN, [second, second + COLUMNS]])
        result = run([(first + COLUMNS, 10)])
        check("pause before a frame's second line", pattern_words(result), [first + 2 * COLUMNS])
        result = run([(first + 2 * COLUMNS, 10)])
        check("pause before a frame's third line", pattern_words(result),
              [first + 2 * COLUMNS, first + 3 * COLUMNS])
        result = run([(first + 5 * COLUMNS + 40, 3)])
        check("lines whose gaps differ", [result["registers"].status, pattern_words(result)],
              [STATUS_LINE_GAP | STATUS_LINE_PATTERN, [first + 5 * COLUMNS + 40, first + 6 * COLUMNS,
                                                       first + 6 * COLUMNS + 40, first + 7 * COLUMNS]])
        result = run([(first + 10, 16)])
        check("a gap of 16 cycles in a frame's first line", pattern_words(result),
              [first + 10, first + COLUMNS + 10, first + 2 * COLUMNS])
        result = run([(first + 10, 15)])
        check("a gap of 15 cycles in a frame's first line", pattern_words(result),
              [first + COLUMNS + 10, first + 2 * COLUMNS])
        result = run([(first + COLUMNS, PERIOD_MAX - COLUMNS + 1)])
        check("a period of 65,536 cycles before a frame's second line", pattern_words(result),
              [first + COLUMNS, first + 2 * COLUMNS])
        result = run([(first + line * COLUMNS, PERIOD_MAX - COLUMNS) for line in range(1, 32)])
        check("periods of 65,535 cycles", [result["registers"].status, pattern_words(result)], [0, []])
        result = run([(first + line * COLUMNS, PERIOD_MAX - COLUMNS + 1) for line in range(1, 32)])
        check("periods of 65,536 cycles", len(pattern_words(result)), 31)
        result = run([(line * COLUMNS + 70, 20) for line in range(32)])
        check("the same gap of 20 cycles in every line", [result["registers"].status, len(pattern_words(result))],
              [STATUS_LINE_GAP | STATUS_LINE_PATTERN, 32])
        other = [(third + line * COLUMNS + column, 1) for line in range(32) for column in (3, 90)]
        result = run([(line * COLUMNS + 50, 4) for line in range(32)] + other)
        check("lines are compared within a frame only", pattern_words(result), [])

        clear = [(first + 18 * COLUMNS, "read", 0x0003, 0), (first + 21 * COLUMNS, "write", 0x0003, 0x20),
                 (first + 24 * COLUMNS, "read", 0x0003, 0), (first + 30 * COLUMNS, "read", 0x0003, 0)]
        result = run([(second, 300), (first + 27 * COLUMNS + 9, 1)], clear)
        check("a clearing write and the next event", [result["responses"][n][1] for n in (2, 4, 5)],
              [STATUS_LINE_PATTERN, 0, STATUS_LINE_GAP | STATUS_LINE_PATTERN])
        cut = first + 20 * COLUMNS + 64
        result = run_stream(words[:cut] + words[third:], accesses + [(cut, "write", 0x0002, 16),
                                                                     (cut, "write", 0x0004, 2),
                                                                     (cut + 100, "read", 0x0003, 0)],
                            [cut], pauses=[(second, 300)])
        check("a core reset clears", result["responses"][-1], (OK, 0))

        ring = first + 5 * COLUMNS + 60
        message = refusal(words, accesses, holds=[ring])
        check("a ring reset inside a line without a pause is refused",
              message.startswith("STATUS depends on a possible"), True)
        result = run_stream(words, accesses, pauses=[(ring, LONG_PAUSE)], holds=[ring])
        check("a ring reset inside a long pause", result["registers"].status, STATUS_LINE_GAP | STATUS_LINE_PATTERN)

    def scenario_status_timing():
        # a STATUS access whose order with an event the case does not fix is refused
        layout = [(1, 16), (1, 16)]
        words, starts = stimulus(layout, 60)
        words = words[:starts[1]] + [11, 12] + words[starts[1]:]
        loose = starts[1]
        read = [(0, "write", 0x0002, 16), (loose + 1, "read", 0x0003, 0)]
        message = refusal(words, read)
        check("read one word after a dropped word is refused",
              message.startswith("the STATUS read at word %d depends on timing" % (loose + 1)), True)
        read = [(0, "write", 0x0002, 16), (loose - 300, "read", 0x0003, 0), (loose + 300, "read", 0x0003, 0)]
        result = run_stream(words, read)
        check("reads away from the event", [value for _, value in result["responses"][1:]],
              [0, STATUS_OUTSIDE_STRIPE])
        pause = starts[0] + 5 * COLUMNS + 7
        read = [(0, "write", 0x0002, 16), (pause, "read", 0x0003, 0)]
        message = refusal(words, read, pauses=[(pause, 5)])
        check("read at the index of a short pause is refused",
              message.startswith("the STATUS read at word %d depends on timing" % pause), True)
        result = run_stream(words, read, pauses=[(pause, LONG_PAUSE)])
        check("read inside a long pause", result["responses"][-1], (OK, STATUS_LINE_GAP))

    def scenario_core_reset_in_overlap():
        # a core reset in the first lines of a later stripe loses the earlier stripe's last lines as well
        layout = [(2, 16)] * 3
        words, starts = stimulus(layout, 70)
        accesses = base + shapes(layout[:1], [0])
        ranges = []
        for offset in (600, 700, 1900):
            cut = starts[1] + 16 * COLUMNS + offset
            after = [(cut, kind, address, data) for _, kind, address, data in accesses]
            result = run_stream(words[:cut] + words[starts[2]:], accesses + after, resets=[cut])
            _, output_from, output_count, writeback_from, writeback_count = result["cut_ranges"][0]
            ranges.append([output_from, output_count, writeback_from, writeback_count])
        check("cut ranges of a reset in stripe 1 at words 600, 700 and 1900",
              ranges, [[4096, 4096, 1344, 1344], [4096, 4096, 1344 + 624, 720], [6144, 2048, 1344 + 624, 720]])

    for name, scenario in (
            ('stream identity', scenario_stream_identity),
            ('filter on at weight 256', scenario_filter_on_at_weight_256),
            ('input rules', scenario_input_rules),
            ('frame tags', scenario_frame_tags),
            ('stale frame mark', scenario_stale_frame_mark),
            ('older frame mark', scenario_older_frame_mark),
            ('missing stripe mark', scenario_missing_stripe_mark),
            ('short stored stripe', scenario_short_stored_stripe),
            ('ping-pong half', scenario_ping_pong_half),
            ('core reset', scenario_core_reset),
            ('latching at the frame start', scenario_latching_at_the_frame_start),
            ('frame order', scenario_frame_order),
            ('values as in a stripe', scenario_values_as_in_a_stripe),
            ('stripe boundaries', scenario_stripe_boundaries),
            ('prior segments', scenario_prior_segments),
            ('line gaps', scenario_line_gaps),
            ('line pattern', scenario_line_pattern),
            ('status timing', scenario_status_timing),
            ('core reset in an overlap', scenario_core_reset_in_overlap),
    ):
        try:
            scenario()
        except ModelError as error:
            failures += 1
            print("FAIL %s: refused: %s" % (name, error))

    print("SELF-TEST %s (%d failures)" % ("PASS" if failures == 0 else "FAIL", failures))
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
