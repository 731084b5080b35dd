"""Group coder of one tile column: prediction, quantization, residual code and rate control."""

from dataclasses import dataclass, field

from .colour import rgb_to_ycocg, ycocg_to_rgb
from .constants import (COMPONENT_RANGE, END_GROUPS, MAX_HEIGHT, MAX_ROWS, MAX_WIDTH,
                        MAXGROUP, MID_GREY, MIN_WIDTH, QP_FORCED, SHIFT, THRESHOLD, WORD_BITS,
                        cap)


class StreamError(Exception):
    pass


@dataclass(frozen=True)
class Geometry:
    width: int
    height: int

    @property
    def pixels(self):
        return self.width * self.height

    @property
    def groups(self):
        return -(-self.pixels // 3)

    @property
    def tile_bits(self):
        return self.pixels * 8

    @property
    def tile_words(self):
        return self.tile_bits // WORD_BITS

    def real_pixels(self, group):
        return min(3, self.pixels - 3 * group)


def geometry_legal(width, height, rows, pipes):
    if not MIN_WIDTH <= width <= MAX_WIDTH:
        return False
    if not 1 <= height <= MAX_HEIGHT:
        return False
    if (width * height) % 16 != 0:
        return False
    if Geometry(width, height).groups < END_GROUPS:
        return False
    if not 1 <= rows <= MAX_ROWS:
        return False
    return (pipes & 3) != 0


# Bit fields

def to_twos(value, bits):
    return value & ((1 << bits) - 1)


def from_twos(value, bits):
    if bits == 0:
        return 0
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, low, high):
    return min(max(value, low), high)


def saturate_cap(value, bits):
    if bits == 0:
        return 0
    return saturate(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field_value, bits):
        self.value |= to_twos(field_value, bits) << self.length
        self.length += bits

    def put_bits(self, bit_list):
        for bit in bit_list:
            self.put(bit, 1)


class BitReader:
    """Aligner window of one column: bits held, oldest at bit 0."""

    def __init__(self):
        self.value = 0
        self.held = 0
        self.consumed = 0

    def append(self, word):
        self.value |= word << self.held
        self.held += WORD_BITS

    def take(self, bits):
        if bits > self.held:
            raise StreamError(f"aligner underflow: {bits} bits asked, {self.held} held")
        field_value = self.value & ((1 << bits) - 1)
        self.value >>= bits
        self.held -= bits
        self.consumed += bits
        return field_value


# Rate control

def select_qp(fullness, remaining):
    if remaining <= 2:
        return QP_FORCED
    effective = fullness + max(0, 211 - 12 * remaining)
    for qp, threshold in enumerate(THRESHOLD):
        if effective <= threshold:
            return qp
    return QP_FORCED


def rate_update(fullness, length, drain):
    padding = max(drain - fullness - length, 0)
    return max(fullness + length - drain, 0), padding


# Prediction

def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict(recon, index, group, width, left):
    if group == 0:
        return MID_GREY
    x = index % width
    y = index // width
    if y == 0:
        return left
    above = recon[index - width]
    if x == 0:
        return above
    corner = recon[index - width - 1]
    return tuple(median(left[k], above[k], left[k] + above[k] - corner[k]) for k in range(3))


# Quantization

def quantize(residual, qp, component):
    if qp == QP_FORCED:
        return 0
    shift = SHIFT[qp]
    if shift > 0:
        rounded = (residual + (1 << (shift - 1))) >> shift
    else:
        rounded = residual
    return saturate_cap(rounded, cap(qp, component))


def reconstruct(prediction, quantized, qp, component):
    low, high = COMPONENT_RANGE[component]
    if qp == QP_FORCED:
        return prediction
    return saturate(prediction + (quantized << SHIFT[qp]), low, high)


# Residual code

def value_size(value):
    if value == 0:
        return 0
    if value > 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def component_size(values):
    return max(value_size(v) for v in values)


def size_prefix(previous, size):
    if size == previous:
        return [0]
    if size == previous + 1:
        return [1, 0]
    if size == previous - 1:
        return [1, 1, 0]
    if size == 0:
        return [1, 1, 1, 0]
    return [1, 1, 1, 1] + [(size >> k) & 1 for k in range(4)]


def read_size(reader, previous):
    if reader.take(1) == 0:
        return previous
    if reader.take(1) == 0:
        return previous + 1
    if reader.take(1) == 0:
        return previous - 1
    if reader.take(1) == 0:
        return 0
    return reader.take(4)


# Column state

@dataclass
class GroupCode:
    group: int
    qp: int
    sizes: tuple
    length: int
    padding: int
    fullness_before: int
    fullness_after: int
    bits: int = 0

    @property
    def stream_bits(self):
        return self.length + self.padding


@dataclass
class ColumnState:
    """Per-tile state of one column, shared by the encoder loop and the decoder mirror."""
    geometry: Geometry
    fullness: int = 0
    sizes: tuple = (0, 0, 0)
    group: int = 0
    recon: list = field(default_factory=list)

    def restart(self):
        self.fullness = 0
        self.sizes = (0, 0, 0)
        self.group = 0
        self.recon = []

    @property
    def remaining(self):
        return self.geometry.groups - self.group

    @property
    def finished(self):
        return self.group == self.geometry.groups

    def left(self):
        return self.recon[-1] if self.recon else MID_GREY

    def predictions(self):
        left = self.left()
        base = 3 * self.group
        return [predict(self.recon, base + j, self.group, self.geometry.width, left)
                for j in range(3)]

    def advance(self, qp, sizes, length, reconstructed):
        drain = 8 * self.geometry.real_pixels(self.group)
        fullness_after, padding = rate_update(self.fullness, length, drain)
        code = GroupCode(self.group, qp, sizes, length, padding, self.fullness, fullness_after)
        self.recon.extend(reconstructed)
        self.fullness = fullness_after
        self.sizes = sizes
        self.group += 1
        return code


def pad_group(pixels, geometry, group):
    """Three pixels of a group, the missing ones repeating the last real pixel."""
    base = 3 * group
    real = geometry.real_pixels(group)
    chosen = list(pixels[base:base + real])
    while len(chosen) < 3:
        chosen.append(chosen[-1])
    return chosen


def encode_group(state, pixels_ycocg):
    qp = select_qp(state.fullness, state.remaining)
    predictions = state.predictions()

    # quantize and reconstruct
    quantized = [[0, 0, 0] for _ in range(3)]
    reconstructed = []
    for j in range(3):
        pixel = []
        for k in range(3):
            residual = pixels_ycocg[j][k] - predictions[j][k]
            q = quantize(residual, qp, k)
            quantized[k][j] = q
            pixel.append(reconstruct(predictions[j][k], q, qp, k))
        reconstructed.append(tuple(pixel))

    # residual code
    writer = BitWriter()
    sizes = tuple(component_size(quantized[k]) for k in range(3))
    for k in range(3):
        writer.put_bits(size_prefix(state.sizes[k], sizes[k]))
        for j in range(3):
            writer.put(quantized[k][j], sizes[k])

    code = state.advance(qp, sizes, writer.length, reconstructed)
    code.bits = writer.value
    return code


def decode_group(state, reader, errors=None):
    qp = select_qp(state.fullness, state.remaining)
    start = reader.consumed

    # parse sizes and residuals
    quantized = []
    sizes = []
    for k in range(3):
        size = read_size(reader, state.sizes[k])
        if not 0 <= size <= cap(qp, k):
            raise StreamError(f"group {state.group}: size {size} outside the cap of QP {qp}")
        sizes.append(size)
        quantized.append([from_twos(reader.take(size), size) for _ in range(3)])
    length = reader.consumed - start

    # inverse quantization and reconstruction
    predictions = state.predictions()
    reconstructed = []
    for j in range(3):
        reconstructed.append(tuple(reconstruct(predictions[j][k], quantized[k][j], qp, k)
                                   for k in range(3)))

    code = state.advance(qp, tuple(sizes), length, reconstructed)
    if code.padding:
        if reader.take(code.padding) != 0 and errors is not None:
            errors.append(f"group {code.group}: padding not zero")
    return code, reconstructed


@dataclass
class TileCode:
    groups: list
    bits: int
    length: int
    recon: list

    def words(self):
        count = -(-self.length // WORD_BITS)
        mask = (1 << WORD_BITS) - 1
        return [(self.bits >> (WORD_BITS * n)) & mask for n in range(count)]

    def decoded_rgb(self, geometry):
        return [ycocg_to_rgb(p) for p in self.recon[:geometry.pixels]]


def encode_tile_column(pixels_rgb, geometry):
    """Code W x H RGB pixels of one tile column into its bit stream."""
    if len(pixels_rgb) != geometry.pixels:
        raise ValueError("tile column has the wrong number of pixels")
    converted = [rgb_to_ycocg(p) for p in pixels_rgb]
    state = ColumnState(geometry)
    groups = []
    writer = BitWriter()
    while not state.finished:
        code = encode_group(state, pad_group(converted, geometry, state.group))
        writer.put(code.bits, code.length)
        writer.put(0, code.padding)
        groups.append(code)
    return TileCode(groups, writer.value, writer.length, state.recon)


class ColumnDecoder:
    """Aligner, parser and reconstruction of one column across its tile rows."""

    def __init__(self, geometry):
        self.geometry = geometry
        self.state = ColumnState(geometry)
        self.reader = BitReader()
        self.words_left = geometry.tile_words
        self.errors = []

    def wants_word(self):
        return self.reader.held < MAXGROUP and self.words_left > 0

    def push_word(self, word):
        self.reader.append(word)
        self.words_left -= 1

    def decode_group(self):
        code, reconstructed = decode_group(self.state, self.reader, self.errors)
        pixels = None
        if self.state.finished:
            pixels = [ycocg_to_rgb(p) for p in self.state.recon[:self.geometry.pixels]]
            if self.reader.held != 0 or self.words_left != 0:
                self.errors.append(f"tile ends with {self.reader.held} bits held and "
                                   f"{self.words_left} words left")
            self.state.restart()
            self.reader = BitReader()
            self.words_left = self.geometry.tile_words
        return code, pixels


def decode_tile_column(words, geometry):
    """Decode one tile column from its own words, fetched by the demand rule."""
    decoder = ColumnDecoder(geometry)
    source = iter(words)
    pixels = None
    while pixels is None:
        if decoder.wants_word():
            decoder.push_word(next(source))
        _, pixels = decoder.decode_group()
    if decoder.errors:
        raise StreamError("; ".join(decoder.errors))
    return pixels
