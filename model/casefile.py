"""Test case folders shared with the testbench: job, cin, span and cout memory images."""

from pathlib import Path

from .block import PIPE_COUNT, PortWord, SpanBeat
from .stream import StreamWord

WORD_DIGITS = 33
SPAN_DIGITS = 55


def write_memh(path, header, values, digits):
    lines = [f"// {header}"]
    lines += [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def read_memh(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def write_case(folder, job, result, header):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cout = [result.cout.get(pipe, []) for pipe in range(PIPE_COUNT)]
    fields = [job.pipes, job.op, job.width, job.height, job.rows,
              len(result.cin), len(result.span), len(cout[0]), len(cout[1])]
    write_memh(folder / "job.memh", header, fields, 8)
    write_memh(folder / "cin.memh", header, [w.line() for w in result.cin], WORD_DIGITS)
    write_memh(folder / "span.memh", header, [b.line() for b in result.span], SPAN_DIGITS)
    for pipe in range(PIPE_COUNT):
        lines = [PortWord(pipe, w).line() for w in cout[pipe]]
        write_memh(folder / f"cout{pipe}.memh", header, lines, WORD_DIGITS)
    signatures = [result.signature[pipe] for pipe in range(PIPE_COUNT)]
    write_memh(folder / "signature.memh", header, signatures, 8)


def parse_word(value):
    tdest = value >> 128 & 7
    word = StreamWord(tdest & 3, value & ((1 << 128) - 1), bool(value >> 131 & 1))
    return PortWord(tdest >> 2, word)


def parse_beat(value):
    return SpanBeat(value & ((1 << 192) - 1), value >> 192 & 0xFFFFFF, bool(value >> 216 & 1))


def read_case(folder):
    folder = Path(folder)
    fields = read_memh(folder / "job.memh")
    names = ("pipes", "op", "width", "height", "rows", "n_cin", "n_span", "n_cout0", "n_cout1")
    case = dict(zip(names, fields))
    case["signature"] = read_memh(folder / "signature.memh")
    case["cin"] = [parse_word(v) for v in read_memh(folder / "cin.memh")]
    case["span"] = [parse_beat(v) for v in read_memh(folder / "span.memh")]
    case["cout"] = [[parse_word(v) for v in read_memh(folder / f"cout{pipe}.memh")]
                    for pipe in range(PIPE_COUNT)]
    return case
