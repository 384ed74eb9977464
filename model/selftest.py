# ============================================================================
# selftest.py : hand-worked checks of the reference model
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pdsc_model as model

failures = []


def expect(name, actual, expected):
    if actual != expected:
        failures.append("%s: got %r, expected %r" % (name, actual, expected))


def expect_error(name, action):
    try:
        action()
    except model.ModelError:
        return
    failures.append("%s: no model error raised" % name)


def bit_string(fields):
    return "".join(format(value & ((1 << width) - 1), "0%db" % width)
                   for value, width in fields if width)


# ---------------------------------------------------------------- field widths
for value, expected in ((0, 0), (1, 2), (-1, 1), (-2, 2), (2, 3), (127, 8),
                        (-128, 8), (128, 9), (1023, 11), (-1024, 11)):
    expect("wid(%d)" % value, model.width(value), expected)

# ---------------------------------------------------------------- quantizer
for value, shift, expected in ((7, 0, 7), (5, 1, 3), (-5, 1, -3), (6, 2, 2), (-6, 2, -2),
                               (1, 2, 0), (2, 2, 1), (-2, 2, -1), (-1023, 4, -64)):
    expect("q(%d, %d)" % (value, shift), model.quantize(value, shift), expected)

# ---------------------------------------------------------------- transform
ramp = [512, 516, 520, 524, 528, 532, 536, 540]
expect("transform of a ramp", model.forward_transform([v - 512 for v in ramp]),
       [112, -16, -32, 0, -64, 0, 0, 0])

ramp_block = [(v, v, v) for v in ramp]
exact = model.transform_mode(ramp_block, 0)
expect("ramp at QP 0, reconstruction", exact.reconstruction, ramp_block)
expect("ramp at QP 0, bits", exact.bits, 2 + 3 * (8 + 6 + 7 * 5))

coarse = model.transform_mode(ramp_block, 3)
expect("ramp at QP 3, reconstruction", [p[0] for p in coarse.reconstruction],
       [512, 520, 520, 528, 528, 536, 536, 544])
expect("ramp at QP 3, distortion", coarse.distortion, 24)
expect("ramp at QP 3, code", bit_string(coarse.fields),
       "00" + ("0100" "0010" "0100" "11" "11" "00" "10" "00" "00" "00") * 3)

# a flat block below 512 rounds the reconstruction towards minus infinity
flat = model.transform_mode([(500, 500, 500)] * 8, 4)
expect("flat 500 at QP 4, reconstruction", flat.reconstruction[0], (496, 496, 496))
expect("flat 500 at QP 4, distortion", flat.distortion, (3 * 32) >> 2)

# ---------------------------------------------------------------- fallback
fallback = model.fallback_mode([(r, 1023, 3 if j == 7 else 0) for j, r in enumerate(range(8))])
expect("fallback code", "%08x" % int(bit_string(fallback.fields), 2), "c04ffc00")

# ---------------------------------------------------------------- history hash
expect("set of (0x155, 0x0f0, 0x003)", model.history_set((0x155, 0x0F0, 0x003)), 16)
expect("set of white", model.history_set((1023, 1023, 1023)), 120)
expect("set of mid-grey", model.history_set((512, 512, 512)), 32)
expect("bitwise set of (0x155, 0x0f0, 0x003)",
       model.history_set_bitwise((0x155, 0x0F0, 0x003)), 16)

history = model.ColorHistory()
expect("replacement fills way 0 first", (history.update((1023, 1023, 1023)),
                                         history.lookup((1023, 1023, 1023))), (None, (120, 0)))

# ---------------------------------------------------------------- buffer model
expect("FMAX at reset", model.fmax_bits(16, 64), 27136)
expect("quantizer at 512", model.quantizer_select(512, model.RESET_THRESHOLDS), 1)
expect("quantizer at 511", model.quantizer_select(511, model.RESET_THRESHOLDS), 0)
expect("quantizer at 20000", model.quantizer_select(20000, model.RESET_THRESHOLDS), 12)
expect("underflow", model.buffer_update(5, 21, 32), (0, 6))

# ---------------------------------------------------------------- one frame
# A mid-grey frame codes every block of line 0 in the prediction mode with
# the lowest valid index, 21 bits, and 11 bits of underflow padding.
beats = [model.configuration_beat(model.ADDRESS_SLICE_WIDTH, 128),
         model.configuration_beat(model.ADDRESS_PICTURE_HEIGHT, 2),
         model.configuration_beat(model.ADDRESS_BLOCK_BITS, 32)]
grey = model.pixel_word(512, 512, 512)
grey_beat = sum(grey << (30 * lane) for lane in range(4))
for y in range(2):
    for x in range(128):
        beats.append((int(x == 0 and y == 0), int(x == 127), grey_beat))
stream, frames = model.run_model(beats)
expect("words of a grey frame", len(stream), 4 * 224)
expect("first word", "%032x" % stream[0], "48800000448000004080000040000000")
expect("first word of slice 3", stream[3], stream[0])

# ---------------------------------------------------------------- checks fail
expect_error("longest block", lambda: model.check_longest_block(315, 1))
expect_error("four words from one block", lambda: model.check_longest_block(300, 4))
expect_error("backlog over the credit limit", lambda: model.check_rate_buffer(225, 0))
expect_error("fullness over FMAX", lambda: model.check_fullness(27137, 27136))
short = model.WordPacker()
short.put_zeros(224 * 128 - 1)
expect_error("short frame", lambda: model.check_frame_length(short, 224))

updates = [(64, 0, 0), (0, 64, 0), (0, 0, 64), (64, 64, 0)]
early = model.ColorHistory()
for color in updates[:3]:
    early.update(color)
expect_error("history one block early",
             lambda: model.check_history_visibility(early.state(), updates, 4, 3, {}))
model.check_history_visibility(early.state(), updates, 5, 3, {})

long_line = list(beats)
long_line.insert(10, (0, 0, grey_beat))
expect_error("long line", lambda: model.run_model(long_line))

# ---------------------------------------------------------------- decoder
# The stream of a case is parsed back from words.hex, repeating the buffer
# model from the bits alone, and must give the coder's reconstruction.
class BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 128) | word
        self.length = 128 * len(words)
        self.position = 0

    def unsigned(self, width):
        self.position += width
        return (self.value >> (self.length - self.position)) & ((1 << width) - 1)

    def signed(self, width):
        if width == 0:
            return 0
        value = self.unsigned(width)
        return value - (1 << width) if value >> (width - 1) else value


def decode_block(reader, qp, above, above_two, block, slice_width, table):
    mode = reader.unsigned(2)
    if mode == model.MODE_TRANSFORM:
        components = []
        for _ in range(3):
            dc_width = reader.unsigned(4)
            ac_width = reader.unsigned(4)
            levels = [reader.signed(dc_width)] + [reader.signed(ac_width) for _ in range(7)]
            inverse = model.forward_transform([level << (qp + 2) for level in levels])
            components.append([model.clamp(512 + ((r + 4) >> 3)) for r in inverse])
        return mode, list(zip(*components))
    if mode == model.MODE_PREDICTION:
        index = reader.unsigned(model.index_bits(model.BP_CANDIDATES))
        distance, offset = model.candidate_position(index, model.BP_CANDIDATES)
        start = 8 * block + offset
        if start < 0 or start + 7 >= slice_width:
            raise model.ModelError("invalid candidate %d at block %d" % (index, block))
        line = above if distance == 1 else above_two
        components = []
        for component in range(3):
            group_width = reader.unsigned(4)
            levels = [reader.signed(group_width) for _ in range(8)]
            components.append([model.clamp(line[start + j][component] + (levels[j] << qp))
                               for j in range(8)])
        return mode, list(zip(*components))
    if mode == model.MODE_HISTORY:
        pixels = []
        for _ in range(8):
            index = reader.unsigned(7)
            way = reader.unsigned(1)
            color = table.get((index, way))
            if color is None:
                raise model.ModelError("history code names an empty entry")
            pixels.append(color)
        return mode, pixels
    means = tuple(reader.unsigned(10) for _ in range(3))
    return mode, [means] * 8


def decode_frame(words, configuration):
    reader = BitReader(words)
    reference = [(512, 512, 512)] * configuration.width
    above, above_two, current = reference, reference, []
    fullness = 0
    qp = model.quantizer_select(0, configuration.thresholds)
    table, pointer, colors = {}, {}, []
    decoded = []
    for number in range(configuration.blocks):
        # history of blocks 0 to number - ICH_LAG
        if number >= model.ICH_LAG:
            color = colors[number - model.ICH_LAG]
            index = model.history_set_bitwise(color)
            hit = [way for way in (0, 1) if table.get((index, way)) == color]
            if hit:
                pointer[index] = 1 - hit[0]
            else:
                way = pointer.get(index, 0)
                table[(index, way)] = color
                pointer[index] = 1 - way

        block = number % configuration.blocks_per_line
        start = reader.position
        mode, pixels = decode_block(reader, qp, above, above_two, block,
                                    configuration.width, table)
        fullness += reader.position - start - configuration.target
        if fullness < 0:
            if reader.unsigned(-fullness):
                raise model.ModelError("non-zero underflow padding at block %d" % number)
            fullness = 0
        qp = model.quantizer_select(fullness, configuration.thresholds)
        colors.append(pixels[0])
        decoded.append((mode, pixels))

        current.extend(pixels)
        if block == configuration.blocks_per_line - 1:
            above_two, above, current = above, current, []

    rest = reader.length - reader.position
    if reader.unsigned(rest):
        raise model.ModelError("non-zero end padding")
    return decoded


def decode_case(name):
    directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                             "tests", "cases", name)
    beats = [model.beat_from_value(v) for v in model.read_hex(os.path.join(directory, "beats.hex"))]
    words = model.read_hex(os.path.join(directory, "words.hex"))
    _, frames = model.run_model(beats)
    position = 0
    for number, frame in enumerate(frames):
        count = frame.configuration.frame_words
        for lane in range(model.SLICES):
            slice_words = words[position + lane:position + model.SLICES * count:model.SLICES]
            decoded = decode_frame(slice_words, frame.configuration)
            coded = [(r.mode, list(r.reconstruction)) for r in frame.slices[lane][0]]
            expect("%s frame %d slice %d decodes" % (name, number, lane), decoded, coded)
        position += model.SLICES * count
    expect("%s word count" % name, position, len(words))


for case in ("workload", "config", "edges", "interleave", "history", "frame_end",
             "noise", "indexed"):
    try:
        decode_case(case)
    except (model.ModelError, OSError) as error:
        failures.append("%s does not decode: %s" % (case, error))

# ---------------------------------------------------------------- result
if failures:
    for failure in failures:
        print("FAIL %s" % failure)
    print("selftest: %d failures" % len(failures))
    sys.exit(1)
print("selftest: all checks passed")
