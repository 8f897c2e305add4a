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

FRAME_FLAG = 1 << 14
STRIPE_FLAG = 1 << 15

STATUS_EARLY_STRIPE = 1
STATUS_OUTSIDE_STRIPE = 2
STATUS_PRIOR_DISCARDED = 4
STATUS_PRIOR_SHORT = 8

OK = 0
CORE_RESET = 1
NO_REGISTER = 2

ID_VALUE = 0x4D43

TAG_MODULO = 16                     # tags 1 to 15 repeat; 0 marks the first frame after a reset
PING_PONG_WORDS = 256
DISCARD_CYCLES_PER_WORD = 2
DISCARD_MARGIN = 1500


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

def frame_store_order(height):
    """Band, row and column of every coefficient of a stripe in frame-store order."""
    entries = []
    for band, rows, columns in ((0, height, COLUMNS), (1, height // 2, COLUMNS // 2), (2, height // 4, COLUMNS // 4)):
        row, column = np.meshgrid(np.arange(rows), np.arange(columns), indexing="ij")
        row = row.ravel()
        column = column.ravel()
        if band == 0:
            slot = 128 * (row + 4) + column
        elif band == 1:
            slot = 128 * (2 * row + 11) + 2 * column + 1
        else:
            slot = 128 * (4 * row + 7) + 4 * column + 3
        entries.append((slot, np.full(row.size, band), row, column))
    slot = np.concatenate([e[0] for e in entries])
    band = np.concatenate([e[1] for e in entries])
    row = np.concatenate([e[2] for e in entries])
    column = np.concatenate([e[3] for e in entries])
    order = np.lexsort((band, slot))
    return band[order], row[order], column[order], slot[order]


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
            self.status &= ~data & 0xF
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
        if name in ("control", "height", "status"):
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
    def __init__(self, number, start_index, height, filter_on, registers, after_reset):
        self.number = number
        self.start_index = start_index
        self.height = height
        self.filter_on = filter_on
        self.tables = copy.deepcopy(registers)
        self.after_reset = after_reset
        self.stripes = []
        self.continuing = False
        self.tag = None
        self.previous_tag = None
        self.rest_without_priors = False
        self.discards = []
        self.used = [set() for _ in range(BANDS)]

    def steps(self, first_stripe=0):
        return (self.height + LINE_DELAY) * COLUMNS * (len(self.stripes) - first_stripe)


class Stripe:
    def __init__(self, frame, start_index, frame_first):
        self.frame = frame
        self.start_index = start_index
        self.frame_first = frame_first
        self.pixels = []
        self.cut = False
        self.prior_count = 0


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

    def event(self, bit, index):
        self.events.append((index, bit))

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
            self.event(STATUS_PRIOR_DISCARDED, frame.start_index)
        raise ModelError("frame %d waits for a frame mark with tag %d that the frame store never offers: hang"
                         % (frame.number, frame.previous_tag))

    def stripe_priors(self, frame, stripe_number, stripe):
        """Prior coefficients of one stripe in frame-store order, None where a coefficient has no prior."""
        count = 168 * frame.height
        priors = [None] * count
        if not frame.filter_on or not frame.continuing or frame.rest_without_priors:
            return priors
        if stripe_number > 0:
            if self.at_own():
                frame.rest_without_priors = True
                self.own_mark = frame.tag
                self.event(STATUS_PRIOR_SHORT, stripe.start_index)
                return priors
            word = self.stream[self.position]
            if word.frame_mark:
                frame.rest_without_priors = True
                self.event(STATUS_PRIOR_SHORT, stripe.start_index)
                if word.tag != frame.tag:
                    self.position += 1
                    self.discard_to_own(frame, frame.steps(stripe_number))
                return priors
            if not word.first_mark:
                while not self.at_own() and not (self.stream[self.position].first_mark
                                                 or self.stream[self.position].frame_mark):
                    self.position += 1
                    self.event(STATUS_PRIOR_DISCARDED, stripe.start_index)
                if self.at_own():
                    self.own_mark = frame.tag
                return priors
        for word_number in range(count // COEFFICIENTS_PER_WORD):
            if self.at_own():
                if stripe_number == 0 and word_number < PING_PONG_WORDS:
                    raise ModelError("frame %d: the stored first stripe ends before a ping-pong half is full, so "
                                     "the own write-back that would end it never comes: hang" % frame.number)
                self.own_mark = frame.tag
                self.event(STATUS_PRIOR_SHORT, stripe.start_index)
                break
            word = self.stream[self.position]
            if word_number > 0 and (word.first_mark or word.frame_mark):
                self.event(STATUS_PRIOR_SHORT, stripe.start_index)
                break
            self.position += 1
            start = word_number * COEFFICIENTS_PER_WORD
            priors[start:start + COEFFICIENTS_PER_WORD] = unpack_word(word.data)
        return priors

    def append(self, words):
        if self.own_mark is not None and self.position == len(self.stream):
            if not words or not (words[0].frame_mark and words[0].tag == self.own_mark):
                raise ModelError("the model took the frame's own first prior word for a frame mark with tag %d"
                                 % self.own_mark)
        self.own_mark = None
        self.stream.extend(words)

    def core_reset(self, cut_frame, cycles_in_cut_frame, store_last_tag):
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


def process_stripe(stripe, stripe_number, prefetch):
    """Runs one stripe through the datapath. Returns output words, write-back words and the filtered bands."""
    frame = stripe.frame
    height = frame.height
    tables = frame.tables
    image = np.zeros(height * COLUMNS, dtype=np.int64)
    image[:len(stripe.pixels)] = stripe.pixels
    image = image.reshape(height, COLUMNS)
    bands = decompose(image)

    band_order, row_order, column_order, _ = frame_store_order(height)
    filtered = []
    writeback = []
    if frame.filter_on:
        prior_sequence = prefetch.stripe_priors(frame, stripe_number, stripe)
        stripe.prior_count = sum(value is not None for value in prior_sequence)
        for band in range(BANDS):
            shape = bands[band].shape
            priors = np.zeros(shape, dtype=np.int64)
            has_prior = np.zeros(shape, dtype=bool)
            for position in np.nonzero(band_order == band)[0]:
                value = prior_sequence[position]
                if value is not None:
                    priors[row_order[position], column_order[position]] = value
                    has_prior[row_order[position], column_order[position]] = True
            filtered.append(temporal_filter(bands[band], priors, has_prior, tables.noise[band],
                                            tables.threshold_low[band], tables.threshold_high[band],
                                            tables.shifts[band], frame.used[band]))
        sequence = [filtered[b][r, c] for b, r, c in zip(band_order, row_order, column_order)]
        for word_number, data in enumerate(pack_words(sequence)):
            first = word_number == 0
            writeback.append((frame.tag, first and stripe.frame_first, first, data))
    else:
        filtered = bands

    gained = [gain(filtered[b], tables.slope[b], tables.intercept[b], frame.used[b]) for b in range(BANDS)]
    pixels = reconstruct(*gained, used=frame.used[1]).ravel()
    output = [int(p) for p in pixels]
    output[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe.frame_first else 0)
    return output, writeback, filtered


def identity_transform(frame_number, words, first_source):
    return [StreamWord(tag, frame_mark, first_mark, data, first_source + i)
            for i, (tag, frame_mark, first_mark, data) in enumerate(words)]


def run_stream(words, accesses=(), resets=(), prior_transform=identity_transform):
    """Runs a whole stimulus through the block.

    words: pix_in_data words. accesses: list of (index, kind, address, data) ring accesses performed before input
    word `index` is taken (kind "write", "read", "cut_ring" or "cut_core"). resets: input indices at which a core
    reset is asserted (after that many words). prior_transform(frame, words, first_source) gives the prior words that
    the frame store offers for one written-back frame.
    """
    registers = Registers()
    frames = []
    status_events = []
    stripe = None
    current_frame = None
    after_reset = False
    access_list = sorted(enumerate(accesses), key=lambda item: (item[1][0], item[0]))
    access_pointer = 0
    access_log = []
    reset_set = sorted(resets)

    def apply_accesses(index):
        nonlocal access_pointer
        while access_pointer < len(access_list) and access_list[access_pointer][1][0] <= index:
            number, (access_index, kind, address, data) = access_list[access_pointer]
            access_log.append((number, access_index, kind, address, data, copy.deepcopy(registers)))
            if kind == "write":
                old = copy.deepcopy(registers)
                registers.write(address, data)
                check_table_write(old, address, access_index)
            access_pointer += 1

    table_writes = []

    def check_table_write(old, address, access_index):
        decoded = Registers.decode(address)
        if decoded is None or decoded[0] in ("id", "control", "height", "status"):
            return
        name, band, index = decoded
        if old.entry(name, band, index) == registers.entry(name, band, index):
            return
        if access_index == 0 or access_index >= len(words) or \
                (words[access_index] & (STRIPE_FLAG | FRAME_FLAG)) == (STRIPE_FLAG | FRAME_FLAG):
            return
        table_writes.append((access_index, name, band, index))

    def open_stripe(index, word):
        """HEIGHT and CONTROL are latched in the cycle in which the frame's first pixel is taken at the port, which is
        after every access with an index up to its own."""
        nonlocal stripe, current_frame, after_reset
        if word & FRAME_FLAG:
            current_frame = Frame(len(frames), index, registers.height, bool(registers.control), registers,
                                  after_reset)
            frames.append(current_frame)
            after_reset = False
        stripe = Stripe(current_frame, index, bool(word & FRAME_FLAG))
        current_frame.stripes.append(stripe)

    for index, word in enumerate(words):
        if index in reset_set:
            if stripe is None:
                raise ModelError("core reset at word %d with no stripe open: the lost words depend on timing" % index)
            stripe.cut = True
            registers = Registers()
            stripe = None
            current_frame = None
            after_reset = True
            status_events.append((index, "reset"))
        apply_accesses(index)
        if stripe is not None and word & STRIPE_FLAG:
            status_events.append((index, STATUS_EARLY_STRIPE))
            stripe = None
        if stripe is None:
            if word & STRIPE_FLAG and (current_frame is not None or word & FRAME_FLAG):
                open_stripe(index, word)
            else:
                status_events.append((index, STATUS_OUTSIDE_STRIPE))
                continue
        stripe.pixels.append(word & PIXEL_MAX)
        if len(stripe.pixels) == COLUMNS * stripe.frame.height:
            stripe = None
    apply_accesses(1 << 62)
    if stripe is not None:
        raise ModelError("the stimulus ends inside a stripe")

    # continuity and frame tags
    previous = None
    for frame in frames:
        frame.continuing = (frame.filter_on and previous is not None and previous.filter_on
                            and previous.height == frame.height and not frame.after_reset)
        previous = None if frame.stripes[-1].cut else frame

    # datapath
    prefetch = Prefetch()
    output = []
    writeback = []
    cut_ranges = []
    stripe_records = []
    written_words = 0
    written_frames = 0
    store_last_tag = None
    previous = None
    for frame in frames:
        if frame.filter_on:
            frame.tag = frame_tag(written_frames)
            written_frames += 1
        if frame.continuing:
            frame.previous_tag = previous.tag
        prefetch.frame_start(frame)
        frame_writeback = []
        for stripe_number, stripe in enumerate(frame.stripes):
            output_start = len(output)
            writeback_start = len(writeback) + len(frame_writeback)
            words_out, words_back, filtered = process_stripe(stripe, stripe_number, prefetch)
            output.extend(words_out)
            frame_writeback.extend(words_back)
            stripe_records.append((stripe, output_start, len(words_out), writeback_start, len(words_back)))
            if stripe.cut:
                cut_ranges.append((stripe, output_start, len(words_out), writeback_start, len(words_back)))
                break
        if frame.filter_on:
            store_last_tag = frame.tag
        previous = frame
        if frame.stripes[-1].cut:
            cycles = frame.steps() - (frame.height + LINE_DELAY) * COLUMNS + len(frame.stripes[-1].pixels)
            prefetch.core_reset(frame, cycles, store_last_tag)
            writeback.extend(frame_writeback)
            written_words += len(frame_writeback)
            written_frames = 0
            continue
        if frame_writeback:
            prefetch.append(prior_transform(frame.number, frame_writeback, written_words))
        writeback.extend(frame_writeback)
        written_words += len(frame_writeback)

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
            last = frame.stripes[-1].start_index + COLUMNS * frame.height + 8
            if frame.stripes[-1].cut:
                last = frame.stripes[-1].start_index + len(frame.stripes[-1].pixels) - 1
            if frame.start_index <= access_index <= last:
                key = ("gain", index) if name in ("slope", "intercept") else (
                    ("noise", index) if name == "noise" else ("shifts", None))
                if key in frame.used[band] or access_index < frame.start_index + 8:
                    raise ModelError("table write at word %d changes %s[%d][%s] while frame %d uses it"
                                     % (access_index, name, band, index, frame.number))

    # status and access responses, replayed in order: resets, then accesses, then events at one word index
    timeline = []
    for index, bit in status_events + prefetch.events:
        timeline.append((index, -1 if bit == "reset" else 1, 0, bit))
    for position, entry in enumerate(access_log):
        timeline.append((entry[1], 0, position, entry))
    timeline.sort(key=lambda item: item[:3])
    status_value = 0
    responses = {}
    for index, phase, _, payload in timeline:
        if phase != 0:
            status_value = 0 if payload == "reset" else status_value | payload
            continue
        number, access_index, kind, address, data, state = payload
        state.status = status_value
        if kind == "read":
            responses[number] = state.read(address)
        elif kind == "write":
            responses[number] = (state.write(address, data), data & 0xFFFF)
            status_value = state.status
        elif kind == "cut_core":
            responses[number] = (CORE_RESET, data & 0xFFFF)
        else:
            responses[number] = (None, None)
    registers.status = status_value

    return {
        "output": output,
        "writeback": writeback,
        "frames": frames,
        "stripes": stripe_records,
        "cut_ranges": cut_ranges,
        "registers": registers,
        "responses": [responses[n] for n in sorted(responses)],
        "prior_stream": prefetch.stream,
        "status_events": sorted(status_events + prefetch.events, key=lambda e: e[0]),
    }


# SELF-TEST

def missing_frame_mark_of(frame_number):
    def transform(number, stored_words, first_source):
        stream = identity_transform(number, stored_words, first_source)
        if number == frame_number:
            stream[0].frame_mark = False
        return stream
    return transform


def refusal(words, accesses, resets=(), prior_transform=identity_transform):
    """The model's refusal message for a stimulus, or 'accepted'."""
    try:
        run_stream(words, accesses, resets, prior_transform)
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
    band, row, column, slot = frame_store_order(16)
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

    # clamping applies to the whole 16-bit value written
    state = Registers()
    readings = []
    for address, data in ((0x0002, 0x0900), (0x0002, 0x8010), (0x0002, 5), (0x0002, 1023), (0x0002, 0xFFFF),
                          (0x0105, 0x0200), (0x0105, 0x8040), (0x0105, 255), (0x0105, 0x1FF)):
        state.write(address, data)
        readings.append(state.read(address)[1])
    check("HEIGHT and NOISE clamping", readings, [1024, 1024, 16, 1020, 1024, 256, 256, 255, 256])

    def stimulus(layout, seed):
        """Frames of random stripes: layout is a list of stripe counts, heights by the register writes."""
        generator = np.random.default_rng(seed)
        words, starts = [], []
        for stripes, height in layout:
            starts.append(len(words))
            for stripe_number in range(stripes):
                stripe_words = [int(p) for p in generator.integers(0, PIXEL_MAX + 1, size=height * COLUMNS)]
                stripe_words[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe_number == 0 else 0)
                words.extend(stripe_words)
        return words, starts

    base = [(0, "write", 0x0001, 1), (0, "write", 0x0002, 16)] + [(0, "write", 0x0100 + i, 100) for i in range(16)]

    def scenario_stream_identity():
        # the whole stream: identity through run_stream
        words = []
        images = []
        for stripe_number, height in enumerate((16, 16, 32)):
            image = rng.integers(0, PIXEL_MAX + 1, size=height * COLUMNS)
            images.append(image)
        accesses = [(0, "write", 0x0002, 16), (2 * 16 * COLUMNS, "write", 0x0002, 32)]
        for stripe_number, image in enumerate(images):
            stripe_words = [int(p) for p in image]
            stripe_words[0] |= STRIPE_FLAG | (FRAME_FLAG if stripe_number != 1 else 0)
            words.extend(stripe_words)
        result = run_stream(words, accesses)
        check("run_stream identity", result["output"], words)

    def scenario_filter_on_at_weight_256():
        # filter on, unity noise: f = c, so output stays the identity and priors line up
        accesses = [(0, "write", 0x0001, 1), (0, "write", 0x0002, 16)]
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
        result = run_stream(stimulus_words, [(0, "write", 0x0002, 16)])
        padded = [w & PIXEL_MAX for w in words[:700]] + [0] * (16 * COLUMNS - 700)
        padded[0] |= STRIPE_FLAG | FRAME_FLAG
        check("early stripe start pads zeros", result["output"], padded + second)
        check("early and outside events", result["registers"].status, STATUS_EARLY_STRIPE | STATUS_OUTSIDE_STRIPE)
        check("bit 14 alone is a pixel", run_stream(words[:5] + [FRAME_FLAG | 3] + words[6:2048] + second,
                                                    [(0, "write", 0x0002, 16)])["output"][5], 3)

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
        # a frame without priors discards an older frame mark behind other words; the next frame continues it
        words, starts = stimulus([(2, 16), (1, 16), (2, 20), (2, 20)], 13)
        accesses = base + [(starts[2], "write", 0x0002, 20)]
        result = run_stream(words, accesses)
        check("older frame mark discarded", [[s.prior_count for s in f.stripes] for f in result["frames"]],
              [[0, 0], [2688], [0, 0], [3360, 3360]])
        check("older frame mark status", result["registers"].status, 0)

    def scenario_missing_stripe_mark():
        # a later stripe whose first word lacks prior_first runs without priors, the next marked word is held
        words, starts = stimulus([(3, 16), (3, 16)], 14)
        clean = run_stream(words, base)

        def missing_stripe_mark(frame_number, stored_words, first_source):
            stream = identity_transform(frame_number, stored_words, first_source)
            stream[672].first_mark = False
            return stream

        result = run_stream(words, base, prior_transform=missing_stripe_mark)
        check("missing stripe mark", [s.prior_count for s in result["frames"][1].stripes], [2688, 0, 2688])
        check("missing stripe mark status", result["registers"].status, STATUS_PRIOR_DISCARDED)
        check("missing stripe mark, next stripe exact", result["output"][-2048:], clean["output"][-2048:])

    def scenario_short_stored_stripe():
        # a short stored stripe: the marked word is held for the next stripe
        words, starts = stimulus([(2, 16), (2, 16)], 15)

        def short_first_stripe(frame_number, stored_words, first_source):
            stream = identity_transform(frame_number, stored_words, first_source)
            del stream[600:672]
            return stream

        result = run_stream(words, base, prior_transform=short_first_stripe)
        check("short stored stripe", [s.prior_count for s in result["frames"][1].stripes], [2400, 2688])
        check("short stored stripe status", result["registers"].status, STATUS_PRIOR_SHORT)

    def scenario_ping_pong_half():
        # the stored first stripe must fill a ping-pong half, or the frame waits for its own write-back
        def stored_words_only(count):
            def transform(frame_number, stored_words, first_source):
                return identity_transform(frame_number, stored_words, first_source)[:count]
            return transform

        words, starts = stimulus([(1, 16), (1, 16)], 16)
        result = run_stream(words, base, prior_transform=stored_words_only(256))
        check("one ping-pong half stored", [s.prior_count for s in result["frames"][1].stripes], [1024])
        words, starts = stimulus([(1, 16)] * 3, 17)
        message = refusal(words, base, (), stored_words_only(255))
        check("half-filled first stripe is refused",
              message.startswith("frame 1: the stored first stripe ends before a ping-pong half is full"), True)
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
        # frame start, while the open stripe is completed, applies to the next frame
        words, starts = stimulus([(1, 16), (1, 16), (1, 24)], 20)
        misplaced = starts[1] - 900
        stimulus_words = words[:misplaced] + words[starts[1]:]
        accesses = base + [(misplaced + 1, "write", 0x0002, 24), (misplaced + 2, "write", 0x0001, 0)]
        result = run_stream(stimulus_words, accesses)
        check("latched at the misplaced frame start", [(f.height, f.filter_on) for f in result["frames"]],
              [(16, True), (16, True), (24, False)])
        check("misplaced frame start status", result["registers"].status, STATUS_EARLY_STRIPE)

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
