# ============================================================================
# gen_cases.py : test vectors of pdsc_top from the reference model
# ============================================================================

import math
import os
import random
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdsc_model as model

ROOT  = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FLAT_THRESHOLDS = (65535,) * 12


# ============================================================================
# Beat streams
# ============================================================================

class Stream:
    def __init__(self):
        self.beats = []

    def write(self, address, data):
        self.beats.append(model.configuration_beat(address, data))

    def configure(self, width=None, height=None, target=None, delay=None, thresholds=None):
        for address, value in ((model.ADDRESS_SLICE_WIDTH, width),
                               (model.ADDRESS_PICTURE_HEIGHT, height),
                               (model.ADDRESS_BLOCK_BITS, target),
                               (model.ADDRESS_INITIAL_DELAY, delay)):
            if value is not None:
                self.write(address, value)
        if thresholds is not None:
            for i, threshold in enumerate(thresholds):
                self.write(model.ADDRESS_QP_THRESHOLD + i, threshold)

    def frame(self, lanes, inserts=None):
        # inserts maps (line, column) to the configuration writes that go
        # ahead of that pixel beat
        inserts = inserts or {}
        lines = len(lanes[0])
        columns = len(lanes[0][0])
        for y in range(lines):
            for x in range(columns):
                for address, data in inserts.get((y, x), ()):
                    self.write(address, data)
                data = 0
                for lane in range(model.SLICES):
                    data |= model.pixel_word(*lanes[lane][y][x]) << (30 * lane)
                sof = 1 if (x == 0 and y == 0) else 0
                eol = 1 if x == columns - 1 else 0
                self.beats.append((sof, eol, data))


def split_picture(picture):
    return [[row[lane::model.SLICES] for row in picture] for lane in range(model.SLICES)]


def clamp(value):
    return max(0, min(1023, int(round(value))))


# ============================================================================
# Content
# ============================================================================

# Text colors lie at 512 plus a multiple of 64 in every component, so flat
# blocks of them reconstruct exactly at the quantizers that these cases reach
# and enter the history as the colors themselves.
PAPER   = (960, 960, 896)
INK     = (64, 64, 128)
SHADE   = (448, 448, 576)
BANNER  = (128, 384, 832)
TITLE   = (960, 896, 192)


def glyph_raster(rng, columns, lines, cell_width=6, cell_height=9, density=0.45):
    glyphs = {}
    raster = []
    for y in range(lines):
        row = []
        glyph_row = y // cell_height
        inner_y = y % cell_height
        for x in range(columns):
            glyph_column = x // cell_width
            inner_x = x % cell_width
            if inner_x == cell_width - 1 or inner_y >= 7:
                row.append(0)
                continue
            key = (glyph_row, glyph_column)
            if key not in glyphs:
                glyphs[key] = [[rng.random() < density for _ in range(5)] for _ in range(7)]
            row.append(1 if glyphs[key][inner_y][inner_x] else 0)
        raster.append(row)
    return raster


def natural_picture(rng, columns, lines, sigma=5.0, rectangles=(), text_areas=()):
    waves = []
    for component in range(3):
        waves.append([(rng.uniform(60, 220), rng.uniform(0.002, 0.012),
                       rng.uniform(0.02, 0.2), rng.uniform(0, 2 * math.pi))
                      for _ in range(3)])
    bases = [rng.uniform(380, 640) for _ in range(3)]

    picture = []
    for y in range(lines):
        row = []
        for x in range(columns):
            color = []
            for component in range(3):
                value = bases[component]
                for amplitude, frequency_x, frequency_y, phase in waves[component]:
                    value += amplitude * math.sin(frequency_x * x + frequency_y * y + phase)
                color.append(clamp(value + rng.gauss(0, sigma)))
            row.append(tuple(color))
        picture.append(row)

    # edges
    for left, right, top, bottom, color in rectangles:
        for y in range(top, min(bottom, lines)):
            for x in range(left, min(right, columns)):
                picture[y][x] = tuple(clamp(c + rng.gauss(0, sigma / 2)) for c in color)

    # text areas
    for left, right, top, bottom, background, foreground in text_areas:
        raster = glyph_raster(rng, right - left, bottom - top)
        for y in range(top, min(bottom, lines)):
            for x in range(left, min(right, columns)):
                picture[y][x] = foreground if raster[y - top][x - left] else background
    return picture


def noise_lane(rng, columns, lines):
    return [[(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
             for _ in range(columns)] for _ in range(lines)]


def contrast_noise_lane(rng, columns, lines):
    # Components near 0 or 1023 keep every group width at 11 in both the
    # transform and the prediction, which gives the longest blocks.
    def component():
        return rng.randrange(0, 8) if rng.random() < 0.5 else rng.randrange(1016, 1024)
    return [[(component(), component(), component()) for _ in range(columns)]
            for _ in range(lines)]


def flat_lane(color, columns, lines):
    return [[color] * columns for _ in range(lines)]


def colliding_colors(rng, count, exclude=()):
    # Colors on the 64-code grid that share one history set
    by_set = {}
    while True:
        color = tuple(64 * rng.randrange(1, 16) for _ in range(3))
        if color in exclude:
            continue
        members = by_set.setdefault(model.history_set(color), [])
        if color not in members:
            members.append(color)
        if len(members) == count:
            return members


# ============================================================================
# Summary
# ============================================================================

class SliceSummary:
    def __init__(self, records, end_padding, configuration):
        self.modes = [0, 0, 0, 0]
        for record in records:
            self.modes[record.mode] += 1
        self.qp_low = min(r.qp for r in records)
        self.qp_high = max(r.qp for r in records)
        self.fullness_high = max(r.fullness for r in records)
        self.fullness_end = records[-1].fullness
        self.block_high = max(r.bits for r in records)
        self.three_words = sum(1 for r in records if r.words_completed == 3)
        self.backlog_high = max(r.backlog for r in records)
        self.forced = sum(1 for r in records if r.forced)
        self.evictions = sum(1 for r in records if r.evicted)
        self.end_padding = end_padding
        self.fmax = configuration.fmax

    def merge(self, other):
        for mode in range(4):
            self.modes[mode] += other.modes[mode]
        self.qp_low = min(self.qp_low, other.qp_low)
        self.qp_high = max(self.qp_high, other.qp_high)
        self.fullness_high = max(self.fullness_high, other.fullness_high)
        self.block_high = max(self.block_high, other.block_high)
        self.three_words += other.three_words
        self.backlog_high = max(self.backlog_high, other.backlog_high)
        self.forced += other.forced
        self.evictions += other.evictions


HEADER = ("%-7s %-5s %9s %10s %7s %8s %5s %7s %7s %7s %6s %6s %6s %8s %8s"
          % ("frame", "slice", "transform", "prediction", "history", "fallback",
             "QP", "F max", "F end", "FMAX", "block", "3-word", "forced", "end pad",
             "backlog"))


def summary_row(frame, lane, summary):
    return ("%-7s %-5s %9d %10d %7d %8d %5s %7d %7s %7s %6d %6d %6d %8s %8d"
            % (frame, lane, summary.modes[0], summary.modes[1], summary.modes[2],
               summary.modes[3], "%d-%d" % (summary.qp_low, summary.qp_high),
               summary.fullness_high,
               "" if lane == "all" else summary.fullness_end,
               "" if lane == "all" else summary.fmax,
               summary.block_high, summary.three_words, summary.forced,
               "" if lane == "all" else summary.end_padding, summary.backlog_high))


def summarize(frames):
    table = []
    total = None
    for number, frame in enumerate(frames):
        configuration = frame.configuration
        for lane, (records, end_padding, _) in enumerate(frame.slices):
            summary = SliceSummary(records, end_padding, configuration)
            table.append((number, lane, summary))
            if total is None:
                total = SliceSummary(records, end_padding, configuration)
            else:
                total.merge(summary)
    return table, total


def summary_text(name, description, beats, stream, frames, table, total, notes):
    lines = ["Generated by model/gen_cases.py, do not edit.", "",
             "Case %s: %s" % (name, description),
             "%d beats, %d words, %d frames" % (len(beats), len(stream), len(frames)), ""]
    for number, frame in enumerate(frames):
        c = frame.configuration
        lines.append("frame %d: W %d, H %d, T %d, D %d, FMAX %d, S %d, beats %d to %d"
                     % (number, c.width, c.height, c.target, c.delay, c.fmax,
                        c.frame_words, frame.first_beat, frame.last_beat))
        lines.append("         thresholds %s" % " ".join(str(t) for t in c.thresholds))
    lines += ["", HEADER]
    for number, lane, summary in table:
        lines.append(summary_row(number, lane, summary))
    lines.append(summary_row("all", "all", total))
    lines += ["", "history updates that evicted a valid entry: %d" % total.evictions]
    lines += notes
    return "\n".join(lines) + "\n"


# ============================================================================
# Cases
# ============================================================================

def case_workload():
    rng = random.Random(101)
    width, height = 256, 12
    stream = Stream()
    stream.configure(width=width, height=height, target=64, delay=16,
                     thresholds=model.RESET_THRESHOLDS)
    columns = 4 * width
    picture = natural_picture(
        rng, columns, height, sigma=4.0,
        rectangles=((40, 180, 3, 12, (900, 200, 150)), (380, 470, 0, 7, (150, 700, 300)),
                    (470, 560, 0, 12, (5, 5, 5))),
        text_areas=((200, 360, 1, 11, PAPER, INK), (560, 880, 0, 12, PAPER, INK),
                    (900, 1000, 2, 10, BANNER, TITLE)))
    stream.frame(split_picture(picture))
    return stream


def case_config():
    rng = random.Random(202)
    width, height = 128, 4
    stream = Stream()
    stream.configure(width=width, height=height, target=64, delay=16,
                     thresholds=model.RESET_THRESHOLDS)
    columns = 4 * width

    def content():
        return split_picture(natural_picture(
            rng, columns, height, sigma=6.0,
            rectangles=((rng.randrange(0, 300), rng.randrange(320, 500), 1, 4, (800, 300, 100)),),
            text_areas=((rng.randrange(0, 200), rng.randrange(260, 512), 0, 4, PAPER, INK),)))

    second_thresholds = (256, 640, 1280, 1920, 2560, 3200, 3840, 4480, 5120, 5760, 6400, 7040)
    third_thresholds = (0, 16, 32, 48, 64, 80, 96, 112, 128, 144, 160, 176)

    # Frame 0 writes the next configuration in line 1, some of it mid-line,
    # with repeated writes of one address and writes to unlisted addresses.
    first_inserts = {
        (1, 37): [(model.ADDRESS_BLOCK_BITS, 40), (model.ADDRESS_BLOCK_BITS, 112),
                  (model.ADDRESS_BLOCK_BITS, 96)],
        (1, 38): [(model.ADDRESS_SLICE_WIDTH, 1920), (model.ADDRESS_SLICE_WIDTH, 256),
                  (model.ADDRESS_SLICE_WIDTH, width), (0x05, 0x1234), (0x1C, 0x0000),
                  (0xFF, 0xFFFF)],
        (2, 0): [(model.ADDRESS_QP_THRESHOLD + i, 0) for i in range(12)],
        (2, 90): [(model.ADDRESS_QP_THRESHOLD + i, t) for i, t in enumerate(second_thresholds)],
    }
    stream.frame(content(), first_inserts)

    # Frame 1 follows at once and writes the next configuration during its
    # last line, and frame 2 starts on the beat after frame 1 ends.
    last = height - 1
    second_inserts = {
        (last, 5): [(model.ADDRESS_BLOCK_BITS, 48), (model.ADDRESS_INITIAL_DELAY, 40),
                    (model.ADDRESS_PICTURE_HEIGHT, 8), (model.ADDRESS_PICTURE_HEIGHT, height)],
        (last, 64): [(model.ADDRESS_QP_THRESHOLD + i, t) for i, t in enumerate(third_thresholds)],
        (last, width - 1): [(model.ADDRESS_QP_THRESHOLD + 11, 20000),
                            (model.ADDRESS_QP_THRESHOLD + 11, third_thresholds[11])],
    }
    stream.frame(content(), second_inserts)
    stream.frame(content())
    return stream


def case_edges():
    rng = random.Random(303)
    stream = Stream()
    stream.configure(width=128, height=4, target=128, delay=16,
                     thresholds=model.RESET_THRESHOLDS)
    stream.frame(split_picture(natural_picture(
        rng, 4 * 128, 4, sigma=8.0,
        rectangles=((100, 220, 0, 4, (1000, 1000, 40)),),
        text_areas=((300, 500, 0, 4, PAPER, INK),))))

    stream.configure(width=1920, height=2, target=32)
    stream.frame(split_picture(natural_picture(
        rng, 4 * 1920, 2, sigma=5.0,
        rectangles=((1500, 2600, 0, 2, (200, 100, 900)), (6000, 6100, 0, 2, (20, 20, 20))),
        text_areas=((3000, 4400, 0, 2, PAPER, INK),))))
    return stream


def case_interleave():
    rng = random.Random(404)
    width, height = 1920, 2
    stream = Stream()
    stream.configure(width=width, height=height, target=128, delay=16,
                     thresholds=model.RESET_THRESHOLDS)
    ordinary = [split_picture(natural_picture(
        rng, 4 * width, height, sigma=6.0,
        rectangles=((800, 1900, 0, 2, (700, 150, 150)),),
        text_areas=((3500, 5000, 0, 2, PAPER, INK),)))[lane] for lane in (1, 2)]
    lanes = [flat_lane((300, 520, 610), width, height), ordinary[0], ordinary[1],
             noise_lane(rng, width, height)]
    stream.frame(lanes)
    return stream


def screen_lane(rng, width, height, cycle, others, last_color):
    lines = []
    blocks = width // 8
    for y in range(height):
        line = []
        for block in range(blocks):
            if y == 0:
                # seed the history with flat blocks of every color
                palette = cycle + others
                color = palette[block % len(palette)]
                line.extend([color] * 8)
                continue
            first = cycle[(y * blocks + block) % len(cycle)]
            pair = [first, rng.choice([c for c in cycle if c != first])]
            choices = pair + others
            line.append(first)
            line.extend(rng.choice(choices) for _ in range(7))
        lines.append(line)

    # last block flat on its line and the one above, so its reconstruction
    # is exactly the last color
    for y in (height - 2, height - 1):
        lines[y][width - 8:] = [last_color] * 8
    return lines


def case_history():
    rng = random.Random(505)
    width, height = 128, 6
    stream = Stream()
    stream.configure(width=width, height=height, target=64, delay=16,
                     thresholds=model.RESET_THRESHOLDS)

    first_frame = []
    second_frame = []
    for lane in range(model.SLICES):
        cycle = colliding_colors(rng, 3)
        others = colliding_colors(rng, 3, exclude=cycle)[:2]
        last_color = others[0]
        first_frame.append(screen_lane(rng, width, height, cycle, others, last_color))

        # The second frame opens with the first frame's last color and a
        # color that the first frame's history still holds.
        lane_lines = screen_lane(rng, width, height, cycle, others, others[1])
        opening = [last_color, cycle[0], last_color, last_color,
                   cycle[0], last_color, cycle[0], cycle[0]]
        lane_lines[0][0:8] = opening
        second_frame.append(lane_lines)

    stream.frame(first_frame)
    stream.frame(second_frame)
    stream.frame([spread_lane(rng, width, lane) for lane in range(model.SLICES)])

    # A fill frame enters one color of every set at QP 0, two lines of noise
    # raise the fullness past every threshold, and the same colors come back
    # at QP 12, where the history mode is the cheapest for each of them. The
    # frame after it shows the colors again at QP 12, where only a history
    # left from the fill frame would hit.
    color_lines = 8
    fill_thresholds = (5000,) * 12
    stream.configure(height=2 * color_lines + 2, target=32, thresholds=fill_thresholds)
    fill_frame = []
    stale_frame = []
    for lane in range(model.SLICES):
        fill, stale = fill_lanes(rng, width, color_lines, FILL_HEAD_SETS[lane])
        fill_frame.append(fill)
        stale_frame.append(stale)
    stream.frame(fill_frame)
    stream.configure(height=color_lines, thresholds=(0,) * 12)
    stream.frame(stale_frame)
    return stream


# Set of the history queue's head at the end of the fill frame, one in each
# slice. An update that waits there is never committed, and its set's state
# is the one most exposed when the next frame starts.
FILL_HEAD_SETS = (37, 0, 104, 45)
GRAY = (512, 512, 512)


def fill_lanes(rng, width, color_lines, head_set):
    grid = [64 * i for i in range(16)]
    by_set = {}
    while len(by_set) < model.HISTORY_SETS:
        color = (rng.choice(grid), rng.choice(grid), rng.choice(grid))
        if color != GRAY:
            by_set.setdefault(model.history_set(color), color)
    head = by_set[head_set]
    others = [by_set[s] for s in sorted(by_set) if s != head_set]
    rng.shuffle(others)
    blocks = width // 8 * color_lines

    def lines(colors):
        pixels = [c for color in colors for c in [color] * 8]
        return [pixels[y * width:(y + 1) * width] for y in range(len(pixels) // width)]

    # entry, head first so that it is committed early
    entry = [head] + others[:blocks - 1]

    # revisit, head three blocks before the end so that its update heads the queue
    revisit = others[:blocks - 1]
    rng.shuffle(revisit)
    revisit = revisit[:blocks - 3] + [head] + revisit[blocks - 3:blocks - 1]

    noise = contrast_noise_lane(rng, width, 2)
    fill = lines(entry) + noise + lines(revisit)

    stale = [revisit[0], head] + [c for c in revisit[1:] if c != head]
    return fill, lines(stale)


def spread_lane(rng, width, lane):
    # Two grid colors in each set whose number leaves the lane's remainder
    # by four, so that the four lanes together use all 128 sets
    wanted = {}
    grid = [64 * i for i in range(16)]
    while len(wanted) < 32 or any(len(c) < 2 for c in wanted.values()):
        color = (rng.choice(grid), rng.choice(grid), rng.choice(grid))
        history_set = model.history_set(color)
        if history_set % 4 != lane:
            continue
        members = wanted.setdefault(history_set, [])
        if len(members) < 2 and color not in members:
            members.append(color)
    palette = [color for history_set in sorted(wanted) for color in wanted[history_set]]

    # flat blocks enter every color, then mixed blocks hit them
    blocks = width // 8
    lines = []
    for y in range(6):
        line = []
        for block in range(blocks):
            index = y * blocks + block
            if index < len(palette):
                line.extend([palette[index]] * 8)
            else:
                line.extend(rng.choice(palette) for _ in range(8))
        lines.append(line)
    return lines


def case_frame_end():
    rng = random.Random(606)
    width, height = 128, 6
    thresholds = (8192, 10240, 12288, 14336, 16384, 18432,
                  20480, 22528, 24576, 25600, 26112, 26624)
    stream = Stream()
    stream.configure(width=width, height=height, target=48, delay=16, thresholds=thresholds)

    picture = natural_picture(rng, 4 * width, height, sigma=5.0,
                              text_areas=((100, 300, 0, 1, PAPER, INK),))
    lanes = split_picture(picture)
    noise = [contrast_noise_lane(rng, width, height) for _ in range(model.SLICES)]
    for lane in range(model.SLICES):
        for y in range(1, height):
            lanes[lane][y] = noise[lane][y]
    stream.frame(lanes)

    smooth = natural_picture(rng, 4 * width, height, sigma=0.0)
    stream.frame(split_picture(smooth))
    return stream


def case_noise():
    rng = random.Random(707)
    width, height = 128, 4
    stream = Stream()
    stream.configure(width=width, height=height, target=64, delay=16,
                     thresholds=FLAT_THRESHOLDS)
    stream.frame([noise_lane(rng, width, height) for _ in range(model.SLICES)])
    return stream


def case_indexed():
    rng = random.Random(808)
    width, height = 128, 8
    stream = Stream()
    stream.configure(width=width, height=height, target=48, delay=63,
                     thresholds=FLAT_THRESHOLDS)

    # Noise at QP 0 brings the model close to FMAX, three flat blocks put
    # the text colors into the history, and the text at the end of the last
    # line is coded below the target only in the history mode.
    palette = [PAPER, INK, SHADE]
    text_start = 10
    lanes = []
    for lane in range(model.SLICES):
        lines = contrast_noise_lane(rng, width, height)
        seed_line = height - 2
        for block, color in zip(range(13, 16), palette):
            lines[seed_line][8 * block:8 * block + 8] = [color] * 8
        text_line = lines[height - 1]
        for x in range(8 * text_start, width):
            text_line[x] = palette[(x // 8) % 3] if x % 8 == 0 else rng.choice(palette)
        lanes.append(lines)
    stream.frame(lanes)
    return stream


def case_search():
    rng = random.Random(909)
    width = 128
    heights = (3, 4, 3, 4, 3, 3)
    stream = Stream()
    stream.configure(width=width, height=heights[0], target=128, delay=63,
                     thresholds=FLAT_THRESHOLDS)
    registers = dict(model.RESET_REGISTERS)
    for _, _, data in stream.beats:
        registers[(data >> 16) & 0xFF] = data & 0xFFFF

    wins = [[0] * model.BP_CANDIDATES for _ in range(model.SLICES)]
    margins = []
    for number, height in enumerate(heights):
        configuration = model.FrameConfiguration(registers)
        lanes = [search_lane(rng, configuration, wins[lane], margins)
                 for lane in range(model.SLICES)]

        # The next frame's height is written in the middle of this one, and
        # takes effect only at the next frame start
        inserts = {}
        if number + 1 < len(heights):
            inserts[(1, width // 2)] = [(model.ADDRESS_PICTURE_HEIGHT, heights[number + 1])]
            registers[model.ADDRESS_PICTURE_HEIGHT] = heights[number + 1]
        stream.frame(lanes, inserts)

    stream.wins = wins
    stream.margins = margins
    return stream


# Largest SAD by which a copied block's runner-up may trail it
SEARCH_MARGIN = 24


def candidate_sads(flat, above, above_two, block, slice_width):
    sads = {}
    for index in range(model.BP_CANDIDATES):
        distance, offset = model.candidate_position(index, model.BP_CANDIDATES)
        start = 8 * block + offset
        if start < 0 or start + 7 > slice_width - 1:
            continue
        line = above if distance == 1 else above_two
        sads[index] = sum(abs(a - b) for a, b in zip(flat, line[3 * start:3 * start + 24]))
    return sads


def search_lane(rng, configuration, wins, margins):
    # Line 0 is noise and line 1 the same noise with a few components moved
    # by one, so that a block copied from either line has a runner-up on the
    # other line at the same offset, a few counts of SAD behind it. The
    # later lines copy their blocks from the reconstructed lines above, each
    # at the candidate that has won least so far.
    width = configuration.width
    encoder = model.SliceEncoder()
    encoder.start_frame(configuration)
    noise = noise_lane(rng, width, 1)[0]
    near_copy = [tuple(min(1023, max(0, c + rng.choice((-1, 0, 0, 0, 0, 1)))) for c in p)
                 for p in noise]
    lines = []
    for line in (noise, near_copy):
        for pixel in line:
            encoder.take(pixel)
        lines.append(line)

    for y in range(2, configuration.height):
        line = []
        for block in range(width // 8):
            valid = [index for index in range(model.BP_CANDIDATES)
                     if 0 <= 8 * block + model.candidate_position(index, model.BP_CANDIDATES)[1]
                     <= width - 8]
            least = min(wins[index] for index in valid)
            index = rng.choice([i for i in valid if wins[i] == least])
            distance, offset = model.candidate_position(index, model.BP_CANDIDATES)
            source = encoder.above if distance == 1 else encoder.above_two
            start = 3 * (8 * block + offset)
            flat = source[start:start + 24]
            pixels = [tuple(flat[3 * j:3 * j + 3]) for j in range(8)]

            sads = candidate_sads(flat, encoder.above, encoder.above_two, block, width)
            ranked = sorted(sads.values())
            if y == 2 and sads[index] == 0 and ranked[1] > 0:
                wins[index] += 1
                margins.append(ranked[1])
            for pixel in pixels:
                encoder.take(pixel)
            line.extend(pixels)
        lines.append(line)
    return lines


CASES_TABLE = (
    ("workload", case_workload,
     "natural content at 8 bits per pixel, W 256, H 12, one frame"),
    ("config", case_config,
     "three frames at W 128, H 4 with writes mid-frame, back to back and in the last line"),
    ("edges", case_edges,
     "W 128 at T 128, then W 1920 at T 32"),
    ("interleave", case_interleave,
     "16 bits per pixel, W 1920, H 2, lane 0 flat, lane 3 noise"),
    ("history", case_history,
     "screen content whose blocks hit and evict one history set, two frames, a frame that hits every set, a fill frame whose colors return at QP 12, and a frame of those colors at QP 12"),
    ("frame_end", case_frame_end,
     "T 48, first frame ending at high fullness, second at low fullness"),
    ("noise", case_noise,
     "noise at QP 0, T 64, W 128, H 4"),
    ("search", case_search,
     "noise lines whose blocks recur above at every candidate, heights written mid-frame"),
    ("indexed", case_indexed,
     "T 48 text from the history, held back by the fit rule"),
)


# ============================================================================
# Checks of what each case exercises
# ============================================================================

def lag_sensitivity(beats, stream):
    notes = []
    differs = {}
    for lag in (model.ICH_LAG - 1, model.ICH_LAG + 1):
        other, _ = model.run_model(beats, lag=lag)
        differs[lag] = other != stream
        notes.append("stream differs with a history lag of %d: %s"
                     % (lag, "yes" if differs[lag] else "no"))
    return notes, all(differs.values())


def stale_history_blocks(frames):
    # First blocks of each frame whose pixels would all hit in the previous
    # frame's final history, had it not been cleared
    count = 0
    for previous, frame in zip(frames, frames[1:]):
        for lane, (records, _, _) in enumerate(frame.slices):
            state = previous.slices[lane][2]
            pixels = records[0].reconstruction
            if all(p in state[model.history_set(p)][:2] for p in pixels):
                count += 1
    return count


def opens_with_last_color(frames):
    count = 0
    for previous, frame in zip(frames, frames[1:]):
        for lane in range(model.SLICES):
            last = previous.slices[lane][0][-1].reconstruction[0]
            first = frame.slices[lane][0][0].reconstruction[0]
            count += last == first
    return count


def frame_lane_pixels(beats, frame, lane):
    pixels = []
    for sof, eol, data in beats[frame.first_beat:frame.last_beat + 1]:
        if not (sof and eol):
            pixels.append(model.lane_pixels(data)[lane])
    return pixels


def configuration_beats(beats):
    return [i for i, (sof, eol, _) in enumerate(beats) if sof and eol]


def case_checks(name, beats, stream, frames, table, total, extras):
    checks = []
    notes = []
    slices = [summary for _, _, summary in table]

    def slice_of(frame, lane):
        return slices[frame * model.SLICES + lane]

    if name == "workload":
        checks.append(("transform, prediction and history are all used",
                       min(total.modes[:3]) > 0))
        checks.append(("the quantizer moves", total.qp_high > total.qp_low))

    elif name == "config":
        writes = configuration_beats(beats)
        inside = [i for i in writes if frames[0].first_beat < i < frames[0].last_beat]
        repeated = any(b == a + 1 and beats[a][2] >> 16 == beats[b][2] >> 16
                       for a, b in zip(writes, writes[1:]))
        last_line = frames[1].last_beat - frames[1].configuration.width + 1
        late = [i for i in writes if last_line <= i < frames[1].last_beat]
        targets = [f.configuration.target for f in frames]
        thresholds = [f.configuration.thresholds for f in frames]
        checks.append(("three frames", len(frames) == 3))
        checks.append(("configuration beats inside a frame", len(inside) > 0))
        checks.append(("back-to-back writes of one address", repeated))
        checks.append(("writes in the last line of a frame", len(late) > 0))
        checks.append(("next frame starts on the beat after the last",
                       all(b.first_beat == a.last_beat + 1 for a, b in zip(frames, frames[1:]))))
        checks.append(("T changes between frames", len(set(targets)) == 3))
        checks.append(("thresholds change between frames", len(set(thresholds)) == 3))
        checks.append(("the last frame reaches QP 12 from a zero threshold",
                       frames[2].configuration.thresholds[0] == 0 and
                       max(slice_of(2, lane).qp_high for lane in range(model.SLICES)) == 12))
        checks.append(("W and H stay", all(f.configuration.width == 128 and
                                           f.configuration.height == 4 for f in frames)))

    elif name == "edges":
        shapes = [(f.configuration.width, f.configuration.target, f.configuration.height)
                  for f in frames]
        checks.append(("frames at (128, 128, 4) and (1920, 32, 2)",
                       shapes == [(128, 128, 4), (1920, 32, 2)]))

    elif name == "interleave":
        bits = []
        for lane in range(model.SLICES):
            records = frames[0].slices[lane][0]
            bits.append(sum(r.bits for r in records) / len(records))
        notes.append("mean block bits by slice: %s" % " ".join("%.1f" % b for b in bits))
        checks.append(("slice 0 codes the fewest bits and slice 3 the most",
                       bits[0] == min(bits) and bits[3] == max(bits)))

    elif name == "history":
        lag_notes, sensitive = lag_sensitivity(beats, stream)
        notes += lag_notes
        stale = stale_history_blocks(frames[:2])
        opening = opens_with_last_color(frames[:2])
        notes.append("frame openings that would hit in a history left from the frame before: %d"
                     % stale)
        notes.append("frame openings on the last color of the frame before: %d" % opening)
        checks.append(("history mode is used", total.modes[model.MODE_HISTORY] > 0))
        checks.append(("history updates evict", total.evictions > 0))
        checks.append(("a lag of 2 or 4 gives another stream", sensitive))
        checks.append(("second frame opens on the last color of the first",
                       opening == model.SLICES))
        checks.append(("a history kept across the frame start would hit",
                       stale == model.SLICES))

        fill, stale_frame = frames[3], frames[4]
        color_blocks = fill.configuration.blocks_per_line * stale_frame.configuration.height
        kept = 0
        blocks = 0
        fill_history = 0
        fill_ranges = True
        for lane in range(model.SLICES):
            state = fill.slices[lane][2]
            pixels = frame_lane_pixels(beats, stale_frame, lane)
            for start in range(0, len(pixels), 8):
                blocks += 1
                kept += all(p in state[model.history_set(p)][:2] for p in pixels[start:start + 8])
            records = fill.slices[lane][0]
            entry = records[:color_blocks]
            revisit = records[-color_blocks:]
            fill_ranges &= max(r.qp for r in entry) == 0 and min(r.qp for r in revisit[1:]) == 12
            fill_history += sum(1 for r in revisit[1:] if r.mode == model.MODE_HISTORY)
        stale_modes = [sum(slice_of(4, lane).modes[mode] for lane in range(model.SLICES))
                       for mode in range(4)]
        notes.append("revisited blocks after the first coded from the history: %d of %d"
                     % (fill_history, model.SLICES * (color_blocks - 1)))
        notes.append("blocks of the QP 12 frame that would hit in the fill frame's history: %d of %d"
                     % (kept, blocks))
        checks.append(("the fill frame enters every set in every slice",
                       all(sum(1 for ways in fill.slices[lane][2] if ways[0] is not None)
                           == model.HISTORY_SETS for lane in range(model.SLICES))))
        checks.append(("the fill frame enters its colors at QP 0 and revisits them at QP 12",
                       fill_ranges))
        checks.append(("nearly every revisited color is coded from the history",
                       fill_history >= 0.98 * model.SLICES * (color_blocks - 1)))
        checks.append(("the frame after the fill frame runs at QP 12",
                       all(slice_of(4, lane).qp_low == 12 for lane in range(model.SLICES))))
        checks.append(("every block of that frame would hit in the fill frame's history",
                       kept == blocks))
        checks.append(("that frame codes no block in the history mode",
                       stale_modes[model.MODE_HISTORY] == 0))

    elif name == "frame_end":
        first = [slice_of(0, lane) for lane in range(model.SLICES)]
        second = [slice_of(1, lane) for lane in range(model.SLICES)]
        checks.append(("first frame ends above half of FMAX in every slice",
                       all(s.fullness_end > s.fmax // 2 for s in first)))
        checks.append(("second frame ends with end padding above half of FMAX",
                       all(s.end_padding > s.fmax // 2 for s in second)))

    elif name == "noise":
        checks.append(("QP stays 0", total.qp_high == 0))
        checks.append(("blocks complete three words", total.three_words > 0))

    elif name == "search":
        wins = extras["wins"]
        margins = extras["margins"]
        notes.append("copied blocks with a unique zero SAD: %d, runner-up SAD from %d to %d"
                     % (len(margins), min(margins), max(margins)))
        notes.append("candidates that win a copied block, by slice: %s"
                     % " ".join(str(sum(1 for w in lane if w)) for lane in wins))
        heights = [f.configuration.height for f in frames]
        checks.append(("every candidate wins a copied block in every slice",
                       all(min(lane) > 0 for lane in wins)))
        checks.append(("the runner-up trails by at most %d" % SEARCH_MARGIN,
                       max(margins) <= SEARCH_MARGIN))
        checks.append(("the height grows and shrinks between frames",
                       any(b > a for a, b in zip(heights, heights[1:])) and
                       any(b < a for a, b in zip(heights, heights[1:]))))
        checks.append(("every copied block is predicted",
                       all(r.mode == model.MODE_PREDICTION
                           for f in frames for records, _, _ in f.slices
                           for r in records[2 * f.configuration.blocks_per_line:])))

    elif name == "indexed":
        checks.append(("history mode is used", total.modes[model.MODE_HISTORY] > 0))
        history_forced = sum(1 for records, _, _ in frames[0].slices for r in records
                             if r.forced and r.preferred == model.MODE_HISTORY)
        notes.append("blocks forced out of the history mode by the fit rule: %d" % history_forced)
        checks.append(("the fit rule forces other modes in every slice",
                       all(slice_of(0, lane).forced > 0 for lane in range(model.SLICES))))
        checks.append(("the fit rule forces blocks out of the history mode", history_forced > 0))
        checks.append(("fallback is used", total.modes[model.MODE_FALLBACK] > 0))

    return checks, notes


# ============================================================================
# Files
# ============================================================================

README_HEAD = """\
The case folders are generated by model/gen_cases.py, and ``python3 model/gen_cases.py`` run from the project root rewrites them all. The loose files beside them are written by hand: bad inputs of the project's own checks, and the edits of the mutant proofs, each read by the make target that names it.

Test cases
==========

Each case holds the input beats (beats.hex), the expected output words
(words.hex), the two counts (length.hex) and what the case exercises
(summary.txt). A beat is the 128-bit value {sof, eol, data[119:0]} with sof
in bit 121 and eol in bit 120. A configuration beat carries its address in
data[23:16] and its data in data[15:0]. The stream of every case starts
after reset with its configuration beats. The generator uses fixed seeds,
so a rerun rewrites the same files.

Table 1 lists the cases.

{cases}

The table in each summary gives these figures for every frame and slice.

==========  ===================================================================
Column      Figure
==========  ===================================================================
transform   Blocks coded in each mode (also prediction, history, fallback)
QP          Range of the quantizer over the blocks
F max       Largest fullness after a block, in bits
F end       Fullness after the last block
block       Longest block in bits, padding excluded
3-word      Blocks that completed three words, their underflow padding included
forced      Blocks whose cheapest mode did not fit
end pad     Zero bits written after the last block to fill S words
backlog     Largest count of words coded and not yet released, in words
==========  ===================================================================
"""


def write_case(name, description, stream_builder):
    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    built = stream_builder()
    beats = built.beats
    stream, frames = model.run_model(beats)

    table, total = summarize(frames)
    checks, notes = case_checks(name, beats, stream, frames, table, total, vars(built))
    notes = [""] + notes + [""] + ["check: %s: %s" % (text, "met" if met else "NOT MET")
                                   for text, met in checks]
    text = summary_text(name, description, beats, stream, frames, table, total, notes)

    model.write_hex(os.path.join(directory, "beats.hex"), [model.beat_value(b) for b in beats])
    model.write_hex(os.path.join(directory, "words.hex"), stream)
    with open(os.path.join(directory, "length.hex"), "w") as target:
        target.write("%08x\n%08x\n" % (len(beats), len(stream)))
    with open(os.path.join(directory, "summary.txt"), "w") as target:
        target.write(text)

    unmet = [text for text, met in checks if not met]
    return len(beats), len(stream), unmet


def write_readme():
    rule = "%s  %s  %s  %s" % ("=" * 12, "=" * 7, "=" * 7, "=" * 84)
    lines = [rule, "%-12s  %-7s  %-7s  %s" % ("Case", "Beats", "Words", "Content"), rule]
    for name, _, description in CASES_TABLE:
        path = os.path.join(CASES, name, "length.hex")
        if not os.path.exists(path):
            continue
        beats, words = model.read_hex(path)
        lines.append("%-12s  %7d  %7d  %s" % (name, beats, words, description))
    lines.append(rule)
    with open(os.path.join(CASES, "README.rst"), "w") as target:
        target.write(README_HEAD.replace("{cases}", "\n".join(lines)))


def main():
    start = time.time()
    failures = []
    selected = sys.argv[1:]
    for name, builder, description in CASES_TABLE:
        if selected and name not in selected:
            continue
        case_start = time.time()
        beats, words, unmet = write_case(name, description, builder)
        print("%-12s %6d beats %6d words %6.1f s%s"
              % (name, beats, words, time.time() - case_start,
                 "" if not unmet else "  unmet: " + "; ".join(unmet)))
        failures += ["%s: %s" % (name, text) for text in unmet]
    write_readme()
    print("generated in %.1f s" % (time.time() - start))
    if failures:
        print("cases that do not exercise their description:", file=sys.stderr)
        for failure in failures:
            print("  " + failure, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
