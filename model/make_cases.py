#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/<case>/ from the reference model.

Every file holds $readmemh words, one a line, without header:

  meta.hex          32 bit: 0 input words, 1 output words, 2 write-back words, 3 register writes, 4 frames,
                    5 stripe height of the first frame, 6 stripes per frame (0 if frames differ), 7 input words
                    per frame (0 if frames differ), 8 prior source (0 loopback, 1 prior.hex, 2 loopback that
                    stops offering once the block has taken nothing for 8 cycles, and offers its next word the
                    read latency after prior_ready is high again, then one word every two cycles, 3 loopback that
                    offers a word every two cycles as soon as the word before has been taken, but for the waits of
                    prior_waits.hex), 9 and 10 prior
                    read latency before and from frame meta[11], 11 that frame, 12 1 in a case built for the latency
                    check (0 in the others), 13 number of reset events, then six words per event: kind (1 core,
                    2 ring), input index, output index and count of the words that the core reset may lose,
                    write-back index and count of the same, then the number of lines in pauses.hex
  registers.hex     {frame[7:0], address[15:0], data[15:0]}, frame 0xFF after the last frame
  input.hex         pix_in_data
  output.hex        expected pix_out_data
  writeback.hex     {wb_tag[3:0], wb_frame, wb_first, wb_data[63:0]}
  readback.hex      {status[7:0], address[15:0], data[15:0]} read after the run
  ring_traffic.hex  {index[23:0], kind[7:0], status[7:0], address[15:0], data[15:0]}, kind 0 write, 1 read,
                    2 write cut by a ring reset, 3 write cut by a core reset
  prior.hex         {source[25:0], prior_tag[3:0], prior_frame, prior_first, prior_data[63:0]}
  prior_waits.hex   {frame[7:0], index[31:0], cycles[23:0]}, one line per wait of prior source 3: the store offers the
                    index-th word that it has stored, which frame reads, no earlier than cycles cycles after the
                    first cycle in which prior_ready is high once the word before it has been taken
  stripes.hex       {first input index[31:0], input words taken into the stripe[31:0]}, one line per stripe
  pauses.hex        {index[31:0], cycles[23:0]}, one line per pause: before input word index the source leaves
                    pix_in_valid low for exactly that many cycles, whether pix_in_ready is high or not, then offers
                    the word. Every other word follows the previous one at once when pix_in_ready allows. No file:
                    every word follows at once.
  periods.hex       32 bit, one line per frame of a case built for the latency check: the line period, in cycles
                    in which no pixel waits at the port, that the pauses give every line of the frame
  spacing.hex       {index[31:0], stride[15:0], count[15:0], cycles[31:0]}: output words index, index + stride, ...,
                    count words in all, each leave exactly cycles cycles after the one before
  sink_holds.hex    {cycles[15:0], kind[7:0], index[31:0]}, one line per frame in which the bench holds the
                    write-back sink: kind 1 from the cycle after input word index is taken until pix_in_ready is
                    low with a pixel offered, kind 2 from the cycle after output word index is taken until an
                    output word is more than cycles late (a flush step other than the first of its line-time),
                    kind 3 the same for the first step of a flush line-time, kind 4 from the cycle after input
                    word index is taken until an output word is late (a step in the pause before a line), kind 5
                    for exactly one cycle after input word index is taken, in which a write-back word is offered
                    (no step held), kind 6 for exactly cycles cycles from the cycle after input word index is
                    taken, while the source sends, kind 7 the same where the first held step comes in the pause
                    before the next line, kind 8 the same for the pixel sink (pix_out_ready) where the first held
                    step is due in the cycle that takes the line's last pixel, and kind 9 as kind 6 while a source
                    with gaps inside its lines sends

A ring access of ring_traffic.hex starts once input word index - 1 has been taken and the access before it has
been answered, while the source runs on. It is performed before 64 more input words are taken and answered before
128, and one at the index of a pause of 2000 cycles or more falls inside that pause. The source waits before the
first word of a frame until the accesses before it and that frame's register writes are done, and at a reset event.
The model refuses a case whose STATUS reads depend on how long those waits last or on when within these bounds an
access is performed. A core reset may lose the output and write-back words from the first that a step 96 positions
before the reset makes to the end of the cut frame, since the earlier words have left by then.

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
STRIPES = 0x0004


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
        self.pauses = {}
        self.holds = []
        self.meta = {8: 0, 9: 0, 10: 0, 11: 0, 12: 0}
        self.periods = []
        self.sink_holds = []
        self.readback = []
        self.prior_transform = model.identity_transform
        self.frame_starts = []
        self.spacing = []
        self.prior_waits = []
        self.known = model.Registers()

    def registers(self, writes):
        """Writes before the next frame's first pixel (registers.hex), leaving out those that change nothing."""
        for address, data in writes:
            if self.known.read(address) == (model.OK, data & 0xFFFF) and address not in (CONTROL, HEIGHT, STRIPES):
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

    def pause(self, index, cycles=1):
        """The source leaves pix_in_valid low for cycles cycles before input word index."""
        self.pauses[index] = self.pauses.get(index, 0) + cycles

    def line_pauses(self, start, lines, before_line=0, gaps=(), first_line=True):
        """The same pauses in every line of a stripe: before_line cycles before each line, and (column, cycles)
        pairs inside it. The stripe's first line gets its pause before it only if first_line."""
        for line in range(lines):
            if before_line and (line or first_line):
                self.pause(start + line * model.COLUMNS, before_line)
            for column, cycles in gaps:
                self.pause(start + line * model.COLUMNS + column, cycles)

    def loose_words(self, count):
        self.words.extend(int(v) for v in self.rng.integers(0, model.PIXEL_MAX + 1, size=count))

    def core_reset(self):
        self.known = model.Registers()
        self.resets.append(len(self.words))
        self.reset_kinds.append((1, len(self.words)))

    def ring_reset(self, index):
        self.reset_kinds.append((2, index))
        self.holds.append(index)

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

    # The bench writes a frame's registers once the frames before it have left, which a frame whose start ends the
    # previous frame, or its last stripe, never lets happen.
    ending = {following.start_index for frame, following in zip(frames, frames[1:])
              if frame.ended_early or (frame.stripes[-1].early and frame.end_index == following.start_index)}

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
                assert index not in ending, "%s: register writes at word %d, a frame start that ends the frame " \
                                            "before it" % (case.name, index)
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
    meta.append(len(case.pauses))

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
    put("stripes.hex", 16, [(s.start_index << 32) | len(s.pixels) for f in frames for s in f.stripes])
    if case.pauses:
        assert all(0 < cycles < 1 << 24 for cycles in case.pauses.values())
        put("pauses.hex", 14, [(index << 24) | cycles for index, cycles in sorted(case.pauses.items())])
    if case.meta.get(12):
        assert len(case.periods) == len(frames), "%s: one line period for each frame" % case.name
        put("periods.hex", 8, case.periods)
    if case.meta.get(8) == 3:
        assert case.prior_waits and all(0 < cycles < 1 << 24 for _, _, cycles in case.prior_waits)
        put("prior_waits.hex", 16, [(frame << 56) | (index << 24) | cycles for frame, index, cycles in case.prior_waits])
    if case.spacing:
        put("spacing.hex", 24, [(index << 64) | (stride << 48) | (count << 32) | cycles
                                for index, stride, count, cycles in case.spacing])
    if case.sink_holds:
        assert all(0 < kind <= 9 and 0 <= cycles < 1 << 16 for kind, _, cycles in case.sink_holds)
        put("sink_holds.hex", 14, [(cycles << 40) | (kind << 32) | index for kind, index, cycles in case.sink_holds])
    if case.meta.get(8) == 1:
        assert all(w.source < 1 << 26 for w in result["prior_stream"])
        put("prior.hex", 24, [(w.source << 70) | (w.tag << 66) | (int(w.frame_mark) << 65) | (int(w.first_mark) << 64)
                              | w.data for w in result["prior_stream"]])
    return meta


def summary(case, result, meta):
    frames = result["frames"]
    steps = sum((len(f.stripes) * f.height + model.LINE_DELAY) * model.COLUMNS for f in frames)
    usage = [sorted(i for kind, i in set().union(*[f.used[b] for f in frames]) if kind == "gain")
             for b in range(model.BANDS)]
    segments = " ".join("L0 L1 G2".split()[b] + ":" + ("all" if usage[b] == list(range(16)) else
                                                        ",".join(map(str, usage[b]))) for b in range(model.BANDS))
    print("%-14s frames %d stripes %d H %s input %d output %d write-back %d registers %d pauses %d steps %d "
          "gain segments %s" % (case.name, len(frames), sum(len(f.stripes) for f in frames),
                                "/".join(sorted({str(f.height) for f in frames}, key=int)), meta[0], meta[1], meta[2],
                                meta[3], len(case.pauses), steps, segments))


def all_registers():
    addresses = [0x0000, CONTROL, HEIGHT, STATUS, STRIPES]
    for band in range(model.BANDS):
        addresses += [noise_address(band, 0), noise_address(band, 15), slope_address(band, 0),
                      slope_address(band, 15), intercept_address(band, 0), intercept_address(band, 15),
                      threshold_low_address(band), threshold_high_address(band), shifts_address(band)]
    return addresses


# CASES

def case_identity():
    """Filter off and unity gain (reset values), frames of two stripes at H = 16 then 32: the output equals the
    input."""
    case = Case("identity", 101)
    case.registers([(HEIGHT, 16), (STRIPES, 2)])
    case.stripe(random_image(case.rng, 16), frame_first=True)
    case.stripe(extremes_image(case.rng, 16))
    case.registers([(HEIGHT, 32)])
    case.stripe(np.where(edges_image(32) > 0, edges_image(32), random_image(case.rng, 32)), frame_first=True)
    image = ramp_image(32)
    image[16:] = bottom_edge_image(case.rng, 16)
    case.stripe(image)
    case.readback = [CONTROL, HEIGHT, STATUS, STRIPES]
    return case


def case_workload():
    """Filter on with plausible tables, three frames of three stripes at H = 32 sent back to back, every stream
    ready. The bench takes the throughput figures from it, over each stripe and over each frame. Each line follows
    the line before at once, so the line period is 128 cycles, and the bench also holds pix_in_ready high inside
    every frame and every pixel to 14 P + 5, the next stripe's first pixel coming right after the last pixel of the
    stripe before."""
    case = Case("workload", 202)
    case.registers([(CONTROL, 1), (HEIGHT, 32), (STRIPES, 3)] + realistic_tables())
    for frame in range(3):
        for stripe in range(3):
            case.stripe(workload_image(case.rng, 32, frame, stripe), frame_first=stripe == 0)
    case.meta[12] = 1
    case.periods = [model.COLUMNS] * 3
    case.readback = [STATUS, CONTROL, HEIGHT, STRIPES]
    return case


def case_stalls():
    """Four frames of two stripes at H = 16, filter on; the bench stalls all four streams at random, and the prior
    stream has 200 cycles of read latency in frames 0 and 1 and 600 cycles from frame 2 on. The stripes of a frame
    run back to back, so the stalls also fall in every overlap of a stripe's last lines with the next stripe's
    first ones."""
    case = Case("stalls", 303)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables(1))
    for frame in range(4):
        for stripe in range(2):
            case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
    case.meta.update({9: 200, 10: 600, 11: 2})
    case.readback = [STATUS]
    return case


def case_gains():
    """Every band through all 16 gain segments at large gains, frames of two stripes. Frame 0 reaches them with
    legal pixels and no priors. Frame 1 takes priors of extreme value from prior.hex, which only a faulty frame store
    could give, so that the difference saturates and filtered magnitudes exceed 14 bits. Frame 2 is a bright edge at
    L1 gain 2 and G2 gain 1.5, so that the rebuilt level 1 saturates."""
    case = Case("gains", 404)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + maximum_gain_tables())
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
    """Five frames of two stripes at H = 16 sent back to back, filter on, bottom-edge pattern, each frame continuing
    the one before, so that the bench can hold every pixel to 14 P + 5 while the source changes its kind from frame
    to frame: burst lines (P = 128), a pause of 22 cycles before each line (P = 150), a gap of one cycle before every
    8th pixel (P = 143), burst lines again, and a pause of 17 cycles with the same gaps (P = 160). The first line of a
    frame follows the flush of the frame before as soon as pix_in_ready allows. STATUS is read in frame 1 (clear)
    and after the run (LINE_GAP only). The L0 weight of motion segment 3 lies just above THRESHOLD_HIGH, so that the
    small motion of the quiet field picks its decay shift by that comparison."""
    case = Case("latency", 505)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables(2) + [(noise_address(0, 3), 184)])
    gaps = [(column, 1) for column in range(8, 128, 8)]
    kinds = [(0, []), (22, []), (0, gaps), (0, []), (17, gaps)]
    for frame, (before_line, line_gaps) in enumerate(kinds):
        for stripe in range(2):
            start = case.stripe(bottom_edge_image(case.rng, 16), frame_first=stripe == 0)
            case.line_pauses(start, 16, before_line=before_line, gaps=line_gaps, first_line=stripe > 0)
            if frame == 1 and stripe == 1:
                case.traffic("read", STATUS, index=start + 1500)
        case.periods.append(model.COLUMNS + before_line + sum(cycles for _, cycles in line_gaps))
    case.meta[12] = 1
    case.readback = [STATUS]
    return case


def replay_gaps(rng):
    """A gap of 1 to 15 cycles, drawn once, before every odd column and none before the even ones."""
    gaps = [0] * model.COLUMNS
    for column in range(1, model.COLUMNS, 2):
        gaps[column] = int(rng.integers(1, model.GAP_ENTRY_MAX + 1))
    return gaps


def case_replay():
    """Gaps that differ from column to column and are the same in every line, so that a replay store entry written
    at its neighbour's pixel sets LINE_PATTERN in the next line, and a wrong entry moves the flush steps of its
    column. Filter on, two frames of two stripes at H = 16 sent back to back, five cycles before each line but the
    frame's first, so that one line period runs through the case and the bench holds every pixel to 14 P + 5, the
    flushed lines included. STATUS is read in frame 0 and after the run (LINE_GAP set, LINE_PATTERN clear)."""
    case = Case("replay", 1414)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
    gaps = replay_gaps(case.rng)
    for frame in range(2):
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            case.line_pauses(start, 16, before_line=5, gaps=[(c, g) for c, g in enumerate(gaps) if g],
                             first_line=stripe > 0)
            if frame == 0 and stripe == 1:
                case.traffic("read", STATUS, index=start + 1000)
    case.meta[12] = 1
    case.periods = [model.COLUMNS + 5 + sum(gaps)] * 2
    case.readback = [STATUS]
    return case


def case_held_steps():
    """Steps held back by the write-back sink, for the stall outcomes of the interface. Sixteen frames of two stripes
    at H = 16, filter on, each continuing the one before, with burst lines (P = 128) or a pause of 22 cycles before
    each line (P = 150). The bench holds the sink from a word of sink_holds.hex until the first held step shows at
    the port, and then releases it: frame 0 (burst) in line 2 of its second stripe, frame 2 (paused) in line 10,
    frame 4 (burst) in its last line, frames 5 (burst) and 6 (paused) in the second line-time of their flush, frame 8
    (paused) at the end of line 14, so that the step is held in the pause before line 15, frame 10 (paused) on the
    first step of the third flush line-time, and frame 12 (paused) in the second flush line-time for more than the
    pause. Frame 14 (burst) holds the sink for one cycle only, at the peak write-back demand of its second stripe,
    which holds no step. Frames 1, 3, 7, 9, 11, 13 and 15 follow a frame with a stall and have none. STATUS is read
    after the run, clear, since a stall sets neither LINE_GAP nor LINE_PATTERN."""
    case = Case("held_steps", 1515)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
    line = model.COLUMNS
    holds = {0: (1, 18 * line + 40, 0), 2: (1, 10 * line + 40, 0), 4: (1, 31 * line + 20, 0),
             5: (2, 19 * line + 20, 0), 6: (2, 19 * line + 20, 0), 8: (4, 14 * line + 110, 0),
             10: (3, 19 * line + 113, 0), 12: (2, 19 * line + 20, 30), 14: (5, 23 * line + 63, 0)}
    pauses = [0, 0, 22, 22, 0, 0, 22, 0, 22, 22, 22, 0, 22, 22, 0, 22]
    for frame, before_line in enumerate(pauses):
        first = len(case.words)
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            case.line_pauses(start, 16, before_line=before_line, first_line=stripe > 0)
        case.periods.append(line + before_line)
        if frame in holds:
            kind, offset, cycles = holds[frame]
            case.sink_holds.append((kind, first + offset, cycles))
    case.meta[12] = 1
    case.readback = [STATUS]
    return case


def case_held_last_line():
    """A step held back by the write-back sink in the last input line of a frame with a pause of 22 cycles before
    each line (P = 150), as frame 4 of held_steps holds one with burst lines. Two frames of two stripes at H = 16,
    filter on, the second continuing the first without a stall. STATUS is read after the run, clear."""
    case = Case("held_last_line", 1616)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
    line = model.COLUMNS
    for frame in range(2):
        first = len(case.words)
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            case.line_pauses(start, 16, before_line=22, first_line=stripe > 0)
        case.periods.append(line + 22)
        if frame == 0:
            case.sink_holds.append((1, first + 31 * line + 20, 0))
    case.meta[12] = 1
    case.readback = [STATUS]
    return case



def held_mid_frame(name, seed, before_line, cycles):
    """Three frames of one stripe at H = 16, filter on, each continuing the one before. In frame 1 the write-back
    sink is not ready for a fixed number of cycles from the cycle that takes column 8 of line 14, the frame's
    second-to-last line, while the source sends. The source waits while pix_in_ready is low, so its last line and
    the flush that replays it move by the k held steps, and only the outputs that later steps make from pixels taken
    before the stall leave k cycles late. Frame 2 has no stall."""
    case = Case(name, seed)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 1)] + realistic_tables())
    line = model.COLUMNS
    for frame in range(3):
        start = case.stripe(workload_image(case.rng, 16, frame, 0), frame_first=True)
        case.line_pauses(start, 16, before_line=before_line, first_line=False)
        case.periods.append(line + before_line)
        if frame == 1:
            # wb_ready is sampled low from the second cycle after the hold's word is taken
            case.sink_holds.append((6, start + 14 * line + 8 - 2, cycles))
    case.meta[12] = 1
    case.readback = [STATUS]
    return case


def case_held_mid_frame():
    """A pause of 20 cycles before each line (P = 148), the sink not ready for 150 cycles."""
    return held_mid_frame("held_mid_frame", 1717, 20, 150)


def case_held_mid_frame_burst():
    """Burst lines (P = 128), the sink not ready for 400 cycles."""
    return held_mid_frame("held_mid_frame_burst", 1818, 0, 400)


def case_held_pause_ready():
    """A step held back in the pause before a line. Three frames of two stripes at H = 16, filter on, burst lines
    each after a pause of 60 cycles (P = 188). In frame 1 the write-back sink is not ready for 150 cycles from the
    cycle that takes column 119 of frame line 23, so that the first held step is that of column 125, with columns
    125 to 127 waiting in the input buffer while the source pauses. pix_in_ready stays high through the pause, and
    only when the next line's first pixel has filled the buffer may it fall until the steps go on. STATUS is read
    in frame 2 and after the run, clear."""
    case = Case("held_pause_ready", 1919)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
    line = model.COLUMNS
    for frame in range(3):
        first = len(case.words)
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            case.line_pauses(start, 16, before_line=60, first_line=stripe > 0)
        case.periods.append(line + 60)
        if frame == 1:
            case.sink_holds.append((7, first + 23 * line + 119 - 2, 150))
        if frame == 2:
            case.traffic("read", STATUS, index=first + 300)
    case.meta[12] = 1
    case.readback = [STATUS]
    return case


def case_held_line_end():
    """Steps held back in the pause before a line, from the cycle in which the port takes the line's last pixel.
    Two frames of one stripe at H = 64, filter on, a pause of 22 cycles before each line (P = 150), the second
    continuing the first. The pixel sink is not ready for a set number of cycles from a word near the end of frame
    line 62, so that the first held step is that of column 124, due in the cycle that takes column 127, and k = 1
    in frame 0 and k = 3 in frame 1. (The write-back sink cannot hold that step: in this line-time only every
    fourth step completes a write-back word, and the steps that it holds first are those of columns 122 and 126.) Four pixels then wait and pix_in_ready is low in the pause for about k
    cycles, which the pausing source does not see, so neither the line period nor LINE_PATTERN changes and the
    flush line-times stay one period apart. STATUS is read after the run, clear."""
    case = Case("held_line_end", 2323)
    case.registers([(CONTROL, 1), (HEIGHT, 64), (STRIPES, 1)] + realistic_tables())
    line = model.COLUMNS
    for frame, cycles in enumerate((3, 5)):
        start = case.stripe(workload_image(case.rng, 64, frame, 0), frame_first=True)
        case.line_pauses(start, 64, before_line=22, first_line=False)
        case.periods.append(line + 22)
        # pix_out_ready is low from the cycle after the one that takes column 123, and the output buffer is full
        # by the cycle that takes column 127
        case.sink_holds.append((8, start + 62 * line + 123 - 2, cycles))
    case.meta[12] = 1
    case.readback = [STATUS]
    return case


def case_held_gaps():
    """A step held back while a source with gaps sends. One frame of one stripe at H = 32, filter on, a gap of two
    cycles before every pixel of every line (P = 384). The write-back sink is not ready for a set number of cycles
    from column 60 of line 20, which holds about ten steps. Steps come in order, at most one a cycle and never
    before their pixel's rule, so the pixels behind the held steps catch up within the line, and the gaps and the
    period stay those of the source: LINE_GAP set, LINE_PATTERN clear (read after the run)."""
    case = Case("held_gaps", 2424)
    case.registers([(CONTROL, 1), (HEIGHT, 32), (STRIPES, 1)] + realistic_tables())
    line = model.COLUMNS
    start = case.stripe(workload_image(case.rng, 32, 0, 0), frame_first=True)
    case.line_pauses(start, 32, before_line=2, gaps=[(column, 2) for column in range(1, line)], first_line=False)
    case.periods.append(3 * line)
    case.sink_holds.append((9, start + 20 * line + 60 - 2, 58))
    case.meta[12] = 1
    case.readback = [STATUS]
    return case


def unmeasured_frame(case, frame):
    """A frame of three stripes at H = 16 whose stripes 0 and 1 are cut in line 0 by misplaced stripe starts, at
    columns 40 and 90, so that the port has measured no line period of the frame when the filler steps run. Returns
    the spacing of the output words that whole filler line-times make, with the output ready: 128 cycles from one
    line-time's first step to the next, and the steps of a line-time back to back. Output line n of stripe s is
    made in frame line-time 16 s + n + 14; line-times 1 to 15 complete stripe 0 and 17 to 31 stripe 1, and line-time
    16 mixes stripe 1's first pixels with filler."""
    first = len(case.words)
    case.frame_starts.append(first)
    case.words.extend(partial_frame(workload_image(case.rng, 16, frame, 0), 40))
    case.words.extend(partial_stripe(workload_image(case.rng, 16, frame, 1), 90))
    case.stripe(workload_image(case.rng, 16, frame, 2))
    return [(line * model.COLUMNS, 1, model.COLUMNS, 1) for line in (0, 1) + tuple(range(3, 18))] + [
        (0, model.COLUMNS, 2, model.COLUMNS), (3 * model.COLUMNS, model.COLUMNS, 15, model.COLUMNS)]


def case_filler_unmeasured():
    """Filler steps before any line period of the frame has been measured, which run at 128 cycles a line-time.
    Filter off. Frame 0, the first after the core reset, and frame 2 are unmeasured frames of three stripes (above).
    Frame 1, a frame of one stripe, pauses 72 cycles before each line (P = 200), so that a period from an earlier
    frame would show in frame 2's filler. STATUS is read after the run (EARLY_STRIPE and LINE_PATTERN)."""
    case = Case("filler_unmeasured", 2525)
    case.registers([(HEIGHT, 16), (STRIPES, 3)])
    output_start = 0
    for frame in range(3):
        if frame == 1:
            case.registers([(STRIPES, 1)])
            start = case.stripe(workload_image(case.rng, 16, frame, 0), frame_first=True)
            case.line_pauses(start, 16, before_line=72, first_line=False)
            output_start += 16 * model.COLUMNS
            continue
        if frame == 2:
            case.registers([(STRIPES, 3)])
        case.spacing += [(output_start + index, stride, count, cycles)
                         for index, stride, count, cycles in unmeasured_frame(case, frame)]
        output_start += 3 * 16 * model.COLUMNS
    case.readback = [STATUS]
    return case


def partial_frame(image, count):
    """The first count pixels of a frame's first stripe."""
    words = [int(p) for p in np.asarray(image).ravel()[:count]]
    words[0] |= model.STRIPE_FLAG | model.FRAME_FLAG
    return words


def case_long_period():
    """Line periods above 65,535 cycles, which set LINE_PATTERN from the pixel that ends one. H = 16, one stripe,
    filter off, burst lines. The first frame pauses 65,572 cycles before line 1 (P = 65,700), and the second frame
    65,600 cycles. STATUS is read in line 1 of each, and a core reset then ends the frame, since its latency is not
    stated and a whole frame would take two million cycles. A last frame of burst lines follows."""
    case = Case("long_period", 2020)
    line = model.COLUMNS
    for frame, pause in enumerate((65572, 65600)):
        case.registers([(HEIGHT, 16)])
        first = len(case.words)
        case.frame_starts.append(first)
        case.words.extend(partial_frame(workload_image(case.rng, 16, frame, 0), 2 * line))
        case.pause(first + line, pause)
        case.traffic("read", STATUS, index=first + line + 40)
        case.core_reset()
    case.registers([(HEIGHT, 16)])
    case.stripe(workload_image(case.rng, 16, 2, 0), frame_first=True)
    case.readback = [STATUS]
    return case


def prior_restart(name, seed, latency):
    """Three frames of two stripes at H = 32 sent back to back, filter on, burst lines, every stream ready, so that
    the bench holds every pixel to 14 P + 5. The frame store stops offering once the block has taken nothing for 8
    cycles and offers its next word the given latency after prior_ready is high again, then one word every two
    cycles. The block holds each frame's first prior word from the frame before, so each reading frame's second
    prior word comes that latency after the frame's first pixel."""
    case = Case(name, seed)
    case.registers([(CONTROL, 1), (HEIGHT, 32), (STRIPES, 2)] + realistic_tables())
    for frame in range(3):
        for stripe in range(2):
            case.stripe(workload_image(case.rng, 32, frame, stripe), frame_first=stripe == 0)
    case.meta.update({8: 2, 9: latency, 12: 1})
    case.periods = [model.COLUMNS] * 3
    case.readback = [STATUS]
    return case


def prior_late(name, seed, word, cycles):
    """Two frames of one stripe at H = 64 (ten and a half ping-pong halves), filter on, burst lines, the second
    reading the first's priors from a frame store that offers a word every two cycles as soon as the block takes
    the one before, but waits once, before the given word of the stored frame. The drain that has caught up with
    the fill waits for the rest of that half and then runs a half behind again, so the bench allows one stretch of
    low pix_in_ready in frame 1, no longer than the wait and 512 cycles, and none in frame 0."""
    case = Case(name, seed)
    case.registers([(CONTROL, 1), (HEIGHT, 64), (STRIPES, 1)] + realistic_tables())
    for frame in range(2):
        case.stripe(workload_image(case.rng, 64, frame, 0), frame_first=True)
    case.meta[8] = 3
    case.prior_waits = [(1, word, cycles)]
    case.readback = [STATUS]
    return case


def case_prior_late_start():
    """The store holds the frame's first word from the frame before, so the word after it is the first that the
    frame start waits for: it comes 300 cycles after prior_ready is high again."""
    return prior_late("prior_late_start", 2626, 1, 300)


def case_prior_late_pause():
    """The store stops offering for 600 cycles once, after 2,000 of the frame's 2,688 words."""
    return prior_late("prior_late_pause", 2727, 2001, 600)


def case_prior_late_half_end():
    """The store stops offering for 600 cycles once, after 1,000 of the frame's 2,688 words."""
    return prior_late("prior_late_half_end", 2828, 1001, 600)


def case_prior_late_early():
    """The store stops offering for 600 cycles once, after 200 of the frame's 2,688 words, while the fill writes the
    frame's first half. The drain reaches PP1 with more than 128 of PP1's words still to write, so a write goes
    first there, and the drain waits once for PP1 to fill and then runs a half behind."""
    return prior_late("prior_late_early", 2929, 201, 600)


def case_prior_late_mid():
    """The store stops offering for 600 cycles once, after 1,400 of the frame's 2,688 words. The drain catches up,
    waits for the rest of the half, and finds the next half barely begun."""
    return prior_late("prior_late_mid", 3131, 1401, 600)


def case_prior_restart():
    """A read latency of 100 cycles."""
    return prior_restart("prior_restart", 2121, 100)


def case_prior_restart_256():
    """A read latency of 256 cycles, the figure of the integration notes."""
    return prior_restart("prior_restart_256", 2222, 256)


def case_prior_restart_200():
    """A read latency of 200 cycles."""
    return prior_restart("prior_restart_200", 3030, 200)

def case_core_reset():
    """Three core resets in mid-traffic, in frames of two stripes and one of three. The first cuts frame 0 (tag 0)
    in its second stripe, just after the overlap with the first, after five ring accesses, once the stripe's output
    has started, so that words wait in the output buffer; the second cuts frame 3, which continues frame 2, in line 9
    of its second stripe, while the first stripe's last lines are being made, after an even number of ring accesses
    and with a write cut by it; the third cuts frame 6 in line 2 of its third stripe, while the second stripe's last
    L1 rows are still to be written back. After each reset ID is read first, and the first pixel offered is a
    stripe start without frame start, which is dropped with the rest of its partial stripe. The first frame after
    each of the first two resets runs without priors with tag 0 and the next one continues it. The registers written
    after the second reset are written again after the third, and read back after the run."""
    case = Case("core_reset", 606)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2), (noise_address(0, 4), 100)])
    start = case.stripe(workload_image(case.rng, 16, 0, 0), frame_first=True)
    case.traffic("read", STRIPES, index=start + 100)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 0, 1), 1900))
    case.core_reset()
    case.traffic("read", 0x0000)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 9, 0), 300))
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2), (slope_address(1, 3), 999)] + realistic_tables()[:3])
    for frame in range(1, 4):
        for stripe in range(2):
            image = workload_image(case.rng, 16, frame, stripe)
            if frame == 3 and stripe == 1:
                case.words.extend(partial_stripe(image, 1200))
                break
            start = case.stripe(image, frame_first=stripe == 0)
            if frame == 1 and stripe == 0:
                case.traffic("read", STRIPES, index=start + 300)
            if frame == 2 and stripe == 0:
                case.traffic("read", slope_address(1, 3), index=start + 500)
            if frame == 3 and stripe == 0:
                case.traffic("read", noise_address(0, 1), index=start + 700)
    case.traffic("cut_core", noise_address(1, 1), 77)
    case.core_reset()
    case.traffic("read", 0x0000)
    case.words.extend(partial_stripe(workload_image(case.rng, 20, 9, 1), 300))
    case.registers([(CONTROL, 1), (HEIGHT, 20), (STRIPES, 2)] + realistic_tables()[:2])
    for frame in (4, 5):
        for stripe in range(2):
            case.stripe(workload_image(case.rng, 20, frame, stripe), frame_first=stripe == 0)
    case.registers([(HEIGHT, 16), (STRIPES, 3)])
    for stripe in range(2):
        case.stripe(workload_image(case.rng, 16, 6, stripe), frame_first=stripe == 0)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 6, 2), 300))
    case.core_reset()
    case.traffic("read", 0x0000)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 9, 2), 300))
    case.registers([(CONTROL, 1), (HEIGHT, 20)] + realistic_tables()[:2])
    case.stripe(workload_image(case.rng, 20, 7, 0), frame_first=True)
    case.readback = [STATUS, CONTROL, HEIGHT, STRIPES, slope_address(1, 3), noise_address(0, 4), noise_address(1, 1),
                     noise_address(0, 0), noise_address(0, 1)]
    return case


def partial_stripe(image, count):
    """The first count pixels of a stripe, the first one with the stripe flag only."""
    words = [int(p) for p in np.asarray(image).ravel()[:count]]
    words[0] |= model.STRIPE_FLAG
    return words


def case_ring_reset():
    """Ring resets in mid-traffic, each in the overlap of a frame's second stripe with the first stripe's last
    lines. The first, in frame 0, cuts a register write (of the value already stored); pixels, priors and write-back
    continue unchanged, and HEIGHT is read in the first ring cycle after the reset. The second, in line 2 of frame
    1's second stripe, comes between two reads of STRIPES. The source pauses 2000 cycles at each, so that the wait
    of the source for the reset falls inside a pause of known effect on STATUS."""
    case = Case("ring_reset", 707)
    tables = realistic_tables()
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + tables)
    slope_value = dict(tables)[slope_address(0, 5)]
    for frame in range(2):
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            if frame == 0 and stripe == 1:
                case.traffic("read", threshold_low_address(0), index=start + 200)
                case.traffic("cut_ring", slope_address(0, 5), slope_value, index=start + 700)
                case.ring_reset(start + 700)
                case.pause(start + 700, model.LONG_PAUSE)
                case.traffic("read", HEIGHT, index=start + 700)
                case.traffic("read", slope_address(0, 5), index=start + 900)
                case.traffic("write", noise_address(2, 3), dict(tables).get(noise_address(2, 3), 256),
                             index=start + 1100)
            if frame == 1 and stripe == 1:
                case.traffic("read", STRIPES, index=start + 20)
                case.ring_reset(start + 260)
                case.pause(start + 260, model.LONG_PAUSE)
                case.traffic("read", STRIPES, index=start + 260)
    case.readback = [STATUS, CONTROL, HEIGHT, STRIPES, slope_address(0, 5)]
    return case


def case_registers():
    """Every register class through the ring: reset values, write masks and clamping (STRIPES takes bits 6:0 and
    clamps them to 1 to 64), NO_REGISTER, ID, STATUS set and cleared, reads and same-value table writes during
    traffic, a changed table entry that no coefficient of the running frame reaches, and HEIGHT written twice in a
    frame (the last value stands for the next frame). Frames of two stripes."""
    case = Case("registers", 808)
    for address in all_registers() + [0x0005, 0x00FF, 0x0133, 0x0400, 0xFFFF]:
        case.traffic("read", address, index=0)
    for address, data in [(HEIGHT, 5), (HEIGHT, 1023), (HEIGHT, 2047), (HEIGHT, 18), (HEIGHT, 0x0900),
                          (HEIGHT, 0x8010), (HEIGHT, 0x07FF), (noise_address(1, 7), 300), (noise_address(1, 7), 0x0200),
                          (noise_address(1, 7), 0x8040), (noise_address(2, 0), 0x1FF), (noise_address(0, 15), 255),
                          (slope_address(1, 2), 0xF123), (intercept_address(2, 9), 0x8000),
                          (threshold_low_address(2), 0xFFFF), (threshold_high_address(1), 0x3FF),
                          (shifts_address(0), 0xFFFF), (CONTROL, 0xFFFE), (0x0000, 0x1234), (0x0005, 0xBEEF),
                          (0x0134, 1), (STATUS, 0xF), (STRIPES, 0), (STRIPES, 65), (STRIPES, 0x0080),
                          (STRIPES, 0x00C5), (STRIPES, 0xFFFF), (STRIPES, 0x8003)]:
        case.traffic("write", address, data, index=0)
        case.traffic("read", address, index=0)
    tables = realistic_tables(1)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + tables + [(noise_address(0, 15), 256),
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
    case.readback = all_registers() + [noise_address(2, 5), slope_address(0, 15), intercept_address(1, 15), 0x0005]
    return case


def case_stripe_errors():
    """Before frame 0: a partial stripe whose start lacks the frame start (dropped). Frame 0 (three stripes): a
    misplaced stripe start in stripe 1 (line 6, column 37), which completes that stripe with zeros and starts stripe
    2, and three pixels outside any stripe after the frame. Frame 1 (three stripes): a pixel with bit 14 alone
    inside a stripe, a whole stripe without its stripe flag (dropped while the frame waits for its second stripe),
    HEIGHT written mid-stripe (32) and mid-frame (20), STRIPES written mid-frame (2), and its last stripe cut by a
    misplaced frame start (line 10, column 100, after a pause). HEIGHT is written 24 once that pixel has been taken,
    so frame 2 keeps H = 20 and frame 3 gets 24. Frame 2 has STRIPES written 1 and CONTROL cleared 20 pixels before
    its end, so frame 3 runs one stripe with the filter off; CONTROL, HEIGHT and STRIPES are read in frame 3. STATUS
    is read before frame 2. Frame 4 (three stripes)
    waits for its second stripe over five loose pixels and is ended early by a frame start after it. Frame 5 has the
    same height and stripe count, reads no priors, has STRIPES written 2 and is ended early in its second stripe by
    a misplaced frame start (line 7, column 90, after a pause). Frame 6 is followed by a stripe start without the
    frame start (dropped with its partial stripe) and continued by frame 7. STATUS is read in frame 7 and cleared
    after the run."""
    case = Case("stripe_errors", 909)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 9, 0), 200))
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 3)] + realistic_tables())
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
    case.traffic("write", STRIPES, 2, index=start + 600)
    image = [int(p) for p in workload_image(case.rng, 16, 1, 3).ravel()]
    image[0] |= model.STRIPE_FLAG
    case.words.extend(image[:10 * 128 + 100])
    case.traffic("read", STATUS, index=len(case.words) - 300)
    case.pause(len(case.words))
    start = case.stripe(workload_image(case.rng, 20, 2, 0), frame_first=True)
    case.traffic("write", HEIGHT, 24, index=start + 1)
    case.traffic("read", HEIGHT, index=start + 1)
    case.traffic("write", STRIPES, 1, index=start + 600)
    start = case.stripe(workload_image(case.rng, 20, 2, 1))
    case.traffic("write", CONTROL, 0, index=start + 20 * 128 - 20)
    start = case.stripe(workload_image(case.rng, 24, 3, 0), frame_first=True)
    for offset, address in enumerate((CONTROL, HEIGHT, STRIPES)):
        case.traffic("read", address, index=start + 1000 + 200 * offset)

    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 3)])
    case.stripe(workload_image(case.rng, 16, 4, 0), frame_first=True)
    case.loose_words(5)
    case.stripe(workload_image(case.rng, 16, 4, 1))
    start = case.stripe(workload_image(case.rng, 16, 5, 0), frame_first=True)
    case.traffic("write", STRIPES, 2, index=start + 500)
    case.traffic("read", STRIPES, index=start + 800)
    image = [int(p) for p in workload_image(case.rng, 16, 5, 1).ravel()]
    image[0] |= model.STRIPE_FLAG
    case.words.extend(image[:7 * 128 + 90])
    case.pause(len(case.words))
    case.stripe(workload_image(case.rng, 16, 6, 0), frame_first=True)
    case.stripe(workload_image(case.rng, 16, 6, 1))
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 6, 2), 600))
    case.stripe(workload_image(case.rng, 16, 7, 0), frame_first=True)
    start = case.stripe(workload_image(case.rng, 16, 7, 1))
    case.traffic("read", STATUS, index=start + 1000)
    case.finish([(STATUS, 0x3F)])
    case.readback = [STATUS, CONTROL, HEIGHT, STRIPES]
    return case


def case_prior_cases():
    """The prior cases of the interface on a misbehaving frame store (prior.hex), STRIPES written before each frame
    whose stripe count changes. Frame 0 stored with its first segment short by 64 words; frame 1 stored behind a
    stale copy of stored frame 0 (tag 0, as a slow store would still hold it) and with its last segment short by 40
    words; frame 2 has three stripes against the two stored, so it reads no priors (RB-5) and discards both; frame 2
    stored without prior_first on its second segment, so frame 3 runs that segment without priors and its last on
    the held mark; frames 4 and 5 have two stripes and one against three and two stored, frame 6 changes H to 20 and
    frame 7 has one stripe against two, so none of them reads priors. Then frames of three stripes at H = 16: frame 8
    without priors, stored as written, so frame 9 reads all its priors; frame 9 stored with its middle segment short
    by 40 words; frame 10 stored behind a stale copy of stored frame 3 (tag 3), which frame 11 discards by its tag,
    and with its last segment short by 40 words; frame 11 stored without prior_first on its last segment; frame 12
    stored without its last segment, so frame 13 meets its own frame mark where the last segment's mark is due.
    Frame 14 has two stripes against three stored (RB-5), frame 15 continues it and is ended early after its first
    stripe, so that stripe's last three L1 rows, which the store keeps in the next segment, run without priors, and
    frame 16 reads no priors."""
    case = Case("prior_cases", 1010)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + realistic_tables())
    layout = [(16, 2), (16, 2), (16, 3), (16, 3), (16, 2), (16, 1), (20, 2), (20, 1),
              (16, 3), (16, 3), (16, 3), (16, 3), (16, 3), (16, 3), (16, 2), (16, 2)]
    for frame, (height, stripes) in enumerate(layout):
        if frame and (height, stripes) != layout[frame - 1]:
            case.registers([(HEIGHT, height), (STRIPES, stripes)])
        for stripe in range(stripes):
            start = case.stripe(workload_image(case.rng, height, frame, stripe), frame_first=stripe == 0)
            if frame == 15:
                case.traffic("write", STRIPES, 1, index=start + 1000)
                break
    case.stripe(workload_image(case.rng, 16, 16, 0), frame_first=True)

    stored = {}

    def marks(stream):
        return [number for number, word in enumerate(stream) if word.first_mark]

    def stale_copy(frame_number, first_source):
        return [model.StreamWord(word.tag, word.frame_mark, word.first_mark, word.data, first_source)
                for word in stored[frame_number]]

    def misbehave(frame_number, words, first_source):
        stream = model.identity_transform(frame_number, words, first_source)
        if frame_number == 0:
            del stream[marks(stream)[1] - 64:marks(stream)[1]]
        elif frame_number in (1, 10):
            del stream[len(stream) - 40:]
        elif frame_number == 9:
            del stream[marks(stream)[2] - 40:marks(stream)[2]]
        elif frame_number == 2:
            stream[marks(stream)[1]].first_mark = False
        elif frame_number == 11:
            stream[marks(stream)[2]].first_mark = False
        elif frame_number == 12:
            del stream[marks(stream)[2]:]
        stored[frame_number] = stream
        if frame_number == 1:
            stream = stale_copy(0, first_source) + stream
        elif frame_number == 10:
            stream = stale_copy(3, first_source) + stream
        return stream

    case.prior_transform = misbehave
    case.meta[8] = 1
    case.readback = [STATUS]
    return case


def case_frame_stripes():
    """Frames of several stripes back to back, filter on with plausible tables. Frames 0 and 1 have four stripes
    at H = 16 with burst lines and are sent back to back, frame 1 continuing frame 0. Frame 2 continues frame 1 with
    one pattern of gaps in every line: two cycles before every 16th pixel and five before each line but the
    frame's first, so LINE_GAP is set and LINE_PATTERN is not. Frame 3 is a frame of one stripe, which reads no
    priors. Frame 4 is one tall frame of two stripes at H = 256."""
    case = Case("frame_stripes", 1212)
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 4)] + realistic_tables(1))
    for frame in range(3):
        for stripe in range(4):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            if frame == 1 and stripe == 3:
                case.traffic("read", STATUS, index=start + 1000)
            if frame == 2:
                case.line_pauses(start, 16, before_line=5, gaps=[(column, 2) for column in range(16, 128, 16)],
                                 first_line=stripe > 0)
    case.registers([(STRIPES, 1)])
    case.stripe(workload_image(case.rng, 16, 3, 0), frame_first=True)
    case.registers([(HEIGHT, 256), (STRIPES, 2)])
    for stripe in range(2):
        case.stripe(workload_image(case.rng, 256, 4, stripe), frame_first=stripe == 0)
    case.readback = [STATUS, HEIGHT, STRIPES]
    return case


def case_line_pattern():
    """STATUS.LINE_PATTERN from the source's pauses, filter on, frames of two stripes at H = 16. Frame 0 pauses 300
    cycles between its stripes; STATUS is read in its second stripe (bit 5 set), bit 5 is cleared and STATUS read
    again. Frame 1 has burst lines and STATUS is read in it (clear). Frame 2 pauses three cycles before column 40 of
    line 5, so that line's gaps differ from its neighbours'. Frame 3 has a gap of 20 cycles in line 3 of its second
    stripe. After each STATUS is read, and bits 4 and 5 are cleared. Frame 4 pauses one cycle in line 9, and is cut
    by a core reset in line 5 of its second stripe, during the overlap; STATUS is read before the reset, and after it
    while a partial stripe without frame start is dropped. Frame 5 has one pattern of gaps in every line (LINE_GAP
    set, LINE_PATTERN clear)."""
    case = Case("line_pattern", 1313)
    tables = realistic_tables()
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + tables)
    line = model.COLUMNS
    for frame in range(4):
        first = case.stripe(workload_image(case.rng, 16, frame, 0), frame_first=True)
        second = case.stripe(workload_image(case.rng, 16, frame, 1))
        if frame == 0:
            case.pause(second, 300)
            case.traffic("read", STATUS, index=second + 4 * line)
            case.traffic("write", STATUS, 0x20, index=second + 7 * line)
            case.traffic("read", STATUS, index=second + 10 * line)
        if frame == 1:
            case.traffic("read", STATUS, index=second + 7 * line)
        if frame in (2, 3):
            if frame == 2:
                case.pause(first + 5 * line + 40, 3)
            else:
                case.pause(second + 3 * line + 70, 20)
            case.traffic("read", STATUS, index=second + 8 * line)
            case.traffic("write", STATUS, 0x30, index=second + 10 * line)
            case.traffic("read", STATUS, index=second + 12 * line)
    first = case.stripe(workload_image(case.rng, 16, 4, 0), frame_first=True)
    case.pause(first + 9 * line + 5)
    case.traffic("read", STATUS, index=first + 13 * line)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 4, 1), 5 * line + 60))
    case.core_reset()
    case.traffic("read", 0x0000)
    case.traffic("read", STATUS, index=len(case.words) + 150)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 9, 0), 200))
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + tables)
    for stripe in range(2):
        start = case.stripe(workload_image(case.rng, 16, 5, stripe), frame_first=stripe == 0)
        case.line_pauses(start, 16, before_line=4, gaps=[(column, 1) for column in (31, 32, 100)],
                         first_line=stripe > 0)
    case.traffic("read", STATUS, index=start + 1000)
    case.readback = [STATUS]
    return case


def case_line_gap():
    """STATUS.LINE_GAP at the port, filter on, frames of two stripes at H = 16. The bench stalls the output and the
    write-back in frame 0 and slows the prior stream in frame 1, with a burst source (clear). Frame 2 starts its
    second stripe at line 6, column 37 of its first (EARLY_STRIPE and LINE_PATTERN, LINE_GAP clear). Frame 3 pauses
    one cycle in line 3, clears bit 0 and then bit 4, pauses 2000 cycles in line 11 through a write that clears bit 4
    and a read, has a ring reset at the start of line 13 inside a pause of 2000 cycles, and is cut by a core reset in
    line 2 of its second stripe. Frame 4 pauses once in line 5. Its second stripe clears bit 4, pauses 2000 cycles
    before line 2 through a read, which empties the input buffer, pauses one cycle just after column 0 of that line,
    clears bit 4 again, pauses once in line 5 (RB-4: an early line of a later stripe) and once in line 9."""
    case = Case("line_gap", 1111)
    tables = realistic_tables()
    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + tables)
    line = model.COLUMNS
    for frame in range(2):
        for stripe in range(2):
            start = case.stripe(workload_image(case.rng, 16, frame, stripe), frame_first=stripe == 0)
            if frame == 1 and stripe == 0:
                case.traffic("read", STATUS, index=start + 600)

    image = [int(p) for p in workload_image(case.rng, 16, 2, 0).ravel()]
    image[0] |= model.STRIPE_FLAG | model.FRAME_FLAG
    case.frame_starts.append(len(case.words))
    case.words.extend(image[:6 * line + 37])
    start = case.stripe(workload_image(case.rng, 16, 2, 1))
    case.traffic("read", STATUS, index=start + 1000)

    start = case.stripe(workload_image(case.rng, 16, 3, 0), frame_first=True)
    case.pause(start + 3 * line + 50)
    case.traffic("read", STATUS, index=start + 800)
    case.traffic("write", STATUS, 0x01, index=start + 900)
    case.traffic("read", STATUS, index=start + 1000)
    case.traffic("write", STATUS, 0x10, index=start + 1100)
    case.traffic("read", STATUS, index=start + 1200)
    case.pause(start + 11 * line + 77, model.LONG_PAUSE)
    case.traffic("write", STATUS, 0x10, index=start + 11 * line + 77)
    case.traffic("read", STATUS, index=start + 11 * line + 77)
    case.traffic("read", STATUS, index=start + 1600)
    case.ring_reset(start + 13 * line)
    case.pause(start + 13 * line, model.LONG_PAUSE)
    case.traffic("read", STATUS, index=start + 13 * line)
    case.words.extend(partial_stripe(workload_image(case.rng, 16, 3, 1), 300))
    case.core_reset()

    case.registers([(CONTROL, 1), (HEIGHT, 16), (STRIPES, 2)] + tables)
    start = case.stripe(workload_image(case.rng, 16, 4, 0), frame_first=True)
    case.traffic("read", STATUS, index=start + 500)
    case.pause(start + 5 * line + 20)
    case.traffic("read", STATUS, index=start + 1500)
    start = case.stripe(workload_image(case.rng, 16, 4, 1))
    case.traffic("write", STATUS, 0x10, index=start + 20)
    case.pause(start + 2 * line, model.LONG_PAUSE)
    case.traffic("read", STATUS, index=start + 2 * line)
    case.pause(start + 2 * line + 1)
    case.traffic("read", STATUS, index=start + 2 * line + 44)
    case.traffic("write", STATUS, 0x10, index=start + 2 * line + 174)
    case.traffic("read", STATUS, index=start + 2 * line + 304)
    case.pause(start + 5 * line + 60)
    case.traffic("read", STATUS, index=start + 7 * line)
    case.pause(start + 9 * line + 64)
    case.meta.update({9: 0, 10: 600, 11: 1})
    case.readback = [STATUS]
    return case


CASES = [case_identity, case_workload, case_stalls, case_gains, case_latency, case_replay, case_held_steps,
         case_held_last_line, case_core_reset, case_ring_reset, case_registers, case_stripe_errors, case_prior_cases,
         case_line_gap, case_frame_stripes, case_line_pattern, case_held_mid_frame, case_held_mid_frame_burst,
         case_held_pause_ready, case_long_period, case_prior_restart, case_prior_restart_256, case_held_line_end,
         case_held_gaps, case_filler_unmeasured, case_prior_late_start, case_prior_late_pause,
         case_prior_late_half_end, case_prior_restart_200, case_prior_late_early, case_prior_late_mid]


def main(selected):
    for builder in CASES:
        name = builder.__name__[len("case_"):]
        if selected and name not in selected:
            continue
        case = builder()
        result = model.run_stream(case.words, case.accesses, case.resets, case.prior_transform,
                                  sorted(case.pauses.items()), case.holds)
        check_case(case, result)
        if os.environ.get("CASE_DETAIL"):
            for frame in result["frames"]:
                print("  frame %d H %d S %d filter %d continuing %d%s stripes %s" % (
                    frame.number, frame.height, frame.stripe_count, frame.filter_on, frame.continuing,
                    " ended early" if frame.ended_early else "",
                    " ".join("%d/%d%s" % (s.prior_count, 168 * frame.height, " cut" if s.cut else "")
                             for s in frame.stripes)))
            print("  status events", [(i, b) for i, b in result["status_events"]])
            print("  responses", result["responses"])
        meta = write_case(case, result)
        summary(case, result, meta)


def status_reads(case, result):
    return [value for (_, value), (_, kind, address, _) in zip(result["responses"], case.accesses)
            if kind == "read" and address == STATUS]


def line_periods(case):
    """For each frame, the periods of its lines but the last, from the pauses."""
    periods = []
    for number, start in enumerate(case.frame_starts):
        end = case.frame_starts[number + 1] if number + 1 < len(case.frame_starts) else len(case.words)
        periods.append({model.COLUMNS + sum(case.pauses.get(i, 0) for i in range(first + 1, first + model.COLUMNS + 1))
                        for first in range(start, end - model.COLUMNS, model.COLUMNS)})
    return periods


def check_case(case, result):
    """Properties that each case is built to show, checked on the model's result."""
    frames = result["frames"]
    early = model.STATUS_EARLY_STRIPE
    outside = model.STATUS_OUTSIDE_STRIPE
    gap = model.STATUS_LINE_GAP
    pattern = model.STATUS_LINE_PATTERN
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
    if case.meta.get(12):
        assert line_periods(case) == [{period} for period in case.periods], line_periods(case)
    if case.name == "latency":
        assert case.periods == [128, 150, 143, 128, 160], case.periods
        assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
        assert status_reads(case, result) == [0] and result["registers"].status == gap
    if case.name in ("held_steps", "held_last_line"):
        assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
        assert case.name != "held_steps" or {kind for kind, _, _ in case.sink_holds} == {1, 2, 3, 4, 5}
        for kind, index, cycles in case.sink_holds:
            number = frame_of(case.frame_starts, index)
            frame = frames[number]
            pause = case.periods[number] - model.COLUMNS
            line, column = divmod(index - frame.start_index, model.COLUMNS)
            last_line = len(frame.stripes) * frame.height - 1
            if kind in (2, 3):
                # an output word made in one of the flush's first line-times, in which coefficients are still
                # written back
                line = line + model.LINE_DELAY - last_line - 1
                assert 0 <= line < 8, (kind, line, column)
            elif kind == 4:
                # late in a line that a pause follows, whose steps make output words
                assert pause > 0 and model.LINE_DELAY <= line < last_line and column >= 64, (kind, line, column)
            else:
                assert column <= 64 and line <= last_line, (kind, line, column)
            # a hold longer than the pause before each line
            assert cycles == 0 or kind == 2 and cycles > pause > 0, (kind, cycles, pause)
        assert result["registers"].status == 0
    if case.name in ("held_mid_frame", "held_mid_frame_burst", "held_pause_ready"):
        assert all(f.continuing for f in frames[1:]) and len(case.sink_holds) == 1
        kind, index, cycles = case.sink_holds[0]
        number = frame_of(case.frame_starts, index)
        frame = frames[number]
        pause = case.periods[number] - model.COLUMNS
        line, column = divmod(index - frame.start_index, model.COLUMNS)
        last_line = len(frame.stripes) * frame.height - 1
        if kind == 6:
            # in the second-to-last line, so that the last line and the flush move with the source
            assert line == last_line - 1 and column < 64 and cycles > 0, (line, column, cycles)
        else:
            # late in a line with output words, with a hold longer than the pause that follows
            assert kind == 7 and model.LINE_DELAY <= line < last_line and column >= 64 and cycles > pause > 0, (
                kind, line, column, cycles, pause)
        assert result["registers"].status == 0 and status_reads(case, result) in ([], [0])
    if case.name == "held_line_end":
        assert frames[1].continuing and all(len(f.stripes) == 1 and f.height == 64 for f in frames)
        for (kind, index, cycles), frame in zip(case.sink_holds, frames):
            line, column = divmod(index + 2 - frame.start_index, model.COLUMNS)
            assert kind == 8 and line == frame.height - 2 and column > 64 and 0 < cycles < 22, (kind, line, column)
        assert result["registers"].status == 0 and case.periods == [150, 150]
    if case.name == "held_gaps":
        kind, index, cycles = case.sink_holds[0]
        line, column = divmod(index + 2 - frames[0].start_index, model.COLUMNS)
        assert kind == 9 and model.LINE_DELAY <= line < frames[0].height - 1 and 0 < column < 100, (line, column)
        assert result["registers"].status == gap and case.periods == [384]
    if case.name in ("prior_late_start", "prior_late_pause", "prior_late_half_end", "prior_late_early",
                     "prior_late_mid"):
        assert frames[1].continuing and [s.prior_count for s in frames[1].stripes] == [168 * 64]
        assert len(result["writeback"]) == 2 * 42 * 64 and result["registers"].status == 0
    if case.name == "filler_unmeasured":
        assert [[(s.early, s.cut) for s in f.stripes] for f in frames] == [
            [(True, False), (True, False), (False, False)], [(False, False)],
            [(True, False), (True, False), (False, False)]], [[(s.early, s.cut) for s in f.stripes] for f in frames]
        assert [len(f.stripes) * f.height * model.COLUMNS for f in frames] == [6144, 2048, 6144]
        assert result["registers"].status == model.STATUS_EARLY_STRIPE | pattern
    if case.name == "long_period":
        assert [f.filter_on for f in frames] == [False] * 3 and [s.cut for f in frames for s in f.stripes] == [
            True, True, False]
        assert [index for index, bit in result["status_events"] if bit == pattern] == [
            start + 128 for start in case.frame_starts[:2]]
        assert status_reads(case, result) == [pattern, pattern], status_reads(case, result)
        assert result["registers"].status == 0
    if case.name in ("prior_restart", "prior_restart_256", "prior_restart_200"):
        assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
        assert result["registers"].status == 0
    if case.name == "workload":
        assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 3 for f in frames)
    if case.name == "replay":
        assert all(f.continuing for f in frames[1:]) and all(len(f.stripes) == 2 for f in frames)
        gaps = [case.pauses.get(case.frame_starts[0] + column, 0) for column in range(model.COLUMNS)]
        assert all(gaps[c] != gaps[c - 1] for c in range(2, model.COLUMNS)) and gaps[1] != gaps[-1], gaps
        assert {1, model.GAP_ENTRY_MAX} <= set(gaps), gaps
        assert status_reads(case, result) == [gap] and result["registers"].status == gap
    if case.name == "core_reset":
        assert [(f.tag, f.continuing, f.stripes[-1].cut) for f in frames] == [
            (0, False, True), (0, False, False), (1, True, False), (2, True, True), (0, False, False),
            (1, True, False), (2, False, True), (0, False, False)]
        for (kind, index), parity in zip(case.reset_kinds, (1, 0)):
            before = [a for a in case.accesses if a[0] < index]
            assert len(before) % 2 == parity, (index, len(before))
            assert case.words[index] & model.STRIPE_FLAG and not case.words[index] & model.FRAME_FLAG
        assert result["registers"].status == model.STATUS_OUTSIDE_STRIPE

        # the cut words start in the cut stripe, in the stripe before it, and at the second stripe's mark
        output_start = np.cumsum([0] + [len(f.stripes) * f.height * model.COLUMNS for f in frames]).tolist()
        writeback_start = np.cumsum([0] + [len(f.stripes) * 42 * f.height for f in frames]).tolist()
        assert [(output, writeback) for _, output, _, writeback, _ in result["cut_ranges"]] == [
            (output_start[0] + 16 * model.COLUMNS, writeback_start[0] + 42 * 16 - 48),
            (output_start[3], writeback_start[3] + 42 * 16 - 48),
            (output_start[6] + 16 * model.COLUMNS, writeback_start[6] + 42 * 16 - 48)]
    if case.name == "ring_reset":
        assert [f.continuing for f in frames] == [False, True]
        assert result["registers"].status == gap | pattern
    if case.name == "stripe_errors":
        assert [(f.height, f.filter_on, len(f.stripes), f.ended_early, f.continuing) for f in frames] == [
            (16, True, 3, False, False), (16, True, 3, False, True), (20, True, 2, False, False),
            (24, False, 1, False, False), (16, True, 2, True, False), (16, True, 2, True, False),
            (16, True, 2, False, False), (16, True, 2, False, True)]
        assert status_reads(case, result) == [early | outside | pattern, early | outside | gap | pattern]
        assert result["registers"].status == 0
    if case.name == "prior_cases":
        status = result["registers"].status
        assert status & model.STATUS_PRIOR_DISCARDED and status & model.STATUS_PRIOR_SHORT
        assert [f.continuing for f in frames] == [False, True, False, True, False, False, False, False,
                                                  False, True, True, True, True, True, False, True, False]
        assert [[s.prior_count for s in f.stripes] for f in frames] == [
            [0, 0], [2432, 2688], [0, 0, 0], [2496, 192, 2688], [0, 0], [0], [0, 0], [0],
            [0, 0, 0], [2688] * 3, [2688, 2528, 2688], [2688, 2688, 2528], [2688, 2496, 0], [2688, 2496, 0], [0, 0],
            [2496], [0]]
        assert frames[6].discards == [(672, 54 * 128)]
    if case.name == "line_gap":
        assert [(f.continuing, len(f.stripes), f.stripes[-1].cut, f.stripes[0].early) for f in frames] == [
            (False, 2, False, False), (True, 2, False, False), (True, 2, False, True), (True, 2, True, False),
            (False, 2, False, False)]
        assert status_reads(case, result) == [
            0, early | pattern, early | gap | pattern, gap | pattern, pattern, gap | pattern, gap | pattern,
            gap | pattern, 0, gap | pattern, pattern, gap | pattern, pattern, gap | pattern], status_reads(case, result)
        assert result["registers"].status == gap | pattern
    if case.name == "frame_stripes":
        assert [(f.height, len(f.stripes), f.continuing) for f in frames] == [
            (16, 4, False), (16, 4, True), (16, 4, True), (16, 1, False), (256, 2, False)]
        assert all(s.prior_count == 168 * 16 for f in frames[1:3] for s in f.stripes)
        marks = [n for n, word in enumerate(result["writeback"]) if word[2]]
        assert marks[:5] == [0, 624, 1296, 1968, 2688], marks[:5]
        assert status_reads(case, result) == [0] and result["registers"].status == gap
    if case.name == "line_pattern":
        assert status_reads(case, result) == [pattern, 0, 0, gap | pattern, 0, gap | pattern, 0, gap | pattern,
                                              outside, outside | gap], status_reads(case, result)
        assert result["registers"].status == outside | gap


if __name__ == "__main__":
    main(sys.argv[1:])
