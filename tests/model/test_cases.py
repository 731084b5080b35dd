from pathlib import Path

import pytest

from model.block import route_input
from model.casefile import read_case, write_case
from model.codec import Geometry
from model.combine import combine_pixel
from model.drift import case_demands, demand_drift, lockstep, smallest_depth
from model.gen_cases import CASES, HEADER, build
from model.constants import INPUT_FIFO_WORDS
from model.stream import decode_slice, encode_slice, group_sequence

CASE_ROOT = Path(__file__).resolve().parents[1] / "cases"
FILES = ["job.memh", "cin.memh", "span.memh", "cout0.memh", "cout1.memh", "signature.memh"]
SMALL = [name for name in CASES if name.startswith("rop_")] + ["narrow", "stress", "single1", "twin"]


def span_from_beats(beats, geometry, rows, pipe):
    tiles = [[[None] * geometry.pixels for _ in range(3)] for _ in range(rows)]
    for beat, (row, group, column) in zip(beats, group_sequence(geometry, rows)):
        for j in range(geometry.real_pixels(group)):
            lane = 3 * pipe + j
            value = beat.data >> (32 * lane) & 0xFFFFFFFF
            rgba = tuple(value >> (8 * k) & 0xFF for k in range(4))
            tiles[row][column][3 * group + j] = (rgba, beat.strobes >> (4 * lane) & 0xF)
    return tiles


@pytest.fixture(scope="module", params=list(CASES))
def case(request):
    return request.param, read_case(CASE_ROOT / request.param)


def test_files_and_counts(case):
    name, data = case
    for file_name in FILES:
        first = (CASE_ROOT / name / file_name).read_text().splitlines()[0]
        assert first == f"// {HEADER}"
    assert len(data["cin"]) == data["n_cin"]
    assert len(data["span"]) == data["n_span"]
    assert [len(c) for c in data["cout"]] == [data["n_cout0"], data["n_cout1"]]
    geometry = Geometry(data["width"], data["height"])
    assert data["n_span"] == 3 * geometry.groups * data["rows"]
    for pipe in range(2):
        expected = 3 * geometry.tile_words * data["rows"] if data["pipes"] >> pipe & 1 else 0
        assert len(data["cout"][pipe]) == expected


def test_port_alternates(case):
    _, data = case
    pipes = [w.pipe for w in data["cin"]]
    if data["pipes"] == 3:
        assert pipes == [0, 1] * (len(pipes) // 2)
    else:
        assert set(pipes) == {data["pipes"] >> 1}


def test_output_follows_from_input_and_span(case):
    """Decode the input words, combine with the span beats and code again, from the files alone."""
    name, data = case
    geometry = Geometry(data["width"], data["height"])
    rows = data["rows"]
    streams, dropped = route_input(data["cin"], data["pipes"])
    assert dropped == []
    for pipe, words in streams.items():
        decoded = decode_slice(words, geometry, rows)
        assert not (decoded.tag_errors or decoded.tile_end_errors or decoded.stream_errors)
        span = span_from_beats(data["span"], geometry, rows, pipe)
        combined = [[[combine_pixel(data["op"], s[0], s[1], d)
                      for s, d in zip(span[r][c], decoded.pixels[r][c])]
                     for c in range(3)] for r in range(rows)]
        output = encode_slice(combined, geometry, rows)
        assert [w.word for w in data["cout"][pipe]] == output.words
        assert all(w.pipe == pipe for w in data["cout"][pipe])
        check = decode_slice(output.words, geometry, rows)
        assert check.pixels == output.recon_rgb


@pytest.mark.parametrize("name", SMALL)
def test_generator_reproduces_committed_files(name, tmp_path):
    job, result = build(name)
    write_case(tmp_path, job, result, HEADER)
    for file_name in FILES:
        assert (tmp_path / file_name).read_text() == (CASE_ROOT / name / file_name).read_text()


@pytest.mark.parametrize("name", ["drift", "stress"])
def test_drift_fits_input_fifo(name):
    demands, port = case_demands(CASE_ROOT / name)
    run = lockstep(demands, port, INPUT_FIFO_WORDS)
    assert run.completed
    assert max(run.peak_occupancy.values()) <= INPUT_FIFO_WORDS
    # words x 128 = drain + F + held, so one pipe leads the other by at most
    # (FMAX + 239) / 128, three words a column
    assert demand_drift(demands) <= 9
    assert smallest_depth(demands, port) <= INPUT_FIFO_WORDS - 3


def test_drift_model_finds_deadlock():
    demands, port = case_demands(CASE_ROOT / "drift")
    depth = smallest_depth(demands, port)
    assert depth > 1
    stuck = lockstep(demands, port, depth - 1)
    assert not stuck.completed and stuck.slots < len(demands[0])
