# ============================================================================
# pdsc_model.py : bit-exact reference of the pdsc_top output stream
# ============================================================================

import argparse
import sys
from operator import sub

# ---------------------------------------------------------------- parameters
BP_CANDIDATES        = 68
ICH_LAG              = 3
CREDIT_WORDS         = 32
RATE_BUFFER_WORDS    = 256
SLICES               = 4
WORD_BITS            = 128
LONGEST_BLOCK        = 290
MOST_WORDS_PER_BLOCK = 3

MODE_TRANSFORM       = 0
MODE_PREDICTION      = 1
MODE_HISTORY         = 2
MODE_FALLBACK        = 3
MODE_NAMES           = ("transform", "prediction", "history", "fallback")

HISTORY_SETS         = 128
HISTORY_WAYS         = 2


class ModelError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


def index_bits(candidates):
    return (candidates - 1).bit_length()


# ============================================================================
# 2 Pixel input and configuration
# ============================================================================

ADDRESS_SLICE_WIDTH    = 0x00
ADDRESS_PICTURE_HEIGHT = 0x01
ADDRESS_BLOCK_BITS     = 0x02
ADDRESS_INITIAL_DELAY  = 0x03
ADDRESS_QP_THRESHOLD   = 0x10

RESET_THRESHOLDS = (512, 1024, 2048, 3072, 4096, 6144,
                    8192, 10240, 12288, 14336, 16384, 18432)

RESET_REGISTERS = {
    ADDRESS_SLICE_WIDTH:    480,
    ADDRESS_PICTURE_HEIGHT: 1080,
    ADDRESS_BLOCK_BITS:     64,
    ADDRESS_INITIAL_DELAY:  16,
}
for i, threshold in enumerate(RESET_THRESHOLDS):
    RESET_REGISTERS[ADDRESS_QP_THRESHOLD + i] = threshold


def configuration_beat(address, data):
    return (1, 1, ((address & 0xFF) << 16) | (data & 0xFFFF))


def pixel_word(red, green, blue):
    return (red << 20) | (green << 10) | blue


def pixel_components(word):
    return ((word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF)


def lane_pixels(data):
    return [pixel_components((data >> (30 * lane)) & 0x3FFFFFFF)
            for lane in range(SLICES)]


def fmax_bits(delay, target):
    return WORD_BITS * (RATE_BUFFER_WORDS - CREDIT_WORDS - 4
                        - (delay * target + WORD_BITS - 1) // WORD_BITS)


class FrameConfiguration:
    def __init__(self, registers):
        self.width      = registers[ADDRESS_SLICE_WIDTH]
        self.height     = registers[ADDRESS_PICTURE_HEIGHT]
        self.target     = registers[ADDRESS_BLOCK_BITS]
        self.delay      = registers[ADDRESS_INITIAL_DELAY]
        self.thresholds = tuple(registers[ADDRESS_QP_THRESHOLD + i] for i in range(12))

        require(128 <= self.width <= 1920 and self.width % 8 == 0,
                "slice_width %d outside its legal range" % self.width)
        require(2 <= self.height <= 4095,
                "picture_height %d outside its legal range" % self.height)
        require(32 <= self.target <= 128,
                "block_bits %d outside its legal range" % self.target)
        require(8 <= self.delay <= 63,
                "initial_delay %d outside its legal range" % self.delay)

        self.blocks_per_line = self.width // 8
        self.blocks = self.height * self.blocks_per_line
        self.fmax = fmax_bits(self.delay, self.target)
        self.frame_words = ((self.blocks * self.target + WORD_BITS - 1) // WORD_BITS
                            + self.fmax // WORD_BITS)

    def released_words(self, blocks_dealt):
        if blocks_dealt >= self.blocks:
            return self.frame_words
        return max(blocks_dealt - self.delay, 0) * self.target // WORD_BITS


class ShadowRegisters:
    def __init__(self):
        self.registers = dict(RESET_REGISTERS)

    def write(self, address, data):
        if address in self.registers:
            self.registers[address] = data & 0xFFFF

    def activate(self):
        return FrameConfiguration(self.registers)


# ============================================================================
# 3 Slice coding
# ============================================================================

# ---------------------------------------------------------------- field widths
def width(value):
    if value >= 0:
        return value.bit_length() + 1 if value else 0
    return (-value - 1).bit_length() + 1


def clamp(value):
    return 0 if value < 0 else 1023 if value > 1023 else value


# ---------------------------------------------------------------- quantizer
def quantize(value, shift):
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


class Candidate:
    def __init__(self, mode, fields, distortion, reconstruction):
        self.mode = mode
        self.fields = fields
        self.bits = sum(field_width for _, field_width in fields)
        self.distortion = distortion
        self.reconstruction = reconstruction

    @property
    def cost(self):
        return self.bits + self.distortion


# ---------------------------------------------------------------- transform mode
def walsh_sign(i, j):
    return -1 if bin(i & j).count("1") & 1 else 1


HADAMARD = tuple(tuple(walsh_sign(i, j) for j in range(8)) for i in range(8))


def forward_transform(values):
    return [sum(s * v for s, v in zip(row, values)) for row in HADAMARD]


def transform_mode(pixels, qp):
    shift = qp + 2
    fields = [(MODE_TRANSFORM, 2)]
    error = 0
    reconstructed = []

    for component in range(3):
        coefficients = forward_transform([p[component] - 512 for p in pixels])
        levels = [quantize(c, shift) for c in coefficients]
        dequantized = [level << shift for level in levels]
        error += sum(abs(c - e) for c, e in zip(coefficients, dequantized))

        # S(i, j) is symmetric, so the inverse uses the same rows
        inverse = forward_transform(dequantized)
        reconstructed.append([clamp(512 + ((r + 4) >> 3)) for r in inverse])

        dc_width = width(levels[0])
        ac_width = max(width(level) for level in levels[1:])
        fields.append((dc_width, 4))
        fields.append((ac_width, 4))
        fields.append((levels[0], dc_width))
        fields.extend((level, ac_width) for level in levels[1:])

    reconstruction = list(zip(*reconstructed))
    return Candidate(MODE_TRANSFORM, fields, error >> 2, reconstruction)


# ---------------------------------------------------------------- prediction mode
def candidate_position(index, candidates):
    reach = candidates // 4
    if index < candidates // 2:
        return 1, index - reach
    return 2, index - candidates // 2 - reach


def block_search(flat, above, above_two, block, slice_width, candidates):
    best_index = None
    best_sad = None
    for index in range(candidates):
        distance, offset = candidate_position(index, candidates)
        start = 8 * block + offset
        if start < 0 or start + 7 > slice_width - 1:
            continue
        line = above if distance == 1 else above_two
        sad = sum(map(abs, map(sub, flat, line[3 * start:3 * start + 24])))
        if best_sad is None or sad < best_sad:
            best_index = index
            best_sad = sad
    return best_index


def prediction_mode(pixels, above, above_two, block, slice_width, qp, candidates):
    flat = [v for p in pixels for v in p]
    index = block_search(flat, above, above_two, block, slice_width, candidates)
    distance, offset = candidate_position(index, candidates)
    line = above if distance == 1 else above_two
    start = 3 * (8 * block + offset)
    predicted = line[start:start + 24]

    fields = [(MODE_PREDICTION, 2), (index, index_bits(candidates))]
    error = 0
    reconstructed = []
    for component in range(3):
        prediction = predicted[component::3]
        residuals = [p[component] - pred for p, pred in zip(pixels, prediction)]
        levels = [quantize(v, qp) for v in residuals]
        dequantized = [level << qp for level in levels]
        error += sum(abs(v - e) for v, e in zip(residuals, dequantized))
        reconstructed.append([clamp(pred + e) for pred, e in zip(prediction, dequantized)])

        group_width = max(width(level) for level in levels)
        fields.append((group_width, 4))
        fields.extend((level, group_width) for level in levels)

    reconstruction = list(zip(*reconstructed))
    return Candidate(MODE_PREDICTION, fields, error, reconstruction)


# ---------------------------------------------------------------- history mode
def rotate_left10(value, amount):
    return ((value << amount) | (value >> (10 - amount))) & 0x3FF


def history_set(color):
    red, green, blue = color
    h = red ^ rotate_left10(green, 3) ^ rotate_left10(blue, 6)
    return (h & 0x7F) ^ (h >> 7)


class ColorHistory:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [[None] * HISTORY_WAYS for _ in range(HISTORY_SETS)]
        self.replacement = [0] * HISTORY_SETS

    def lookup(self, color):
        index = history_set(color)
        for way, entry in enumerate(self.entries[index]):
            if entry == color:
                return index, way
        return None

    def update(self, color):
        index = history_set(color)
        ways = self.entries[index]
        if color in ways:
            self.replacement[index] = 1 - ways.index(color)
            return None
        way = self.replacement[index]
        evicted = ways[way]
        ways[way] = color
        self.replacement[index] = 1 - way
        return evicted

    def state(self):
        return tuple((ways[0], ways[1], self.replacement[index])
                     for index, ways in enumerate(self.entries))


def history_mode(pixels, history):
    codes = [history.lookup(p) for p in pixels]
    if None in codes:
        return None
    fields = [(MODE_HISTORY, 2)]
    for index, way in codes:
        fields.append((index, 7))
        fields.append((way, 1))
    return Candidate(MODE_HISTORY, fields, 0, list(pixels))


# ---------------------------------------------------------------- history visibility
# The check replays the updates from an empty table with its own bitwise hash,
# so that it shares no code with the history that the coder uses.
def history_set_bitwise(color):
    red, green, blue = color
    h = 0
    for bit in range(10):
        value = ((red >> bit) ^ (green >> ((bit - 3) % 10)) ^ (blue >> ((bit - 6) % 10))) & 1
        h |= value << bit
    low = h & 0x7F
    high = h >> 7
    return low ^ high


def replay_history(updates, count, hash_cache):
    ways = {}
    pointer = {}
    for color in updates[:count]:
        index = hash_cache.get(color)
        if index is None:
            index = history_set_bitwise(color)
            hash_cache[color] = index
        hit = None
        for way in (0, 1):
            if ways.get((index, way)) == color:
                hit = way
        if hit is None:
            way = pointer.get(index, 0)
            ways[(index, way)] = color
            pointer[index] = 1 - way
        else:
            pointer[index] = 1 - hit
    return tuple((ways.get((index, 0)), ways.get((index, 1)), pointer.get(index, 0))
                 for index in range(HISTORY_SETS))


def check_history_visibility(seen_state, updates, block, lag, hash_cache):
    visible = max(block - lag + 1, 0)
    require(seen_state == replay_history(updates, visible, hash_cache),
            "block %d does not see exactly the updates of blocks 0 to %d"
            % (block, block - lag))


# ---------------------------------------------------------------- fallback mode
def fallback_mode(pixels):
    means = tuple((sum(p[component] for p in pixels) + 4) >> 3 for component in range(3))
    fields = [(MODE_FALLBACK, 2)] + [(m, 10) for m in means]
    return Candidate(MODE_FALLBACK, fields, 0, [means] * 8)


# ---------------------------------------------------------------- mode decision
def mode_fits(candidate, fullness, target, fmax):
    return fullness + candidate.bits - target <= fmax


def mode_decision(candidates, fallback, fullness, target, fmax):
    available = [c for c in candidates if c is not None]
    fitting = [c for c in available if mode_fits(c, fullness, target, fmax)]
    cheapest = min(available, key=lambda c: (c.cost, c.mode))
    if not fitting:
        return fallback, cheapest
    return min(fitting, key=lambda c: (c.cost, c.mode)), cheapest


# ============================================================================
# 4 Buffer model and rate control
# ============================================================================

def buffer_update(fullness, bits, target):
    fullness = fullness + bits - target
    if fullness < 0:
        return 0, -fullness
    return fullness, 0


def quantizer_select(fullness, thresholds):
    return sum(1 for threshold in thresholds if fullness >= threshold)


class WordPacker:
    def __init__(self):
        self.words = []
        self.pending = 0
        self.pending_bits = 0
        self.total_bits = 0

    def put(self, value, field_width):
        if field_width == 0:
            return
        self.pending = (self.pending << field_width) | (value & ((1 << field_width) - 1))
        self.pending_bits += field_width
        self.total_bits += field_width
        while self.pending_bits >= WORD_BITS:
            self.pending_bits -= WORD_BITS
            self.words.append(self.pending >> self.pending_bits)
            self.pending &= (1 << self.pending_bits) - 1

    def put_zeros(self, count):
        while count > 0:
            step = min(count, WORD_BITS)
            self.put(0, step)
            count -= step


def check_longest_block(bits, words_completed):
    require(bits <= LONGEST_BLOCK,
            "block of %d bits exceeds the %d-bit bound" % (bits, LONGEST_BLOCK))
    require(words_completed <= MOST_WORDS_PER_BLOCK,
            "block completes %d words" % words_completed)


def check_fullness(fullness, fmax):
    require(0 <= fullness <= fmax,
            "fullness %d outside 0 to FMAX %d" % (fullness, fmax))


def check_rate_buffer(words_coded, words_released):
    backlog = words_coded - words_released
    require(backlog <= RATE_BUFFER_WORDS - CREDIT_WORDS,
            "%d words coded and not released exceed the credit limit" % backlog)
    return backlog


def check_frame_length(packer, frame_words):
    require(len(packer.words) == frame_words and packer.pending_bits == 0,
            "slice frame holds %d words and %d bits, not S = %d words"
            % (len(packer.words), packer.pending_bits, frame_words))


# ============================================================================
# Slice encoder
# ============================================================================

class BlockRecord:
    __slots__ = ("mode", "qp", "bits", "pad", "fullness", "words_completed",
                 "backlog", "forced", "preferred", "evicted", "reconstruction")


class SliceEncoder:
    def __init__(self, candidates=BP_CANDIDATES, lag=ICH_LAG):
        self.candidates = candidates
        self.lag = lag
        self.history = ColorHistory()
        self.hash_cache = {}

    # ---------------------------------------------------------- frame start
    def start_frame(self, configuration):
        self.configuration = configuration
        self.history.clear()
        self.pending_updates = []
        self.updates = []
        reference = [512] * (3 * configuration.width)
        self.above = reference
        self.above_two = reference
        self.current = []
        self.block_in_line = 0
        self.block = 0
        self.pixels = []
        self.fullness = 0
        self.qp = quantizer_select(0, configuration.thresholds)
        self.packer = WordPacker()
        self.records = []

    def take(self, pixel):
        self.pixels.append(pixel)
        if len(self.pixels) == 8:
            self.code_block(self.pixels)
            self.pixels = []

    # ---------------------------------------------------------- history pipeline
    def apply_visible_updates(self, last_block):
        while self.pending_updates and self.pending_updates[0][0] <= last_block:
            block, color = self.pending_updates.pop(0)
            evicted = self.history.update(color)
            self.records[block].evicted = evicted is not None

    # ---------------------------------------------------------- one block
    def code_block(self, pixels):
        configuration = self.configuration
        target = configuration.target
        fmax = configuration.fmax

        self.apply_visible_updates(self.block - self.lag)
        check_history_visibility(self.history.state(), self.updates, self.block,
                                 self.lag, self.hash_cache)

        transform = transform_mode(pixels, self.qp)
        prediction = prediction_mode(pixels, self.above, self.above_two,
                                     self.block_in_line, configuration.width,
                                     self.qp, self.candidates)
        history = history_mode(pixels, self.history)
        fallback = fallback_mode(pixels)
        chosen, cheapest = mode_decision((transform, prediction, history), fallback,
                                         self.fullness, target, fmax)

        # coding and padding
        words_before = len(self.packer.words)
        for value, field_width in chosen.fields:
            self.packer.put(value, field_width)
        fullness, pad = buffer_update(self.fullness, chosen.bits, target)
        self.packer.put_zeros(pad)
        words_completed = len(self.packer.words) - words_before
        check_longest_block(chosen.bits, words_completed)
        check_fullness(fullness, fmax)
        backlog = check_rate_buffer(len(self.packer.words),
                                    configuration.released_words(self.block + 1))

        record = BlockRecord()
        record.mode = chosen.mode
        record.qp = self.qp
        record.bits = chosen.bits
        record.pad = pad
        record.fullness = fullness
        record.words_completed = words_completed
        record.backlog = backlog
        record.forced = chosen is not cheapest
        record.preferred = cheapest.mode
        record.evicted = False
        record.reconstruction = chosen.reconstruction
        self.records.append(record)

        # history update of this block
        update = chosen.reconstruction[0]
        self.updates.append(update)
        self.pending_updates.append((self.block, update))

        # reconstructed line
        for p in chosen.reconstruction:
            self.current.extend(p)
        self.block += 1
        self.block_in_line += 1
        if self.block_in_line == configuration.blocks_per_line:
            self.above_two = self.above
            self.above = self.current
            self.current = []
            self.block_in_line = 0

        self.fullness = fullness
        self.qp = quantizer_select(fullness, configuration.thresholds)

    # ---------------------------------------------------------- end of frame
    def finish_frame(self):
        configuration = self.configuration
        require(self.block == configuration.blocks and not self.pixels,
                "frame ended after %d of %d blocks" % (self.block, configuration.blocks))
        self.end_padding = configuration.frame_words * WORD_BITS - self.packer.total_bits
        require(self.end_padding >= 0,
                "frame of %d bits exceeds S words" % self.packer.total_bits)
        self.packer.put_zeros(self.end_padding)
        check_frame_length(self.packer, configuration.frame_words)
        self.apply_visible_updates(self.block)
        return self.packer.words


# ============================================================================
# 5 Output order
# ============================================================================

class FrameRecord:
    def __init__(self, configuration, first_beat):
        self.configuration = configuration
        self.first_beat = first_beat
        self.last_beat = None
        self.slices = []


def interleave(slice_words):
    stream = []
    for index in range(len(slice_words[0])):
        for words in slice_words:
            stream.append(words[index])
    return stream


def run_model(beats, candidates=BP_CANDIDATES, lag=ICH_LAG):
    require(candidates % 4 == 0 and candidates >= 4,
            "BP_CANDIDATES %d is not a multiple of 4" % candidates)
    shadow = ShadowRegisters()
    encoders = [SliceEncoder(candidates, lag) for _ in range(SLICES)]
    stream = []
    frames = []
    frame = None
    line = 0
    column = 0

    for number, (sof, eol, data) in enumerate(beats):
        # configuration beat
        if sof and eol:
            shadow.write((data >> 16) & 0xFF, data & 0xFFFF)
            continue

        # frame start
        if sof:
            require(frame is None, "beat %d starts a frame inside a frame" % number)
            frame = FrameRecord(shadow.activate(), number)
            for encoder in encoders:
                encoder.start_frame(frame.configuration)
            line = 0
            column = 0
        require(frame is not None, "beat %d is a pixel beat outside a frame" % number)
        require(bool(sof) == (line == 0 and column == 0),
                "beat %d has a misplaced frame start" % number)
        last_in_line = column == frame.configuration.width - 1
        require(bool(eol) == last_in_line,
                "beat %d has a misplaced line end" % number)

        for encoder, pixel in zip(encoders, lane_pixels(data)):
            encoder.take(pixel)
        column += 1
        if last_in_line:
            column = 0
            line += 1

        # frame end
        if line == frame.configuration.height:
            frame.last_beat = number
            stream.extend(interleave([encoder.finish_frame() for encoder in encoders]))
            frame.slices = [(encoder.records, encoder.end_padding, encoder.history.state())
                            for encoder in encoders]
            frames.append(frame)
            frame = None

    require(frame is None, "stream ends inside a frame")
    return stream, frames


# ============================================================================
# Files
# ============================================================================

def beat_value(beat):
    sof, eol, data = beat
    return (sof << 121) | (eol << 120) | data


def beat_from_value(value):
    return ((value >> 121) & 1, (value >> 120) & 1, value & ((1 << 120) - 1))


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def write_hex(path, values, digits=32):
    with open(path, "w") as target:
        for value in values:
            target.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="Reference output stream of pdsc_top")
    parser.add_argument("beats", help="beats file, one 128-bit beat a line in hex")
    parser.add_argument("--candidates", type=int, default=BP_CANDIDATES)
    parser.add_argument("--output", help="words file to write (default standard output)")
    arguments = parser.parse_args()

    beats = [beat_from_value(value) for value in read_hex(arguments.beats)]
    try:
        stream, _ = run_model(beats, arguments.candidates)
    except ModelError as error:
        print("pdsc_model: %s" % error, file=sys.stderr)
        return 1
    if arguments.output:
        write_hex(arguments.output, stream)
    else:
        for word in stream:
            print("%032x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
