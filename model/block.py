"""The blit engine at the level of its streams: compressed input, span beats, compressed output."""

from dataclasses import dataclass, field

from .codec import Geometry, StreamError, geometry_legal
from .combine import combine_pixel
from .stream import COLUMNS, StreamWord, decode_slice, encode_slice, group_sequence

PIPE_COUNT = 2
SIGNATURE_POLY = 0xEDB88320


@dataclass
class SpanPixel:
    red: int
    green: int
    blue: int
    alpha: int
    strobes: int = 0xF

    @property
    def rgba(self):
        return (self.red, self.green, self.blue, self.alpha)


@dataclass
class Job:
    pipes: int
    op: int
    width: int
    height: int
    rows: int
    destination: dict
    span: dict

    @property
    def geometry(self):
        return Geometry(self.width, self.height)

    @property
    def enabled(self):
        return [p for p in range(PIPE_COUNT) if self.pipes >> p & 1]


@dataclass
class PortWord:
    pipe: int
    word: StreamWord

    @property
    def tdest(self):
        return self.pipe << 2 | self.word.column

    def line(self):
        return self.word.last << 131 | self.tdest << 128 | self.word.data


@dataclass
class SpanBeat:
    data: int
    strobes: int
    last: bool

    def line(self):
        return self.last << 216 | self.strobes << 192 | self.data


@dataclass
class JobResult:
    cin: list
    span: list
    cout: dict
    slices_in: dict = field(default_factory=dict)
    slices_out: dict = field(default_factory=dict)
    decoded: dict = field(default_factory=dict)
    combined: dict = field(default_factory=dict)
    signature: dict = field(default_factory=dict)


def alternate(streams):
    """Port order: strict alternation between the pipes while both have words left."""
    order = []
    position = {pipe: 0 for pipe in streams}
    pipes = sorted(streams)
    turn = 0
    while True:
        waiting = [p for p in pipes if position[p] < len(streams[p])]
        if not waiting:
            return order
        pipe = pipes[turn % len(pipes)]
        if position[pipe] < len(streams[pipe]):
            order.append(PortWord(pipe, streams[pipe][position[pipe]]))
            position[pipe] += 1
        turn += 1


def output_signature(words):
    """CRC-32 of a pipe's output words, each word's tdata taken from bit 0 up."""
    crc = 0xFFFFFFFF
    for word in words:
        for i in range(128):
            feedback = (crc ^ word.data >> i) & 1
            crc >>= 1
            if feedback:
                crc ^= SIGNATURE_POLY
    return crc ^ 0xFFFFFFFF


def span_beats(job):
    geometry = job.geometry
    beats = []
    for row, group, column in group_sequence(geometry, job.rows):
        data = 0
        strobes = 0
        for pipe in job.enabled:
            tile = job.span[pipe][row][column]
            for j in range(geometry.real_pixels(group)):
                pixel = tile[3 * group + j]
                lane = 3 * pipe + j
                value = pixel.red | pixel.green << 8 | pixel.blue << 16 | pixel.alpha << 24
                data |= value << (32 * lane)
                strobes |= pixel.strobes << (4 * lane)
        last = group == geometry.groups - 1 and column == COLUMNS - 1
        beats.append(SpanBeat(data, strobes, last))
    return beats


def combine_slice(job, pipe, decoded):
    combined = []
    for row in range(job.rows):
        tiles = []
        for column in range(COLUMNS):
            span = job.span[pipe][row][column]
            destination = decoded[row][column]
            tiles.append([combine_pixel(job.op, s.rgba, s.strobes, d)
                          for s, d in zip(span, destination)])
        combined.append(tiles)
    return combined


def run_job(job):
    if not geometry_legal(job.width, job.height, job.rows, job.pipes):
        raise ValueError("illegal geometry")
    geometry = job.geometry
    result = JobResult(cin=[], span=span_beats(job), cout={})

    for pipe in job.enabled:
        source = encode_slice(job.destination[pipe], geometry, job.rows)
        decoded = decode_slice(source.words, geometry, job.rows)
        if decoded.tag_errors or decoded.tile_end_errors or decoded.stream_errors:
            raise StreamError(f"pipe {pipe} does not read back its own input stream")
        combined = combine_slice(job, pipe, decoded.pixels)
        output = encode_slice(combined, geometry, job.rows)
        result.slices_in[pipe] = source
        result.slices_out[pipe] = output
        result.decoded[pipe] = decoded.pixels
        result.combined[pipe] = combined
        result.cout[pipe] = output.words

    result.signature = {pipe: output_signature(result.cout.get(pipe, [])) for pipe in range(PIPE_COUNT)}
    result.cin = alternate({pipe: result.slices_in[pipe].words for pipe in job.enabled})
    return result


def route_input(cin, pipes):
    """Split the compressed input port by tdest pipe, dropping words for a disabled pipe."""
    streams = {p: [] for p in range(PIPE_COUNT) if pipes >> p & 1}
    dropped = []
    for index, port_word in enumerate(cin):
        if port_word.pipe in streams:
            streams[port_word.pipe].append(port_word.word)
        else:
            dropped.append(index)
    return streams, dropped
