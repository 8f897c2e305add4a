#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/<case>/ from the reference model.

Every file holds $readmemh words, one a line, without header:

  meta.hex          32 bit: 0 input words, 1 output words, 2 write-back words, 3 register writes, 4 frames,
                    5 stripe height of the first frame, 6 stripes per frame (0 if frames differ), 7 input words
                    per frame (0 if frames differ), 8 prior source (0 loopback, 1 prior.hex), 9 and 10 prior read
                    latency before and from frame meta[11], 11 that frame, 12 input line period (0 unthrottled),
                    13 number of reset events, then six words per event: kind (1 core, 2 ring), input index,
                    output index and count of the cut stripe, write-back index and count of the cut stripe
  registers.hex     {frame[7:0], address[15:0], data[15:0]}, frame 0xFF after the last frame
  input.hex         pix_in_data
  output.hex        expected pix_out_data
  writeback.hex     {wb_tag[3:0], wb_frame, wb_first, wb_data[63:0]}
  readback.hex      {status[7:0], address[15:0], data[15:0]} read after the run
  ring_traffic.hex  {index[23:0], kind[7:0], status[7:0], address[15:0], data[15:0]}, kind 0 write, 1 read,
                    2 write cut by a ring reset, 3 write cut by a core reset
  prior.hex         {source[25:0], prior_tag[3:0], prior_frame, prior_first, prior_data[63:0]}

Run from anywhere: python3 model/make_cases.py [case ...]
"""
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mce_model as model  # noqa: E402

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

KIND_CODE = {"write": 0, "read": 1, "cut_ring": 2, "cut_core": 3}

CONTROL = 0x0001
HEIGHT = 0x0002
STATUS = 0x0003


def noise_address(band, segment):
    return 0x0100 + 0x100 * band + segment


def slope_address(band, segment):
    return 0x0110 + 0x100 * band + segment


def intercept_address(band, segment):
    return 0x0120 + 0x100 * band + segment


def threshold_low_address(band):
    return 0x0130 + 0x100 * band


def threshold_high_address(band):
    return 0x0131 + 0x100 * band


def shifts_address(band):
    return 0x0132 + 0x100 * band


# IMAGES

def clip(image):
    return np.clip(np.rint(image), 0, model.PIXEL_MAX).astype(np.int64)


def random_image(rng, height):
    return rng.integers(0, model.PIXEL_MAX + 1, size=(height, model.COLUMNS))


def extremes_image(rng, height):
    image = rng.choice([0, model.PIXEL_MAX], size=(height, model.COLUMNS))
    image[:, :8] = 0
    image[:, -8:] = model.PIXEL_MAX
    image[0, :] = model.PIXEL_MAX
    image[-1, :] = 0
    return image


def edges_image(height):
    column = np.arange(model.COLUMNS)
    row = np.arange(height)[:, None]
    image = np.where(column < 37, 1000, 15000) + np.where(row < height // 3, 0, -900)
    image = np.where((column >= 90) & (column < 93), 0, image)
    image[:, 0] = model.PIXEL_MAX
    image[:, -1] = 0
    image[height - 2:, 64:] = model.PIXEL_MAX
    return clip(image)


def ramp_image(height):
    column = np.arange(model.COLUMNS)[None, :]
    row = np.arange(height)[:, None]
    return clip(column * 129 + row * (4000 // height))


def bottom_edge_image(rng, height):
    """Quiet gray field with all its structure in the last lines, where each level mirrors its own rows."""
    image = 6000 + rng.integers(-40, 41, size=(height, model.COLUMNS))
    image[height - 1, :] = model.PIXEL_MAX
    image[height - 2, ::2] = 0
    image[height - 3, 1::2] = 12000
    image[height - 4, :64] = 0
    image[height - 5:, 120:] = rng.integers(0, model.PIXEL_MAX + 1, size=(5, 8))
    image[height - 6:, :3] = 16000
    return clip(image)


def exponential_ramp_image(height):
    """Brightness from 0 to 16383 in octaves across the columns, so that G2 sweeps its segments."""
    column = np.arange(model.COLUMNS)[None, :]
    row = np.arange(height)[:, None]
    return clip(np.floor(2.0 ** (column * 14.0 / 127.0)) - 1 + 0 * row)


def ramp_with_features_image(height):
    """The exponential ramp with bright points and blocks on its dark part, below the rows that G2 row 0 sees, so
    that every band reaches all 16 gain segments in one stripe without priors."""
    image = exponential_ramp_image(height)
    for row, column, size in ((height - 6, 44, 1), (height - 3, 48, 1), (height - 4, 52, 4), (height - 4, 60, 4),
                              (height - 5, 68, 5)):
        image[row:row + size, column:column + size] = model.PIXEL_MAX
    return image


def texture_sweep_image(rng, height):
    """Detail whose amplitude doubles every eight columns, fine in the upper half and coarse in the lower half."""
    amplitude = np.repeat(np.array([0] + [2 ** k for k in range(15)]), 8)[None, :]
    fine = rng.choice([-1, 1], size=(height, model.COLUMNS))
    coarse = np.repeat(np.repeat(rng.choice([-1, 1], size=(height // 4 + 1, model.COLUMNS // 4)), 4, 0), 4, 1)
    texture = np.where(np.arange(height)[:, None] < height // 2, fine, coarse[:height])
    return clip(8192 + np.minimum(amplitude, 8191) * texture)


def workload_image(rng, height, frame, stripe):
    """Smooth anatomy, a moving instrument and quantum noise."""
    column = np.arange(model.COLUMNS)[None, :] + 120 * stripe
    row = np.arange(height)[:, None]
    background = 3000 + 2500 * np.exp(-((column - 150) ** 2 + (row - 10) ** 2) / 4000.0)
    background += 1500 * np.cos(column / 17.0) * np.sin(row / 9.0)
    wire = 40 + 6 * frame + 0.3 * row
    background = np.where(np.abs(column - wire) < 2, 800, background)
    blob = (column - 60 - 7 * frame) ** 2 + (row - 20) ** 2 < 90
    background = np.where(blob, 12000, background)
    noise = rng.normal(0, 1, size=background.shape) * np.sqrt(np.maximum(background, 1)) * 1.5
    return clip(background + noise)


# TABLES

def realistic_tables(variant=0):
    """Register writes for a plausible setting: weights rise with motion, detail bands lifted."""
    writes = []
    noise_base = [32, 36, 40, 44, 48, 56, 64, 72, 88, 112, 144, 184, 224, 256, 256, 256]
    for band in range(model.BANDS):
        shift = band + variant
        noise = noise_base[shift:] + [256] * shift
        for segment in range(model.SEGMENTS):
            if noise[segment] != 256:
                writes.append((noise_address(band, segment), noise[segment]))
        writes.append((threshold_low_address(band), 64 + 8 * band))
        writes.append((threshold_high_address(band), 180))
        writes.append((shifts_address(band), (0x134, 0x123, 0x023)[band]))
    slope0 = [192, 192, 192, 320, 320, 320, 448, 448, 448, 448, 448, 384, 384, 384, 256, 256]
    slope1 = [224, 224, 224, 320, 320, 320, 320, 320, 320, 320, 320, 320, 288, 288, 256, 256]
    for segment in range(model.SEGMENTS):
        writes.append((slope_address(0, segment), slope0[segment]))
        writes.append((slope_address(1, segment), slope1[segment]))
    writes.append((slope_address(2, 14), 232))
    writes.append((intercept_address(2, 14), 700))
    writes.append((intercept_address(0, 9), (-20) & 0xFFFF))
    return writes


def maximum_gain_tables():
    """Slopes up to the 12-bit maximum, intercepts to both 16-bit ends, every segment different."""
    writes = []
    for band in range(model.BANDS):
        for segment in range(model.SEGMENTS):
            slope = 4095 if segment <= 8 - band else max(4095 >> (segment - 8 + band), 260)
            intercept = ((-1) ** segment) * (1 << max(segment - 2, 0))
            if band == 0 and segment == 13:
                intercept = -32768
            if band == 2 and segment == 15:
                intercept = 32767
            writes.append((slope_address(band, segment), slope))
            writes.append((intercept_address(band, segment), intercept & 0xFFFF))
        noise = [16 * (segment + 1) for segment in range(model.SEGMENTS)]
        noise[15] = 0 if band == 1 else 64
        for segment in range(model.SEGMENTS):
            writes.append((noise_address(band, segment), noise[segment]))
    return writes


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.words = []
        self.accesses = []
        self.origins = []
        self.resets = []
        self.reset_kinds = []
        self.meta = {8: 0, 9: 0, 10: 0, 11: 0, 12: 0}
        self.readback = []
        self.prior_transform = model.identity_transform
        self.frame_starts = []
        self.known = model.Registers()

    def registers(self, writes):
        """Writes before the next frame's first pixel (registers.hex), leaving out those that change nothing."""
        for address, data in writes:
            if self.known.read(address) == (model.OK, data & 0xFFFF) and address not in (CONTROL, HEIGHT):
                continue
            self.known.write(address, data)
            self.accesses.append((len(self.words), "write", address, data & 0xFFFF))
            self.origins.append("frame")

    def traffic(self, kind, address, data=0, index=None):
        """A ring access during traffic (ring_traffic.hex); a read's data is filled in by the model."""
        if kind == "write":
            self.known.write(address, data)
        self.accesses.append((len(self.words) if index is None else index, kind, address, data & 0xFFFF))
        self.origins.append("traffic")

    def stripe(self, image, frame_first=False, flags=True):
        stripe_words = [int(p) for p in np.asarray(image).ravel()]
        if flags:
            stripe_words[0] |= model.STRIPE_FLAG | (model.FRAME_FLAG if frame_first else 0)
        if frame_first:
            self.frame_starts.append(len(self.words))
        start = len(self.words)
        self.words.extend(stripe_words)
        return start

    def loose_words(self, count):
        self.words.extend(int(v) for v in self.rng.integers(0, model.PIXEL_MAX + 1, size=count))

    def core_reset(self):
        self.known = model.Registers()
        self.resets.append(len(self.words))
        self.reset_kinds.append((1, len(self.words)))

    def ring_reset(self, index):
        self.reset_kinds.append((2, index))

    def finish(self, writes_after=()):
        for address, data in writes_after:
            self.accesses.append((1 << 40, "write", address, data & 0xFFFF))
            self.origins.append("frame")


def frame_of(frame_starts, index):
    count = 0
    for start in frame_starts:
        if start <= index:
            count += 1
    return count - 1


def write_case(case, result):
    directory = os.path.join(CASES_DIRECTORY, case.name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)

    def put(name, width, values):
        with open(os.path.join(directory, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (width, value))

    frames = result["frames"]
    output = result["output"]
    writeback = result["writeback"]
    assert case.frame_starts == [f.start_index for f in frames], "%s: frame starts disagree" % case.name

    # registers.hex and ring_traffic.hex
    registers = []
    traffic = []
    frame_start_indices = set(case.frame_starts)
    for (index, kind, address, data), origin, response in zip(case.accesses, case.origins, result["responses"]):
        if origin == "frame":
            if index >= (1 << 40):
                frame = 0xFF
            else:
                assert index in frame_start_indices, "register writes belong at a frame start"
                frame = frame_of(case.frame_starts, index)
            assert response[0] == model.OK, (case.name, hex(address))
            registers.append((frame << 32) | (address << 16) | data)
        else:
            if index in frame_start_indices and index != 0:
                raise AssertionError("%s: ring traffic at a frame start index %d" % (case.name, index))
            status, value = response
            if kind == "cut_ring":
                status, value = 0, data
            word = (index << 48) | (KIND_CODE[kind] << 40) | (status << 32) | (address << 16) | value
            traffic.append((index, len(traffic), word))
    traffic = [entry[2] for entry in sorted(traffic)]

    # reset events
    events = []
    cut_ranges = list(result["cut_ranges"])
    for kind, index in case.reset_kinds:
        if kind == 1:
            stripe, output_start, output_count, writeback_start, writeback_count = cut_ranges.pop(0)
            events.append([1, index, output_start, output_count, writeback_start, writeback_count])
        else:
            events.append([2, index, 0, 0, 0, 0])

    stripes_per_frame = {len(f.stripes) for f in frames}
    words_per_frame = set()
    for number, start in enumerate(case.frame_starts):
        end = case.frame_starts[number + 1] if number + 1 < len(case.frame_starts) else len(case.words)
        words_per_frame.add(end - start)
    meta = [len(case.words), len(output), len(writeback), len(registers), len(frames), frames[0].height,
            stripes_per_frame.pop() if len(stripes_per_frame) == 1 else 0,
            words_per_frame.pop() if len(words_per_frame) == 1 and not case.resets else 0]
    for entry in range(8, 13):
        meta.append(case.meta.get(entry, 0))
    meta.append(len(events))
    for event in events:
        meta.extend(event)

    put("meta.hex", 8, meta)
    put("registers.hex", 10, registers)
    put("input.hex", 4, case.words)
    put("output.hex", 4, output)
    if writeback:
        put("writeback.hex", 18, [(t << 66) | (f << 65) | (s << 64) | d for t, f, s, d in writeback])
    if traffic:
        put("ring_traffic.hex", 18, traffic)
    if case.readback:
        final = result["registers"]
        lines = []
        for address in case.readback:
            status, value = final.read(address)
            lines.append((status << 32) | (address << 16) | value)
        put("readback.hex", 10, lines)
    if case.meta.get(8):
        assert all(w.source < 1 << 26 for w in result["prior_stream"])
        put("prior.hex", 24, [(w.source << 70) | (w.tag << 66) | (int(w.frame_mark) << 65) | (int(w.first_mark) << 64)
                              | w.data for w in result["prior_stream"]])
    return meta


def summary(case, result, meta):
    frames = result["frames"]
    cycles = 0
    for frame in frames:
        for stripe in frame.stripes:
            cycles += (frame.height + model.LINE_DELAY) * model.COLUMNS
    usage = [sorted(i for kind, i in set().union(*[f.used[b] for f in frames]) if kind == "gain")
             for b in range(model.BANDS)]
    segments = " ".join("L0 L1 G2".split()[b] + ":" + ("all" if usage[b] == list(range(16)) else
                                                        ",".join(map(str, usage[b]))) for b in range(model.BANDS))
    print("%-14s frames %d stripes %d H %s input %d output %d write-back %d registers %d steps %d gain segments %s"
          % (case.name, len(frames), sum(len(f.stripes) for f in frames),
             "/".join(sorted({str(f.height) for f in frames})), meta[0], meta[1], meta[2], meta[3], cycles, segments))


def all_registers():
    addresses = [0x0000, CONTROL, HEIGHT, STATUS]
    for band in range(model.BANDS):
        addresses += [noise_address(band, 0), noise_address(band, 15), slope_address(band, 0),
                      slope_address(band, 15), intercept_address(band, 0), intercept_address(band, 15),
                      threshold_low_address(band), threshold_high_address(band), shifts_address(band)]
    return addresses


# CASES

def case_identity():
    """Filter off and unity gain (reset values), H = 16 then 32: the output equals the input."""
    case = Case("identity", 101)
    case.registers([(HEIGHT, 16)])
    case.stripe(random_image(case.rng, 16), frame_first=True)
    case.stripe(extremes_image(case.rng, 16))
    case.registers([(HEIGHT, 32)])
    case.stripe(np.where(edges_image(32) > 0, edges_image(32), random_image(case.rng, 32)), frame_first=True)
    image = ramp_image(32)
    image[16:] = bottom_edge_image(case.rng, 16)
    case.stripe(image)
    case.readback = [CONTROL, HEIGHT, STATUS]
    return case


def case_workload():
    """Filter on with plausible tables, three frames of three stripes at H = 32, every stream ready."""
    case = Case("workload", 202)
    case.registers([(CONTROL, 1), (HEIGHT, 32)] + realistic_tables())
    for frame in range(3):
        for stripe in range(3):
            case.stripe(workload_image(case.rng, 32, frame, stripe), frame_first=stripe == 0)
    case.readback = [STATUS, CONTROL, HEIGHT]
    return case


def case_stalls():
    """Four frames of two stripes at H = 16, filter on; the bench stalls all four streams at random, and the prior
    stream has 200 cycles of read latency in frames 0 and 1 and 600 cycles from frame 2 on."""
    case = Case("stalls", 303)
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + realistic_tables(1))
    for frame in range(4):
        for stripe in range(2):
            case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
    case.meta.update({9: 200, 10: 600, 11: 2})
    case.readback = [STATUS]
    return case


def case_gains():
    """Every band through all 16 gain segments at large gains. Frame 0 reaches them with legal pixels and no priors.
    Frame 1 takes priors of extreme value from prior.hex, which only a faulty frame store could give, so that the
    difference saturates and filtered magnitudes exceed 14 bits. Frame 2 is a bright edge at L1 gain 2 and G2 gain
    1.5, so that the rebuilt level 1 saturates."""
    case = Case("gains", 404)
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + maximum_gain_tables())
    case.stripe(ramp_with_features_image(16), frame_first=True)
    case.stripe(texture_sweep_image(case.rng, 16))
    case.stripe(texture_sweep_image(case.rng, 16)[::-1], frame_first=True)
    case.stripe(extremes_image(case.rng, 16))
    edge_tables = []
    for band in range(model.BANDS):
        for segment in range(model.SEGMENTS):
            slope = (256, 512, 384)[band]
            edge_tables.append((slope_address(band, segment), slope))
            edge_tables.append((intercept_address(band, segment), 0))
    case.registers(edge_tables)
    column = np.arange(model.COLUMNS)[None, :]
    row = np.arange(16)[:, None]
    bright = clip(np.where((column >= 50) & (column < 80), 16383, np.where(row > 9, 15000, 9000)) + 0 * row)
    case.stripe(bright, frame_first=True)
    case.stripe(clip(16383 - bright + 0))

    def inject(frame_number, words, first_source):
        stream = model.identity_transform(frame_number, words, first_source)
        if frame_number == 0:
            rng = np.random.default_rng(405)
            extremes = [0x7FFF, 0x8000, 0x8001, 0x7FFE]
            for number, word in enumerate(stream):
                if number % 5 == 2:
                    coefficients = [extremes[int(i)] for i in rng.integers(0, 4, size=4)]
                    word.data = sum(c << (16 * i) for i, c in enumerate(coefficients))
        return stream

    case.prior_transform = inject
    case.meta[8] = 1
    case.readback = [STATUS]
    return case


def case_latency():
    """A source with a fixed line period of 160 cycles, bottom-edge pattern, filter on, two frames of two stripes.
    The L0 weight of motion segment 3 lies just above THRESHOLD_HIGH, so that the small motion of the quiet field
    picks its decay shift by that comparison."""
    case = Case("latency", 505)
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + realistic_tables(2) + [(noise_address(0, 3), 184)])
    for frame in range(2):
        for stripe in range(2):
            case.stripe(bottom_edge_image(case.rng, 16), frame_first=stripe == 0)
    case.meta[12] = 160
    case.readback = [STATUS]
    return case


def case_core_reset():
    """Two core resets in mid-traffic. The first cuts frame 0 (tag 0) in its second stripe after three ring writes,
    once the stripe's output has started, so that words wait in the output buffer; the second cuts frame 3, which continues frame 2, after an even number of ring accesses, with a write cut by it.
    After each reset ID is read first, and the first pixel offered is a stripe start without frame start, which is
    dropped with the rest of its partial stripe. The first frame after each reset runs without priors with tag 0 and
    the next one continues it."""
    case = Case("core_reset", 606)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (noise_address(0, 4), 100)])
    case.stripe(workload_image(case.rng, 16, 0, 0), frame_first=True)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 0, 1), 1900))
    case.core_reset()
    case.traffic("read", 0x0000)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 9, 0), 300))
    case.registers([(CONTROL, 1), (HEIGHT, 16), (slope_address(1, 3), 999)] + realistic_tables()[:3])
    for frame in range(1, 4):
        for stripe in range(2):
            image = workload_image(case.rng, 16, frame, stripe)
            if frame == 3 and stripe == 1:
                case.words.extend(partial_stripe(image, 1200))
                break
            start = case.stripe(image, frame_first=stripe == 0)
            if frame == 2 and stripe == 0:
                case.traffic("read", slope_address(1, 3), index=start + 500)
            if frame == 3 and stripe == 0:
                case.traffic("read", noise_address(0, 1), index=start + 700)
    case.traffic("cut_core", noise_address(1, 1), 77)
    case.core_reset()
    case.traffic("read", 0x0000)
    case.words.extend(partial_stripe(workload_image(case.rng, 20, 9, 1), 300))
    case.registers([(CONTROL, 1), (HEIGHT, 20)] + realistic_tables()[:2])
    case.stripe(workload_image(case.rng, 20, 4, 0), frame_first=True)
    case.stripe(workload_image(case.rng, 20, 4, 1))
    case.stripe(workload_image(case.rng, 20, 5, 0), frame_first=True)
    case.readback = [STATUS, CONTROL, HEIGHT, slope_address(1, 3), noise_address(0, 4), noise_address(1, 1),
                     noise_address(0, 0), noise_address(0, 1)]
    return case


def partial_stripe(image, count):
    """The first count pixels of a stripe, the first one with the stripe flag only."""
    words = [int(p) for p in np.asarray(image).ravel()[:count]]
    words[0] |= model.STRIPE_FLAG
    return words


def case_ring_reset():
    """A ring reset in mid-traffic cuts a register write (of the value already stored); pixels, priors and
    write-back continue unchanged. HEIGHT is read in the first ring cycle after the reset."""
    case = Case("ring_reset", 707)
    tables = realistic_tables()
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + tables)
    slope_value = dict(tables)[slope_address(0, 5)]
    for frame in range(2):
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            if frame == 0 and stripe == 1:
                case.traffic("read", threshold_low_address(0), index=start + 200)
                case.traffic("cut_ring", slope_address(0, 5), slope_value, index=start + 700)
                case.ring_reset(start + 700)
                case.traffic("read", HEIGHT, index=start + 700)
                case.traffic("read", slope_address(0, 5), index=start + 900)
                case.traffic("write", noise_address(2, 3), dict(tables).get(noise_address(2, 3), 256),
                             index=start + 1100)
    case.readback = [STATUS, CONTROL, HEIGHT, slope_address(0, 5)]
    return case


def case_registers():
    """Every register class through the ring: reset values, write masks and clamping, NO_REGISTER, ID, STATUS
    set and cleared, reads and same-value table writes during traffic, a changed table entry that no coefficient
    of the running frame reaches, and HEIGHT written twice in a frame (the last value stands for the next frame)."""
    case = Case("registers", 808)
    for address in all_registers() + [0x0004, 0x00FF, 0x0133, 0x0400, 0xFFFF]:
        case.traffic("read", address, index=0)
    for address, data in [(HEIGHT, 5), (HEIGHT, 1023), (HEIGHT, 2047), (HEIGHT, 18), (HEIGHT, 0x0900),
                          (HEIGHT, 0x8010), (HEIGHT, 0x07FF), (noise_address(1, 7), 300), (noise_address(1, 7), 0x0200),
                          (noise_address(1, 7), 0x8040), (noise_address(2, 0), 0x1FF), (noise_address(0, 15), 255),
                          (slope_address(1, 2), 0xF123), (intercept_address(2, 9), 0x8000),
                          (threshold_low_address(2), 0xFFFF), (threshold_high_address(1), 0x3FF),
                          (shifts_address(0), 0xFFFF), (CONTROL, 0xFFFE), (0x0000, 0x1234), (0x0005, 0xBEEF),
                          (0x0134, 1), (STATUS, 0xF)]:
        case.traffic("write", address, data, index=0)
        case.traffic("read", address, index=0)
    tables = realistic_tables(1)
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + tables + [(noise_address(0, 15), 256),
                                                             (slope_address(1, 2), 256),
                                                             (intercept_address(2, 9), 0),
                                                             (threshold_low_address(2), 64 + 16),
                                                             (threshold_high_address(1), dict(tables)[
                                                                 threshold_high_address(1)]),
                                                             (noise_address(1, 7), dict(tables).get(
                                                                 noise_address(1, 7), 256)),
                                                             (noise_address(2, 0), dict(tables).get(
                                                                 noise_address(2, 0), 256)),
                                                             (shifts_address(0), 0x134)])
    state = model.Registers()
    for index, kind, address, data in case.accesses:
        if kind == "write":
            state.write(address, data)
    for frame in range(3):
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            if frame == 0 and stripe == 0:
                for offset, address in enumerate(all_registers()):
                    case.traffic("read", address, index=start + 100 + 10 * offset)
                for offset, address in enumerate((noise_address(0, 3), slope_address(1, 2), shifts_address(2),
                                                  intercept_address(2, 14), threshold_high_address(0))):
                    case.traffic("write", address, state.read(address)[1], index=start + 700 + 50 * offset)
                case.traffic("write", slope_address(0, 15), 1000, index=start + 1000)
                case.traffic("write", intercept_address(1, 15), (-5) & 0xFFFF, index=start + 1100)
                case.traffic("read", slope_address(0, 15), index=start + 1200)
            if frame == 1 and stripe == 0:
                case.traffic("read", STATUS, index=start + 100)
                case.traffic("write", STATUS, 0x0002, index=start + 200)
                case.traffic("read", STATUS, index=start + 300)
                case.traffic("write", HEIGHT, 20, index=start + 600)
                case.traffic("read", HEIGHT, index=start + 700)
            if frame == 1 and stripe == 1:
                case.traffic("write", HEIGHT, 16, index=start + 300)
                case.traffic("write", CONTROL, 1, index=start + 400)
                case.traffic("read", HEIGHT, index=start + 500)
        if frame == 0:
            case.loose_words(3)
    case.finish([(STATUS, 0x1), (noise_address(2, 5), 33)])
    case.readback = all_registers() + [noise_address(2, 5), slope_address(0, 15), intercept_address(1, 15),
                                       0x0004]
    return case


def case_stripe_errors():
    """Before frame 0: a partial stripe whose start lacks the frame start (dropped). Frame 0: a misplaced stripe
    start in stripe 1 (line 6, column 37) and three pixels outside any stripe after the frame. Frame 1: a pixel with
    bit 14 alone inside a stripe, a whole stripe without its stripe flag (dropped), HEIGHT written mid-stripe (32)
    and mid-frame (20), and its last stripe cut by a misplaced frame start. HEIGHT is written 24 once that pixel
    has been taken, so frame 2 keeps H = 20 and frame 3 gets 24. Frame 2 has CONTROL cleared 20 pixels before its
    end, so frame 3 runs with the filter off. STATUS is read before frame 2 and cleared after the run."""
    case = Case("stripe_errors", 909)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 9, 0), 200))
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + realistic_tables())
    case.stripe(workload_image(case.rng, 16, 0, 0), frame_first=True)
    image = [int(p) for p in workload_image(case.rng, 16, 0, 1).ravel()]
    image[0] |= model.STRIPE_FLAG
    case.words.extend(image[:6 * 128 + 37])
    case.stripe(workload_image(case.rng, 16, 0, 2))
    case.loose_words(3)
    start = case.stripe(workload_image(case.rng, 16, 1, 0), frame_first=True)
    case.words[start + 300] |= model.FRAME_FLAG
    case.traffic("write", HEIGHT, 32, index=start + 700)
    case.traffic("read", HEIGHT, index=start + 900)
    case.stripe(workload_image(case.rng, 16, 1, 1), flags=False)
    start = case.stripe(workload_image(case.rng, 16, 1, 2))
    case.traffic("write", HEIGHT, 20, index=start + 300)
    image = [int(p) for p in workload_image(case.rng, 16, 1, 3).ravel()]
    image[0] |= model.STRIPE_FLAG
    case.words.extend(image[:10 * 128 + 100])
    case.traffic("read", STATUS, index=len(case.words) - 1)
    start = case.stripe(workload_image(case.rng, 20, 2, 0), frame_first=True)
    case.traffic("write", HEIGHT, 24, index=start + 1)
    case.traffic("read", HEIGHT, index=start + 1)
    start = case.stripe(workload_image(case.rng, 20, 2, 1))
    case.traffic("write", CONTROL, 0, index=start + 20 * 128 - 20)
    case.stripe(workload_image(case.rng, 24, 3, 0), frame_first=True)
    case.finish([(STATUS, 0xF)])
    case.readback = [STATUS, CONTROL, HEIGHT]
    return case


def case_prior_cases():
    """The prior cases of the interface on a misbehaving frame store (prior.hex):
    frame 0 stored with stripe 0 short by 64 words; frame 1 stored behind a stale copy of stored frame 0 (tag 0, as
    a slow store would still hold it), which frame 2 discards by its tag; frame 1 stored with stripe 1 (its last)
    short by 40 words; frame 2 has three stripes against the two stored; frame 2 stored without prior_first on
    stripe 1, so frame 3 runs that stripe without priors and its stripe 2 on stored stripe 2; frame 4 has two
    stripes against the three stored, so frame 5 discards the rest of frame 3; frame 5 has one stripe against two
    stored; frame 6 changes H to 20 and runs without priors, discarding the rest of frame 4 and the whole of frame 5
    with its frame mark; frame 7 continues frame 6."""
    case = Case("prior_cases", 1010)
    case.registers([(CONTROL, 1), (HEIGHT, 16)] + realistic_tables())
    layout = [(16, 2), (16, 2), (16, 3), (16, 3), (16, 2), (16, 1), (20, 2), (20, 1)]
    for frame, (height, stripes) in enumerate(layout):
        if frame == 6:
            case.registers([(HEIGHT, 20)])
        for stripe in range(stripes):
            case.stripe(workload_image(case.rng, height, frame, stripe), frame_first=stripe == 0)

    stored = {}

    def misbehave(frame_number, words, first_source):
        stream = model.identity_transform(frame_number, words, first_source)
        per_stripe = 42 * 16
        if frame_number == 0:
            del stream[per_stripe - 64:per_stripe]
        elif frame_number == 1:
            del stream[2 * per_stripe - 40:2 * per_stripe]
        elif frame_number == 2:
            stream[per_stripe].first_mark = False
        stored[frame_number] = stream
        if frame_number == 1:
            stale = []
            for word in stored[0]:
                copy = model.StreamWord(word.tag, word.frame_mark, word.first_mark, word.data, first_source)
                stale.append(copy)
            stream = stale + stream
        return stream

    case.prior_transform = misbehave
    case.meta[8] = 1
    case.readback = [STATUS]
    return case


CASES = [case_identity, case_workload, case_stalls, case_gains, case_latency, case_core_reset, case_ring_reset,
         case_registers, case_stripe_errors, case_prior_cases]


def main(selected):
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if selected and name not in selected:
            continue
        case = builder()
        result = model.run_stream(case.words, case.accesses, case.resets, case.prior_transform)
        check_case(case, result)
        if os.environ.get("CASE_DETAIL"):
            for frame in result["frames"]:
                print("  frame %d H %d filter %d continuing %d stripes %s" % (
                    frame.number, frame.height, frame.filter_on, frame.continuing,
                    " ".join("%d/%d%s" % (s.prior_count, 168 * frame.height, " cut" if s.cut else "")
                             for s in frame.stripes)))
            print("  status events", [(i, b) for i, b in result["status_events"]])
            print("  responses", result["responses"])
        meta = write_case(case, result)
        summary(case, result, meta)


def check_case(case, result):
    """Properties that each case is built to show, checked on the model's result."""
    frames = result["frames"]
    if case.name == "identity":
        expected = [w for w in case.words]
        assert result["output"] == expected, "identity does not hold"
    if case.name == "gains":
        for band in range(model.BANDS):
            used = {i for kind, i in frames[0].used[band] if kind == "gain"}
            assert used == set(range(16)), "band %d misses gain segments %s" % (band, set(range(16)) - used)
            assert not frames[0].continuing
            assert ("difference_saturated", None) in frames[1].used[band], band
            assert ("amplitude_above_14_bits", None) in frames[1].used[band], band
        assert ("r1_saturated", None) in frames[2].used[1]
    if case.name == "core_reset":
        assert [(f.tag, f.continuing, f.stripes[-1].cut) for f in frames] == [
            (0, False, True), (0, False, False), (1, True, False), (2, True, True), (0, False, False),
            (1, True, False)]
        for (kind, index), parity in zip(case.reset_kinds, (1, 0)):
            before = [a for a in case.accesses if a[0] < index]
            assert len(before) % 2 == parity, (index, len(before))
            assert case.words[index] & model.STRIPE_FLAG and not case.words[index] & model.FRAME_FLAG
        assert result["registers"].status == model.STATUS_OUTSIDE_STRIPE
    if case.name == "stripe_errors":
        assert [(f.height, f.filter_on, len(f.stripes)) for f in frames] == [(16, True, 3), (16, True, 3),
                                                                            (20, True, 2), (24, False, 1)]
    if case.name == "prior_cases":
        status = result["registers"].status
        assert status & model.STATUS_PRIOR_DISCARDED and status & model.STATUS_PRIOR_SHORT
        assert [f.continuing for f in frames] == [False, True, True, True, True, True, False, True]
        assert [[s.prior_count for s in f.stripes] for f in frames] == [
            [0, 0], [2432, 2688], [2688, 2528, 0], [2688, 0, 2688], [2688, 2688], [2688], [0, 0], [3360]]
        assert frames[6].discards == [(672 + 42 * 16, 2 * 34 * 128)]


if __name__ == "__main__":
    main(sys.argv[1:])
